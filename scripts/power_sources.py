#!/usr/bin/env python3
"""The top's supply feed points for sign-off's [power] sources: one point a rail every 40 um, on its M9 straps.

Run with openroad -python on a database that has the top's grid. It prints
the [power] sources lines that signoff/dpe_top.toml holds. VDD points lie on
a 40 um lattice starting 20 um in from the die's lower left corner, and VSS
points on the same lattice moved by 20 um in x and y, so that the two rails'
points alternate as a bump array would. Each point moves in x to the centre
line of the nearest M9 strap of its net, and a point whose y lies off that
strap is an error.
"""

import argparse
import sys

import odb

PITCH_UM = 40.0
LAYER = "M9"
OFFSETS_UM = {"VDD": (20.0, 20.0), "VSS": (40.0, 40.0)}


def straps(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"power_sources: no net {net_name}")
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != LAYER:
                continue
            boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not boxes:
        sys.exit(f"power_sources: {net_name} has no {LAYER} strap")
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    args = parser.parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    lines = []
    for net_name, (x0, y0) in OFFSETS_UM.items():
        boxes = straps(block, net_name)
        points = []
        y = y0
        while y * dbu <= die.yMax():
            x = x0
            while x * dbu <= die.xMax():
                target = x * dbu
                box = min(boxes, key=lambda b: abs((b[0] + b[2]) / 2 - target))
                if not box[1] <= y * dbu <= box[3]:
                    sys.exit(f"power_sources: {net_name} strap at x {(box[0] + box[2]) / 2 / dbu:.3f} "
                             f"does not reach y {y:.1f}")
                points.append(f'["{LAYER}", {(box[0] + box[2]) / 2 / dbu:.3f}, {y:.3f}]')
                x += PITCH_UM
            y += PITCH_UM
        lines.append(f"sources.{net_name} = [" + ", ".join(points) + "]")
    print("# written by scripts/power_sources.py from the top's grid")
    for line in lines:
        print(line)


if __name__ == "__main__":
    main()
