# Worst slack by path class at both levels, from their sign-off runs

PYTHON ?= python3
TIMING_CLASSES_DIR ?= build/timing_classes
TIMING_CLASSES_JOBS ?= 2
TIMING_CLASSES_RUN ?=

.PHONY: timing-classes
timing-classes:
	$(PYTHON) scripts/timing_classes.py uac_slice --jobs $(TIMING_CLASSES_JOBS) --run '$(TIMING_CLASSES_RUN)' \
	  --out $(TIMING_CLASSES_DIR)/uac_slice.txt
	$(PYTHON) scripts/timing_classes.py uac --jobs $(TIMING_CLASSES_JOBS) --run '$(TIMING_CLASSES_RUN)' \
	  --out $(TIMING_CLASSES_DIR)/uac.txt

# The same for the section builder's fix (release 1.3), from the sign-off runs of its configurations
.PHONY: timing-classes-eco
timing-classes-eco:
	$(PYTHON) scripts/timing_classes.py uac_slice_eco --jobs $(TIMING_CLASSES_JOBS) --run '$(TIMING_CLASSES_RUN)' \
	  --out $(TIMING_CLASSES_DIR)/uac_slice_eco.txt
	$(PYTHON) scripts/timing_classes.py uac_eco --jobs $(TIMING_CLASSES_JOBS) --run '$(TIMING_CLASSES_RUN)' \
	  --out $(TIMING_CLASSES_DIR)/uac_eco.txt
