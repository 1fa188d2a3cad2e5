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

    shapes = sum(len(boxes) for boxes in pins.values())
    figures = (f"{len(pins)} pins, {shapes} pin shapes, outline {size[0] / 1000:.3f} x {size[1] / 1000:.3f} um; "
               f"{args.lef} against {args.gds}, {len(args.lib)} Liberty views")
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


def merged(args):
    """Each partition copy in the top's GDS against the partition's own GDS."""
    top_layout = read_gds(args.top_gds)
    part_layout = read_gds(args.partition_gds)
    top = single_top(top_layout, args.top, args.top_gds)
    partition = single_top(part_layout, args.cell, args.partition_gds)
    if abs(top_layout.dbu - part_layout.dbu) > 1e-12:
        raise CheckError(f"database units differ: {top_layout.dbu} and {part_layout.dbu}")
    faults = []
    notes = []

    copy = top_layout.cell(args.cell)
    if copy is None:
        raise CheckError(f"{args.top_gds} has no cell {args.cell}")
    copies = sum(count for (child, _), count in instances(top).items() if child == args.cell)
    if copies != args.copies:
        faults.append(f"{copies} placements of {args.cell} in {args.top}, {args.copies} expected")

    # the partition's own shapes and placements
    layers = {(info.layer, info.datatype) for layout in (top_layout, part_layout)
              for info in (layout.get_info(index) for index in layout.layer_indexes())}
    for layer, datatype in sorted(layers):
        in_top = top_layout.find_layer(layer, datatype)
        in_part = part_layout.find_layer(layer, datatype)
        keys_top = shape_keys(top_layout, copy, in_top) if in_top is not None else collections.Counter()
        keys_part = shape_keys(part_layout, partition, in_part) if in_part is not None else collections.Counter()
        if keys_top != keys_part:
            missing = sum((keys_part - keys_top).values())
            extra = sum((keys_top - keys_part).values())
            faults.append(f"{args.cell} on {layer}/{datatype}: {missing} shapes of the partition's GDS missing "
                          f"from the top's copy, {extra} not in it")
    if instances(copy) != instances(partition):
        faults.append(f"the placements inside {args.cell} differ from the partition's GDS")

    # every cell below the partition, by merged geometry
    below = set()
    for index in partition.called_cells():
        below.add(part_layout.cell(index).name)
    doubled = []
    for name in sorted(below):
        theirs = part_layout.cell(name)
        ours = top_layout.cell(name)
        if ours is None:
            faults.append(f"cell {name} of the partition missing from the top's GDS")
            continue
        for layer, datatype in sorted(layers):
            in_top = top_layout.find_layer(layer, datatype)
            in_part = part_layout.find_layer(layer, datatype)
            region_top = kdb.Region(ours.begin_shapes_rec(in_top)) if in_top is not None else kdb.Region()
            region_part = kdb.Region(theirs.begin_shapes_rec(in_part)) if in_part is not None else kdb.Region()
            if not (region_top ^ region_part).is_empty():
                faults.append(f"cell {name} on {layer}/{datatype} differs between the top's and the partition's GDS")
        raw_top = sum(ours.shapes(index).size() for index in top_layout.layer_indexes())
        raw_part = sum(theirs.shapes(index).size() for index in part_layout.layer_indexes())
        if raw_top != raw_part:
            doubled.append((name, raw_top, raw_part))
    if doubled:
        twice = sum(1 for _, raw_top, raw_part in doubled if raw_top == 2 * raw_part)
        notes.append(f"{len(doubled)} of {len(below)} cells below {args.cell} have other shapes for the same "
                     f"geometry in the top's GDS, {twice} of them every shape twice, such as {doubled[0][0]} "
                     f"({doubled[0][1]} shapes against {doubled[0][2]})")

    empty = sorted(cell.name for cell in top_layout.each_cell() if cell.is_empty())
    unexpected = sorted(set(empty) - set(args.empty))
    if unexpected:
        faults.append(f"empty cells in {args.top_gds}: {unexpected[:SHOWN]}")
    for note in notes:
        print(f"note: {note}")
    figures = (f"{copies} placements of {args.cell}, its own shapes and {len(below)} cells below it as in "
               f"{args.partition_gds}; empty cells {empty}")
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
    check = commands.add_parser("merged")
    check.add_argument("--top-gds", required=True)
    check.add_argument("--top", required=True)
    check.add_argument("--partition-gds", required=True)
    check.add_argument("--cell", required=True)
    check.add_argument("--copies", type=int, required=True)
    check.add_argument("--empty", action="append", default=[], help="a cell that may stand empty (no layout)")
    args = parser.parse_args()
    kind = args.command.upper()
    try:
        abstract(args) if args.command == "abstract" else merged(args)
    except (CheckError, OSError, RuntimeError, ValueError) as error:
        print(f"HANDOFF_{kind} FAIL {args.cell if args.command == 'abstract' else args.top}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
