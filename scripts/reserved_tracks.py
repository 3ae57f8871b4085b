#!/usr/bin/env python3
# Routed M7 shapes and abstract M7 shapes of faaborg_xbar against the reserved tracks, and the
# abstract against the routed metal (openroad -python)

import argparse
import bisect
import os
import shutil
import sys
import tempfile

import odb

LAYER = "M7"
# every third track of the grid, from the first
PERIOD = 3

results = []


def report(ok, item, detail):
    results.append(ok)
    print(f"{'ok  ' if ok else 'FAIL'} {item}: {detail}")


class Tracks:
    # A shape intrudes when it comes closer to a reserved track's centre line than half the default
    # width plus the minimum spacing, because a top-level wire on that track would then break spacing.
    def __init__(self, block, layer):
        grid = block.findTrackGrid(layer)
        self.origin, self.count, step = grid.getGridPatternX(0)
        self.period = PERIOD * step
        self.reach = layer.getWidth() // 2 + layer.getSpacing()
        self.last = self.origin + ((self.count - 1) // PERIOD) * self.period

    def reserved(self):
        return (self.count + PERIOD - 1) // PERIOD

    def hit(self, low, high):
        following = self.origin + max(0, (low - self.reach - self.origin) // self.period + 1) * self.period
        return following < high + self.reach and following <= self.last


def via_boxes(via, x, y, layer, extents):
    # the via's boxes on the layer, and every box into the extents of its own layer
    boxes = []
    for box in via.getBoxes():
        if box.getTechLayer() is None:
            continue
        placed = (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
        extend(extents, box.getTechLayer().getName(), placed)
        if box.getTechLayer() == layer:
            boxes.append(placed)
    return boxes


def extend(extents, name, box):
    if name in extents:
        low_x, low_y, high_x, high_y = extents[name]
        extents[name] = (min(low_x, box[0]), min(low_y, box[1]), max(high_x, box[2]), max(high_y, box[3]))
    else:
        extents[name] = box


def wire_boxes(wire, layer, extents):
    # boxes on the layer of the wire's segments and via pads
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
                boxes += via_boxes(via, shape.xMin() - via.getBBox().xMin(), shape.yMin() - via.getBBox().yMin(),
                                   layer, extents)
                continue
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            extend(extents, shape.getTechLayer().getName(), box)
            if shape.getTechLayer() == layer:
                boxes.append(box)
    return boxes


def patches(wire, layer):
    # Patches (RECT in the wire) have no geometry in the Python API, so they are only counted.
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    found = 0
    current = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return found
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            current = decoder.getLayer()
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            current = via.getTopLayer() if current == via.getBottomLayer() else via.getBottomLayer()
        elif opcode == odb.dbWireDecoder.RECT and current == layer:
            found += 1


def special_boxes(swire, layer, extents):
    boxes = []
    for box in swire.getWires():
        if box.isVia():
            via = box.getTechVia() or box.getBlockVia()
            x, y = box.getViaXY()
            boxes += via_boxes(via, x, y, layer, extents)
            continue
        placed = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        extend(extents, box.getTechLayer().getName(), placed)
        if box.getTechLayer() == layer:
            boxes.append(placed)
    return boxes


def spans(boxes):
    return [(box[0], box[2]) for box in boxes]


def check(tracks, named_spans, item, dbu, note=""):
    hits = {}
    shapes = 0
    for name, spans in named_spans:
        for low, high in spans:
            shapes += 1
            if tracks.hit(low, high):
                hits.setdefault(name, []).append((low, high))
    detail = f"{shapes} shapes on {LAYER}, {sum(len(spans) for spans in hits.values())} within spacing of a reserved track{note}"
    report(not hits, item, detail)
    for name, spans in list(hits.items())[:5]:
        low, high = spans[0]
        print(f"     {name}: {len(spans)} shapes, first x {low / dbu:.3f} to {high / dbu:.3f} um")


def check_database(block, layer, tracks, dbu):
    # The M7 boxes and the extent of the metal on each layer come back for the abstract's check.
    signal = []
    special = []
    extents = {}
    unrouted = 0
    unread = 0
    for net in block.getNets():
        if net.getWire() is not None:
            signal.append((net.getName(), wire_boxes(net.getWire(), layer, extents)))
            unread += patches(net.getWire(), layer)
        elif not net.getSWires() and net.getITermCount() + net.getBTermCount() > 1:
            unrouted += 1
        for swire in net.getSWires():
            special.append((net.getName(), special_boxes(swire, layer, extents)))
    report(unrouted == 0, "routed database", f"{len(signal)} nets with wires, {unrouted} connected nets without")
    check(tracks, [(name, spans(boxes)) for name, boxes in signal], "routed wires and vias", dbu,
          f", {unread} {LAYER} patches not read")
    check(tracks, [(name, spans(boxes)) for name, boxes in special], "special wires and vias", dbu)

    pins = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            pins.append((bterm.getName(), [(box.xMin(), box.xMax()) for box in bpin.getBoxes() if box.getTechLayer() == layer]))
    check(tracks, pins, "block pins", dbu)
    return signal + special, extents


def covered(box, rects):
    # rects sorted by their left edge, with the widest width among them
    ordered, lefts, widest = rects
    first = bisect.bisect_left(lefts, box[2] - widest)
    last = bisect.bisect_right(lefts, box[0])
    return any(rect[0] <= box[0] and rect[1] <= box[1] and rect[2] >= box[2] and rect[3] >= box[3]
               for rect in ordered[first:last])


def index_rects(boxes):
    ordered = sorted(boxes)
    return ordered, [rect[0] for rect in ordered], max((rect[2] - rect[0] for rect in ordered), default=0)


def check_abstract(db, block, path, copy, layer, tracks, dbu, metal, extents):
    if not os.path.exists(path):
        report(False, f"abstract {path}", "missing")
        return
    shutil.copyfile(path, copy)
    library = odb.read_lef(db, copy)
    master = library.findMaster(block.getName()) if library is not None else None
    if master is None:
        report(False, f"abstract {path}", f"no macro {block.getName()}")
        return
    width, height = master.getWidth(), master.getHeight()
    die = block.getDieArea()
    report((width, height) == (die.dx(), die.dy()), f"abstract size ({path})",
           f"{width / dbu:.3f} x {height / dbu:.3f} um against a die of {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um")

    # macro coordinates count from the die's lower left corner
    shift_x, shift_y = die.xMin(), die.yMin()
    shapes = {}
    for box in master.getObstructions():
        if box.getTechLayer() is not None:
            shapes.setdefault(box.getTechLayer().getName(), []).append(
                (shift_x + box.xMin(), shift_y + box.yMin(), shift_x + box.xMax(), shift_y + box.yMax()))
    obstructions = [("OBS", spans(shapes.get(LAYER, [])))]
    check(tracks, obstructions, f"abstract obstructions ({path})", dbu)
    pins = []
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            boxes = [(shift_x + box.xMin(), shift_y + box.yMin(), shift_x + box.xMax(), shift_y + box.yMax())
                     for box in mpin.getGeometry() if box.getTechLayer() is not None and box.getTechLayer() == layer]
            pins.append((mterm.getName(), spans(boxes)))
            shapes.setdefault(LAYER, []).extend(boxes)
    check(tracks, pins, f"abstract pins ({path})", dbu)

    # The abstract must show every M7 shape of the block, so that metal on a reserved track
    # can't hide under the strips.
    rects = index_rects(shapes.get(LAYER, []))
    missing = [(name, box) for name, boxes in metal for box in boxes if not covered(box, rects)]
    report(not missing, f"abstract covers {LAYER} metal ({path})",
           f"{sum(len(boxes) for _, boxes in metal)} {LAYER} shapes of the database, {len(missing)} outside the "
           f"abstract's {LAYER} obstructions and pins")
    for name, box in missing[:5]:
        print(f"     {name}: x {box[0] / dbu:.3f} to {box[2] / dbu:.3f} um, y {box[1] / dbu:.3f} to {box[3] / dbu:.3f} um")

    # layers below: the extent of the block's metal on each lies inside one obstruction
    below = [name for name in extents if 0 < db.getTech().findLayer(name).getRoutingLevel() < layer.getRoutingLevel()]
    open_layers = [name for name in sorted(below) if not covered(extents[name], index_rects(shapes.get(name, [])))]
    report(not open_layers, f"abstract covers the layers below ({path})",
           f"{len(below)} layers below {LAYER} hold metal"
           + (f", not covered by one obstruction: {', '.join(open_layers)}" if open_layers else ", each covered by an obstruction"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="routed database")
    parser.add_argument("--lef", action="append", default=[], help="abstract of the block, once for each copy")
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    layer = db.getTech().findLayer(LAYER)
    dbu = db.getTech().getDbUnitsPerMicron()
    tracks = Tracks(block, layer)

    die = block.getDieArea()
    blockages = 0
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() == layer and box.yMin() <= die.yMin() and box.yMax() >= die.yMax():
            blockages += 1
    print(f"{LAYER}: {tracks.reserved()} of {tracks.count} tracks reserved, first at x {tracks.origin / dbu:.3f} um, "
          f"every {tracks.period / dbu:.3f} um, kept clear to {tracks.reach / dbu:.3f} um either side; "
          f"{blockages} full-height {LAYER} blockages in the database")

    metal, extents = check_database(block, layer, tracks, dbu)
    # The library takes the file's name, and a second abstract of the same name (the committed copy
    # beside the built one) would not load, so each is read from a copy named by its order.
    with tempfile.TemporaryDirectory() as scratch:
        for index, path in enumerate(arguments.lef):
            copy = os.path.join(scratch, f"abstract{index}_{os.path.basename(path)}")
            check_abstract(db, block, path, copy, layer, tracks, dbu, metal, extents)

    if not all(results):
        print(f"reserved_tracks: {results.count(False)} of {len(results)} items failed")
        sys.stdout.flush()
        os._exit(1)
    print(f"reserved_tracks: all {len(results)} items pass")


if __name__ == "__main__":
    main()
