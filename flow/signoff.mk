# ============================================================================
# signoff.mk : full rebuild to GDS and sign-off of every level
# ============================================================================

# ----------------------------------------------------------------------------
# Sign-off command on each level
# ----------------------------------------------------------------------------
# Each run writes its own folder, because a run empties it first.
SIGNOFF_CORES ?= 8

.PHONY: signoff signoff-lane signoff-top
# Sign-off takes the first ECO round, and lane-eco2 stays outside the chain
signoff-lane: lane-final
	$(MAKE) --no-print-directory $(LANE_ECO_GDS)
	signoff run signoff/ldc_lane.toml -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/ldc_lane

signoff-top: lane-views top-final
	$(MAKE) --no-print-directory $(TOP_ECO_GDS)
	signoff run signoff/ldc_top.toml -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/ldc_top

# The views are written again only for a newer routed lane, because new
# Liberty files make ORFS redo the top from synthesis.
.PHONY: lane-views
lane-views: signoff-lane
	$(MAKE) --no-print-directory $(LANE_VIEWS)/ldc_lane.lef

$(LANE_VIEWS)/ldc_lane.lef: $(LANE_FINAL)/6_final.odb
	$(MAKE) lane-abstract LANE_ABSTRACT_STAGE=6_final LANE_VIEW_VARIANT=$(LANE_FINAL_VARIANT)

# ----------------------------------------------------------------------------
# Whole run
# ----------------------------------------------------------------------------
# Run with make -k, so that a failing level still lets the others and the
# project's own checks run.
signoff: signoff-lane signoff-top own-checks-lane own-checks-top sim-checks
