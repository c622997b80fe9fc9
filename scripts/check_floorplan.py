# ============================================================================
# check_floorplan.py : placed lane against floorplan, scan and supply targets
# ============================================================================

# Runs inside openroad -python, which provides odb and openroad.

import argparse
import re

import odb
from openroad import Design, Tech

from verdict import Check

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The placed range lies below the routed 52% of the outline, because the
# clock tree and routing repair still add their cells.
UTILIZATION_RANGE = (44.0, 53.0)
ASPECT_RANGE      = (1.45, 1.55)
BANK_MASTER       = "fakeram_256x64"

# Scan chains
SCAN_CHAINS = 4
SCAN_SPREAD = 0.05

# Layers and supplies
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOP_LAYER   = "M6"
CLOCK_LAYER = "M5"
SUPPLY_NETS = {"VDD": "POWER", "VSS": "GROUND"}

FLOW_CONFIG = "flow/ldc_lane.config.mk"

check = Check("FLOORPLAN")
fail = check.fail


# ----------------------------------------------------------------------------
# Geometry and flow settings
# ----------------------------------------------------------------------------
def inside(outer, box):
    return (outer.xMin() <= box.xMin() and box.xMax() <= outer.xMax()
            and outer.yMin() <= box.yMin() and box.yMax() <= outer.yMax())


def overlap(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


def layer_index(name):
    return LAYER_ORDER.index(name)


def flow_settings():
    settings = {}
    with open(FLOW_CONFIG) as config:
        for line in config:
            found = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_outline(block, um):
    core = block.getCoreArea()
    aspect = core.dx() / core.dy()
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        fail("outline", f"core aspect {aspect:.3f}, planned 1.5")

    core_area = core.dx() * core.dy() / um / um
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getType() == "CORE_SPACER":
            continue
        used += master.getWidth() * master.getHeight() / um / um
    utilization = 100.0 * used / core_area
    low, high = UTILIZATION_RANGE
    if not low <= utilization <= high:
        fail("utilization", f"{utilization:.1f}%, allowed {low}% to {high}% at placement")
    print(f"utilization {utilization:.1f}% of {core_area:.0f} um2, core aspect {aspect:.3f}")


def pin_edge_x(inst):
    """Left x of every signal pin shape of the bank, as placed."""
    xs = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        xs.add(box.xMin())
    return xs


def check_banks(block, um, stage):
    core = block.getCoreArea()
    # Bank placement
    banks = [i for i in block.getInsts() if i.getMaster().getName() == BANK_MASTER]
    if len(banks) != 8:
        fail("banks", f"{len(banks)} of 8 banks found")
        return

    by_number = {}
    for inst in banks:
        number = int(re.findall(r"bank\D*(\d+)", inst.getName())[-1])
        by_number[number] = inst
        box = inst.getBBox()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail("banks", f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
        if box.xMax() > core.xMin() + core.dx() / 2:
            fail("banks", f"{inst.getName()} reaches past the west half")
        if not inside(core, box):
            fail("banks", f"{inst.getName()} lies outside the core")

    # No overlaps
    for first, inst in enumerate(banks):
        for other in banks[first + 1:]:
            if overlap(inst.getBBox(), other.getBBox()):
                fail("banks", f"{inst.getName()} overlaps {other.getName()}")

    # Pins facing a shared channel
    columns = {}
    for number, inst in by_number.items():
        box = inst.getBBox()
        edge = pin_edge_x(inst)
        if len(edge) != 1:
            fail("orientation", f"{inst.getName()} pins on {len(edge)} edges")
            continue
        x = edge.pop()
        if x == box.xMax() or abs(x - box.xMax()) < abs(x - box.xMin()):
            side = "east"
        else:
            side = "west"
        columns.setdefault(box.xMin(), []).append((number, side, box))
    xs = sorted(columns)
    if len(xs) != 4:
        fail("orientation", f"banks stand in {len(xs)} columns, planned 4")
        return
    for group in range(2):
        west, east = columns[xs[2 * group]], columns[xs[2 * group + 1]]
        if any(side != "east" for _, side, _ in west) or any(side != "west" for _, side, _ in east):
            fail("orientation", f"group {group}: pins do not face the shared channel")
        words = {number % 2 for number, _, _ in west + east}
        if len(words) != 1:
            fail("orientation", f"group {group} mixes word banks {sorted(words)}")
        if len(west) != 2 or len(east) != 2:
            fail("orientation", f"group {group} is not two columns of two banks")

    # Bank keep-out. Global placement still spreads cells over the halos,
    # so before legal placement only the cut rows are judged.
    settings = flow_settings()
    halo_x = int(float(settings["MACRO_ROWS_HALO_X"]) * um)
    halo_y = int(float(settings["MACRO_ROWS_HALO_Y"]) * um)
    zones = []
    for inst in banks:
        box = inst.getBBox()
        zones.append(odb.Rect(box.xMin() - halo_x, box.yMin() - halo_y,
                              box.xMax() + halo_x, box.yMax() + halo_y))
    rows = [row.getName() for row in block.getRows()
            if any(overlap(zone, row.getBBox()) for zone in zones)]
    if rows:
        fail("keepout", f"{len(rows)} rows reach into a bank keep-out, e.g. {rows[0]}")

    intruders = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for zone in zones:
            if overlap(zone, box):
                intruders.append(inst.getName())
                break
    if intruders and stage == "legal":
        fail("keepout", f"{len(intruders)} cells inside a bank keep-out, e.g. {intruders[0]}")
    elif intruders:
        print(f"keepout: {len(intruders)} cells over a bank keep-out before legal placement, not judged")


def check_pins(block):
    die = block.getDieArea()
    top = layer_index(TOP_LAYER)
    wrong_side = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            fail("pins", f"{bterm.getName()} has no pin")
            continue
        for pin in pins:
            for box in pin.getBoxes():
                if box.xMax() != die.xMax():
                    wrong_side.append(bterm.getName())
                if layer_index(box.getTechLayer().getName()) > top:
                    fail("layers", f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
    if wrong_side:
        fail("pins", f"{len(wrong_side)} ports off the east edge, e.g. {wrong_side[0]}")


def scan_hops(net, target, depth=12):
    """SI pins and the target port reached from net through buffers alone."""
    found = []
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            if any(b.getName() == target for b in current.getBTerms()):
                found.append(("port", None))
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SI":
                    found.append(("flop", inst))
                elif re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
                    for output in inst.getITerms():
                        if output.isOutputSignal() and output.getNet() is not None:
                            following.append(output.getNet())
        if not following:
            break
        frontier = following
    return found


def check_scan(block):
    flops = {i.getName() for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")}
    if not flops:
        fail("scan", "no scan flops")
        return

    # Trace each chain
    lengths = []
    seen = set()
    for k in range(SCAN_CHAINS):
        net = block.findBTerm(f"scan_in[{k}]").getNet()
        target = f"scan_out[{k}]"
        length = 0
        while True:
            hops = scan_hops(net, target)
            following = [inst for kind, inst in hops if kind == "flop" and inst.getName() not in seen]
            if ("port", None) in hops and not following:
                lengths.append(length)
                break
            if len(following) != 1:
                fail("scan", f"chain {k} breaks after {length} flops")
                break
            inst = following[0]
            seen.add(inst.getName())
            if inst.findITerm("SE").getNet() is None:
                fail("scan", f"{inst.getName()} SE is unconnected")
            length += 1
            net = inst.findITerm("QN").getNet()

    # Coverage and balance
    missing = flops - seen
    if missing:
        fail("scan", f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[0]}")
    if len(lengths) == SCAN_CHAINS and max(lengths) - min(lengths) > SCAN_SPREAD * max(lengths):
        fail("scan", f"chain lengths {lengths} differ by more than {SCAN_SPREAD:.0%}")
    print(f"scan chains {lengths}")


def check_layers(block):
    # Flow layer settings
    settings = flow_settings()
    top = layer_index(TOP_LAYER)
    if settings.get("MAX_ROUTING_LAYER") != TOP_LAYER:
        fail("layers", f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, planned {TOP_LAYER}")
    if settings.get("MIN_CLK_ROUTING_LAYER") != CLOCK_LAYER:
        fail("layers", f"MIN_CLK_ROUTING_LAYER is {settings.get('MIN_CLK_ROUTING_LAYER')}, planned {CLOCK_LAYER}")
    if settings.get("LDC_CLOCK_LAYERS") != f"{CLOCK_LAYER}-{TOP_LAYER}":
        fail("layers", f"LDC_CLOCK_LAYERS is {settings.get('LDC_CLOCK_LAYERS')}")

    # Supply wires and pins
    supply_pins = set()
    for net in block.getNets():
        if not net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer_index(layer.getName()) > top:
                    fail("layers", f"{net.getName()} has a wire on {layer.getName()}")
                    return
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    supply_pins.add(box.getTechLayer().getName())
    if supply_pins != {TOP_LAYER}:
        fail("layers", f"supply pins on {sorted(supply_pins)}, planned {TOP_LAYER}")


# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
def check_supply(design, block):
    for name, kind in SUPPLY_NETS.items():
        net = block.findNet(name)
        if net is None or net.getSigType() != kind:
            fail("supply", f"no {kind.lower()} net {name}")
            return

    # ORFS connects cells added after the floorplan (port buffers, the
    # scan-enable tree) only in its final report, so the connections are
    # applied here to the copy in memory.
    if not block.getGlobalConnects():
        fail("supply", "the database holds no global connections")
    block.globalConnect(False, False)
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in SUPPLY_NETS.values() and iterm.getNet() is None:
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    if loose:
        fail("supply", f"{len(loose)} supply pins on no net, e.g. {loose[0]}")

    # Standard cells meet the rails only once legally placed, so they are
    # unplaced before the grid is traced to the banks and taps.
    for inst in block.getInsts():
        if not inst.isFixed():
            inst.setPlacementStatus("UNPLACED")
    for name in SUPPLY_NETS:
        if design.evalTclString(f"check_power_grid -net {name}") != "1":
            fail("supply", f"the {name} grid leaves shapes, banks or taps unconnected (PSM messages above)")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["lane"])
    parser.add_argument("placed")
    parser.add_argument("--stage", choices=["global", "legal"], default="global")
    args = check.parse(parser)

    tech = Tech()
    design = Design(tech)
    block = check.read_block(args.placed, design)
    um = block.getDbUnitsPerMicron()
    print(f"{args.placed}, {args.stage} placement")

    check_outline(block, um)
    check_banks(block, um, args.stage)
    check_pins(block)
    check_scan(block)
    check_layers(block)
    check_supply(design, block)


check.run(main)
