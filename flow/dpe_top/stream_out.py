#!/usr/bin/env python3
"""Stream-out of the top from its routed DEF, the kit's cell libraries and the partition's GDS."""

import argparse
import pathlib
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
    parser.add_argument("--out", required=True, help="the GDS to write")
    parser.add_argument("--top", required=True, help="the top cell")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology, for its LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--library-gds", action="append", required=True, help="a cell library's GDS")
    parser.add_argument("--partition-gds", action="append", required=True, help="a hardened block's GDS")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without layout (regular expression)")
    args = parser.parse_args()
    streams = args.library_gds + args.partition_gds
    for path in [args.def_file, args.tech] + args.lef + streams:
        if not pathlib.Path(path).is_file():
            sys.exit(f"STREAM_OUT FAIL {args.top}: no file {path}")

    # DEF with the kit's layer map
    # The reader takes a relative LEF path from the DEF's folder.
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(pathlib.Path(path).resolve()) for path in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"STREAM_OUT FAIL {args.top}: no such cell in {args.def_file}")

    # Cells and macros keep no abstract geometry, as in the flow's own
    # stream-out, and via cells and fill stay as the DEF gives them. An
    # emptied cell must stay a ghost cell, as the DEF reader leaves a macro,
    # because a ghost cell takes a file's layout whatever the conflict mode.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") \
                and not cell.name.endswith("_DEF_FILL"):
            cell.clear()
            cell.ghost_cell = True

    # Every name takes the shapes of the first file that has it, libraries
    # first. The partition's GDS holds the kit's cells and the DEF's via cells
    # again, and KLayout's default (AddToCell) would put each of their shapes
    # in twice.
    reading = kdb.LoadLayoutOptions()
    reading.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in streams:
        before = {cell.name for cell in layout.each_cell() if not cell.is_empty()}
        layout.read(path, reading)
        filled = sum(1 for cell in layout.each_cell() if cell.name not in before and not cell.is_empty())
        source = kdb.Layout()
        source.read(path)
        kept = sum(1 for cell in source.each_cell() if cell.name in before)
        print(f"{path}: {filled} cells filled, {kept} of its {source.cells()} cells kept as read before")

    # the top's tree alone
    result = kdb.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    errors = []
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty())
    errors += [f"cell {name} has no layout" for name in empty if not (allowed and allowed.match(name))]
    errors += [f"orphan cell {cell.name}" for cell in result.each_cell()
               if cell.name != args.top and cell.parent_cells() == 0]
    figures = f"{result.cells()} cells, empty {empty}"
    if errors:
        sys.exit(f"STREAM_OUT FAIL {args.top}: {'; '.join(errors[:5])}; {figures}; nothing written")
    result.write(args.out)
    print(f"STREAM_OUT PASS {args.top}: {figures}; {args.out}")


if __name__ == "__main__":
    main()
