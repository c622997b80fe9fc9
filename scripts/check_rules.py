# ============================================================================
# check_rules.py : manufacturability rules on a routed database
# ============================================================================

# Runs inside openroad -python, which provides odb.

import argparse
import bisect
import re

import odb

from verdict import Check

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Clock layers
LOWER_LAYERS = ["M1", "M2", "M3", "M4"]
CLOCK_LAYERS = {"lane": ["M5", "M6"], "top": ["M5", "M6", "M7"]}
SDC          = "constraints/ldc_{}_func.sdc"

# Lower-layer wire this close to a pin of its own net counts as pin access,
# because the router may add a short jog on M2 to M4 to line the via stack
# from M5 up with the pin. All other lower-layer wire is trunk.
PIN_ACCESS_UM = 0.5

# Padding rule
PADDING_SITES   = 1
MIN_SIGNAL_PINS = 5

# M7 reserve
RESERVE_LAYER = "M7"
RESERVE_EVERY = 3

check = Check("RULES")
fail = check.fail


def wire_shapes(net):
    """(layer name, rect, is via) of every shape of the net's routed wire."""
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if not box.isVia():
                yield box.getTechLayer().getName(), box.getBox(), False
                continue
            via = box.getTechVia() or box.getVia()
            x, y = shape.point.x(), shape.point.y()
            for via_box in via.getBoxes():
                layer = via_box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    yield layer.getName(), odb.Rect(via_box.xMin() + x, via_box.yMin() + y,
                                                    via_box.xMax() + x, via_box.yMax() + y), True


def segment_length(rect):
    return max(rect.dx(), rect.dy()) - min(rect.dx(), rect.dy())


def clock_ports(level):
    ports = []
    with open(SDC.format(level)) as constraints:
        for line in constraints:
            found = re.match(r"\s*create_clock\b.*\[get_ports\s+\{?([\w\s]+?)\}?\]", line)
            if found:
                ports.extend(found.group(1).split())
    return ports


# ----------------------------------------------------------------------------
# Clock nets above the leaf buffers
# ----------------------------------------------------------------------------
# A sink is any macro input, or a LEF USE CLOCK pin of a cell other than a
# clock gate (ICG). A net of the tree with no sink is a trunk.
def is_clock_gate(master):
    return master.getName().startswith("ICG")


def trace_clock(block, ports):
    trunks = []
    leaves = 0
    seen = set()

    # Clock ports
    frontier = []
    for name in ports:
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            fail("clock", f"clock port {name} is missing or unconnected")
            continue
        frontier.append(bterm.getNet())

    # Walk the tree
    while frontier:
        net = frontier.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        sinks = 0
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            clock_pin = mterm.getSigType() == "CLOCK"
            if master.isBlock() or (clock_pin and not is_clock_gate(master)):
                sinks += 1
                continue
            if not clock_pin and any(m.getSigType() == "CLOCK" for m in master.getMTerms()):
                continue
            for output in inst.getITerms():
                if output.getMTerm().getIoType() == "OUTPUT" and output.getNet() is not None:
                    frontier.append(output.getNet())
        if sinks:
            leaves += 1
        else:
            trunks.append(net)
    return trunks, leaves


def pin_boxes(net, margin):
    boxes = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        boxes.append(odb.Rect(box.xMin() - margin, box.yMin() - margin,
                              box.xMax() + margin, box.yMax() + margin))
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            box = pin.getBBox()
            boxes.append(odb.Rect(box.xMin() - margin, box.yMin() - margin,
                                  box.xMax() + margin, box.yMax() + margin))
    return boxes


def inside(outer, box):
    return (outer.xMin() <= box.xMin() and box.xMax() <= outer.xMax()
            and outer.yMin() <= box.yMin() and box.yMax() <= outer.yMax())


def check_clock_layers(block, level, um):
    ports = clock_ports(level)
    if not ports:
        fail("clock", f"no create_clock on a port in {SDC.format(level)}")
        return
    trunks, leaves = trace_clock(block, ports)
    if not trunks:
        fail("clock", "no clock net above the leaf buffers")
        return

    # Wire per layer and net
    lengths = {}
    access = {}
    outside = {}
    offenders = {}
    unrouted = []
    margin = int(PIN_ACCESS_UM * um)
    for net in trunks:
        if net.getWire() is None:
            unrouted.append(net.getName())
            continue
        windows = None
        for layer, rect, is_via in wire_shapes(net):
            if is_via:
                continue
            length = segment_length(rect) / um
            lengths[layer] = lengths.get(layer, 0.0) + length
            if layer not in LOWER_LAYERS:
                continue
            if windows is None:
                windows = pin_boxes(net, margin)
            if any(inside(window, rect) for window in windows):
                access[layer] = access.get(layer, 0.0) + length
            else:
                outside[layer] = outside.get(layer, 0.0) + length
                offenders[net.getName()] = offenders.get(net.getName(), 0.0) + length

    # Trunk wire report
    layers = sorted(lengths, key=lambda name: int(name[1:]))
    print(f"clock trunks: {len(trunks):,} nets above {leaves:,} leaf nets, from {' '.join(ports)}")
    print("  wire um   " + "  ".join(f"{name} {lengths[name]:.1f}" for name in layers))
    print("  pin access " + "  ".join(f"{name} {access.get(name, 0.0):.1f}" for name in LOWER_LAYERS))
    total = sum(outside.values())
    print(f"  lower-layer trunk wire beyond pin access: {total:.2f} um on {len(offenders)} nets")

    # Clock verdict
    if unrouted:
        fail("clock", f"{len(unrouted)} trunk nets without routing, e.g. {unrouted[0]}")
    if total > 0:
        worst = max(offenders, key=offenders.get)
        layers_used = "/".join(name for name in LOWER_LAYERS if name in outside)
        fail("clock", f"{total:.2f} um of trunk wire on {layers_used}, "
                      f"worst {worst} ({offenders[worst]:.2f} um)")
    planned = CLOCK_LAYERS[level]
    above = set(layers) - set(LOWER_LAYERS) - set(planned)
    if above:
        fail("clock", f"trunk wire on {sorted(above)}, planned {planned[0]}-{planned[-1]}")


# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------
# Padded masters are core cells with five or more LEF USE SIGNAL pins, as in
# the flow's padding script. Fillers and decaps are placed after detailed
# routing without regard to padding, so they do not occupy a padding site.
# Taps are placed before the first legalization and do.
def is_fill(master):
    return master.isFiller() or master.getType() == "CORE_SPACER"


def padded(master):
    if master.isBlock() or is_fill(master) or master.getType() != "CORE":
        return False
    signals = sum(1 for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL")
    return signals >= MIN_SIGNAL_PINS


def check_padding(block):
    # Rows by y
    rows = {}
    site_width = None
    for row in block.getRows():
        box = row.getBBox()
        rows.setdefault(box.yMin(), []).append(box)
        site_width = row.getSite().getWidth()
    if not rows:
        fail("padding", "the block has no rows")
        return
    row_ys = sorted(rows)
    row_height = rows[row_ys[0]][0].dy()

    def rows_of(box):
        found = []
        for y in row_ys[bisect.bisect_left(row_ys, box.yMin() - row_height + 1):]:
            if y >= box.yMax():
                break
            found.append(y)
        return found

    # Row occupants, sorted by x
    occupants = {y: [] for y in row_ys}
    occupants_fill = {y: [] for y in row_ys}
    cells = []
    instances = {}
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        instances[inst.getId()] = inst
        box = inst.getBBox()
        fill = is_fill(inst.getMaster())
        for y in rows_of(box):
            occupants_fill[y].append((box.xMin(), box.xMax(), inst.getId()))
            if not fill:
                occupants[y].append((box.xMin(), box.xMax(), inst.getId()))
        if padded(inst.getMaster()):
            cells.append(inst)
    starts = {}
    for table in (occupants, occupants_fill):
        for y in table:
            table[y].sort()
            starts[id(table), y] = [entry[0] for entry in table[y]]

    def free_sides(inst, table):
        box = inst.getBBox()
        missing = []
        for y in rows_of(box):
            row_box = next((r for r in rows[y] if r.xMin() <= box.xMin() and box.xMax() <= r.xMax()), None)
            entries = table[y]
            left = odb.Rect(box.xMin() - PADDING_SITES * site_width, y, box.xMin(), y + row_height)
            right = odb.Rect(box.xMax(), y, box.xMax() + PADDING_SITES * site_width, y + row_height)
            for side, site in (("left", left), ("right", right)):
                if row_box is None or site.xMin() < row_box.xMin() or site.xMax() > row_box.xMax():
                    missing.append((side, None))
                    continue
                # Only cells starting before the site's end can cover it
                stop = bisect.bisect_left(starts[id(table), y], site.xMax())
                for start, end, other in reversed(entries[max(0, stop - 64):stop]):
                    if other != inst.getId() and start < site.xMax() and end > site.xMin():
                        missing.append((side, other))
                        break
        return missing

    # Sides without a free site
    missing = []
    missing_fill = 0
    for inst in cells:
        missing.extend((inst, side, other) for side, other in free_sides(inst, occupants))
        missing_fill += len(free_sides(inst, occupants_fill))
    by_tap = sum(1 for _, _, other in missing
                 if other is not None and instances[other].getMaster().getType() == "CORE_WELLTAP")

    # Report and verdict
    print(f"padding: {len(cells):,} cells with {MIN_SIGNAL_PINS} or more signal pins, "
          f"{len(missing):,} sides without a free site ({by_tap:,} of them against a tap)")
    print(f"  counting fillers and decaps as occupants: {missing_fill:,} sides")
    if not cells:
        fail("padding", "no cell with five or more signal pins")
    if missing:
        inst, side, other = missing[0]
        neighbour = instances[other].getName() if other is not None else "the row end"
        fail("padding", f"{len(missing):,} sides without a free site, e.g. {side} of "
                        f"{inst.getName()} ({inst.getMaster().getName()}) against {neighbour}")


# ----------------------------------------------------------------------------
# M7 reserve
# ----------------------------------------------------------------------------
# Tracks are counted over the whole die height. A track is taken when a
# signal or clock wire, or a via landing on M7, covers any part of its wire
# width. The reserved tracks (0, 3, 6 and so on of the grid) must also be
# free of power grid stubs.
def check_reserve(block):
    tech = block.getDb().getTech()
    layer = tech.findLayer(RESERVE_LAYER)
    grid = block.findTrackGrid(layer)
    if grid is None:
        fail("reserve", f"no {RESERVE_LAYER} track grid")
        return
    tracks = sorted(grid.getGridX())
    if not tracks:
        fail("reserve", f"the {RESERVE_LAYER} grid has no tracks")
        return

    # Tracks under each shape
    half = layer.getWidth() // 2
    taken = set()
    stubs = set()

    def mark(xmin, xmax, into):
        first = bisect.bisect_right(tracks, xmin - half)
        last = bisect.bisect_left(tracks, xmax + half)
        into.update(range(first, last))

    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia():
                        if box.getTechLayer().getName() == RESERVE_LAYER:
                            mark(box.xMin(), box.xMax(), stubs)
                        continue
                    via = box.getTechVia() or box.getBlockVia()
                    x, _ = box.getViaXY()
                    for via_box in via.getBoxes():
                        layer = via_box.getTechLayer()
                        if layer is not None and layer.getName() == RESERVE_LAYER:
                            mark(via_box.xMin() + x, via_box.xMax() + x, stubs)
            if net.getSigType() in ("POWER", "GROUND"):
                continue
        for name, rect, _ in wire_shapes(net):
            if name == RESERVE_LAYER:
                mark(rect.xMin(), rect.xMax(), taken)

    # Report and verdict
    reserved = set(range(0, len(tracks), RESERVE_EVERY))
    free = len(tracks) - len(taken)
    share = 100.0 * free / len(tracks)
    reserved_free = len(reserved - taken - stubs)
    print(f"M7 reserve: {len(tracks):,} tracks, {free:,} free of signal and clock wiring ({share:.1f}%)")
    print(f"  reserved tracks {len(reserved):,}, free {reserved_free:,}, "
          f"with wiring {len(reserved & taken):,}, with power stubs {len(reserved & stubs):,}")
    print(f"  power stubs on {len(stubs):,} tracks in all")
    if 3 * free < len(tracks):
        fail("reserve", f"{share:.1f}% of the {RESERVE_LAYER} tracks free, planned at least a third")
    if reserved & (taken | stubs):
        fail("reserve", f"{len(reserved & (taken | stubs))} reserved tracks carry shapes")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CLOCK_LAYERS))
    parser.add_argument("routed")
    args = check.parse(parser)

    block = check.read_block(args.routed)
    um = block.getDbUnitsPerMicron()

    check_clock_layers(block, args.level, um)
    check_padding(block)
    if args.level == "top":
        check_reserve(block)
    else:
        print("M7 reserve: applies to the top only, not measured")


check.run(main)
