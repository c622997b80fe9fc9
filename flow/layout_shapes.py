# ============================================================================
# layout_shapes.py : rectangles of a placed database for its picture
# ============================================================================

"""Run as: openroad -python -exit flow/layout_shapes.py ODB JSON"""

import json
import sys

import odb


def box(rect, um):
    return [rect.xMin() / um, rect.yMin() / um, rect.xMax() / um, rect.yMax() / um]


def main(odb_path, json_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    um = block.getDbUnitsPerMicron()

    shapes = {"die": box(block.getDieArea(), um), "core": box(block.getCoreArea(), um),
              "macros": [], "pins": [], "blockages": [], "cells": {}}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            pins = [box(t.getBBox(), um) for t in inst.getITerms()
                    if t.getSigType() not in ("POWER", "GROUND")]
            shapes["macros"].append({"name": inst.getName(), "box": box(inst.getBBox(), um), "pins": pins})
            continue
        if master.isFiller() or master.getType() != "CORE" or not inst.isPlaced():
            continue
        group = inst.getName().split(".")[0] if "." in inst.getName() else "top"
        shapes["cells"].setdefault(group, []).append(box(inst.getBBox(), um))
    for blockage in block.getBlockages():
        shapes["blockages"].append(box(blockage.getBBox(), um))
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            shapes["pins"].append(box(pin.getBBox(), um))
    with open(json_path, "w") as out:
        json.dump(shapes, out)


main(sys.argv[1], sys.argv[2])
