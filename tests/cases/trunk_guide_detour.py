#!/usr/bin/env python3
# A copy of a globally routed database with a 30 um M4 guide added to one clock trunk net, away from
# its pins, which clock_wires.py --guides must refuse
# openroad -python tests/cases/trunk_guide_detour.py --grt GRT.odb --out build/cases/trunk_guide_detour.odb

import argparse
import pathlib

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--grt", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.grt)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = tech.getDbUnitsPerMicron()

trunk = [net for net in block.getNets()
         if net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == "clock_trunk"
         and net.getGuides()]
if not trunk:
    raise SystemExit("trunk_guide_detour: no guided net with the clock_trunk rule")
net = trunk[0]

# the net's first M6 guide, copied on M4 and stretched to 30 um
m4 = tech.findLayer("M4")
m6 = tech.findLayer("M6")
guides = [guide for guide in net.getGuides() if guide.getLayer().getName() == "M6"]
if not guides:
    raise SystemExit(f"trunk_guide_detour: {net.getName()} has no M6 guide")
box = guides[0].getBox()
die = block.getDieArea()
length = 30 * dbu
x_low = min(box.xMin(), die.xMax() - length)
odb.dbGuide_create(net, m4, m4, odb.Rect(x_low, box.yMin(), x_low + length, box.yMax()), False)

pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
odb.write_db(db, arguments.out)
print(f"trunk_guide_detour: 30 um M4 guide on {net.getName()} at ({x_low / dbu:.2f}, {box.yMin() / dbu:.2f}) um")
