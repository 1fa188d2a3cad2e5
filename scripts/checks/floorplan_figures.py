#!/usr/bin/env python3
"""Utilization, outline aspect, plain channels, SLVT share and the IR split of one level's layout (openroad -python)."""

import argparse
import json
import pathlib
import re
import sys
import tomllib

import odb

ROOT = pathlib.Path(__file__).resolve().parents[2]
# Aspect bounds are the long side over the short side: the partition is
# near-square, the top about 1.3:1.
TARGETS = {
    "dpe_path": {"utilization": 0.53, "aspect": (1.0, 1.15), "partitions": 0},
    "dpe_top": {"utilization": 0.52, "aspect": (1.25, 1.35), "partitions": 4},
}
UTILIZATION_TOLERANCE = 0.015
CHANNEL_MAX_UM = 12.0
SLVT_MAX = 0.35
IR_BUDGET_PCT = 2.0
LEVELS = ("dpe_path", "dpe_top")
FILL = re.compile(r"^(FILLER|DECAP)")
NO_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL|BUF|HB|INV|CKINV)")


class Report:
    def __init__(self):
        self.misses = []
        self.figures = []

    def item(self, name, ok, figure, detail=""):
        print(f"{'ok  ' if ok else 'MISS'} {name}: {figure}{detail}")
        self.figures.append(f"{name} {figure}")
        if not ok:
            self.misses.append(name)


def box_of(item):
    box = item.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def die_of(block):
    box = block.getDieArea()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def utilization(report, level, block, cells, macros, partitions):
    dbu = block.getDbUnitsPerMicron()
    die = die_of(block)
    cell_area = sum(area(box_of(inst)) for inst in cells if not FILL.match(inst.getMaster().getName()))
    macro_area = sum(area(box_of(inst)) for inst in macros)
    available = area(die) - sum(area(box_of(inst)) for inst in partitions)
    if available <= 0:
        report.item("utilization", False, "no area left to place in")
        return
    value = (cell_area + macro_area) / available
    target = TARGETS[level]["utilization"]
    scale = dbu * dbu
    report.item("utilization", abs(value - target) <= UTILIZATION_TOLERANCE,
                f"{value:.1%} ({target:.0%} +-{UTILIZATION_TOLERANCE * 100:.1f} points)",
                f" = ({cell_area / scale:.0f} um2 cells + {macro_area / scale:.0f} um2 macros) / "
                f"{available / scale:.0f} um2" + (" of die less partitions" if partitions else " of outline")
                + ", fill and decap cells left out")


def aspect(report, level, block):
    die = die_of(block)
    width, height = die[2] - die[0], die[3] - die[1]
    value = max(width, height) / min(width, height)
    low, high = TARGETS[level]["aspect"]
    dbu = block.getDbUnitsPerMicron()
    report.item("aspect", low <= value <= high,
                f"{value:.3f}:1 ({low:.2f}:1 to {high:.2f}:1)",
                f", outline {width / dbu:.3f} x {height / dbu:.3f} um")


def channels(report, level, block, cells, macros, partitions):
    wanted = TARGETS[level]["partitions"]
    if not wanted:
        return
    dbu = block.getDbUnitsPerMicron()
    if len(partitions) != wanted:
        report.item("channels", False, f"{len(partitions)} partitions, {wanted} expected")
        return
    boxes = {inst.getName(): box_of(inst) for inst in partitions}
    names = sorted(boxes)
    found = []
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = sorted((boxes[first], boxes[second]), key=lambda box: (box[0], box[1]))
            if min(a[2], b[2]) > max(a[0], b[0]) and (a[3] <= b[1] or b[3] <= a[1]):
                low, high = (a, b) if a[3] <= b[1] else (b, a)
                gap = (max(a[0], b[0]), low[3], min(a[2], b[2]), high[1])
            elif min(a[3], b[3]) > max(a[1], b[1]) and a[2] <= b[0]:
                gap = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
            else:
                continue
            if any(overlap(gap, boxes[other]) for other in names if other not in (first, second)):
                continue
            width = min(gap[2] - gap[0], gap[3] - gap[1]) / dbu
            holds_macro = any(overlap(gap, box_of(inst)) for inst in macros)
            logic = sum(1 for inst in cells if not NO_LOGIC.match(inst.getMaster().getName())
                        and overlap(gap, box_of(inst)))
            found.append((width, first, second, not holds_macro, logic))
    plain = [item for item in found if item[3]]
    for width, first, second, is_plain, logic in found:
        kind = "plain" if is_plain else "holds macros, so not a plain channel"
        print(f"     channel {first} - {second}: {width:.3f} um, {kind}, {logic} logic cells")
    if not plain:
        report.item("channels", False, "no plain channel between partitions")
        return
    widest = max(plain)
    report.item("channels", widest[0] <= CHANNEL_MAX_UM,
                f"widest plain {widest[0]:.3f} um (at most {CHANNEL_MAX_UM:g})",
                f", {len(plain)} plain channels, {widest[1]} - {widest[2]}")


def slvt(report, cells):
    counted = [inst.getMaster().getName() for inst in cells
               if not re.match(r"^(TAPCELL|FILLER|DECAP)", inst.getMaster().getName())]
    if not counted:
        report.item("SLVT share", False, "no standard cell")
        return
    shares = {}
    for name in counted:
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", name)
        vt = match.group(1) if match else "other"
        shares[vt] = shares.get(vt, 0) + 1
    value = shares.get("SL", 0) / len(counted)
    mix = ", ".join(f"{vt} {count}" for vt, count in sorted(shares.items()))
    report.item("SLVT share", value <= SLVT_MAX, f"{value:.1%} (at most {SLVT_MAX:.0%})",
                f" of {len(counted)} cells ({mix}), taps, fill and decap left out")


def ir_drop(path):
    """The worst static drop in percent from a sign-off report, or None where it was not measured."""
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        return None
    value = check.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
    # the command writes a figure as {"value": ..., "recorded": ..., "scale": ...}
    if isinstance(value, dict):
        value = value.get("value")
    return float(value) if value is not None else None


def ir_split(report, level, reports):
    shares = {}
    drops = {}
    for name in LEVELS:
        with open(ROOT / "signoff" / f"{name}.limits.toml", "rb") as handle:
            shares[name] = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
        path = reports.get(name)
        try:
            drops[name] = ir_drop(path) if path and pathlib.Path(path).is_file() else None
        except (ValueError, TypeError, AttributeError) as error:
            report.item("IR split", False, f"unreadable report {path}: {error}")
            return
    if None in shares.values():
        report.item("IR split", False, f"a level's limits have no ir_drop_pct: {shares}")
        return
    share_sum = sum(shares.values())
    text = ", ".join(f"{name} {'not measured' if drops[name] is None else f'{drops[name]:.2f}%'} of its "
                     f"{shares[name]:g}%" for name in LEVELS)
    if None in drops.values():
        report.item("IR split", False, f"not measured ({text})")
        return
    stacked = sum(drops.values())
    headroom = shares[level] - drops[level]
    report.item("IR split", share_sum <= IR_BUDGET_PCT and stacked <= IR_BUDGET_PCT,
                f"partition and top {stacked:.2f}% stacked (at most {IR_BUDGET_PCT:g}%)",
                f", shares {share_sum:g}% in all; {text}; {level} headroom {headroom:.2f} points")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=LEVELS, required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="defin")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--partition", action="append", default=[], help="master of a hardened partition")
    parser.add_argument("--ir-report", action="append", default=[], metavar="LEVEL=REPORT",
                        help="sign-off report.json of each level's run")
    args = parser.parse_args()
    level = args.level

    reports = dict(item.split("=", 1) for item in args.ir_report if "=" in item)
    if len(reports) != len(args.ir_report) or set(reports) - set(LEVELS):
        print(f"FLOORPLAN FAIL {level}: --ir-report takes dpe_path=REPORT or dpe_top=REPORT, not {args.ir_report}")
        sys.exit(1)
    design = args.odb or args.defin
    db = odb.dbDatabase.create()
    if args.odb:
        if not pathlib.Path(args.odb).is_file():
            print(f"FLOORPLAN FAIL {level}: no database {args.odb}")
            sys.exit(1)
        odb.read_db(db, args.odb)
    else:
        for path in args.lef + [args.defin]:
            if not pathlib.Path(path).is_file():
                print(f"FLOORPLAN FAIL {level}: no file {path}")
                sys.exit(1)
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.defin)
    if db.getChip() is None or db.getChip().getBlock() is None:
        print(f"FLOORPLAN FAIL {level}: no design in {design}")
        sys.exit(1)
    block = db.getChip().getBlock()

    insts = list(block.getInsts())
    partitions = [inst for inst in insts if inst.getMaster().getName() in args.partition]
    macros = [inst for inst in insts if inst.getMaster().isBlock() and inst.getMaster().getName() not in args.partition]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]
    unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
    print(f"floorplan_figures {level}: {design}, {len(cells)} cells, {len(macros)} macros, {len(partitions)} partitions")

    report = Report()
    if unplaced:
        report.item("placement", False, f"{len(unplaced)} instances unplaced", f", first {unplaced[:3]}")
    utilization(report, level, block, cells, macros, partitions)
    aspect(report, level, block)
    channels(report, level, block, cells, macros, partitions)
    slvt(report, cells)
    ir_split(report, level, reports)

    verdict = "FAIL" if report.misses else "PASS"
    missed = f" (missed: {', '.join(report.misses)})" if report.misses else ""
    print(f"FLOORPLAN {verdict} {level}{missed}: {'; '.join(report.figures)}")
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"FLOORPLAN FAIL: the check stopped on {type(error).__name__}: {error}")
        sys.exit(1)
