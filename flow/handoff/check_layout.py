#!/usr/bin/env python3
"""Read-back of the hand-off layouts in openroad -python, which has both odb and KLayout."""

import argparse
import collections
import pathlib
import re
import sys

import klayout.db as kdb
import odb

# GDS layers of the kit's stream map: metal n, its pin shapes and its labels
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
DIE_AREA = (235, 0)
SHOWN = 5


class CheckError(Exception):
    """A layout that can't be read or compared."""


def finish(kind, name, faults, figures):
    if faults:
        for fault in faults[1:SHOWN]:
            print(f"fault: {fault}")
        if len(faults) > SHOWN:
            print(f"fault: {len(faults) - SHOWN} more")
        print(f"HANDOFF_{kind} FAIL {name}: {faults[0]}; {figures}")
        sys.exit(1)
    print(f"HANDOFF_{kind} PASS {name}: {figures}")
    sys.exit(0)


def nanometres(value_um):
    return round(value_um * 1000)


def read_gds(path):
    if not pathlib.Path(path).is_file():
        raise CheckError(f"no GDS at {path}")
    layout = kdb.Layout()
    layout.read(str(path))
    return layout


def box_nm(layout, box):
    return (nanometres(box.left * layout.dbu), nanometres(box.bottom * layout.dbu),
            nanometres(box.right * layout.dbu), nanometres(box.top * layout.dbu))


def single_top(layout, name, path):
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        raise CheckError(f"{path} has top cells {tops}, not {name} alone")
    return layout.cell(name)


def own_shapes(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return []
    return list(cell.shapes(index).each())


# abstract

def lef_master(tech_lef, lef, name):
    for path in (tech_lef, lef):
        if not pathlib.Path(path).is_file():
            raise CheckError(f"no LEF at {path}")
    db = odb.dbDatabase.create()
    odb.read_lef(db, str(tech_lef))
    library = odb.read_lef(db, str(lef))
    if library is None:
        raise CheckError(f"odb read no library from {lef}")
    master = library.findMaster(name)
    if master is None:
        raise CheckError(f"{lef} has no macro {name}")
    return db, master


def lef_pins(db, master):
    """{pin: [(layer, box in nm)]} in the macro's own coordinates."""
    scale = 1000 / db.getTech().getDbUnitsPerMicron()
    pins = {}
    for mterm in master.getMTerms():
        boxes = []
        for mpin in mterm.getMPins():
            for geometry in mpin.getGeometry():
                layer = geometry.getTechLayer()
                if layer is None:
                    continue
                boxes.append((layer.getName(), tuple(round(value * scale) for value in (
                    geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax()))))
        pins[mterm.getName()] = boxes
    return pins


def liberty_pins(path, cell):
    """Pin names of one cell of a Liberty file, without its internal pins."""
    text = pathlib.Path(path).read_text()
    found = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text)
    if not found:
        raise CheckError(f"{path} has no cell {cell}")
    pins = set()
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{([^{}]*)', text[found.end():]):
        if not re.search(r"direction\s*:\s*internal", match.group(2)):
            pins.add(match.group(1).strip())
    if not pins:
        raise CheckError(f"{path} gives {cell} no pins")
    return pins


def abstract(args):
    """The LEF by odb against the GDS by KLayout: outline, pin shapes and labels, and the Liberty views' pins."""
    name = args.cell
    db, master = lef_master(args.tech_lef, args.lef, name)
    layout = read_gds(args.gds)
    cell = single_top(layout, name, args.gds)
    faults = []

    # outline
    if master.getType() != "BLOCK":
        faults.append(f"{args.lef}: {name} is of class {master.getType()}, not BLOCK")
    scale = 1000 / db.getTech().getDbUnitsPerMicron()
    origin = master.getOrigin()
    size = (round(master.getWidth() * scale), round(master.getHeight() * scale))
    outline = own_shapes(layout, cell, *DIE_AREA)
    if len(outline) != 1:
        raise CheckError(f"{args.gds}: {len(outline)} die-area shapes on {DIE_AREA[0]}/{DIE_AREA[1]}, one expected")
    die = box_nm(layout, outline[0].bbox())
    if tuple(origin) != (0, 0) or die != (0, 0) + size:
        faults.append(f"outline: LEF origin {tuple(origin)} and size {size[0]} x {size[1]} nm, "
                      f"GDS die area {die[0]} {die[1]} {die[2]} {die[3]} nm")

    # pin shapes and labels
    pins = lef_pins(db, master)
    gds_pins = collections.Counter()
    labels = collections.defaultdict(list)
    for metal, number in METALS.items():
        for shape in own_shapes(layout, cell, number, PIN_DATATYPE):
            gds_pins[(metal, box_nm(layout, shape.bbox()))] += 1
        for shape in own_shapes(layout, cell, number, LABEL_DATATYPE):
            if shape.is_text():
                point = shape.text.trans.disp
                labels[shape.text.string].append((metal, nanometres(point.x * layout.dbu),
                                                  nanometres(point.y * layout.dbu)))
    used = collections.Counter()
    for pin, boxes in sorted(pins.items()):
        if not boxes:
            faults.append(f"pin {pin}: no shape in the LEF")
            continue
        for metal, box in boxes:
            if gds_pins[(metal, box)] == 0:
                faults.append(f"pin {pin}: LEF shape {metal} {box} has no pin shape in the GDS")
            used[(metal, box)] += 1
        placed = labels.get(pin, [])
        if not any(metal == label[0] and box[0] <= label[1] <= box[2] and box[1] <= label[2] <= box[3]
                   for metal, box in boxes for label in placed):
            faults.append(f"pin {pin}: no GDS label within its LEF shapes (labels at {placed[:2]})")
    for key, count in sorted(gds_pins.items()):
        if used[key] == 0:
            faults.append(f"GDS pin shape {key[0]} {key[1]} belongs to no LEF pin")
    for label in sorted(set(labels) - set(pins)):
        faults.append(f"GDS label {label} names no LEF pin")

    # the Liberty views
    for path in args.lib:
        in_view = liberty_pins(path, name)
        missing = sorted(set(pins) - in_view)
        extra = sorted(in_view - set(pins))
        if missing or extra:
            faults.append(f"{pathlib.Path(path).name}: pins {missing[:3]} of the LEF missing, {extra[:3]} not in it")

    # supply pins on their layer alone
    supplies = {mterm.getName() for mterm in master.getMTerms() if mterm.getSigType() in ("POWER", "GROUND")}
    if args.supply_layer:
        if not supplies:
            faults.append("no supply pin in the LEF")
        for pin in sorted(supplies):
            off = sorted({metal for metal, _ in pins[pin] if metal != args.supply_layer})
            if off:
                faults.append(f"supply pin {pin}: shapes on {off}, not on {args.supply_layer} alone")

    # obstructions and pins together cover the outline
    for metal in args.obstructed:
        region = kdb.Region()
        for box in master.getObstructions():
            if box.getTechLayer() is not None and box.getTechLayer().getName() == metal:
                region.insert(kdb.Box(*(round(value * scale) for value in (box.xMin(), box.yMin(), box.xMax(),
                                                                             box.yMax()))))
        for boxes in pins.values():
            for pin_metal, box in boxes:
                if pin_metal == metal:
                    region.insert(kdb.Box(*box))
        open_area = kdb.Region(kdb.Box(0, 0, *size)) - region
        if not open_area.is_empty():
            hole = open_area.bbox()
            faults.append(f"{metal}: {open_area.area() / 1e6:.3f} um2 of the outline neither obstructed nor pin, "
                          f"within {hole.left} {hole.bottom} {hole.right} {hole.top} nm")

    shapes = sum(len(boxes) for boxes in pins.values())
    figures = (f"{len(pins)} pins, {shapes} pin shapes, outline {size[0] / 1000:.3f} x {size[1] / 1000:.3f} um; "
               f"{args.lef} against {args.gds}, {len(args.lib)} Liberty views")
    if args.supply_layer:
        figures += (f"; supply pins {sorted(supplies)} in {sum(len(pins[pin]) for pin in supplies)} shapes on "
                    f"{args.supply_layer} alone")
    if args.obstructed:
        layers = args.obstructed[0] if len(args.obstructed) == 1 else f"{args.obstructed[0]} to {args.obstructed[-1]}"
        figures += f"; {layers} closed outside the pins"
    finish("ABSTRACT", name, faults, figures)


# merged

def instances(cell):
    """Child placements as a counter of (cell name, transformation)."""
    found = collections.Counter()
    for instance in cell.each_inst():
        for trans in instance.cell_inst.each_cplx_trans():
            found[(instance.cell.name, str(trans))] += 1
    return found


def shape_keys(layout, cell, index):
    keys = collections.Counter()
    for shape in cell.shapes(index).each():
        if shape.is_text():
            keys[("text", shape.text.string, str(shape.text.trans))] += 1
        elif shape.is_box() or shape.is_polygon() or shape.is_path():
            keys[("polygon", str(shape.polygon))] += 1
    return keys


def layer_pairs(*layouts):
    return sorted({(info.layer, info.datatype) for layout in layouts
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})


def cell_keys(layout, cell, layers):
    """{(layer, datatype): shape keys} of one cell's own shapes."""
    found = {}
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        found[(layer, datatype)] = shape_keys(layout, cell, index) if index is not None else collections.Counter()
    return found


def merged(args):
    """Each partition copy in the top's GDS against the partition's own GDS, and every cell against its sources."""
    top_layout = read_gds(args.top_gds)
    part_layout = read_gds(args.partition_gds)
    libraries = [(pathlib.Path(path).name, read_gds(path)) for path in args.library_gds]
    top = single_top(top_layout, args.top, args.top_gds)
    partition = single_top(part_layout, args.cell, args.partition_gds)
    for layout in [part_layout] + [library for _, library in libraries]:
        if abs(top_layout.dbu - layout.dbu) > 1e-12:
            raise CheckError(f"database units differ: {top_layout.dbu} and {layout.dbu}")
    faults = []
    notes = []

    copy = top_layout.cell(args.cell)
    if copy is None:
        raise CheckError(f"{args.top_gds} has no cell {args.cell}")
    copies = sum(count for (child, _), count in instances(top).items() if child == args.cell)
    if copies != args.copies:
        faults.append(f"{copies} placements of {args.cell} in {args.top}, {args.copies} expected")
    if instances(copy) != instances(partition):
        faults.append(f"the placements inside {args.cell} differ from the partition's GDS")

    # every cell below the partition, by merged geometry
    layers = layer_pairs(top_layout, part_layout)
    below = set()
    for index in partition.called_cells():
        below.add(part_layout.cell(index).name)
    for name in sorted(below):
        theirs = part_layout.cell(name)
        ours = top_layout.cell(name)
        if ours is None:
            faults.append(f"cell {name} of the partition missing from the top's GDS")
            continue
        for layer, datatype in layers:
            in_top = top_layout.find_layer(layer, datatype)
            in_part = part_layout.find_layer(layer, datatype)
            region_top = kdb.Region(ours.begin_shapes_rec(in_top)) if in_top is not None else kdb.Region()
            region_part = kdb.Region(theirs.begin_shapes_rec(in_part)) if in_part is not None else kdb.Region()
            if not (region_top ^ region_part).is_empty():
                faults.append(f"cell {name} on {layer}/{datatype} differs between the top's and the partition's GDS")

    # every cell shape for shape against each GDS that has it
    # The kit's cells hold some shapes twice in the kit's own GDS, so a
    # repeated shape is a fault only where the source holds it fewer times.
    # The top cell has no source GDS: its DEF gives some router patches twice.
    sources = [("the partition's GDS", part_layout)] + libraries
    doubled = []
    compared = 0
    for cell in top_layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        found = False
        for label, source in sources:
            theirs = source.cell(cell.name)
            if theirs is None:
                continue
            found = True
            pairs = layer_pairs(top_layout, source)
            keys_top = cell_keys(top_layout, cell, pairs)
            keys_source = cell_keys(source, theirs, pairs)
            more = 0
            for layer, datatype in pairs:
                over = keys_top[(layer, datatype)] - keys_source[(layer, datatype)]
                more += sum(count for key, count in over.items() if keys_source[(layer, datatype)][key])
                extra = sum(count for key, count in over.items() if not keys_source[(layer, datatype)][key])
                missing = sum((keys_source[(layer, datatype)] - keys_top[(layer, datatype)]).values())
                if missing or extra:
                    place = "the top's copy" if cell.name == args.cell else "the top's GDS"
                    faults.append(f"{cell.name} on {layer}/{datatype}: {missing} shapes of {label} missing from "
                                  f"{place}, {extra} not in it")
            if more:
                total_top = sum(sum(keys.values()) for keys in keys_top.values())
                total_source = sum(sum(keys.values()) for keys in keys_source.values())
                doubled.append(f"{cell.name} ({total_top} shapes against {total_source} in {label}, "
                               f"{more} held more often)")
        if found:
            compared += 1
            continue
        repeated = sum(count - 1 for keys in cell_keys(top_layout, cell, layers).values()
                       for count in keys.values() if count > 1)
        if repeated:
            doubled.append(f"{cell.name} ({repeated} shapes repeated, in no source GDS)")
    if doubled:
        cells = len({entry.split(" ", 1)[0] for entry in doubled})
        faults[:0] = [f"doubled shapes in {cells} of {top_layout.cells()} cells, such as {doubled[0]}"] + \
            [f"doubled shapes in {entry}" for entry in doubled[1:]]
    repeated = sum(count - 1 for keys in cell_keys(top_layout, top, layers).values()
                   for count in keys.values() if count > 1)
    if repeated:
        notes.append(f"{args.top} repeats {repeated} shapes, as its DEF gives them")

    empty = sorted(cell.name for cell in top_layout.each_cell() if cell.is_empty())
    unexpected = sorted(set(empty) - set(args.empty))
    if unexpected:
        faults.append(f"empty cells in {args.top_gds}: {unexpected[:SHOWN]}")
    for note in notes:
        print(f"note: {note}")
    figures = (f"{copies} placements of {args.cell}, its own shapes and {len(below)} cells below it as in "
               f"{args.partition_gds}; {compared} cells shape for shape against their sources "
               f"({len(sources)} GDS files); empty cells {empty}")
    finish("MERGED", args.top, faults, figures)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("abstract")
    check.add_argument("--tech-lef", required=True)
    check.add_argument("--lef", required=True)
    check.add_argument("--gds", required=True)
    check.add_argument("--cell", required=True)
    check.add_argument("--lib", action="append", default=[], help="a Liberty view of the cell")
    check.add_argument("--supply-layer", help="the one layer of the supply pins")
    check.add_argument("--obstructed", action="append", default=[],
                       help="a layer that obstructions and pins must cover over the whole outline")
    check = commands.add_parser("merged")
    check.add_argument("--top-gds", required=True)
    check.add_argument("--top", required=True)
    check.add_argument("--partition-gds", required=True)
    check.add_argument("--cell", required=True)
    check.add_argument("--copies", type=int, required=True)
    check.add_argument("--empty", action="append", default=[], help="a cell that may stand empty (no layout)")
    check.add_argument("--library-gds", action="append", required=True, help="a cell library that the stream-out read")
    args = parser.parse_args()
    kind = args.command.upper()
    try:
        abstract(args) if args.command == "abstract" else merged(args)
    except (CheckError, OSError, RuntimeError, ValueError) as error:
        print(f"HANDOFF_{kind} FAIL {args.cell if args.command == 'abstract' else args.top}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
