# UAC build: test cases, flow stages and hand-off views

FLOW_HOME ?= /opt/orfs/flow
# Runs repeat exactly only at one thread count, so every flow stage uses eight.
NUM_CORES ?= 8
PYTHON ?= python3

ROOT := $(CURDIR)
STAGE := $(ROOT)/flow/common/stage.sh
TOOLS := $(shell openroad -version 2>/dev/null | head -1) $(shell yosys -V 2>/dev/null)

# The platform overwrites DONT_USE_CELLS from a design's config, so it goes on
# make's command line. DFFHQx4 has no scan twin. Scan flops are barred only in
# synthesis: they are swapped in after it, and the resizer may size them later.
# The platform bars every weak xp cell. We bar them by initial so that the HB
# delay cells stay free for hold repair, where one of them replaces three or
# four BUFx2. Synthesis still bars them.
WEAK_CELLS := A*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
  O*xp*_ASAP7* X*xp*_ASAP7*
DONT_USE_CELLS := *x1p*_ASAP7* $(WEAK_CELLS) ICG* DFFHQx4*
SYNTH_DONT_USE_CELLS := $(DONT_USE_CELLS) HB*xp*_ASAP7* SDF*

.DEFAULT_GOAL := help
.PHONY: help cases

help:
	@echo "make cases               test cases from the reference model"
	@echo "make slice-synth         uac_slice synthesis"
	@echo "make slice-floorplan     uac_slice floorplan, macros, taps, power grid, scan flops"
	@echo "make slice-global-place  uac_slice global placement, scan chains, pins"
	@echo "make slice-place         uac_slice placement, legalized"
	@echo "make slice-abstract      uac_slice LEF and Liberty (slow, typ, fast) from the placed database"
	@echo "make slice-timing        uac_slice placed timing and congestion report"
	@echo "make slice-picture       uac_slice placed layout picture"
	@echo "make slice-cts           uac_slice clock tree, SRAM clocks on the register tree, timing repair (SLICE_CLOCK_TREE query or stock)"
	@echo "make slice-global-route  uac_slice global route with timing repair"
	@echo "make slice-route         uac_slice detailed route and fill"
	@echo "make slice-eco           uac_slice hold and slew ECO on the routed database, flavor swaps"
	@echo "make slice-final         uac_slice final database, netlist, SPEF and GDS"
	@echo "make slice-views         uac_slice hand-off views from the routed database (LEF, Liberty by corner, netlist, SPEF, GDS)"
	@echo "make slice-report        uac_slice timing, clock tree and cells at SLICE_STAGE (4_cts, 5_1_grt)"
	@echo "make slice-congestion    uac_slice congestion picture of the global route"
	@echo "make slice-gate-trial    uac_slice clock tree trial at placement (SLICE_GATE_MODE stock, keep, hookup, query)"
	@echo "make eco-rtl             release 1.3: the section builder's patch applied to a copy of the RTL"
	@echo "make slice-eco-synth     release 1.3: uac_slice synthesis of the patched RTL (the equivalence reference)"
	@echo "make slice-section-eco   release 1.3: the fix in metal only on release 1.2's routed uac_slice"
	@echo "make slice-eco-views     release 1.3: uac_slice views of the fixed partition"
	@echo "make top-eco-views       release 1.3: release 1.2's routed top with the fixed partition, and its views"
	@echo "make flat-eco            release 1.3: flat timing of both fixed levels"
	@echo "make signoff             release 1.3 from a clean checkout, its sign-off and the own checks"
	@echo "make signoff-base        release 1.2's sign-off and own checks"
	@echo "make handoff             release 1.3's hand-off folder (handoff-base: release 1.2's)"

cases:
	$(PYTHON) model/gen_cases.py

# uac_slice
SLICE_RTL ?= rtl/common/uac_pkg.sv $(sort $(wildcard rtl/slice/*.sv))
SLICE_SDC ?= constraints/uac_slice_func.sdc
SLICE_WORK := build/flow/uac_slice
SLICE_VARIANT ?= base
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/uac_slice/$(SLICE_VARIANT)
SLICE_ABSTRACT := $(SLICE_WORK)/abstract
SLICE_CORNERS := slow typ fast

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/slice/config.mk \
  WORK_HOME=$(ROOT)/$(SLICE_WORK) \
  NUM_CORES=$(NUM_CORES) \
  FLOW_VARIANT=$(SLICE_VARIANT) \
  SLICE_RTL='$(abspath $(SLICE_RTL))' \
  SLICE_SDC=$(abspath $(SLICE_SDC))

SLICE_CLOSING_ORFS = $(SLICE_ORFS) DESIGN_CONFIG=$(ROOT)/flow/slice/closing.mk

SLICE_SETTINGS = $(TOOLS) | $(NUM_CORES) | $(SYNTH_DONT_USE_CELLS) | $(DONT_USE_CELLS) | $(SLICE_RTL) | $(SLICE_SDC)

SLICE_SYNTH_INPUTS := $(SLICE_RTL) $(SLICE_SDC) flow/common/settings.mk flow/slice/config.mk
SLICE_SYNTH_RESULTS := $(addprefix $(SLICE_RESULTS)/,clock_period.txt \
  1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc)

SLICE_FLOORPLAN_INPUTS := $(SLICE_RESULTS)/1_synth.sha256 flow/slice/layout.mk \
  flow/common/rc.tcl flow/common/scan_swap.tcl \
  flow/slice/outline.tcl flow/slice/macros.tcl flow/slice/memories.tcl flow/slice/pdn.tcl
SLICE_FLOORPLAN_RESULTS := $(addprefix $(SLICE_RESULTS)/,2_1_floorplan.odb 2_1_floorplan.sdc \
  2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb \
  2_floorplan.odb 2_floorplan.sdc)

SLICE_GLOBAL_PLACE_INPUTS := $(SLICE_RESULTS)/2_floorplan.sha256 flow/slice/layout.mk \
  flow/common/scan_stitch.tcl flow/common/scan_ports.tcl flow/slice/memories.tcl flow/slice/pins.tcl \
  flow/slice/place_post.tcl flow/slice/spares.tcl flow/common/spares.tcl
SLICE_GLOBAL_PLACE_RESULTS := $(addprefix $(SLICE_RESULTS)/,3_1_place_gp_skip_io.odb \
  3_2_place_iop.odb 3_3_place_gp.odb)

SLICE_PLACE_INPUTS := $(SLICE_RESULTS)/3_3_place_gp.sha256 flow/slice/layout.mk \
  flow/common/resize.tcl
SLICE_PLACE_RESULTS := $(addprefix $(SLICE_RESULTS)/,3_4_place_resized.odb 3_5_place_dp.odb \
  3_place.odb 3_place.sdc)

SLICE_CTS_INPUTS := $(SLICE_RESULTS)/3_place.sha256 flow/slice/closing.mk \
  flow/slice/cts_pre.tcl flow/slice/cts_post.tcl flow/common/hold_pad.tcl $(SLICE_SDC)

# The partition's clock tree: query (flow/slice/clock_tree.tcl, runs slice-16
# to slice-18), or stock (the flow's tree builder), whose registers' mean
# arrival is about 100 ps later at SS (slice-14 against slice-18).
SLICE_CLOCK_TREE ?= query
ifeq ($(SLICE_CLOCK_TREE),query)
SLICE_CTS_SETTINGS = $(SLICE_SETTINGS) | query
SLICE_CTS_INPUTS += flow/slice/cts_query.tcl flow/slice/cts_query_post.tcl flow/slice/clock_tree.tcl \
  flow/slice/clock_gates.tcl
SLICE_CTS_HOOKS = PRE_CTS_TCL=$(ROOT)/flow/slice/cts_query.tcl POST_CTS_TCL=$(ROOT)/flow/slice/cts_query_post.tcl
else ifeq ($(SLICE_CLOCK_TREE),stock)
SLICE_CTS_SETTINGS = $(SLICE_SETTINGS)
SLICE_CTS_HOOKS =
else
$(error SLICE_CLOCK_TREE is stock or query, not $(SLICE_CLOCK_TREE))
endif
SLICE_CTS_RESULTS := $(addprefix $(SLICE_RESULTS)/,4_1_cts.odb 4_cts.odb 4_cts.sdc)

SLICE_GLOBAL_ROUTE_INPUTS := $(SLICE_RESULTS)/4_cts.sha256 flow/slice/closing.mk flow/slice/grt_post.tcl \
  flow/common/hold_pad.tcl
SLICE_GLOBAL_ROUTE_RESULTS := $(addprefix $(SLICE_RESULTS)/,5_1_grt.odb 5_1_grt.sdc route.guide)

SLICE_ROUTE_INPUTS := $(SLICE_RESULTS)/5_1_grt.sha256 flow/slice/closing.mk
SLICE_ROUTE_RESULTS := $(addprefix $(SLICE_RESULTS)/,5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc)

# The hold ECO and the final stages run in a variant of their own, which starts
# from a copy of the routed database.
SLICE_ECO_VARIANT := $(SLICE_VARIANT)_eco
SLICE_ECO_RESULTS := $(SLICE_WORK)/results/asap7/uac_slice/$(SLICE_ECO_VARIANT)
SLICE_ECO_INPUTS := $(SLICE_RESULTS)/5_route.sha256 flow/slice/closing.mk flow/slice/eco.mk flow/common/eco_hold.tcl \
  flow/common/eco_extract.tcl flow/slice/eco_slew.tcl flow/slice/eco_setup.tcl \
  flow/common/eco_access.tcl flow/common/eco_retry.sh
SLICE_ECO_OUTPUTS := $(addprefix $(SLICE_ECO_RESULTS)/,5_route.odb 5_route.sdc)

SLICE_FINAL_INPUTS := $(SLICE_ECO_RESULTS)/5_route.sha256 flow/slice/closing.mk
SLICE_FINAL_RESULTS := $(addprefix $(SLICE_ECO_RESULTS)/,6_1_fill.odb 6_final.odb 6_final.def \
  6_final.v 6_final.spef 6_final.sdc 6_final.gds)

# hand-off views of the routed partition, which the top reads
SLICE_VIEWS_DIR := $(SLICE_WORK)/views/$(SLICE_VARIANT)
SLICE_VIEWS_INPUTS := $(SLICE_ECO_RESULTS)/6_final.sha256 flow/common/views.tcl $(SLICE_SDC)
SLICE_VIEWS_RESULTS := $(SLICE_VIEWS_DIR)/uac_slice.lef \
  $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS_DIR)/uac_slice_$(corner).lib) \
  $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS_DIR)/uac_slice_mean_arrival_$(corner).txt) \
  $(addprefix $(SLICE_VIEWS_DIR)/uac_slice,.v .spef .gds .sdc)

SLICE_ABSTRACT_INPUTS := $(SLICE_RESULTS)/3_place.sha256 flow/slice/abstract_tree.tcl flow/slice/abstract.tcl
SLICE_ABSTRACT_RESULTS := $(SLICE_ABSTRACT)/uac_slice.lef \
  $(foreach corner,$(SLICE_CORNERS),$(SLICE_ABSTRACT)/uac_slice_$(corner).lib) \
  $(foreach corner,$(SLICE_CORNERS),$(SLICE_ABSTRACT)/uac_slice_mean_arrival_$(corner).txt)

.PHONY: slice-synth slice-floorplan slice-global-place slice-place slice-cts slice-global-route slice-route
.PHONY: slice-eco slice-final slice-views
.PHONY: slice-abstract slice-timing slice-picture slice-report slice-congestion

slice-synth:
	@$(STAGE) $(SLICE_RESULTS)/1_synth.sha256 '$(SLICE_SETTINGS)' \
	  '$(SLICE_SYNTH_INPUTS)' '$(SLICE_SYNTH_RESULTS)' \
	  $(SLICE_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE_CELLS)' clean_synth synth

slice-floorplan: slice-synth
	@$(STAGE) $(SLICE_RESULTS)/2_floorplan.sha256 '$(SLICE_SETTINGS)' \
	  '$(SLICE_FLOORPLAN_INPUTS)' '$(SLICE_FLOORPLAN_RESULTS)' \
	  $(SLICE_ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-floorplan

slice-global-place: slice-floorplan
	@$(STAGE) $(SLICE_RESULTS)/3_3_place_gp.sha256 '$(SLICE_SETTINGS)' \
	  '$(SLICE_GLOBAL_PLACE_INPUTS)' '$(SLICE_GLOBAL_PLACE_RESULTS)' \
	  $(SLICE_ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

slice-place: slice-global-place
	@$(STAGE) $(SLICE_RESULTS)/3_place.sha256 '$(SLICE_SETTINGS)' \
	  '$(SLICE_PLACE_INPUTS)' '$(SLICE_PLACE_RESULTS)' \
	  $(SLICE_ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

slice-cts: slice-place
	@$(STAGE) $(SLICE_RESULTS)/4_cts.sha256 '$(SLICE_CTS_SETTINGS)' \
	  '$(SLICE_CTS_INPUTS)' '$(SLICE_CTS_RESULTS)' \
	  $(SLICE_CLOSING_ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' $(SLICE_CTS_HOOKS) do-cts

slice-global-route: slice-cts
	@$(STAGE) $(SLICE_RESULTS)/5_1_grt.sha256 '$(SLICE_SETTINGS)' \
	  '$(SLICE_GLOBAL_ROUTE_INPUTS)' '$(SLICE_GLOBAL_ROUTE_RESULTS)' \
	  $(SLICE_CLOSING_ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-5_1_grt

slice-route: slice-global-route
	@$(STAGE) $(SLICE_RESULTS)/5_route.sha256 '$(SLICE_SETTINGS)' \
	  '$(SLICE_ROUTE_INPUTS)' '$(SLICE_ROUTE_RESULTS)' \
	  $(SLICE_CLOSING_ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The ECO first gives far loads over the slew limit a buffer of their own and
# routes the nets that it touches (flow/slice/eco_slew.tcl), then swaps
# threshold-voltage flavors, which needs no new routing
# (flow/common/eco_hold.tcl): slower drivers for hold, faster ones for slew,
# and faster cells on paths short of setup (flow/slice/eco_setup.tcl).
# With SLICE_HOLD_ECO=0 the stage copies the routed database.
SLICE_HOLD_ECO ?= 1

slice-eco: slice-route
	@$(STAGE) $(SLICE_ECO_RESULTS)/5_route.sha256 '$(SLICE_SETTINGS) | $(SLICE_HOLD_ECO)' \
	  '$(SLICE_ECO_INPUTS)' '$(SLICE_ECO_OUTPUTS)' \
	  $(MAKE) --no-print-directory slice-eco-run

.PHONY: slice-eco-run
slice-eco-run:
	mkdir -p $(SLICE_ECO_RESULTS)
	cp $(SLICE_RESULTS)/5_route.odb $(SLICE_ECO_RESULTS)/5_eco_in.odb
	cp $(SLICE_RESULTS)/5_route.sdc $(SLICE_ECO_RESULTS)/5_eco_in.sdc
ifeq ($(SLICE_HOLD_ECO),1)
	$(SLICE_ORFS) DESIGN_CONFIG=$(ROOT)/flow/slice/eco.mk DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  FLOW_VARIANT=$(SLICE_ECO_VARIANT) run RUN_SCRIPT=$(ROOT)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_eco_slew_extract
	bash flow/common/eco_retry.sh $(SLICE_WORK)/logs/asap7/uac_slice/$(SLICE_ECO_VARIANT)/5_eco_slew.log \
	  $(SLICE_ECO_RESULTS)/5_eco_slew_access.txt $(ECO_ROUTE_TRIES) \
	  $(SLICE_ORFS) DESIGN_CONFIG=$(ROOT)/flow/slice/eco.mk DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  FLOW_VARIANT=$(SLICE_ECO_VARIANT) run RUN_SCRIPT=$(ROOT)/flow/slice/eco_slew.tcl RUN_LOG_NAME_STEM=5_eco_slew
	$(SLICE_ORFS) DESIGN_CONFIG=$(ROOT)/flow/slice/eco.mk DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  FLOW_VARIANT=$(SLICE_ECO_VARIANT) run RUN_SCRIPT=$(ROOT)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_eco_extract
	$(SLICE_ORFS) DESIGN_CONFIG=$(ROOT)/flow/slice/eco.mk DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  FLOW_VARIANT=$(SLICE_ECO_VARIANT) run RUN_SCRIPT=$(ROOT)/flow/common/eco_hold.tcl RUN_LOG_NAME_STEM=5_eco
	$(SLICE_ORFS) DESIGN_CONFIG=$(ROOT)/flow/slice/eco.mk DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  FLOW_VARIANT=$(SLICE_ECO_VARIANT) run RUN_SCRIPT=$(ROOT)/flow/slice/eco_setup.tcl RUN_LOG_NAME_STEM=5_eco_setup
else
	cp $(SLICE_RESULTS)/5_route.odb $(SLICE_ECO_RESULTS)/5_route.odb
	cp $(SLICE_RESULTS)/5_route.sdc $(SLICE_ECO_RESULTS)/5_route.sdc
endif

slice-final: slice-eco
	@$(STAGE) $(SLICE_ECO_RESULTS)/6_final.sha256 '$(SLICE_SETTINGS)' \
	  '$(SLICE_FINAL_INPUTS)' '$(SLICE_FINAL_RESULTS)' \
	  $(SLICE_CLOSING_ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' FLOW_VARIANT=$(SLICE_ECO_VARIANT) \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# One session a corner: with several corners loaded, every view takes the slow
# clock-to-output and hides hold misses at the top.
slice-views: slice-final
	@$(STAGE) $(SLICE_VIEWS_DIR)/views.sha256 '$(SLICE_SETTINGS)' \
	  '$(SLICE_VIEWS_INPUTS)' '$(SLICE_VIEWS_RESULTS)' \
	  $(MAKE) --no-print-directory slice-views-corners

.PHONY: slice-views-corners
slice-views-corners:
	mkdir -p $(SLICE_VIEWS_DIR)
	$(foreach corner,$(SLICE_CORNERS),$(SLICE_CLOSING_ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  FLOW_VARIANT=$(SLICE_ECO_VARIANT) run RUN_SCRIPT=$(ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$(corner) \
	  VIEWS_CORNER=$(corner) VIEWS_DIR=$(ROOT)/$(SLICE_VIEWS_DIR) VIEWS_SDC=$(abspath $(SLICE_SDC)) &&) true
	cp $(SLICE_ECO_RESULTS)/6_final.v $(SLICE_VIEWS_DIR)/uac_slice.v
	cp $(SLICE_ECO_RESULTS)/6_final.spef $(SLICE_VIEWS_DIR)/uac_slice.spef
	cp $(SLICE_ECO_RESULTS)/6_final.gds $(SLICE_VIEWS_DIR)/uac_slice.gds
	cp $(SLICE_VIEWS_DIR)/uac_slice_slow.sdc $(SLICE_VIEWS_DIR)/uac_slice.sdc

# A trial clock tree first, then one session a corner: with several corners
# loaded, every view takes the slow clock-to-output and hides hold at the top.
slice-abstract: slice-place
	@$(STAGE) $(SLICE_ABSTRACT)/abstract.sha256 '$(SLICE_SETTINGS)' \
	  '$(SLICE_ABSTRACT_INPUTS)' '$(SLICE_ABSTRACT_RESULTS)' \
	  $(MAKE) --no-print-directory slice-abstract-views

.PHONY: slice-abstract-views
slice-abstract-views:
	mkdir -p $(SLICE_ABSTRACT)
	$(SLICE_ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' run \
	  RUN_SCRIPT=$(ROOT)/flow/slice/abstract_tree.tcl RUN_LOG_NAME_STEM=abstract_tree \
	  ABSTRACT_DIR=$(ROOT)/$(SLICE_ABSTRACT)
	$(foreach corner,$(SLICE_CORNERS),$(SLICE_ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' run \
	  RUN_SCRIPT=$(ROOT)/flow/slice/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(corner) \
	  ABSTRACT_CORNER=$(corner) ABSTRACT_DIR=$(ROOT)/$(SLICE_ABSTRACT) &&) true

# Trial of the partition's clock tree at placement, not part of the flow (run records slice-15 and slice-16)
SLICE_GATE_MODE ?= keep
SLICE_GATE_CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -buf_list BUFx24_ASAP7_75t_L \
  -clk_nets clk -sink_clustering_size 30 -sink_clustering_max_diameter 60
# It reads the placed database as it stands and starts no flow stage, since a
# stage at another thread count would run again; SLICE_GATE_CORES sets its own.
SLICE_GATE_CORES ?= 4
# The query tree is saved here after SS and read again for FF. The old copy
# goes first, because the run's log pipe hides a failed SS session.
SLICE_GATE_ODB ?= build/dev/slice_gate_query.odb
SLICE_GATE_QUERY = $(SLICE_CLOSING_ORFS) NUM_CORES=$(SLICE_GATE_CORES) run \
  RUN_SCRIPT=$(ROOT)/flow/slice/clock_tree_trial.tcl SLICE_GATE_ODB=$(ROOT)/$(SLICE_GATE_ODB)
.PHONY: slice-gate-trial
slice-gate-trial:
	test -f $(SLICE_RESULTS)/3_place.odb
ifeq ($(SLICE_GATE_MODE),query)
	rm -f $(SLICE_GATE_ODB)
	$(SLICE_GATE_QUERY) RUN_LOG_NAME_STEM=gate_trial_query SLICE_GATE_CORNER=slow
	$(SLICE_GATE_QUERY) RUN_LOG_NAME_STEM=gate_trial_query_fast SLICE_GATE_CORNER=fast
else
	$(SLICE_CLOSING_ORFS) NUM_CORES=$(SLICE_GATE_CORES) run RUN_SCRIPT=$(ROOT)/flow/slice/gate_trial.tcl \
	  RUN_LOG_NAME_STEM=gate_trial_$(SLICE_GATE_MODE) \
	  SLICE_GATE_MODE=$(SLICE_GATE_MODE) SLICE_GATE_CTS_ARGS='$(SLICE_GATE_CTS_ARGS)'
endif

slice-picture: slice-place
	PICTURE_ODB=$(ROOT)/$(SLICE_RESULTS)/3_place.odb PICTURE_PNG=$(ROOT)/$(SLICE_WORK)/3_place.png \
	  PICTURE_PIXELS=560 QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/common/picture.tcl

slice-timing: slice-place
	$(SLICE_ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' run RUN_SCRIPT=$(ROOT)/flow/slice/timing.tcl RUN_LOG_NAME_STEM=timing

slice-congestion: slice-global-route
	PICTURE_ODB=$(ROOT)/$(SLICE_RESULTS)/5_1_grt.odb PICTURE_PNG=$(ROOT)/$(SLICE_WORK)/5_1_grt_congestion.png \
	  PICTURE_PIXELS=400 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -threads $(NUM_CORES) flow/common/congestion_picture.tcl

SLICE_STAGE ?= 4_cts
slice-report:
	$(SLICE_CLOSING_ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' run RUN_SCRIPT=$(ROOT)/flow/slice/report.tcl \
	  RUN_LOG_NAME_STEM=report_$(SLICE_STAGE) SLICE_STAGE=$(SLICE_STAGE)

# Release 1.3: the section builder's fix as a patch, applied to a copy, so that rtl/ keeps
# release 1.2's RTL and make still rebuilds release 1.2 exactly
ECO_RTL_DIR := build/eco/rtl
ECO_SECTION := $(ECO_RTL_DIR)/uac_slice_section.sv
ECO_SLICE_RTL := rtl/common/uac_pkg.sv \
  $(filter-out rtl/slice/uac_slice_section.sv,$(sort $(wildcard rtl/slice/*.sv))) $(ECO_SECTION)

# The copy is written again on every call and replaced only when its content changes.
.PHONY: eco-rtl
eco-rtl:
	mkdir -p $(ECO_RTL_DIR)
	patch --quiet -o - rtl/slice/uac_slice_section.sv eco/uac_slice_section.patch >$(ECO_SECTION).new
	if cmp -s $(ECO_SECTION).new $(ECO_SECTION); then rm $(ECO_SECTION).new; else mv $(ECO_SECTION).new $(ECO_SECTION); fi

# the patched RTL's synthesis, which the ECO's equivalence check compares against
.PHONY: slice-eco-synth
slice-eco-synth: eco-rtl
	$(MAKE) --no-print-directory slice-synth SLICE_VARIANT=eco_synth SLICE_RTL='$(ECO_SLICE_RTL)'

include flow/slice/section_eco.mk
-include flow/top/top.mk
include flow/handoff.mk
include flow/eco.mk
include flow/pictures.mk
include flow/timing_classes.mk
include flow/buses.mk
