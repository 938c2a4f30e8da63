# Layout pictures of the partition and the top, from the databases named below

PICTURES_DIR ?= build/pictures
SLICE_PICTURE_DB ?= $(SLICE_ECO_RESULTS)/6_final.odb
TOP_PICTURE_DB ?= $(TOP_ECO_RESULTS)/6_final.odb
SLICE_PICTURE_PNG ?= $(PICTURES_DIR)/uac_slice_floorplan.png
TOP_PICTURE_PNG ?= $(PICTURES_DIR)/uac_floorplan.png

# Each prints its legend, ready for a caption.
.PHONY: slice-floorplan-picture top-floorplan-picture
# SLICE_PICTURE_USED names an ECO's list of taken spares, which are marked.
SLICE_PICTURE_USED ?=
slice-floorplan-picture:
	openroad -python -threads 1 -exit scripts/slice_picture.py $(SLICE_PICTURE_DB) $(SLICE_PICTURE_PNG) \
	  $(if $(SLICE_PICTURE_USED),--used $(SLICE_PICTURE_USED))

# The top takes its SRAM positions from the partition's database, so both must come from the same build.
top-floorplan-picture:
	openroad -python -threads 1 -exit scripts/floorplan_picture.py $(TOP_PICTURE_DB) $(SLICE_PICTURE_DB) \
	  $(TOP_PICTURE_PNG)
