# ============================================================================
# common.mk : shared settings for the ORFS runs
# ============================================================================

LDC_ROOT     := $(abspath .)
# Each level's flow has had the machine to itself since runs lane_10 and
# top_17 (detailed routing took 75 to 90 minutes on 8 threads). A result
# repeats only at the same thread count.
FLOW_THREADS := 14
OPENROAD     ?= openroad
PYTHON       ?= python3
PYTHON_EXE   ?= python3

# ----------------------------------------------------------------------------
# Cell restrictions
# ----------------------------------------------------------------------------
# These lists go on make's command line, because the platform sets
# DONT_USE_CELLS itself. Synthesis maps no scan flops and no DFFHQx4, which
# has no scan twin. Later stages may size the scan flops but not the
# negative-edge SDFL ones.
DONT_USE_SYNTH := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
DONT_USE_PLACE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

# ----------------------------------------------------------------------------
# ORFS call
# ----------------------------------------------------------------------------
# $(call orfs,DESIGN,DONT_USE,TARGETS) runs ORFS once for one level
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LDC_ROOT)/flow/$(1).config.mk \
  WORK_HOME=$(LDC_ROOT)/build/flow/$(1) \
  LDC_ROOT=$(LDC_ROOT) LDC_BUILD=$(LDC_ROOT)/build/flow/$(1) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(2)" \
  $(LDC_VARS_$(1)) $(3)

# $(call eco_round,DESIGN,FROM,VARIANT,SPEF_DIR) runs flow/rules/eco.tcl on
# the routed database of variant FROM and finishes VARIANT to its own report
# and GDS. SPEF_DIR, when given, holds the sign-off extraction to read.
eco_round = mkdir -p $(LDC_ROOT)/build/flow/$(1)/results/asap7/$(1)/$(3) && \
  $(call orfs,$(1),$(DONT_USE_PLACE),FLOW_VARIANT=$(3) run RUN_SCRIPT=$(LDC_ROOT)/flow/rules/eco.tcl \
    RUN_LOG_NAME_STEM=6_eco LDC_ECO_SOURCE=../$(2) \
    LDC_ECO_SPEF_SLOW=$(if $(4),$(4)/SS.spef) LDC_ECO_SPEF_FAST=$(if $(4),$(4)/FF.spef) \
    LDC_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) LDC_ECO_PASSES=$(ECO_PASSES) \
    LDC_ECO_LATE_SINKS=$(ECO_LATE_SINKS) LDC_ECO_SLEW_NETS=$(ECO_SLEW_NETS)) && \
  cp $(LDC_ROOT)/build/flow/$(1)/results/asap7/$(1)/$(3)/6_1_fill.sdc \
    $(LDC_ROOT)/build/flow/$(1)/results/asap7/$(1)/$(3)/6_final.sdc && \
  $(call orfs,$(1),$(DONT_USE_PLACE),FLOW_VARIANT=$(3) do-6_report do-gds)

# RTL files of a design
design_files = $(shell $(PYTHON) -c 'import json; print(" ".join("$(LDC_ROOT)/" + f for f in json.load(open("designs/$(1).json"))["files"]))')
