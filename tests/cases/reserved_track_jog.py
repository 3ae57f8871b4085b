#!/usr/bin/env python3
# Copies of a routed database and of its abstract, each with an M7 jog across two reserved tracks,
# which reserved_tracks.py must refuse; without --abstract only the database is copied, for
# flow/abstract.py to write its own abstract of it
# openroad -python tests/cases/reserved_track_jog.py --routed ROUTED.odb --abstract build/views/faaborg_xbar.lef \
#   --out build/cases/reserved_track_jog.odb --lef build/cases/reserved_track_jog.lef

import argparse
import pathlib
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--routed", required=True)
parser.add_argument("--abstract")
parser.add_argument("--out", required=True)
parser.add_argument("--lef")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.routed)
block = db.getChip().getBlock()
layer = db.getTech().findLayer("M7")
dbu = db.getTech().getDbUnitsPerMicron()
origin, count, step = block.findTrackGrid(layer).getGridPatternX(0)

# seven tracks east from the free track east of reserved track 900, so reserved tracks 903 and 906 are crossed
x_start = origin + (300 * 3 + 1) * step
x_end = x_start + 7 * step
y = (block.getDieArea().yMin() + block.getDieArea().yMax()) // 2

# the jog on a routed net, a signal net where there is one, built on a scratch net and appended;
# a database without signal wires keeps it on the scratch net
routed = sorted((net for net in block.getNets() if net.getWire() is not None), key=lambda net: net.getSigType() != "SIGNAL")
scratch = odb.dbNet_create(block, "reserved_track_jog_scratch")
wire = odb.dbWire_create(scratch)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(layer, "ROUTED")
encoder.addPoint(x_start, y)
encoder.addPoint(x_end, y)
encoder.end()
net = routed[0] if routed else scratch
if routed:
    net.getWire().append(wire)
    odb.dbNet_destroy(scratch)
pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
odb.write_db(db, arguments.out)

# Without --abstract the script ends here. It ends by falling through, not by SystemExit, which
# openroad -python reports as an error with a nonzero exit (make views-refuses on run 15).
message = (f"reserved_track_jog: {net.getName()} jogs on M7 from x {x_start / dbu:.3f} to {x_end / dbu:.3f} um "
           f"at y {y / dbu:.3f} um, in {arguments.out}")
if arguments.abstract is None:
    print(message)
else:
    # the same jog as an M7 obstruction of the abstract
    half = layer.getWidth() / 2
    rect = (f"        RECT {(x_start - half) / dbu:.4f} {(y - half) / dbu:.4f} "
            f"{(x_end + half) / dbu:.4f} {(y + half) / dbu:.4f} ;")
    text = pathlib.Path(arguments.abstract).read_text()
    obstructions = re.search(r"^\s*OBS\s*$", text, re.MULTILINE)
    if obstructions is None:
        raise SystemExit(f"reserved_track_jog: no OBS in {arguments.abstract}")
    text = text[:obstructions.end()] + "\n      LAYER M7 ;\n" + rect + text[obstructions.end():]
    pathlib.Path(arguments.lef).write_text(text)

    print(f"{message} and {arguments.lef}")
