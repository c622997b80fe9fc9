# ============================================================================
# check_utilization.py : routed lane utilization against its target
# ============================================================================

# Runs inside openroad -python, which provides odb.

import argparse

from verdict import Check

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Growth from synthesis to routing of 1.08 to 1.24, against the 1.16 that
# sized the outline, moves the routed figure by at most about 4 points
# either way.
TARGET            = 52.0
UTILIZATION_RANGE = (48.0, 56.0)

check = Check("UTILIZATION")
fail = check.fail


def is_routed(block):
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getWire() is not None:
            return True
    return False


# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
# Fillers and decaps (LEF CORE SPACER) only take up what routing left free,
# so they are left out, as they were when the outline was sized.
def measure(block):
    um = block.getDbUnitsPerMicron()

    # Area by kind
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    counts = dict.fromkeys(areas, 0)
    unplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / um / um
        if master.isBlock():
            kind = "macros"
        elif master.isFiller() or master.getType() == "CORE_SPACER":
            kind = "fill"
        elif master.getType() in ("CORE_WELLTAP", "ENDCAP"):
            kind = "taps"
        else:
            kind = "cells"
        if not inst.isPlaced():
            unplaced.append(inst.getName())
        areas[kind] += area
        counts[kind] += 1

    if unplaced:
        fail("placement", f"{len(unplaced)} instances not placed, e.g. {unplaced[0]}")

    # Utilization of the core
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / um / um
    used = areas["cells"] + areas["taps"] + areas["macros"]
    return 100.0 * used / core_area, core_area, areas, counts


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    block = check.read_block(check.parse(parser).routed)

    if not is_routed(block):
        fail("routing", f"{block.getName()} has no routed signal net")
    utilization, core_area, areas, counts = measure(block)
    if core_area <= 0:
        fail("core", "core area is empty")

    # Area figures
    for kind in ("cells", "taps", "macros", "fill"):
        print(f"{kind:<7} {counts[kind]:>8,} {areas[kind]:>12,.1f} um2")
    print(f"core    {core_area:>21,.1f} um2")
    print(f"utilization {utilization:.1f}% (target {TARGET:.0f}%)")

    # Routed band
    low, high = UTILIZATION_RANGE
    if not low <= utilization <= high:
        fail("utilization", f"{utilization:.1f}%, allowed {low:.0f}% to {high:.0f}% once routed")


check.run(main)
