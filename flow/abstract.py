#!/usr/bin/env python3
# Abstract LEF of the routed faaborg_xbar with the reserved M7 tracks open (openroad -python)
#
# The floorplan blocks every third M7 track for the top level. Those blockages are taken out of the
# database before the abstract is written, and M7 is then written as strips between the reserved
# tracks, so the top can route along exactly those tracks. Any M7 metal of the block that reaches
# into a reserved track (a wire, a via pad, a supply shape) is added as an obstruction of its own,
# so a fault on a reserved track shows in the abstract instead of vanishing under the strips.

import argparse
import bisect
import os
import sys

import odb
from openroad import Design, Tech

LAYER = "M7"


def tcl(design, command):
    # evalTclString returns an error message as if it were a result
    result = design.evalTclString(f"if {{[catch {{{command}}} message]}} {{set message \"TCL-ERROR $message\"}} else {{set message}}")
    if result.startswith("TCL-ERROR"):
        raise RuntimeError(f"{command}: {result[10:]}")
    return result


def via_boxes(via, x, y, layer):
    return [(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
            for box in via.getBoxes() if box.getTechLayer() == layer]


def wire_boxes(wire, layer):
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                # the shape's box is the via's box placed, so its offset places the layer's boxes
                dx = shape.xMin() - via.getBBox().xMin()
                dy = shape.yMin() - via.getBBox().yMin()
                boxes += via_boxes(via, dx, dy, layer)
            elif shape.getTechLayer() == layer:
                boxes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return boxes


def special_boxes(swire, layer):
    boxes = []
    for box in swire.getWires():
        if box.isVia():
            via = box.getTechVia() or box.getBlockVia()
            x, y = box.getViaXY()
            boxes += [(x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax())
                      for shape in via.getBoxes() if shape.getTechLayer() == layer]
        elif box.getTechLayer() == layer:
            boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--out", required=True, help="abstract LEF")
    arguments = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.odb)
    block = design.getBlock()
    layer = block.getTech().findLayer(LAYER)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    spacing = layer.getSpacing()

    # reserved tracks
    reserved = []
    for obstruction in list(block.getObstructions()):
        box = obstruction.getBBox()
        if box.getTechLayer() == layer and box.yMin() <= die.yMin() and box.yMax() >= die.yMax():
            reserved.append((box.xMin(), box.xMax()))
            odb.dbObstruction_destroy(obstruction)
    reserved.sort()
    if not reserved:
        sys.exit(f"abstract: no full-height {LAYER} blockage in {arguments.odb}")

    # strips between the reserved tracks, clear of each by the minimum spacing
    strips = []
    left = die.xMin()
    for low, high in reserved:
        if low - spacing > left:
            strips.append((left, die.yMin(), low - spacing, die.yMax()))
        left = high + spacing
    if left < die.xMax():
        strips.append((left, die.yMin(), die.xMax(), die.yMax()))

    # M7 metal that reaches into a reserved track's clearance
    lows = [low for low, _ in reserved]

    def intrudes(box):
        index = bisect.bisect_left(lows, box[2] + spacing)
        return index > 0 and reserved[index - 1][1] + spacing > box[0]

    shapes = 0
    intruding = []
    for net in block.getNets():
        boxes = []
        if net.getWire() is not None:
            boxes += wire_boxes(net.getWire(), layer)
        for swire in net.getSWires():
            boxes += special_boxes(swire, layer)
        shapes += len(boxes)
        intruding += [(net.getName(), box) for box in boxes if intrudes(box)]
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() == layer:
            shapes += 1
            if intrudes((box.xMin(), box.yMin(), box.xMax(), box.yMax())):
                intruding.append(("blockage", (box.xMin(), box.yMin(), box.xMax(), box.yMax())))

    raw = arguments.out + ".raw"
    tcl(design, f"write_abstract_lef -bloat_occupied_layers {{{raw}}}")

    # macro coordinates count from the die's lower left corner
    def rect(box):
        return "        RECT {:.4f} {:.4f} {:.4f} {:.4f} ;".format(
            (box[0] - die.xMin()) / dbu, (box[1] - die.yMin()) / dbu,
            (box[2] - die.xMin()) / dbu, (box[3] - die.yMin()) / dbu)

    m7_lines = [f"      LAYER {LAYER} ;"] + [rect(box) for box in strips] + [rect(box) for _, box in intruding]

    # M7 of the raw abstract replaced, other layers kept as written
    with open(raw) as handle:
        lines = handle.read().split("\n")
    result = []
    in_obs = False
    skip = False
    written = False
    for line in lines:
        words = line.split()
        word = words[0] if words else ""
        if word == "OBS":
            in_obs = True
        elif in_obs and word == "END":
            if not written and shapes:
                result += m7_lines
                written = True
            in_obs = False
            skip = False
        elif in_obs and word == "LAYER":
            skip = words[1] == LAYER
            if skip:
                if shapes:
                    result += m7_lines
                    written = True
                continue
        if skip and word == "RECT":
            continue
        result.append(line)
    if shapes and not written:
        sys.exit(f"abstract: no OBS section in {raw}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(result))
    os.remove(raw)

    print(f"abstract: {os.path.basename(arguments.out)} with {len(strips)} {LAYER} strips around {len(reserved)} "
          f"reserved tracks, {shapes} {LAYER} shapes in the block, {len(intruding)} of them on a reserved track")
    for name, box in intruding[:10]:
        print(f"abstract:   {name} x {box[0] / dbu:.3f} to {box[2] / dbu:.3f} um, y {box[1] / dbu:.3f} to {box[3] / dbu:.3f} um")


if __name__ == "__main__":
    main()
