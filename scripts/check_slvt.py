# ============================================================================
# check_slvt.py : SLVT share per level and for the chip
# ============================================================================

# Runs inside openroad -python, which provides odb for a database input.

import argparse
import os
import re

from verdict import Check

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
MAX_SHARE   = 28.0
LANE        = "ldc_lane"
TOP         = "ldc_top"
LANE_COPIES = 4

# ASAP7 masters, threshold suffix
CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")

# Physical cells carry no logic and the flow picks their threshold freely,
# so they are left out of both counts.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Verilog keywords
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "parameter", "localparam", "genvar", "tri", "wand", "wor"}

check = Check("SLVT")
fail = check.fail


class Count:
    def __init__(self):
        self.cells = 0
        self.slvt = 0
        self.physical = 0
        self.lanes = 0
        self.unknown = set()

    def add(self, master_name, copies=1):
        if master_name == LANE:
            self.lanes += copies
        elif not CELL.match(master_name):
            self.unknown.add(master_name)
        elif PHYSICAL.match(master_name):
            self.physical += copies
        else:
            self.cells += copies
            if master_name.endswith("_SL"):
                self.slvt += copies

    def share(self):
        return 100.0 * self.slvt / self.cells if self.cells else 0.0


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def count_db(path, design):
    block = check.read_block(path)
    if block.getName() != design:
        raise ValueError(f"{path} holds {block.getName()}, not {design}")
    count = Count()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() and master.getName() != LANE:
            continue
        count.add(master.getName())
    return count


def verilog_modules(path):
    """{module: {cell type: instances}} of a structural netlist."""
    modules = {}
    current = None
    statement = ""
    with open(path) as netlist:
        for line in netlist:
            line = re.sub(r"\(\*.*?\*\)", "", line.split("//")[0]).strip()
            if not line:
                continue

            # Module boundaries
            found = re.match(r"module\s+(\\?\S+?)\s*[(;#]", line + " ")
            if found and current is None:
                current = found.group(1)
                modules[current] = {}
                statement = ""
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue

            # Instance statements
            statement += " " + line
            if not statement.rstrip().endswith(";"):
                continue
            statement = re.sub(r"#\s*\((?:[^()]|\([^()]*\))*\)", " ", statement)
            found = re.match(r"\s*(\\?\S+)\s+(\\\S+|[\w$\[\].]+)\s*\(", statement)
            keyword = found and found.group(1) in KEYWORDS
            if found and not keyword:
                cells = modules[current]
                cells[found.group(1)] = cells.get(found.group(1), 0) + 1
            statement = ""
    return modules


def count_verilog(path, design):
    modules = verilog_modules(path)
    if design not in modules:
        raise ValueError(f"{path} has no module {design}")
    count = Count()

    def walk(name, copies, depth):
        if depth > 64:
            raise ValueError(f"{path}: module nesting too deep at {name}")
        for cell, number in modules[name].items():
            if cell in modules and cell != LANE:
                walk(cell, copies * number, depth + 1)
            else:
                count.add(cell, copies * number)

    walk(design, 1, 0)
    # Macros other than the lane stand in the netlist as bare cell types
    count.unknown = {name for name in count.unknown if not name.startswith("fakeram")}
    return count


def read(path, design):
    if not os.path.exists(path):
        raise ValueError(f"{path} is missing")
    if path.endswith(".odb"):
        return count_db(path, design)
    return count_verilog(path, design)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def report(label, count):
    share = count.share()
    print(f"{label:<5} {count.cells:>9,} cells {count.slvt:>8,} SLVT {share:>6.1f}%"
          f"   ({count.physical:,} physical cells not counted)")
    if count.cells == 0:
        fail(label, "no standard cells found")
    if count.unknown:
        fail(label, f"masters of no known kind: {', '.join(sorted(count.unknown)[:5])}")
    if share > MAX_SHARE:
        fail(label, f"SLVT share {share:.1f}%, allowed at most {MAX_SHARE:.0f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lane")
    parser.add_argument("top", nargs="?")
    args = check.parse(parser)
    try:
        lane = read(args.lane, LANE)
        top = read(args.top, TOP) if args.top else None
    except (ValueError, OSError) as error:
        check.stop(str(error), "input")

    # Lane share
    report("lane", lane)
    if lane.lanes:
        fail("lane", f"{lane.lanes} lane instances inside the lane")

    # Top and chip
    if top is not None:
        report("top", top)
        if top.lanes != LANE_COPIES:
            fail("chip", f"{top.lanes} lane copies in the top, planned {LANE_COPIES}")
        chip = Count()
        chip.cells = top.cells + top.lanes * lane.cells
        chip.slvt = top.slvt + top.lanes * lane.slvt
        chip.physical = top.physical + top.lanes * lane.physical
        report("chip", chip)
    else:
        print("chip  not measured: no top given")


check.run(main)
