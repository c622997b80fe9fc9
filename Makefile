# ============================================================================
# Makefile : Likasite-LDC build entry points
# ============================================================================

.DEFAULT_GOAL := help

include flow/common.mk

# A kept build folder is judged by content after a new checkout: tracked files
# whose content the folder has seen get that content's first time back.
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
