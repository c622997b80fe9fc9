# ============================================================================
# checks.mk : floorplan check and early sign-off on the placed databases
# ============================================================================

# The lane is checked after global placement, where its chains are
# stitched. Cells there still spread over the bank keep-outs, so the check
# judges only the cut rows, and the cells only with LANE_PLACE_STAGE=legal
# on a legal placement.
LANE_PLACED      ?= $(LANE_RESULTS)/3_3_place_gp.odb
LANE_PLACE_STAGE ?= global
TOP_PLACED       ?= $(TOP_RESULTS)/3_5_place_dp.odb

.PHONY: check-floorplan early
check-floorplan:
	$(OPENROAD) -threads $(FLOW_THREADS) -python -exit scripts/check_floorplan.py lane $(LANE_PLACED) \
	  --stage $(LANE_PLACE_STAGE)

early:
	signoff run signoff/ldc_lane.toml --early $(LANE_PLACED)
	signoff run signoff/ldc_top.toml --early $(TOP_PLACED)
