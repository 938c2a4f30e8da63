# Flat timing of both routed levels and the hand-off folder, included by the root Makefile

# flat timing
FLAT_DIR := build/flat
FLAT_JOBS ?= 2
FLAT_CORNERS := SS TT FF
FLAT_MODES := func shift
FLAT_SDC := constraints/uac_func.sdc constraints/uac_shift.sdc
FLAT_INPUTS := $(addprefix $(SLICE_ECO_RESULTS)/6_final,.v .spef) $(addprefix $(TOP_ECO_RESULTS)/6_final,.v .spef) \
  $(FLAT_SDC) scripts/flat_timing.sh $(sort $(wildcard scripts/flat/*.tcl scripts/flat/*.py))
FLAT_SETTINGS = $(TOOLS) | $(FLAT_MODES) | $(FLAT_CORNERS)

.PHONY: flat flat-run flat-sessions handoff-base

# The stage keeps a run whose sessions all ended, passed or not, so that make handoff can take its
# reports. make flat then fails on the verdict.
flat: flat-run
	@tail -n 1 $(FLAT_DIR)/summary.rst | grep -qx "FLAT PASS" || \
	  { sed -n '/^Failures/,$$p' $(FLAT_DIR)/summary.rst; echo "flat: see $(FLAT_DIR)/summary.rst"; exit 1; }

flat-run:
	@$(STAGE) $(FLAT_DIR)/flat.sha256 '$(FLAT_SETTINGS)' '$(FLAT_INPUTS)' '$(FLAT_DIR)/summary.rst' \
	  $(MAKE) --no-print-directory flat-sessions

flat-sessions:
	rm -f $(FLAT_DIR)/summary.rst
	-bash scripts/flat_timing.sh --jobs $(FLAT_JOBS) --out $(FLAT_DIR) \
	  --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" \
	  --slice-netlist $(SLICE_ECO_RESULTS)/6_final.v --slice-spef $(SLICE_ECO_RESULTS)/6_final.spef \
	  --top-netlist $(TOP_ECO_RESULTS)/6_final.v --top-spef $(TOP_ECO_RESULTS)/6_final.spef \
	  --sdc-func constraints/uac_func.sdc --sdc-shift constraints/uac_shift.sdc
	@grep -qx "Results" $(FLAT_DIR)/summary.rst || { echo "flat: the sessions did not run, see $(FLAT_DIR)/summary.rst"; exit 1; }
	@for session in $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)/$(corner))); do \
	  [ "$$(cat $(FLAT_DIR)/$$session/status 2>/dev/null)" = 0 ] || \
	    { echo "flat: session $$session did not end, see $(FLAT_DIR)/$$session/session.log"; exit 1; }; \
	done

# hand-off of release 1.2 (make handoff gives release 1.3's, flow/eco.mk)
HANDOFF_DIR := build/handoff_base
# KLayout's Python module, for the check of the assembled GDS
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# One level after the other, since the top's synthesis reads the partition's views, and flat timing
# last, on the same databases. Each stage is kept when its inputs are unchanged.
handoff-base:
	$(MAKE) --no-print-directory slice-views
	$(MAKE) --no-print-directory top-views
	$(MAKE) --no-print-directory flat-run
	$(PYTHON) scripts/handoff_manifest.py --out $(HANDOFF_DIR) --gds-python $(KLAYOUT_PYTHON) \
	  --slice-views $(SLICE_VIEWS_DIR) --top-views $(TOP_VIEWS_DIR) --top-final $(TOP_ECO_RESULTS) --flat $(FLAT_DIR)
