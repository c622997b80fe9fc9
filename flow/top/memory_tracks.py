# ============================================================================
# memory_tracks.py : spine memories onto the M4 pitch
# ============================================================================

"""Run as: openroad -python -exit flow/top/memory_tracks.py IN_ODB OUT_ODB

Moves each memory whose origin is off the M4 pitch (48 nm) to the nearest
multiple, with the M4 to M5 vias of its power grid, in a database placed
before the floorplan generator snapped the memories (run top_09).
"""

import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
pitch = db.getTech().findLayer("M4").getPitch()

# Memories
moves = []
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock() or not master.getName().startswith("fakeram"):
        continue
    x, y = inst.getLocation()
    snapped = round(y / pitch) * pitch
    if snapped == y:
        continue
    box = inst.getBBox()
    moves.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), snapped - y))
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x, snapped)
    inst.setPlacementStatus(status)
    print(f"moved {inst.getName()} by {snapped - y} database units")

# Grid vias on the memories' M4 rails
shifted = 0
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for sbox in list(swire.getWires()):
            if not sbox.isVia():
                continue
            via = sbox.getTechVia() or sbox.getBlockVia()
            if via is None or via.getBottomLayer().getName() != "M4":
                continue
            vx, vy = sbox.getViaXY()
            for x0, y0, x1, y1, dy in moves:
                if x0 <= vx <= x1 and y0 <= vy <= y1:
                    kind = sbox.getWireShapeType()
                    odb.dbSBox_destroy(sbox)
                    odb.dbSBox_create(swire, via, vx, vy + dy, kind)
                    shifted += 1
                    break
print(f"moved {shifted} grid vias with them")

odb.write_db(db, sys.argv[2])
