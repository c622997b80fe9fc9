# ============================================================================
# lane_floorplan.py : lane outline and bank placement
# ============================================================================

"""Run as: openroad -python -exit flow/lane_floorplan.py SYNTH_ODB OUT_DIR"""

import json
import math
import os
import re
import sys

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
ROUTED_UTILIZATION = 0.52
ROUTED_GROWTH = 1.16
ASPECT = 1.5
CORE_MARGIN = 1.08
BANK_MASTER = "fakeram_256x64"
TAP_MASTER = "TAPCELL_ASAP7_75t_L"
TAP_DISTANCE = 25.0
SITE_NAME = "asap7sc7p5t"
MIN_CHANNEL = 8.0
BANK_GAP_ROWS = 2
M4_LAYER = "M4"


def snap(value, grid):
    return round(value / grid) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-6) * grid


def common_grid(a, b):
    """Smallest length that is a whole multiple of both grids (in nm)."""
    na, nb = round(a * 1000), round(b * 1000)
    return na * nb // math.gcd(na, nb) / 1000


def main(synth_odb, out_dir):
    db = odb.dbDatabase.create()
    odb.read_db(db, synth_odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # ------------------------------------------------------------------------
    # Objects by query
    # ------------------------------------------------------------------------
    site = None
    tap = None
    for lib in db.getLibs():
        site = site or lib.findSite(SITE_NAME)
        tap = tap or lib.findMaster(TAP_MASTER)
    m4 = db.getTech().findLayer(M4_LAYER)
    if m4 is None:
        raise SystemExit(f"no layer {M4_LAYER}")
    m4_pitch = m4.getPitch() / dbu
    site_w = site.getWidth() / dbu
    row_h = site.getHeight() / dbu

    banks = {}
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            if master.getName() != BANK_MASTER:
                raise SystemExit(f"unexpected macro {inst.getName()} ({master.getName()})")
            found = re.findall(r"bank\D*(\d+)", inst.getName())
            if not found:
                raise SystemExit(f"no bank number in {inst.getName()}")
            banks[int(found[-1])] = inst
        else:
            cell_area += area
    if sorted(banks) != list(range(8)):
        raise SystemExit(f"expected banks 0 to 7, found {sorted(banks)}")
    bank_master = banks[0].getMaster()
    bank_w = bank_master.getWidth() / dbu
    bank_h = bank_master.getHeight() / dbu
    macro_area = 8 * bank_w * bank_h

    # ------------------------------------------------------------------------
    # Outline
    # ------------------------------------------------------------------------
    # Each row has a tap every TAP_DISTANCE and two end caps, and two more end
    # caps where a bank column splits it.
    tap_area = tap.getWidth() * tap.getHeight() / dbu / dbu
    core_area = (cell_area * ROUTED_GROWTH + macro_area) / ROUTED_UTILIZATION
    for _ in range(3):
        width = math.sqrt(core_area * ASPECT)
        height = width / ASPECT
        rows = height / row_h
        taps = rows * (width / TAP_DISTANCE + 2) + (2 * bank_h / row_h) * 2
        core_area = (cell_area * ROUTED_GROWTH + macro_area + taps * tap_area) / ROUTED_UTILIZATION
    core_w = snap(math.sqrt(core_area * ASPECT), site_w * 10)
    core_h = snap(core_w / ASPECT, row_h * 2)
    die_w = core_w + 2 * CORE_MARGIN
    die_h = core_h + 2 * CORE_MARGIN
    x0 = CORE_MARGIN
    y0 = CORE_MARGIN

    # ------------------------------------------------------------------------
    # Bank groups
    # ------------------------------------------------------------------------
    # Bank b holds row b // 2 and word b % 2, word 0 in the west group and
    # word 1 in the east. Each group's west column is mirrored so that both
    # columns face the group's channel, and the groups abut on their pinless
    # edges. Columns and channels fill the west half of the core.
    channel = (core_w / 2 - 4 * bank_w) / 2 - site_w
    channel = max(MIN_CHANNEL, math.floor(channel / (2 * site_w)) * 2 * site_w)
    # Stacked banks stand BANK_GAP_ROWS rows apart, rounded up to the M4
    # pitch, because abutted banks put the upper bank's lowest read-data pins
    # closer to the lower bank than the M4 spacing rule allows. The stack's
    # foot lies on both the M4 tracks and the rows.
    stack_gap = snap_up(BANK_GAP_ROWS * row_h, m4_pitch)
    foot_grid = common_grid(row_h, m4_pitch)
    stack_y = snap(y0 + (core_h - 2 * bank_h - stack_gap) / 2, foot_grid)
    column_x = []
    x = x0
    for gap in (0.0, channel, 0.0, channel):
        x = snap_up(x + gap, site_w)
        column_x.append(x)
        x += bank_w
    placements = []
    for b in range(8):
        row, word = divmod(b, 2)
        column = 2 * word + row // 2
        orient = "MY" if column % 2 == 0 else "R0"
        y = stack_y + (row % 2) * (bank_h + stack_gap)
        placements.append((banks[b].getName(), b, column_x[column], y, orient))

    # ------------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------------
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "floorplan.mk"), "w") as out:
        out.write("# generated by flow/lane_floorplan.py\n")
        out.write(f"export DIE_AREA  = 0 0 {die_w:.3f} {die_h:.3f}\n")
        out.write(f"export CORE_AREA = {x0:.3f} {y0:.3f} {x0 + core_w:.3f} {y0 + core_h:.3f}\n")

    with open(os.path.join(out_dir, "macros.tcl"), "w") as out:
        out.write("# generated by flow/lane_floorplan.py\n")
        for name, b, x, y, orient in placements:
            out.write(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} "
                      f"-orientation {orient} -exact\n")

    plan = {
        "synth_cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "estimated_taps": round(taps),
        "core_um": [round(core_w, 3), round(core_h, 3)],
        "die_um": [round(die_w, 3), round(die_h, 3)],
        "channel_um": round(channel, 3),
        "stack_gap_um": round(stack_gap, 3),
        "banks": {str(b): {"name": n, "x": round(x, 3), "y": round(y, 3), "orient": o}
                  for n, b, x, y, o in placements},
    }
    with open(os.path.join(out_dir, "floorplan.json"), "w") as out:
        json.dump(plan, out, indent=2)
    print(json.dumps(plan, indent=2))


main(sys.argv[1], sys.argv[2])
