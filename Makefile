# ============================================================================
# Makefile : Likasite-LDC build entry points
# ============================================================================

.DEFAULT_GOAL := help

include flow/common.mk

# Tracked files whose content a kept build folder has already seen get that
# content's first time back, so a new checkout does not redo the build.
CONTENT_TIMES := $(shell $(PYTHON) scripts/content_times.py $(LDC_ROOT)/build)
include flow/lane.mk
include flow/top.mk
include flow/checks.mk
include flow/test.mk
include flow/signoff.mk
include flow/own_checks.mk
include flow/sim_checks.mk
include flow/handoff.mk

.PHONY: help
help:
	@echo "test bench mutants model lane-synth lane-place top-synth top-place check-floorplan early"
