# Release 1.3: views, top and flat timing of the partition's metal-only ECO, included by the root Makefile

# The ECO works in folders of its own and reads release 1.2's routed databases
# without writing them. Release 1.2's settings and stage keys stay as they are.
# The ECO's steps take their thread count from ECO_CORES, because a release 1.2
# stage made at another count would run again.
ECO_CORES ?= 8
ECO_SLICE_RESULTS ?= $(SLICE_WORK)/results/asap7/uac_slice/eco
ECO_SLICE_VIEWS := $(SLICE_WORK)/views/eco
# release 1.2's routed top
ECO_TOP_START := $(TOP_ECO_RESULTS)
ECO_TOP_RESULTS := $(TOP_WORK)/results/asap7/uac/eco
ECO_TOP_VIEWS := $(TOP_WORK)/views_eco
ECO_FLAT_DIR := build/flat_eco
ECO_HANDOFF_DIR ?= build/handoff
# the step that writes the partition's ECO database, empty where ECO_SLICE_RESULTS names a copy
ECO_SLICE_STEP ?= slice-section-eco

.PHONY: slice-eco-views slice-eco-views-corners top-eco-final top-eco-final-run
.PHONY: top-eco-views top-eco-views-corners flat-eco flat-eco-run handoff-eco

# partition views
ECO_SLICE_SETTINGS = $(TOOLS) | $(ECO_CORES) | $(DONT_USE_CELLS)
ECO_SLICE_VIEWS_INPUTS = $(addprefix $(ECO_SLICE_RESULTS)/6_final,.odb .spef .v .gds) \
  flow/common/views.tcl flow/common/settings.mk flow/slice/closing.mk $(SLICE_SDC)
ECO_SLICE_VIEWS_RESULTS := $(ECO_SLICE_VIEWS)/uac_slice.lef \
  $(foreach corner,$(SLICE_CORNERS),$(ECO_SLICE_VIEWS)/uac_slice_$(corner).lib) \
  $(foreach corner,$(SLICE_CORNERS),$(ECO_SLICE_VIEWS)/uac_slice_mean_arrival_$(corner).txt) \
  $(addprefix $(ECO_SLICE_VIEWS)/uac_slice,.v .spef .gds .sdc)

# The view sessions log into the views folder, since the partition's ECO
# variant belongs to the step that writes it.
ECO_SLICE_ORFS = $(SLICE_CLOSING_ORFS) NUM_CORES=$(ECO_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' FLOW_VARIANT=eco \
  RESULTS_DIR=$(abspath $(ECO_SLICE_RESULTS)) LOG_DIR=$(ROOT)/$(ECO_SLICE_VIEWS)/logs \
  REPORTS_DIR=$(ROOT)/$(ECO_SLICE_VIEWS)/logs OBJECTS_DIR=$(ROOT)/$(ECO_SLICE_VIEWS)/logs

slice-eco-views: $(ECO_SLICE_STEP)
	@$(STAGE) $(ECO_SLICE_VIEWS)/views.sha256 '$(ECO_SLICE_SETTINGS)' \
	  '$(ECO_SLICE_VIEWS_INPUTS)' '$(ECO_SLICE_VIEWS_RESULTS)' \
	  $(MAKE) --no-print-directory slice-eco-views-corners

slice-eco-views-corners:
	mkdir -p $(ECO_SLICE_VIEWS)/logs
	$(foreach corner,$(SLICE_CORNERS),$(ECO_SLICE_ORFS) run \
	  RUN_SCRIPT=$(ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$(corner) \
	  VIEWS_CORNER=$(corner) VIEWS_DIR=$(ROOT)/$(ECO_SLICE_VIEWS) VIEWS_SDC=$(abspath $(SLICE_SDC)) &&) true
	cp $(ECO_SLICE_RESULTS)/6_final.v $(ECO_SLICE_VIEWS)/uac_slice.v
	cp $(ECO_SLICE_RESULTS)/6_final.spef $(ECO_SLICE_VIEWS)/uac_slice.spef
	cp $(ECO_SLICE_RESULTS)/6_final.gds $(ECO_SLICE_VIEWS)/uac_slice.gds
	cp $(ECO_SLICE_VIEWS)/uac_slice_slow.sdc $(ECO_SLICE_VIEWS)/uac_slice.sdc

# top
# The top's layout does not change. The step writes the final database, reports
# and GDS from a copy of release 1.2's filled database, with the partition's new
# views and GDS.
ECO_TOP_SETTINGS = $(TOOLS) | $(ECO_CORES) | $(TOP_DONT_USE_CELLS) | $(TOP_SDC) | $(ECO_SLICE_VIEWS)
ECO_TOP_COPIED := 6_1_fill.odb 6_1_fill.sdc 6_final.sdc
ECO_TOP_FINAL_INPUTS = $(addprefix $(ECO_TOP_START)/,$(ECO_TOP_COPIED) 6_final.odb 6_final.def 6_final.v 6_final.spef) \
  $(SLICE_VIEWS)/uac_slice.lef $(ECO_SLICE_VIEWS)/uac_slice.lef $(ECO_SLICE_VIEWS)/uac_slice.gds \
  $(foreach corner,$(SLICE_CORNERS),$(ECO_SLICE_VIEWS)/uac_slice_$(corner).lib) \
  flow/top/closing.mk flow/top/config.mk flow/top/layout.mk flow/common/settings.mk flow/top/eco_gds.py
ECO_TOP_FINAL_RESULTS := $(addprefix $(ECO_TOP_RESULTS)/,$(ECO_TOP_COPIED) 6_final.odb 6_final.def \
  6_final.v 6_final.spef 6_final.gds)

ECO_TOP_ORFS = $(TOP_CLOSING_ORFS) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=eco SLICE_VIEWS=$(abspath $(ECO_SLICE_VIEWS))

top-eco-final: slice-eco-views top-final
	@$(STAGE) $(ECO_TOP_RESULTS)/6_final.sha256 '$(ECO_TOP_SETTINGS)' \
	  '$(ECO_TOP_FINAL_INPUTS)' '$(ECO_TOP_FINAL_RESULTS)' \
	  $(MAKE) --no-print-directory top-eco-final-run

# The top's database holds the partition's abstract from release 1.2, and the
# step stops if the ECO's abstract differs. The report writes the SPEF again,
# equal but for its date line. Release 1.2's copy is kept in its place, because
# flat timing keys on the SPEF's content and would run again for a new date.
top-eco-final-run:
	cmp $(SLICE_VIEWS)/uac_slice.lef $(ECO_SLICE_VIEWS)/uac_slice.lef
	rm -rf $(ECO_TOP_RESULTS)
	mkdir -p $(ECO_TOP_RESULTS)
	cp $(addprefix $(ECO_TOP_START)/,$(ECO_TOP_COPIED)) $(ECO_TOP_RESULTS)/
	$(ECO_TOP_ORFS) do-6_report do-gds

	cmp $(ECO_TOP_START)/6_final.odb $(ECO_TOP_RESULTS)/6_final.odb
	cmp $(ECO_TOP_START)/6_final.def $(ECO_TOP_RESULTS)/6_final.def
	cmp $(ECO_TOP_START)/6_final.v $(ECO_TOP_RESULTS)/6_final.v
	diff -q -I '^\*DATE ' $(ECO_TOP_START)/6_final.spef $(ECO_TOP_RESULTS)/6_final.spef
	cp $(ECO_TOP_START)/6_final.spef $(ECO_TOP_RESULTS)/6_final.spef
	$(KLAYOUT_PYTHON) flow/top/eco_gds.py $(ECO_TOP_RESULTS)/6_final.gds $(ECO_SLICE_VIEWS)/uac_slice.gds

# top views, one corner a session
ECO_TOP_VIEWS_INPUTS = $(ECO_TOP_RESULTS)/6_final.sha256 flow/common/views.tcl $(TOP_SDC)
ECO_TOP_VIEWS_RESULTS := $(ECO_TOP_VIEWS)/uac.lef \
  $(foreach corner,slow typ fast,$(ECO_TOP_VIEWS)/uac_$(corner).lib) \
  $(foreach corner,slow typ fast,$(ECO_TOP_VIEWS)/uac_mean_arrival_$(corner).txt) \
  $(addprefix $(ECO_TOP_VIEWS)/uac,.v .spef .gds .sdc)

top-eco-views: top-eco-final
	@$(STAGE) $(ECO_TOP_VIEWS)/views.sha256 '$(ECO_TOP_SETTINGS)' \
	  '$(ECO_TOP_VIEWS_INPUTS)' '$(ECO_TOP_VIEWS_RESULTS)' \
	  $(MAKE) --no-print-directory top-eco-views-corners

top-eco-views-corners:
	mkdir -p $(ECO_TOP_VIEWS)
	$(foreach corner,slow typ fast,$(ECO_TOP_ORFS) run \
	  RUN_SCRIPT=$(ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$(corner) \
	  VIEWS_CORNER=$(corner) VIEWS_DIR=$(ROOT)/$(ECO_TOP_VIEWS) VIEWS_SDC=$(abspath $(TOP_SDC)) &&) true
	cp $(ECO_TOP_RESULTS)/6_final.v $(ECO_TOP_VIEWS)/uac.v
	cp $(ECO_TOP_RESULTS)/6_final.spef $(ECO_TOP_VIEWS)/uac.spef
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP_VIEWS)/uac.gds
	cp $(TOP_SDC) $(ECO_TOP_VIEWS)/uac.sdc

# flat timing, with the stage, sessions and verdict of make flat on the ECO's databases
ECO_FLAT = $(MAKE) --no-print-directory FLAT_DIR=$(ECO_FLAT_DIR) \
  SLICE_ECO_RESULTS=$(ECO_SLICE_RESULTS) TOP_ECO_RESULTS=$(ECO_TOP_RESULTS)

flat-eco: top-eco-final
	$(ECO_FLAT) flat

flat-eco-run: top-eco-final
	$(ECO_FLAT) flat-run

# hand-off of release 1.3
.PHONY: handoff
handoff: handoff-eco
handoff-eco:
	$(MAKE) --no-print-directory slice-eco-views
	$(MAKE) --no-print-directory top-eco-views
	$(MAKE) --no-print-directory flat-eco-run
	$(PYTHON) scripts/handoff_manifest.py --out $(ECO_HANDOFF_DIR) --gds-python $(KLAYOUT_PYTHON) \
	  --slice-views $(ECO_SLICE_VIEWS) --top-views $(ECO_TOP_VIEWS) --top-final $(ECO_TOP_RESULTS) --flat $(ECO_FLAT_DIR)
