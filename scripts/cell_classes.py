#!/usr/bin/env python3
"""Placed cells of one layout by class, from the names and masters that synthesis and the flow give them (openroad -python)."""

import argparse
import json
import pathlib
import re
import sys

import odb

BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
LATCH = re.compile(r"^DLL")
CLOCK_GATE = re.compile(r"^ICG")

# The counted classes make up the placed cells, which leave out taps, fill and
# decap as the sign-off figure placed_cells does, and the blocks.
PLACED_CLASSES = (
    "synthesized logic",
    "tie cells",
    "clock tree",
    "hold buffers",
    "repeaters",
    "port buffers",
    "gate clones",
    "scan lockup latches",
)
OTHER_CLASSES = ("tap cells", "fill and decap", "macros", "partitions")

# instance names by class, on the last part of the hierarchical name
NAMES = [
    ("clock tree", re.compile(r"^(clkbuf_|clkload\d+$|clock_)"), BUFFER),
    ("hold buffers", re.compile(r"^hold\d+$"), BUFFER),
    ("port buffers", re.compile(r"^(input|output)\d+$"), BUFFER),
    ("repeaters", re.compile(r"^(place|wire|max_cap|max_length|load_slew|fanout|rebuffer|split)\d+$"), BUFFER),
    ("repeaters", re.compile(r"_repeater_\d+$"), BUFFER),
    ("gate clones", re.compile(r"^clone\d+$"), None),
    ("scan lockup latches", re.compile(r"^scan_lockup_\d+$"), LATCH),
    ("synthesized logic", re.compile(r"^_\d+_$|\$"), None),
    ("synthesized logic", re.compile(r"(^|\.)u_icg$"), CLOCK_GATE),
]
REPAIR_BUFFERS = ("hold buffers", "port buffers", "repeaters")


def classify(inst, partitions):
    """The class of one instance, or None."""
    master = inst.getMaster()
    master_name = master.getName()
    kind = master.getType()
    if master.isBlock():
        return "partitions" if master_name in partitions else "macros"
    if kind == "CORE_WELLTAP":
        return "tap cells"
    if kind == "CORE_SPACER" or re.match(r"^(FILLER|DECAP)", master_name):
        return "fill and decap"
    if kind in ("CORE_TIEHIGH", "CORE_TIELOW"):
        return "tie cells"
    leaf = inst.getName().rsplit("/", 1)[-1]
    for name, pattern, masters in NAMES:
        if pattern.search(leaf):
            break
    else:
        return None
    if masters is not None and not masters.match(master_name):
        return None

    # The resizer marks its cells TIMING, so one under a synthesized name is left unclassified.
    if name == "synthesized logic" and inst.getSourceType() == "TIMING":
        return None

    # The tree step's clock-net repair names its buffers like the signal repeaters.
    if name in REPAIR_BUFFERS and drives_clock(inst):
        return "clock tree"
    return name


def drives_clock(inst):
    for term in inst.getITerms():
        net = term.getNet()
        if term.getIoType() == "OUTPUT" and net is not None and net.getSigType() == "CLOCK":
            return True
    return False


def read_design(args):
    db = odb.dbDatabase.create()
    if args.odb:
        odb.read_db(db, args.odb)
    else:
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.defin)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"no design in {args.odb or args.defin}")
    return db.getChip().getBlock()


def signoff_figure(path):
    with open(path) as handle:
        value = json.load(handle).get("figures", {}).get("placed_cells")
    if isinstance(value, dict):
        value = value.get("value")
    if value is None:
        raise RuntimeError(f"{path} has no placed_cells figure")
    return int(value)


# the flow's final report counts these classes by cell type on its own
FLOW_FIGURES = {
    "tap cells": "finish__design__instance__count__class:tap_cell",
    "fill and decap": "finish__design__instance__count__class:fill_cell",
    "tie cells": "finish__design__instance__count__class:tie_cell",
}
FLOW_MACROS = "finish__design__instance__count__class:macro"
FLOW_INSTANCES = "finish__design__instance__count"


def flow_differences(path, counts, instances):
    with open(path) as handle:
        figures = json.load(handle)
    wanted = dict(FLOW_FIGURES, instances=FLOW_INSTANCES, macros=FLOW_MACROS)
    missing = [key for key in wanted.values() if key not in figures]
    if missing:
        raise RuntimeError(f"{path} has no {', '.join(missing)}")
    ours = {name: counts[name] for name in FLOW_FIGURES}
    ours["instances"] = instances
    ours["macros"] = counts["macros"] + counts["partitions"]
    return [f"{name} {ours[name]} against {int(figures[key])} in {path}" for name, key in wanted.items()
            if ours[name] != int(figures[key])]


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="defin")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--partition", action="append", default=[], help="master of a hardened partition")
    parser.add_argument("--signoff-report", help="a sign-off report.json of the same layout, whose placed_cells must agree")
    parser.add_argument("--flow-report", help="the flow's final report (6_report.json) of the same layout")
    parser.add_argument("--json", help="write the counts to this file")
    args = parser.parse_args()

    reports = [path for path in (args.signoff_report, args.flow_report) if path]
    for path in [args.odb or args.defin] + args.lef + reports:
        if not pathlib.Path(path).is_file():
            print(f"CELL_CLASSES FAIL: no file {path}")
            sys.exit(1)
    block = read_design(args)

    counts = {name: 0 for name in PLACED_CLASSES + OTHER_CLASSES}
    masters = {name: {} for name in counts}
    unclassified = []
    unplaced = []
    instances = 0
    for inst in block.getInsts():
        instances += 1
        if not inst.isPlaced():
            unplaced.append(inst.getName())
        name = classify(inst, args.partition)
        if name is None:
            unclassified.append((inst.getName(), inst.getMaster().getName()))
            continue
        counts[name] += 1
        master = inst.getMaster().getName()
        masters[name][master] = masters[name].get(master, 0) + 1

    placed = sum(counts[name] for name in PLACED_CLASSES)

    # table
    print(f"cell_classes {block.getName()}: {args.odb or args.defin}")
    print(f"{'class':<24}{'cells':>9}  most used masters")
    for name in PLACED_CLASSES + ("placed cells",) + OTHER_CLASSES + ("unclassified",):
        if name == "placed cells":
            print(f"{'placed cells':<24}{placed:>9}")
            continue
        if name == "unclassified":
            print(f"{'unclassified':<24}{len(unclassified):>9}")
            continue
        top = sorted(masters[name].items(), key=lambda item: -item[1])[:3]
        print(f"{name:<24}{counts[name]:>9}  " + ", ".join(f"{master} {count}" for master, count in top))
    print(f"{'database instances':<24}{instances:>9}")
    for inst_name, master in unclassified[:50]:
        print(f"UNCLASSIFIED {inst_name} ({master})")
    if len(unclassified) > 50:
        print(f"UNCLASSIFIED and {len(unclassified) - 50} more")

    misses = []
    if unclassified:
        misses.append(f"{len(unclassified)} cells unclassified")
    if unplaced:
        misses.append(f"{len(unplaced)} instances unplaced, first {unplaced[:3]}")
    reported = None
    if args.signoff_report:
        reported = signoff_figure(args.signoff_report)
        if reported != placed:
            misses.append(f"placed cells {placed} against {reported} in {args.signoff_report}")
        else:
            print(f"placed cells agree with the sign-off figure ({reported})")

    if args.flow_report:
        differences = flow_differences(args.flow_report, counts, instances)
        misses += differences
        if not differences:
            print("instances, taps, fill, ties and macros agree with the flow's final report")

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"block": block.getName(), "database": args.odb or args.defin, "instances": instances,
                       "placed_cells": placed, "classes": counts, "masters": masters,
                       "signoff_placed_cells": reported,
                       "unclassified": [{"name": name, "master": master} for name, master in unclassified],
                       "unplaced": unplaced}, handle, indent=1)

    if misses:
        print(f"CELL_CLASSES FAIL {block.getName()}: {'; '.join(misses)}")
        sys.exit(1)
    print(f"CELL_CLASSES PASS {block.getName()}: {placed} placed cells, {instances} instances")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"CELL_CLASSES FAIL: stopped on {type(error).__name__}: {error}")
        sys.exit(1)
