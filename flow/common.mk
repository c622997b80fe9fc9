# ============================================================================
# common.mk : shared settings for the ORFS runs
# ============================================================================

LDC_ROOT     := $(abspath .)
FLOW_THREADS := 8
OPENROAD     ?= openroad
PYTHON       ?= python3
PYTHON_EXE   ?= python3

# ----------------------------------------------------------------------------
# Cell restrictions
# ----------------------------------------------------------------------------
# The platform sets DONT_USE_CELLS itself, so these go on make's command line.
# Synthesis keeps scan flops out; DFFHQx4 has no scan twin. Later stages may
# size the scan flops, never the negative-edge ones.
DONT_USE_SYNTH := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
DONT_USE_PLACE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

# ----------------------------------------------------------------------------
# ORFS call
# ----------------------------------------------------------------------------
# orfs DESIGN, DONT_USE, TARGETS: one make of ORFS for one level
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LDC_ROOT)/flow/$(1).config.mk \
  WORK_HOME=$(LDC_ROOT)/build/flow/$(1) \
  LDC_ROOT=$(LDC_ROOT) LDC_BUILD=$(LDC_ROOT)/build/flow/$(1) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(2)" \
  $(LDC_VARS_$(1)) $(3)

# eco_round DESIGN, FROM, VARIANT, SPEF_DIR: an ECO round (flow/rules/eco.tcl)
# from variant FROM's routed database into VARIANT, read with the sign-off
# extraction in SPEF_DIR when given, finished to its own report and GDS
eco_round = mkdir -p $(LDC_ROOT)/build/flow/$(1)/results/asap7/$(1)/$(3) && \
  $(call orfs,$(1),$(DONT_USE_PLACE),FLOW_VARIANT=$(3) run RUN_SCRIPT=$(LDC_ROOT)/flow/rules/eco.tcl \
    RUN_LOG_NAME_STEM=6_eco LDC_ECO_SOURCE=../$(2) \
    LDC_ECO_SPEF_SLOW=$(if $(4),$(4)/SS.spef) LDC_ECO_SPEF_FAST=$(if $(4),$(4)/FF.spef)) && \
  cp $(LDC_ROOT)/build/flow/$(1)/results/asap7/$(1)/$(3)/6_1_fill.sdc \
    $(LDC_ROOT)/build/flow/$(1)/results/asap7/$(1)/$(3)/6_final.sdc && \
  $(call orfs,$(1),$(DONT_USE_PLACE),FLOW_VARIANT=$(3) do-6_report do-gds)

design_files = $(shell $(PYTHON) -c 'import json; print(" ".join("$(LDC_ROOT)/" + f for f in json.load(open("designs/$(1).json"))["files"]))')
