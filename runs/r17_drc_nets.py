#!/usr/bin/env python3
# Signal nets with a cut near each sign-off DRC marker (openroad -python), for runs/r17_drc_eco.tcl; not part of the flow

import argparse
import os
import re
import sys

import odb

# Both cuts of a corner-to-corner pair lie within this distance of the marker between them.
SEARCH_UM = 0.10


def cuts(wire, layer):
    # the wire's cuts on one layer, as boxes in dbu
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    found = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return found
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            for box in via.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == layer:
                    found.append((point[0] + box.xMin(), point[1] + box.yMin(),
                                  point[0] + box.xMax(), point[1] + box.yMax()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("markers", help="one 'rule x y' a line, in microns")
    parser.add_argument("--out", required=True, help="nets at the markers, one 'layer x y net' a line")
    arguments = parser.parse_args()

    markers = []
    with open(arguments.markers) as file:
        for line in file:
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            match = re.match(r"(V[0-9])\.", fields[0])
            if len(fields) != 3 or match is None:
                sys.exit(f"drc_nets: cannot read marker line '{line}'")
            markers.append((fields[0], match.group(1), float(fields[1]), float(fields[2])))
    if not markers:
        sys.exit(f"drc_nets: no marker in {arguments.markers}")

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    search = SEARCH_UM * dbu

    failed = False
    lines = []
    for rule, layer, x_um, y_um in markers:
        x, y = x_um * dbu, y_um * dbu
        names = []
        for net in block.getNets():
            if net.isSpecial() or net.getWire() is None:
                continue
            for box in cuts(net.getWire(), layer):
                if box[2] >= x - search and box[0] <= x + search and box[3] >= y - search and box[1] <= y + search:
                    names.append(net.getName())
                    print(f"drc_nets: {rule} at {x_um} {y_um}: {net.getName()} {layer} cut "
                          f"{box[0] / dbu:.3f} {box[1] / dbu:.3f} {box[2] / dbu:.3f} {box[3] / dbu:.3f}")
        if not names:
            print(f"drc_nets: no signal cut on {layer} within {SEARCH_UM} um of {rule} at {x_um} {y_um}",
                  file=sys.stderr)
            failed = True
        for name in sorted(set(names)):
            lines.append(f"{layer} {x_um} {y_um} {name}\n")
    with open(arguments.out, "w") as file:
        file.writelines(lines)
    # openroad -python reports sys.exit as an error, so the exit is direct
    sys.stdout.flush()
    os._exit(1 if failed else 0)


if __name__ == "__main__":
    main()
