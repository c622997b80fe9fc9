# ============================================================================
# test.mk : bench, model and continuous-integration targets
# ============================================================================

SIGNOFF_OUT := $(LDC_ROOT)/build/signoff

# ----------------------------------------------------------------------------
# Bench and its mutants through the sign-off command
# ----------------------------------------------------------------------------
.PHONY: bench bench-lane bench-top mutants
bench: bench-lane bench-top

bench-lane:
	signoff run signoff/ldc_lane.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ldc_lane.bench

bench-top:
	signoff run signoff/ldc_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ldc_top.bench

mutants:
	signoff run signoff/ldc_lane.toml --only mutants --out $(SIGNOFF_OUT)/ldc_lane.mutants
	signoff run signoff/ldc_top.toml --only mutants --out $(SIGNOFF_OUT)/ldc_top.mutants

# ----------------------------------------------------------------------------
# RTL lint and the fitter's unit bench, each with a seeded fault
# ----------------------------------------------------------------------------
.PHONY: lint unit-fitter
lint:
	$(PYTHON) scripts/check_lint.py --work $(LDC_ROOT)/build/lint

unit-fitter:
	BUILD=$(LDC_ROOT)/build/fitter tests/unit/run_fitter.sh

# ----------------------------------------------------------------------------
# Slot protocol models, outside CI
# ----------------------------------------------------------------------------
.PHONY: model
model:
	$(MAKE) -C model

# ----------------------------------------------------------------------------
# Top synthesis with black-box lanes, for its early sign-off
# ----------------------------------------------------------------------------
TOP_BB_BUILD  := $(LDC_ROOT)/build/flow/ldc_top_bb
TOP_BB_SYNTH  := $(TOP_BB_BUILD)/results/asap7/ldc_top/base/1_2_yosys.v
TOP_BB_NET    := $(TOP_BB_BUILD)/ldc_top_bb.v

.PHONY: top-synth-bb early-top
# The lane's own sources go in too, since the black box takes its ports from
# them. The sed drops the lane's local parameter from each instance, because
# the timer cannot read it.
top-synth-bb:
	$(call orfs,ldc_top,$(DONT_USE_SYNTH),WORK_HOME=$(TOP_BB_BUILD) LDC_BUILD=$(TOP_BB_BUILD) \
	  TOP_RTL="$(call design_files,ldc_top)" LDC_LANE_BLACKBOX=1 $(TOP_BB_SYNTH))
	sed -z 's/ldc_lane #(\n *\.TAG_W([^)]*)\n *) /ldc_lane /g' $(TOP_BB_SYNTH) > $(TOP_BB_NET)

early-top: top-synth-bb
	signoff run signoff/ldc_top.toml -j $(SIGNOFF_CORES) --early $(TOP_BB_NET) --out $(SIGNOFF_OUT)/ldc_top.early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The lane stops after global placement. Its checks run from a second make
# so that they follow the flow under make -j too.
.PHONY: early-lane lane-checks test
early-lane:
	signoff run signoff/ldc_lane.toml -j $(SIGNOFF_CORES) --early $(LANE_PLACED) --out $(SIGNOFF_OUT)/ldc_lane.early

lane-checks: lane-place
	$(MAKE) --no-print-directory check-floorplan early-lane

test: lint unit-fitter bench mutants lane-checks early-top
