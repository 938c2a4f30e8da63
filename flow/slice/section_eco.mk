# The section builder's fix in metal only, on a copy of release 1.2's routed partition,
# included by the root Makefile. Release 1.2's folders are read and never written.

SECTION_ECO_RESULTS := $(SLICE_WORK)/results/asap7/uac_slice/eco
SECTION_ECO_ORFS = $(SLICE_CLOSING_ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' FLOW_VARIANT=eco
SECTION_ECO_INPUTS := $(SLICE_ECO_RESULTS)/6_final.sha256 eco/uac_slice_section.patch \
  flow/slice/section_eco.mk flow/slice/eco_section.py flow/common/eco_wires.py \
  flow/slice/eco_section_route.tcl flow/slice/closing.mk
SECTION_ECO_OUTPUTS := $(addprefix $(SECTION_ECO_RESULTS)/,eco_spares.txt eco_nets.txt eco_map.txt \
  6_1_fill.odb 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc 6_final.gds)

.PHONY: slice-section-eco slice-section-eco-run slice-section-eco-route
slice-section-eco: slice-final
	@$(STAGE) $(SECTION_ECO_RESULTS)/6_final.sha256 '$(SLICE_SETTINGS)' \
	  '$(SECTION_ECO_INPUTS)' '$(SECTION_ECO_OUTPUTS)' \
	  $(MAKE) --no-print-directory slice-section-eco-run

# the gates on their spares, the other nets held, the fix's nets routed, then the final stages
slice-section-eco-run:
	rm -rf $(SECTION_ECO_RESULTS)
	mkdir -p $(SECTION_ECO_RESULTS)
	openroad -python -exit flow/slice/eco_section.py $(SLICE_ECO_RESULTS)/6_final.odb \
	  $(SECTION_ECO_RESULTS)/5_eco_edit.odb $(SECTION_ECO_RESULTS)
	bash flow/common/eco_retry.sh $(SLICE_WORK)/logs/asap7/uac_slice/eco/5_eco_route.log \
	  $(SECTION_ECO_RESULTS)/5_eco_route_access.txt $(ECO_ROUTE_TRIES) \
	  $(MAKE) --no-print-directory slice-section-eco-route
	openroad -python -exit flow/common/eco_wires.py release $(SECTION_ECO_RESULTS)/5_eco_routed.odb \
	  $(SECTION_ECO_RESULTS)/5_eco_edit.odb $(SLICE_ECO_RESULTS)/6_final.odb $(SECTION_ECO_RESULTS)/6_1_fill.odb \
	  $(SECTION_ECO_RESULTS)/eco_nets.txt
	cp $(SLICE_ECO_RESULTS)/6_final.sdc $(SECTION_ECO_RESULTS)/5_route.sdc
	cp $(SLICE_ECO_RESULTS)/6_final.sdc $(SECTION_ECO_RESULTS)/6_1_fill.sdc
	$(SECTION_ECO_ORFS) do-6_final.sdc do-6_report do-gds

# ECO_ACCESS_PINS names the pins at which an earlier try stopped (flow/common/eco_retry.sh)
slice-section-eco-route:
	openroad -python -exit flow/common/eco_wires.py hold $(SECTION_ECO_RESULTS)/5_eco_edit.odb \
	  $(SECTION_ECO_RESULTS)/5_eco_held.def $(SECTION_ECO_RESULTS)/eco_nets.txt \
	  $(if $(ECO_ACCESS_PINS),--special-pins $(ECO_ACCESS_PINS))
	$(SECTION_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/slice/eco_section_route.tcl RUN_LOG_NAME_STEM=5_eco_route
