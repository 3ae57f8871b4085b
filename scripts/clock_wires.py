#!/usr/bin/env python3
# Clock wire length by layer of faaborg_xbar, from the routed wires (openroad -python)

import argparse
import os
import re
import sys

import odb

CLOCK_PORTS = ("clk", "reg_clk")
TRUNK_LAYERS = ("M6", "M7")
TRUNK_RULE = "clock_trunk"
# A connected group of trunk wire below M6 is a pin-access stub when it touches a pin of the net and
# totals at most 1 um. That is room for the via stack from an M1 cell pin up to M6 with jogs of a few
# tracks on each layer (pitches of 36 to 64 nm), and far shorter than any trunk run between buffers.
STUB_UM = 1.0

results = []


def report(ok, item, detail):
    results.append(ok)
    print(f"{'ok  ' if ok else 'FAIL'} {item}: {detail}")


def sink_kind(iterm):
    master = iterm.getInst().getMaster()
    name = master.getName()
    if master.isBlock():
        return "sram"
    if name.startswith("ICG"):
        return "gate"
    if master.isSequential() and iterm.getMTerm().getSigType() == "CLOCK":
        return "register"
    if re.match(r"(BUF|HB|INV)", name):
        return "buffer"
    return "other"


def clock_nets(block):
    # nets from the clock ports through buffers, inverters and clock gates
    found = {}
    for port in CLOCK_PORTS:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            report(False, "clock ports", f"{port} missing or unconnected")
            continue
        pending = [bterm.getNet()]
        while pending:
            net = pending.pop()
            if net.getName() in found:
                continue
            kinds = set()
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                kind = sink_kind(iterm)
                kinds.add(kind)
                if kind in ("buffer", "gate"):
                    output = iterm.getInst().getFirstOutput()
                    if output is not None and output.getNet() is not None:
                        pending.append(output.getNet())
            leaf = bool(kinds & {"register", "gate", "sram"})
            found[net.getName()] = (net, port, leaf)
    return found


def decode(wire):
    # nodes by junction id, and wire segments and vias between them
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    nodes = {}
    segments = []
    vias = []
    pins = set()
    layer = None
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer = decoder.getLayer()
            previous = None
        elif opcode in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            previous = decoder.getJunctionValue()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            junction = decoder.getJunctionId()
            nodes[junction] = (point[0], point[1])
            if previous is not None:
                x, y = nodes[previous]
                segments.append((layer.getName(), abs(point[0] - x) + abs(point[1] - y), previous, junction))
            previous = junction
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            junction = decoder.getJunctionId()
            nodes[junction] = nodes[previous]
            vias.append((bottom.getName(), top.getName(), previous, junction))
            layer = top if layer.getName() == bottom.getName() else bottom
            previous = junction
        elif opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            pins.add(previous)
    return nodes, segments, vias, pins


def level(tech, name):
    return tech.findLayer(name).getRoutingLevel()


# stub length, other length and the longest other group, in dbu
def off_trunk_layers(net, tech, dbu):
    nodes, segments, vias, pins = decode(net.getWire())
    low = level(tech, TRUNK_LAYERS[0])
    high = level(tech, TRUNK_LAYERS[-1])

    # Pieces below M6 are grouped by touching geometry, not by the wire's junctions, because the
    # detailed router writes most segments and vias as paths of their own.
    pieces = []
    above = 0
    for name, length, first, second in segments:
        (x_first, y_first), (x_second, y_second) = nodes[first], nodes[second]
        box = (min(x_first, x_second), min(y_first, y_second), max(x_first, x_second), max(y_first, y_second))
        if level(tech, name) < low:
            pieces.append(({name}, box, length, first in pins or second in pins))
        elif level(tech, name) > high:
            above += length
    for bottom, top, first, second in vias:
        if level(tech, bottom) < low:
            x, y = nodes[first]
            layers = {bottom} | ({top} if level(tech, top) < low else set())
            pieces.append((layers, (x, y, x, y), 0, first in pins or second in pins))

    def touches(box, other):
        return box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]

    parent = list(range(len(pieces)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for index, (layers, box, _, _) in enumerate(pieces):
        for other_index in range(index):
            other_layers, other_box, _, _ = pieces[other_index]
            if layers & other_layers and touches(box, other_box):
                parent[find(index)] = find(other_index)

    pin_boxes = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    pin_boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in pin_boxes]
    lengths = {}
    at_pin = set()
    for index, (layers, box, length, marked) in enumerate(pieces):
        root = find(index)
        lengths[root] = lengths.get(root, 0) + length
        if marked or any(touches(box, pin) for pin in pin_boxes):
            at_pin.add(root)

    stubs = 0
    other = above
    largest = above
    for root, length in lengths.items():
        if root in at_pin and length <= STUB_UM * dbu:
            stubs += length
        else:
            other += length
            largest = max(largest, length)
    return stubs, other, largest


# guide length off the trunk layers away from the net's pins, and the longest such guide, in dbu
# A lower-layer guide is pin access when it covers a pin of the net and spans one gcell, which is
# how the global route reaches a cell pin on M1 from M6.
def off_trunk_guides(net, tech, gcell):
    low = level(tech, TRUNK_LAYERS[0])
    high = level(tech, TRUNK_LAYERS[-1])
    pins = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    pins = [(pin.xMin(), pin.yMin(), pin.xMax(), pin.yMax()) for pin in pins]
    stubs = 0
    other = 0
    largest = 0
    for guide in net.getGuides():
        routing = guide.getLayer().getRoutingLevel()
        if low <= routing <= high:
            continue
        box = guide.getBox()
        length = max(box.dx(), box.dy())
        bounds = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        at_pin = any(bounds[0] <= pin[2] and pin[0] <= bounds[2] and bounds[1] <= pin[3] and pin[1] <= bounds[3]
                     for pin in pins)
        if routing < low and length <= gcell and at_pin:
            stubs += length
        else:
            other += length
            largest = max(largest, length)
    return stubs, other, largest


# stub total over the nets, and each net with length off the trunk layers, worst first
def trunk_faults(nets, measure):
    stub_total = 0
    faults = []
    for net in nets:
        stubs, other, largest = measure(net)
        stub_total += stubs
        if other:
            faults.append((other, largest, net.getName()))
    faults.sort(reverse=True)
    return stub_total, faults


# the global route's guides of the trunk nets, before detailed routing
def check_guides(block, tech, dbu, nets, worst):
    trunk = [net for net, port, leaf in nets.values() if not leaf]
    unguided = [net.getName() for net in trunk if not net.getGuides()]
    report(bool(trunk) and not unguided, "guided trunk nets",
           f"{len(trunk) - len(unguided)} of {len(trunk)} have guides"
           + (f", not {', '.join(unguided[:3])}" if unguided else ""))
    grid = block.getGCellGrid()
    if grid is None or len(grid.getGridX()) < 2:
        report(False, "gcell grid", "the database has no gcell grid, so it was not globally routed")
        return
    columns = grid.getGridX()
    rows = grid.getGridY()
    gcell = max(columns[1] - columns[0], rows[1] - rows[0])
    stub_total, faults = trunk_faults(trunk, lambda net: off_trunk_guides(net, tech, gcell))
    report(not faults, f"trunk guides on {' and '.join(TRUNK_LAYERS)}",
           f"{stub_total / dbu:.1f} um of lower-layer guides in single gcells at the nets' pins "
           f"(gcell {gcell / dbu:.2f} um), "
           f"{sum(fault[0] for fault in faults) / dbu:.1f} um elsewhere on {len(faults)} nets")
    for other, largest, name in faults[:worst]:
        print(f"     {name}: {other / dbu:.2f} um of guides off {' and '.join(TRUNK_LAYERS)}, longest {largest / dbu:.2f} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="routed database, or a globally routed one with --guides")
    parser.add_argument("--worst", type=int, default=5, help="trunk nets listed on a miss")
    parser.add_argument("--guides", action="store_true", help="read the global route's guides instead of wires")
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    tech = db.getTech()
    block = db.getChip().getBlock()
    dbu = tech.getDbUnitsPerMicron()
    nets = clock_nets(block)

    if arguments.guides:
        check_guides(block, tech, dbu, nets, arguments.worst)
        finish()
        return

    # length by layer
    layers = [layer.getName() for layer in tech.getLayers() if layer.getRoutingLevel() > 0]
    lengths = {"trunk": dict.fromkeys(layers, 0), "leaf": dict.fromkeys(layers, 0)}
    counts = {"trunk": 0, "leaf": 0}
    unrouted = []
    for net, port, leaf in nets.values():
        group = "leaf" if leaf else "trunk"
        counts[group] += 1
        if net.getWire() is None:
            unrouted.append(net.getName())
            continue
        for name, length, _, _ in decode(net.getWire())[1]:
            lengths[group][name] += length
    print(f"{'layer':<6} {'trunk um':>10} {'leaf um':>10}")
    for name in layers:
        if lengths["trunk"][name] or lengths["leaf"][name]:
            print(f"{name:<6} {lengths['trunk'][name] / dbu:>10.1f} {lengths['leaf'][name] / dbu:>10.1f}")
    print(f"{'total':<6} {sum(lengths['trunk'].values()) / dbu:>10.1f} {sum(lengths['leaf'].values()) / dbu:>10.1f}")
    print(f"{'nets':<6} {counts['trunk']:>10} {counts['leaf']:>10}")
    print()

    report(counts["trunk"] > 0 and counts["leaf"] > 0, "clock nets",
           f"{counts['trunk']} trunk and {counts['leaf']} leaf nets from {' and '.join(CLOCK_PORTS)}")
    report(not unrouted, "routed clock nets",
           f"{len(nets) - len(unrouted)} of {len(nets)} have wires"
           + (f", not {', '.join(unrouted[:3])}" if unrouted else ""))

    # trunk below M6
    routed = [net for net, port, leaf in nets.values() if not leaf and net.getWire() is not None]
    stub_total, faults = trunk_faults(routed, lambda net: off_trunk_layers(net, tech, dbu))
    report(not faults, f"trunk on {' and '.join(TRUNK_LAYERS)}",
           f"{stub_total / dbu:.1f} um in pin-access stubs (groups of at most {STUB_UM:g} um at a pin), "
           f"{sum(fault[0] for fault in faults) / dbu:.1f} um elsewhere on {len(faults)} nets")
    for other, largest, name in faults[:arguments.worst]:
        print(f"     {name}: {other / dbu:.2f} um off {' and '.join(TRUNK_LAYERS)}, longest group {largest / dbu:.2f} um")

    # trunk rule
    rules = {}
    missing = []
    for net, port, leaf in nets.values():
        rule = net.getNonDefaultRule()
        name = rule.getName() if rule is not None else "default"
        key = ("leaf" if leaf else "trunk", name)
        rules[key] = rules.get(key, 0) + 1
        if not leaf and name != TRUNK_RULE:
            missing.append(net.getName())
    summary = ", ".join(f"{group} {name} {count}" for (group, name), count in sorted(rules.items()))
    report(not missing, "trunk rule", f"{summary}" + (f"; without {TRUNK_RULE}: {', '.join(missing[:arguments.worst])}" if missing else ""))

    finish()


def finish():
    if not all(results):
        print(f"clock_wires: {results.count(False)} of {len(results)} items failed")
        sys.stdout.flush()
        os._exit(1)
    print(f"clock_wires: all {len(results)} items pass")


if __name__ == "__main__":
    main()
