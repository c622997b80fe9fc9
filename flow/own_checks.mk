# ============================================================================
# own_checks.mk : utilization, SLVT, layout rules and flat timing
# ============================================================================

STA ?= sta

# Routed results
LANE_ROUTED  ?= $(LANE_FINAL)/6_final.odb
LANE_NETLIST ?= $(LANE_FINAL)/6_final.v
LANE_SPEF    ?= $(LANE_FINAL)/6_final.spef
TOP_ROUTED   ?= $(TOP_FINAL)/6_final.odb
TOP_NETLIST  ?= $(TOP_FINAL)/6_final.v
TOP_SPEF     ?= $(TOP_FINAL)/6_final.spef

# ----------------------------------------------------------------------------
# Routed databases
# ----------------------------------------------------------------------------
.PHONY: check-utilization check-slvt-lane check-slvt check-rules-lane check-rules-top
check-utilization:
	$(OPENROAD) -python -exit scripts/check_utilization.py $(LANE_ROUTED)

check-slvt-lane:
	$(OPENROAD) -python -exit scripts/check_slvt.py $(LANE_ROUTED)

check-slvt:
	$(OPENROAD) -python -exit scripts/check_slvt.py $(LANE_ROUTED) $(TOP_ROUTED)

check-rules-lane:
	$(OPENROAD) -python -exit scripts/check_rules.py lane $(LANE_ROUTED)

check-rules-top:
	$(OPENROAD) -python -exit scripts/check_rules.py top $(TOP_ROUTED)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# One sta session per mode and corner, failing only after all have run
FLAT_MODES   ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_THREADS ?= 4

# $(call flat_sta,LEVEL) runs every session of one level
flat_sta = failed=0; \
  for mode in $(FLAT_MODES); do \
    for corner in $(FLAT_CORNERS); do \
      LDC_LEVEL=$(1) LDC_MODE=$$mode LDC_CORNER=$$corner \
      LANE_NETLIST=$(LANE_NETLIST) LANE_SPEF=$(LANE_SPEF) \
      TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) \
      $(STA) -threads $(FLAT_THREADS) -no_init -exit scripts/flat_sta.tcl || failed=1; \
    done; \
  done; \
  exit $$failed

.PHONY: flat-sta-lane flat-sta-top
flat-sta-lane:
	@$(call flat_sta,lane)

flat-sta-top:
	@$(call flat_sta,top)

# ----------------------------------------------------------------------------
# All of a level
# ----------------------------------------------------------------------------
.PHONY: own-checks-lane own-checks-top
own-checks-lane: check-utilization check-slvt-lane check-rules-lane flat-sta-lane
own-checks-top: check-slvt check-rules-top flat-sta-top
