# ============================================================================
# top_floorplan.py : top outline, lanes, spine macros and ports
# ============================================================================

"""Run as: openroad -python -exit flow/top_floorplan.py SYNTH_ODB OUT_DIR"""

import json
import math
import os
import sys

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
LANE_MASTER = "ldc_lane"
STAGING_MASTER = "fakeram_256x128"
TABLE_MASTER = "fakeram7_256x32"
SITE_NAME = "asap7sc7p5t"
CORE_MARGIN = 1.08
SPINE = 50.0
# At 0.55 the spine of the RTL with the broadcasters' read-ahead buffers came
# out 94.8 um wide and the die 160,540 um2, over its 157,000 um2 goal; its
# routed cells filled 58.6% of the spine beside the memories (run top_23).
# At 0.65 the spine is 81.6 um wide and the die 156,537 um2 (run top_24),
# and global placement spreads the spine's cells at 73% of its free area.
SPINE_DENSITY = 0.65
ROUTED_GROWTH = 1.16
LANE_CHANNEL = 10.0
# The staging channel holds both buffers' pin edges. At 10 um, with 12 um
# to the north edge, global routing overflowed at its north mouth
# (run top_07). At 14 um and 16 um, with the broadcasters' read-ahead
# buffers beside the pins, it overflowed again along the west buffer's pin
# edge and above it, at x = 255 to 257 um and y = 281 to 303 um, and never
# cleared (run top_23's first global route). With 26 um to the north edge,
# the strip above the buffers overflowed on its horizontal layers at x = 240
# to 280 um and never cleared (run top_25).
STAGING_CHANNEL = 18.0
STAGING_FROM_NORTH = 30.0
MACRO_HALO = 1.08
# Lane origins sit on a common multiple of the row height (0.27 um) and the
# M4 track pitch (0.048 um), so that the lanes' M4 pins lie on the top's
# tracks. Off by half a pitch, one pin of each lane had no access point
# (run top_04).
LANE_GRID = 2.16
# The merges stand at the spine's south end, beside the pixel ports. Left to
# the placer, eye 0's merge sat half way up the spine, 150 um from its
# ports, and pixE_ready lost 100 ps on the wire (run top_06).
MERGE_PREFIXES = ("u_merge0.", "u_merge1.")
MERGE_DEPTH = 21.6
# The gaze capture registers and the gaze ports' reset synchronizers stand
# at the west end of the west channel, beside the gaze ports. Left to the
# placer, they sat in the spine 220 um from their ports, and the gaze input
# paths spent 175 ps of their 589 ps budget on the channel's wire and
# repeaters (run top_19, -9.7 ps).
GAZE_PREFIXES = ("u_gaze_capture0.", "u_gaze_capture1.",
                 "u_gaze0_reset_sync/", "u_gaze1_reset_sync/")
GAZE_LENGTH = 21.6
BUMP_PITCH = 50.0
BUMP_OFFSET = 25.0
PAD_POINTS = (-6.0, 0.0, 6.0)

# Lane column (0 west, 1 east) and row (0 south, 1 north)
LANES = {"u_lane0": (0, 1), "u_lane1": (1, 1), "u_lane2": (0, 0), "u_lane3": (1, 0)}


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-6) * grid


def snap(value, grid):
    return round(value / grid) * grid


def main(synth_odb, out_dir):
    db = odb.dbDatabase.create()
    odb.read_db(db, synth_odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # ------------------------------------------------------------------------
    # Objects by query
    # ------------------------------------------------------------------------
    site = None
    for lib in db.getLibs():
        site = site or lib.findSite(SITE_NAME)
    site_w = site.getWidth() / dbu
    row_h = site.getHeight() / dbu
    m4 = db.getTech().findLayer("M4")
    if m4 is None:
        raise SystemExit("no layer M4")
    m4_pitch = m4.getPitch() / dbu

    by_master = {}
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            by_master.setdefault(master.getName(), []).append(inst)
        else:
            cell_area += master.getWidth() * master.getHeight() / dbu / dbu
    lanes = {i.getName(): i for i in by_master.get(LANE_MASTER, [])}
    staging = sorted(by_master.get(STAGING_MASTER, []), key=lambda i: i.getName())
    table = by_master.get(TABLE_MASTER, [])
    if sorted(lanes) != sorted(LANES) or len(staging) != 2 or len(table) != 1:
        raise SystemExit(f"unexpected macros: {sorted(by_master)} {sorted(lanes)}")

    def size(inst):
        master = inst.getMaster()
        return master.getWidth() / dbu, master.getHeight() / dbu

    lane_w, lane_h = size(lanes["u_lane0"])
    staging_w, staging_h = size(staging[0])
    table_w, table_h = size(table[0])

    # ------------------------------------------------------------------------
    # Outline
    # ------------------------------------------------------------------------
    # The spine is at least SPINE wide and holds the top's cells, grown as in
    # the lane, at SPINE_DENSITY around the spine macros. The lane channels do
    # not count, because soft blockages keep the placer's cells out of them.
    x0 = y0 = CORE_MARGIN
    south_y = snap_up(y0, LANE_GRID)
    north_y = snap_up(south_y + lane_h + LANE_CHANNEL, LANE_GRID)
    channel = north_y - south_y - lane_h
    core_h = snap_up(north_y + lane_h - y0, row_h)
    macro_area = sum(size(i)[0] * size(i)[1] for i in staging + table)
    needed = cell_area * ROUTED_GROWTH / SPINE_DENSITY + macro_area
    spine = snap_up(max(SPINE, needed / core_h), site_w * 2)
    core_w = snap_up(2 * lane_w + spine, site_w)
    die_w = core_w + 2 * CORE_MARGIN
    die_h = core_h + 2 * CORE_MARGIN
    spine_x = snap_up(x0 + lane_w, site_w)
    spine_center = spine_x + spine / 2

    # ------------------------------------------------------------------------
    # Lanes
    # ------------------------------------------------------------------------
    # East lanes mirrored, every port edge facing the spine
    placements = []
    for name, (column, row) in sorted(LANES.items()):
        x = x0 if column == 0 else snap_up(spine_x + spine, site_w)
        y = south_y if row == 0 else north_y
        placements.append((name, x, y, "MY" if column == 1 else "R0"))

    # ------------------------------------------------------------------------
    # Spine macros
    # ------------------------------------------------------------------------
    # Staging buffers at the north end, pins facing a shared channel on the
    # spine's centre line for the AXI write and broadcaster read logic.
    # Calibration table at mid height beside the fitter, pins facing west
    # towards the APB entry.
    #
    # Each memory's origin sits on a multiple of the M4 pitch, because the
    # memories' pins are M4 shapes on their own 48 nm grid. Off it by 12 nm,
    # the staging buffers' pins had no route in detailed routing (DRT-0255,
    # run top_09).
    top_y = snap(y0 + core_h - STAGING_FROM_NORTH - staging_h, m4_pitch)
    west_x = snap(spine_center - STAGING_CHANNEL / 2 - staging_w, site_w)
    east_x = snap_up(spine_center + STAGING_CHANNEL / 2, site_w)
    placements.append((staging[0].getName(), west_x, top_y, "MY"))
    placements.append((staging[1].getName(), east_x, top_y, "R0"))
    table_x = snap_up(spine_center + STAGING_CHANNEL / 2, site_w)
    table_y = snap(y0 + core_h / 2 - table_h / 2, m4_pitch)
    placements.append((table[0].getName(), table_x, table_y, "R0"))

    # ------------------------------------------------------------------------
    # Bumps
    # ------------------------------------------------------------------------
    # Bumps every 50 um, VDD from (25, 25) um and VSS from (50, 50) um
    bumps = {"VDD": [], "VSS": []}
    for net, shift in (("VDD", BUMP_OFFSET), ("VSS", 2 * BUMP_OFFSET)):
        x = shift
        while x < die_w:
            y = shift
            while y < die_h:
                bumps[net].append([round(x, 3), round(y, 3)])
                y += BUMP_PITCH
            x += BUMP_PITCH

    # ------------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------------
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "floorplan.mk"), "w") as out:
        out.write("# generated by flow/top_floorplan.py\n")
        out.write(f"export DIE_AREA  = 0 0 {die_w:.3f} {die_h:.3f}\n")
        out.write(f"export CORE_AREA = {x0:.3f} {y0:.3f} {x0 + core_w:.3f} {y0 + core_h:.3f}\n")

    # Soft blockages keep the placer's cells out of the lane channels, which
    # carry the gaze and APB buses and the lanes' pins, while repair buffers
    # may still go there. Without them the APB bank filled the west channel
    # and global routing overflowed there (run top_01). The west channel's
    # blockage covers the gaze region too, and its cells are held in place
    # while the placer moves the rest (flow/top/post_global_place.tcl):
    # with the region's end of the channel open, the placer filled it with
    # APB registers and part of a counter's carry chain, which then missed
    # setup by 351 ps at the tree's repair (run top_22a).
    channel_low = south_y + lane_h
    gaze_box = (x0, channel_low, x0 + GAZE_LENGTH, channel_low + channel)
    blockages = [(x0, channel_low, spine_x, channel_low + channel),
                 (spine_x + spine, channel_low, x0 + core_w, channel_low + channel)]

    with open(os.path.join(out_dir, "macros.tcl"), "w") as out:
        out.write("# generated by flow/top_floorplan.py\n")
        for name, x, y, orient in placements:
            out.write(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} "
                      f"-orientation {orient} -exact\n")
        for lx, ly, ux, uy in blockages:
            out.write(f"create_blockage -region {{{lx:.3f} {ly:.3f} {ux:.3f} {uy:.3f}}} -soft\n")

    spine_low, spine_high = spine_x, spine_x + spine
    channel_high = channel_low + channel
    with open(os.path.join(out_dir, "pins.tcl"), "w") as out:
        out.write("# generated by flow/top_floorplan.py\n")
        out.write(f"set spine_north \"top:{spine_low:.3f}-{spine_high:.3f}\"\n")
        out.write(f"set spine_south \"bottom:{spine_low:.3f}-{spine_high:.3f}\"\n")
        out.write(f"set clock_north \"top:{spine_center - 2:.3f}-{spine_center + 2:.3f}\"\n")
        out.write(f"set west_channel \"left:{channel_low:.3f}-{channel_high:.3f}\"\n")

    merge_box = (spine_low, y0, spine_high, y0 + MERGE_DEPTH)
    regions = (("merges", merge_box, MERGE_PREFIXES), ("gaze", gaze_box, GAZE_PREFIXES))
    with open(os.path.join(out_dir, "regions.tcl"), "w") as out:
        out.write("# generated by flow/top_floorplan.py\n")
        out.write("set block [ord::get_db_block]\n")
        out.write("set dbu [$block getDbUnitsPerMicron]\n")
        for name, region_box, region_prefixes in regions:
            out.write(f"set region [odb::dbRegion_create $block {name}]\n")
            out.write("$region setRegionType INCLUSIVE\n")
            box = " ".join(f"[expr {{round({v:.3f} * $dbu)}}]" for v in region_box)
            out.write(f"odb::dbBox_create $region {box}\n")
            out.write("set members 0\n")
            out.write("foreach inst [$block getInsts] {\n")
            prefixes = " || ".join(f"[string match {{{prefix}*}} [$inst getName]]"
                                   for prefix in region_prefixes)
            out.write(f"  if {{{prefixes}}} {{\n")
            out.write("    $region addInst $inst\n")
            out.write("    incr members\n")
            out.write("  }\n")
            out.write("}\n")
            out.write("if {$members == 0} {\n")
            out.write(f"  error \"no member cells found for the {name} region\"\n")
            out.write("}\n")
            out.write(f"puts \"{name} region: $members cells\"\n")

    # Sign-off feeds each rail at three points on the M9 strap under each
    # bump's 16 um pad.
    with open(os.path.join(out_dir, "ldc_top.power.toml"), "w") as out:
        out.write("# generated by flow/top_floorplan.py from the bump grid\n[power]\n")
        for net, points in bumps.items():
            feeds = [f'["M9", {x:.3f}, {y + dy:.3f}]' for x, y in points for dy in PAD_POINTS
                     if 0 < x < die_w and 0 < y + dy < die_h]
            out.write(f"sources.{net} = [\n  " + ",\n  ".join(feeds) + ",\n]\n")

    plan = {
        "synth_cell_area_um2": round(cell_area, 1),
        "spine_width_um": round(spine, 3),
        "merge_region_um": [round(v, 3) for v in merge_box],
        "gaze_region_um": [round(v, 3) for v in gaze_box],
        "die_um": [round(die_w, 3), round(die_h, 3)],
        "core_um": [round(core_w, 3), round(core_h, 3)],
        "lane_um": [round(lane_w, 3), round(lane_h, 3)],
        "spine_um": [round(spine_low, 3), round(spine_high, 3)],
        "lane_channel_um": round(channel, 3),
        "macros": {n: {"x": round(x, 3), "y": round(y, 3), "orient": o} for n, x, y, o in placements},
        "bumps": bumps,
    }
    with open(os.path.join(out_dir, "floorplan.json"), "w") as out:
        json.dump(plan, out, indent=2)
    print(json.dumps({k: v for k, v in plan.items() if k != "bumps"}, indent=2))


main(sys.argv[1], sys.argv[2])
