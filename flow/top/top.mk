# uac top level through placement, included by the root Makefile

TOP_CORES ?= 8
TOP_RTL ?= rtl/common/uac_pkg.sv rtl/slice/uac_clock_gate.sv $(sort $(wildcard rtl/top/*.sv))
TOP_SDC ?= constraints/uac_func.sdc
# The partition's views from its routed database; CI passes the placed trial views.
SLICE_VIEWS ?= build/flow/uac_slice/views/base
TOP_WORK := build/flow/uac
TOP_RESULTS := $(TOP_WORK)/results/asap7/uac/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/uac/base

# The spine's hold misses come from skew between long branches, on nets with
# several loads, where an HB cell's slow edge costs more setup than it gives
# hold. The top keeps the HB cells barred.
TOP_DONT_USE_CELLS := $(DONT_USE_CELLS) HB*xp*_ASAP7*

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/top/config.mk \
  WORK_HOME=$(ROOT)/$(TOP_WORK) \
  NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS='$(TOP_DONT_USE_CELLS)' \
  TOP_RTL='$(abspath $(TOP_RTL))' \
  TOP_SDC=$(abspath $(TOP_SDC)) \
  SLICE_VIEWS=$(abspath $(SLICE_VIEWS))

TOP_SETTINGS = $(TOOLS) | $(TOP_CORES) | $(TOP_DONT_USE_CELLS) | $(TOP_RTL) | $(TOP_SDC) | $(SLICE_VIEWS)
TOP_VIEWS := $(SLICE_VIEWS)/uac_slice.lef $(SLICE_VIEWS)/uac_slice_slow.lib \
  $(SLICE_VIEWS)/uac_slice_fast.lib $(SLICE_VIEWS)/uac_slice_typ.lib

TOP_SYNTH_INPUTS := $(TOP_RTL) $(TOP_SDC) $(SLICE_VIEWS)/uac_slice_slow.lib \
  flow/common/settings.mk flow/top/config.mk
TOP_SYNTH_RESULTS := $(addprefix $(TOP_RESULTS)/,clock_period.txt \
  1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc)

TOP_FLOORPLAN_INPUTS := $(TOP_RESULTS)/1_synth.sha256 $(TOP_VIEWS) flow/top/layout.mk \
  flow/common/rc.tcl flow/top/rc.tcl flow/common/scan_swap.tcl \
  flow/top/pins.tcl flow/top/floorplan.tcl flow/top/pdn.tcl
TOP_FLOORPLAN_RESULTS := $(addprefix $(TOP_RESULTS)/,2_1_floorplan.odb 2_1_floorplan.sdc \
  2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb \
  2_floorplan.odb 2_floorplan.sdc)

TOP_PLACE_INPUTS := $(TOP_RESULTS)/2_floorplan.sha256 flow/top/layout.mk flow/top/resize.tcl \
  flow/top/scan_stitch.tcl flow/common/scan_ports.tcl flow/common/resize.tcl \
  flow/top/place_post.tcl flow/top/spares.tcl flow/common/spares.tcl
TOP_PLACE_RESULTS := $(addprefix $(TOP_RESULTS)/,3_1_place_gp_skip_io.odb \
  3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb 3_5_place_dp.odb \
  3_place.odb 3_place.sdc)

TOP_CTS_INPUTS := $(TOP_RESULTS)/3_place.sha256 flow/top/closing.mk flow/top/cts_pre.tcl flow/top/cts_post.tcl \
  flow/top/clock_tree.tcl flow/common/hold_pad.tcl \
  $(SLICE_VIEWS)/uac_slice_mean_arrival_slow.txt $(SLICE_VIEWS)/uac_slice_mean_arrival_typ.txt \
  $(SLICE_VIEWS)/uac_slice_mean_arrival_fast.txt
TOP_CTS_RESULTS := $(addprefix $(TOP_RESULTS)/,4_1_cts.odb 4_cts.odb 4_cts.sdc)

TOP_GLOBAL_ROUTE_INPUTS := $(TOP_RESULTS)/4_cts.sha256 flow/top/closing.mk flow/top/grt_post.tcl
TOP_GLOBAL_ROUTE_RESULTS := $(addprefix $(TOP_RESULTS)/,5_1_grt.odb 5_1_grt.sdc route.guide)

TOP_ROUTE_INPUTS := $(TOP_RESULTS)/5_1_grt.sha256 flow/top/closing.mk
TOP_ROUTE_RESULTS := $(addprefix $(TOP_RESULTS)/,5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc)

# The hold ECO and the final stages run in a variant of their own, which starts
# from a copy of the routed database.
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/uac/base_eco
TOP_ECO_INPUTS := $(TOP_RESULTS)/5_route.sha256 flow/top/closing.mk flow/top/eco.mk flow/common/eco_hold.tcl \
  flow/common/eco_extract.tcl flow/top/eco_clock.tcl flow/top/eco_launch.tcl flow/top/eco_route.tcl \
  flow/common/hold_pad.tcl flow/top/drc_markers.txt flow/slice/eco_slew.tcl \
  flow/common/eco_access.tcl flow/common/eco_retry.sh
TOP_ECO_OUTPUTS := $(addprefix $(TOP_ECO_RESULTS)/,5_route.odb 5_route.sdc)

TOP_FINAL_INPUTS := $(TOP_ECO_RESULTS)/5_route.sha256 flow/top/closing.mk $(SLICE_VIEWS)/uac_slice.gds
TOP_FINAL_RESULTS := $(addprefix $(TOP_ECO_RESULTS)/,6_1_fill.odb 6_final.odb 6_final.def \
  6_final.v 6_final.spef 6_final.sdc 6_final.gds)

TOP_VIEWS_DIR := $(TOP_WORK)/views
TOP_VIEWS_INPUTS := $(TOP_ECO_RESULTS)/6_final.sha256 flow/common/views.tcl $(TOP_SDC)
TOP_VIEWS_RESULTS := $(TOP_VIEWS_DIR)/uac.lef \
  $(foreach corner,slow typ fast,$(TOP_VIEWS_DIR)/uac_$(corner).lib) \
  $(foreach corner,slow typ fast,$(TOP_VIEWS_DIR)/uac_mean_arrival_$(corner).txt) \
  $(addprefix $(TOP_VIEWS_DIR)/uac,.v .spef .gds .sdc)

TOP_CLOSING_ORFS = $(TOP_ORFS) DESIGN_CONFIG=$(ROOT)/flow/top/closing.mk

.PHONY: top-synth top-floorplan top-place top-timing top-picture
.PHONY: top-cts top-global-route top-route top-eco top-final top-views

top-synth:
	@$(STAGE) $(TOP_RESULTS)/1_synth.sha256 '$(TOP_SETTINGS)' \
	  '$(TOP_SYNTH_INPUTS)' '$(TOP_SYNTH_RESULTS)' \
	  $(TOP_ORFS) clean_synth synth

top-floorplan: top-synth
	@$(STAGE) $(TOP_RESULTS)/2_floorplan.sha256 '$(TOP_SETTINGS)' \
	  '$(TOP_FLOORPLAN_INPUTS)' '$(TOP_FLOORPLAN_RESULTS)' \
	  $(TOP_ORFS) do-floorplan

top-place: top-floorplan
	@$(STAGE) $(TOP_RESULTS)/3_place.sha256 '$(TOP_SETTINGS)' \
	  '$(TOP_PLACE_INPUTS)' '$(TOP_PLACE_RESULTS)' \
	  $(TOP_ORFS) do-place

top-cts: top-place
	@$(STAGE) $(TOP_RESULTS)/4_cts.sha256 '$(TOP_SETTINGS)' \
	  '$(TOP_CTS_INPUTS)' '$(TOP_CTS_RESULTS)' \
	  $(TOP_CLOSING_ORFS) do-cts

top-global-route: top-cts
	@$(STAGE) $(TOP_RESULTS)/5_1_grt.sha256 '$(TOP_SETTINGS)' \
	  '$(TOP_GLOBAL_ROUTE_INPUTS)' '$(TOP_GLOBAL_ROUTE_RESULTS)' \
	  $(TOP_CLOSING_ORFS) do-5_1_grt

# The router's own limit. Run top-09 stopped at ten, when the partition's M6
# pins left markers that no iteration cleared; its pins are on M4 since.
TOP_ROUTE_ITERATIONS ?= 64

top-route: top-global-route
	@$(STAGE) $(TOP_RESULTS)/5_route.sha256 '$(TOP_SETTINGS) | $(TOP_ROUTE_ITERATIONS)' \
	  '$(TOP_ROUTE_INPUTS)' '$(TOP_ROUTE_RESULTS)' \
	  $(TOP_CLOSING_ORFS) DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_ITERATIONS) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

TOP_HOLD_ECO ?= 1
# A routed ECO step runs again where its detailed route stops at a pin without
# access point (flow/common/eco_retry.sh), at most this many times in all
ECO_ROUTE_TRIES ?= 4
TOP_ECO_LOGS := $(TOP_WORK)/logs/asap7/uac/base_eco
TOP_ECO_RETRY = bash flow/common/eco_retry.sh $(TOP_ECO_LOGS)/$(1).log $(TOP_ECO_RESULTS)/$(1)_access.txt $(ECO_ROUTE_TRIES)

top-eco: top-route
	@$(STAGE) $(TOP_ECO_RESULTS)/5_route.sha256 '$(TOP_SETTINGS) | $(TOP_HOLD_ECO)' \
	  '$(TOP_ECO_INPUTS)' '$(TOP_ECO_OUTPUTS)' \
	  $(MAKE) --no-print-directory top-eco-run

.PHONY: top-eco-run
top-eco-run:
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/5_route.odb $(TOP_ECO_RESULTS)/5_eco_in.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_eco_in.sdc
ifeq ($(TOP_HOLD_ECO),1)
	$(TOP_ORFS) DESIGN_CONFIG=$(ROOT)/flow/top/eco.mk FLOW_VARIANT=base_eco run \
	  RUN_SCRIPT=$(ROOT)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_eco_clock_extract
	$(call TOP_ECO_RETRY,5_eco_clock) $(TOP_ORFS) DESIGN_CONFIG=$(ROOT)/flow/top/eco.mk FLOW_VARIANT=base_eco run \
	  RUN_SCRIPT=$(ROOT)/flow/top/eco_clock.tcl RUN_LOG_NAME_STEM=5_eco_clock
	$(TOP_ORFS) DESIGN_CONFIG=$(ROOT)/flow/top/eco.mk FLOW_VARIANT=base_eco run \
	  RUN_SCRIPT=$(ROOT)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_eco_slew_extract
	$(call TOP_ECO_RETRY,5_eco_slew) $(TOP_ORFS) DESIGN_CONFIG=$(ROOT)/flow/top/eco.mk FLOW_VARIANT=base_eco run \
	  RUN_SCRIPT=$(ROOT)/flow/slice/eco_slew.tcl RUN_LOG_NAME_STEM=5_eco_slew
	$(TOP_ORFS) DESIGN_CONFIG=$(ROOT)/flow/top/eco.mk FLOW_VARIANT=base_eco run \
	  RUN_SCRIPT=$(ROOT)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_eco_extract
	$(TOP_ORFS) DESIGN_CONFIG=$(ROOT)/flow/top/eco.mk FLOW_VARIANT=base_eco run \
	  RUN_SCRIPT=$(ROOT)/flow/common/eco_hold.tcl RUN_LOG_NAME_STEM=5_eco
	$(TOP_ORFS) DESIGN_CONFIG=$(ROOT)/flow/top/eco.mk FLOW_VARIANT=base_eco run \
	  RUN_SCRIPT=$(ROOT)/flow/top/eco_launch.tcl RUN_LOG_NAME_STEM=5_eco_launch
	$(call TOP_ECO_RETRY,5_eco_route) $(TOP_ORFS) DESIGN_CONFIG=$(ROOT)/flow/top/eco.mk FLOW_VARIANT=base_eco run \
	  RUN_SCRIPT=$(ROOT)/flow/top/eco_route.tcl RUN_LOG_NAME_STEM=5_eco_route \
	  TOP_DRC_MARKERS=$(ROOT)/flow/top/drc_markers.txt
else
	cp $(TOP_RESULTS)/5_route.odb $(TOP_ECO_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc
endif

top-final: top-eco
	@$(STAGE) $(TOP_ECO_RESULTS)/6_final.sha256 '$(TOP_SETTINGS)' \
	  '$(TOP_FINAL_INPUTS)' '$(TOP_FINAL_RESULTS)' \
	  $(TOP_CLOSING_ORFS) FLOW_VARIANT=base_eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# hand-off views of the top, one corner a session
top-views: top-final
	@$(STAGE) $(TOP_VIEWS_DIR)/views.sha256 '$(TOP_SETTINGS)' \
	  '$(TOP_VIEWS_INPUTS)' '$(TOP_VIEWS_RESULTS)' \
	  $(MAKE) --no-print-directory top-views-corners

# bump pattern as the sign-off command's power sources, from the floorplan's M9 straps
.PHONY: top-bumps
top-bumps: top-floorplan
	openroad -python -exit scripts/bumps.py $(TOP_RESULTS)/2_floorplan.odb signoff/uac_bumps.toml

.PHONY: top-views-corners
top-views-corners:
	mkdir -p $(TOP_VIEWS_DIR)
	$(foreach corner,slow typ fast,$(TOP_CLOSING_ORFS) FLOW_VARIANT=base_eco run \
	  RUN_SCRIPT=$(ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$(corner) \
	  VIEWS_CORNER=$(corner) VIEWS_DIR=$(ROOT)/$(TOP_VIEWS_DIR) VIEWS_SDC=$(abspath $(TOP_SDC)) &&) true
	cp $(TOP_ECO_RESULTS)/6_final.v $(TOP_VIEWS_DIR)/uac.v
	cp $(TOP_ECO_RESULTS)/6_final.spef $(TOP_VIEWS_DIR)/uac.spef
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_VIEWS_DIR)/uac.gds
	cp $(TOP_SDC) $(TOP_VIEWS_DIR)/uac.sdc

top-timing: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/top/timing.tcl RUN_LOG_NAME_STEM=timing

# TOP_PICTURE names the PNG, for example runs/RUN.png.
TOP_PICTURE ?= $(TOP_REPORTS)/3_place.png
top-picture: top-place
	PICTURE_ODB=$(ROOT)/$(TOP_RESULTS)/3_place.odb PICTURE_PNG=$(abspath $(TOP_PICTURE)) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit $(ROOT)/flow/top/picture.tcl

# The clock structure after the tree, TOP_CLOCK_PICTURE names the PNG.
TOP_CLOCK_PICTURE ?= $(TOP_REPORTS)/4_cts_clock.png
.PHONY: top-clock-picture
top-clock-picture: top-cts
	PICTURE_ODB=$(ROOT)/$(TOP_RESULTS)/4_cts.odb PICTURE_PNG=$(abspath $(TOP_CLOCK_PICTURE)) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit $(ROOT)/flow/top/clock_picture.tcl

# Release 1.3: both levels of release 1.2 from a clean checkout to GDS, the section
# builder's fix on them, its sign-off and the project's own checks. signoff-base signs
# off release 1.2 itself.
.PHONY: signoff signoff-base
signoff: slice-views top-views slice-eco-synth top-eco-views
	bash scripts/signoff.sh eco

signoff-base: slice-views top-views
	bash scripts/signoff.sh base

# Clock arrivals by branch and corner, one corner a session (TOP_CLOCK_STAGE: 4_cts or 6_final;
# TOP_CLOCK_VARIANT eco reads release 1.3's top with SLICE_VIEWS of the partition's ECO)
TOP_CLOCK_STAGE ?= 4_cts
TOP_CLOCK_VARIANT ?= $(if $(filter 6_final,$(TOP_CLOCK_STAGE)),base_eco,base)
.PHONY: top-clock-report
top-clock-report:
	$(foreach corner,slow typ fast,$(TOP_CLOSING_ORFS) \
	  FLOW_VARIANT=$(TOP_CLOCK_VARIANT) run \
	  RUN_SCRIPT=$(ROOT)/flow/top/clock_report.tcl RUN_LOG_NAME_STEM=clock_$(TOP_CLOCK_STAGE)_$(corner) \
	  CLOCK_CORNER=$(corner) CLOCK_STAGE=$(TOP_CLOCK_STAGE) &&) true

