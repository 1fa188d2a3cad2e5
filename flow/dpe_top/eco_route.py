#!/usr/bin/env python3
"""Routing of the ECO's nets alone, with the wiring of every other net held (openroad -python).

The detailed router rips up and routes every net that it reads with wiring, and on the placed
database it failed while writing pin access. So 'hold' writes a DEF in which every other routed net
is a special net of fixed shapes, eco_route.tcl routes the rest from that DEF, and 'splice' copies
their wiring into the placed database. The router keeps no corner spacing to held shapes, so the
nets near the new cells, and those named in eco_free_nets.txt, are routed again as well.
"""

import argparse
import collections
import json
import pathlib
import sys

import odb

DECODER = odb.dbWireDecoder
WIRE_RECT = 14
WIRE_OPCODE_MASK = 0x1F
# Nets with M1 to M4 wiring within this distance of a new cell are routed again.
FREE_MARGIN_UM = 2.0


class RouteError(Exception):
    pass


def shapes_of(wire):
    """Each segment as (layer, box), each via as its layers' boxes at its place."""
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    raise RouteError("a block via in a signal net's wiring, which is not held")
                x, y = item.point.getX(), item.point.getY()
                found.append((via, x, y, None, None))
                for box in via.getBoxes():
                    if box.getTechLayer().getType() == "CUT":
                        found.append((box.getTechLayer(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            else:
                found.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return found


def over_cells(shapes, cells, region):
    for layer, x0, y0, x1, y1 in shapes:
        if x1 is None:
            continue
        if layer.getType() == "ROUTING" and layer.getRoutingLevel() > 4:
            continue
        if layer.getType() == "CUT" and layer.getName() not in ("V1", "V2", "V3"):
            continue
        if x1 <= region[0] or x0 >= region[2] or y1 <= region[1] or y0 >= region[3]:
            continue
        if any(x1 > c[0] and x0 < c[2] and y1 > c[1] and y0 < c[3] for c in cells):
            return True
    return False


def hold(block, cells, also_free):
    """Every routed signal net becomes a special net of fixed shapes, unless it has M1 to M4 wiring
    near a new cell, where it is routed again."""
    region = (min(c[0] for c in cells), min(c[1] for c in cells), max(c[2] for c in cells),
              max(c[3] for c in cells)) if cells else (0, 0, 0, 0)
    held = []
    freed = []
    for net in block.getNets():
        net.clearGuides()
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        shapes = shapes_of(wire)
        odb.dbWire_destroy(wire)
        if net.getName() in also_free or (cells and over_cells(shapes, cells, region)):
            freed.append(net.getName())
            continue
        swire = odb.dbSWire_create(net, "FIXED")
        for layer, x0, y0, x1, y1 in shapes:
            if x1 is None:
                odb.dbSBox_create(swire, layer, x0, y0, "NONE")
            elif layer.getType() != "CUT":
                odb.dbSBox_create(swire, layer, x0, y0, x1, y1, "NONE")
        net.setSpecial()
        held.append(net.getName())
    return held, freed


def copy_wire(source, target, block, tech):
    """The source net's wiring, opcode by opcode, onto the target net of another database."""
    if target.getWire() is not None:
        raise RouteError(f"net {target.getName()} already has wiring")
    # The decoder gives no patch rectangle in Python, so they are read from the raw wire: each
    # RECT opcode and its three operands hold the four offsets.
    raw = source.getWire()
    rects = [[raw.getData(index + k) for k in range(4)] for index in range(raw.length())
             if raw.getOpcode(index) & WIRE_OPCODE_MASK == WIRE_RECT]
    decoder = DECODER()
    decoder.begin(source.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(target))
    junctions = {}
    layer = None
    while True:
        opcode = decoder.next()
        if opcode == DECODER.END_DECODE:
            break
        if opcode in (DECODER.PATH, DECODER.JUNCTION):
            layer = tech.findLayer(decoder.getLayer().getName())
            start = [layer] if opcode == DECODER.PATH else [junctions[decoder.getJunctionValue()]]
            wire_type = decoder.getWireType()
            if decoder.peek() == DECODER.RULE:
                decoder.next()
                rule = block.findNonDefaultRule(decoder.getRule().getNonDefaultRule().getName())
                encoder.newPath(*start, wire_type, rule.getLayerRule(layer))
            else:
                encoder.newPath(*start, wire_type)
        elif opcode == DECODER.SHORT:
            layer = tech.findLayer(decoder.getLayer().getName())
            encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, decoder.getWireType())
        elif opcode == DECODER.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == DECODER.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == DECODER.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == DECODER.VIA:
            via = block.findVia(decoder.getVia().getName())
            if via is None:
                raise RouteError(f"net {target.getName()} uses block via {decoder.getVia().getName()}")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == DECODER.RECT:
            encoder.addRect(*rects.pop(0))
        elif opcode == DECODER.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif opcode == DECODER.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        else:
            raise RouteError(f"net {target.getName()}: opcode {opcode} is not copied")
    encoder.end()
    if rects:
        raise RouteError(f"net {target.getName()}: {len(rects)} patch rectangles not copied")


def shape_set(wire):
    found = collections.Counter()
    for layer, x0, y0, x1, y1 in shapes_of(wire):
        found[(layer.getName(), x0, y0, x1, y1)] += 1
    return found


def hold_command(args):
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    margin = int(FREE_MARGIN_UM * block.getDbUnitsPerMicron())
    cells = []
    for name in json.loads(pathlib.Path(args.patch).read_text())["cells_added"]:
        inst = block.findInst(name)
        if inst is None:
            raise RouteError(f"no new cell {name} in {args.odb}")
        box = inst.getBBox()
        cells.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
    if args.listed_only:
        cells = []
    if args.keep_wiring:
        held, freed = [], []
    else:
        also_free = set()
        if args.free:
            also_free = {line.split("#")[0].strip() for line in pathlib.Path(args.free).read_text().splitlines()}
            also_free.discard("")
            missing = sorted(name for name in also_free if block.findNet(name) is None)
            if missing:
                raise RouteError(f"{args.free} names nets that the layout lacks: {missing[:5]}")
        held, freed = hold(block, cells, also_free)
    routed = sorted(net.getName() for net in block.getNets()
                    if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")
                    and sum(1 for _ in net.getITerms()) + sum(1 for _ in net.getBTerms()) > 1)
    odb.write_def(block, args.out)
    print(f"eco_route: {len(held)} nets held; {len(freed)} nets over the new cells routed again: {' '.join(freed)}")
    print(f"eco_route: {len(routed)} nets to route: {' '.join(routed)}")


def splice_command(args):
    violations = pathlib.Path(args.drc_report).read_text().count("violation type:")
    if violations:
        raise RouteError(f"{violations} routing violations left (see {args.drc_report})")
    scratch_database = odb.dbDatabase.create()
    odb.read_db(scratch_database, args.scratch)
    scratch = scratch_database.getChip().getBlock()
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    total = 0
    count = 0
    for source in scratch.getNets():
        if source.isSpecial() or source.getWire() is None:
            continue
        target = block.findNet(source.getName())
        if target is None:
            raise RouteError(f"net {source.getName()} is not in {args.odb}")
        if target.getWire() is not None:
            odb.dbWire_destroy(target.getWire())
        copy_wire(source, target, block, database.getTech())
        if shape_set(target.getWire()) != shape_set(source.getWire()):
            raise RouteError(f"net {source.getName()}: the copied wiring differs from the routed one")
        total += target.getWire().getLength()
        count += 1
    unrouted = [net.getName() for net in block.getNets()
                if not net.isSpecial() and net.getWire() is None and net.getSigType() not in ("POWER", "GROUND")
                and sum(1 for _ in net.getITerms()) + sum(1 for _ in net.getBTerms()) > 1]
    if unrouted:
        raise RouteError(f"{len(unrouted)} nets without wiring, such as {unrouted[:5]}")
    odb.write_db(database, args.out)
    print(f"ECO_ROUTE PASS: {count} nets routed again, {total / block.getDbUnitsPerMicron():.1f} um, "
          f"no routing violation; every other net as it was")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold", help="the placed database with every routed net held, as DEF")
    hold_parser.add_argument("--odb", required=True)
    hold_parser.add_argument("--patch", required=True, help="the patch's report, for its new cells")
    hold_parser.add_argument("--out", required=True)
    hold_parser.add_argument("--keep-wiring", action="store_true", help="write every routed net as it is")
    hold_parser.add_argument("--free", help="a file of further nets to route again, one a line")
    hold_parser.add_argument("--listed-only", action="store_true", help="route again only the listed nets")
    splice_parser = commands.add_parser("splice", help="the scratch routing copied into the placed database")
    splice_parser.add_argument("--odb", required=True)
    splice_parser.add_argument("--scratch", required=True)
    splice_parser.add_argument("--drc-report", required=True)
    splice_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "hold":
        hold_command(args)
    else:
        splice_command(args)


if __name__ == "__main__":
    try:
        main()
    except RouteError as error:
        print(f"ECO_ROUTE FAIL: {error}")
        sys.exit(1)
