#!/usr/bin/env python3
"""Abstract of dpe_path for the top: the written view with the top's obstructions and supply pin pieces."""

import argparse
import pathlib

M6_OFFSET_UM = 0.012
M6_PITCH_UM = 0.064
M6_HALF_WIDTH_UM = 0.016
# M4 beside a wide shape wants 72 nm of spacing: the first and last pins
# of the column lost their access point at 60 nm.
EDGE_CLEARANCE_UM = 0.12
# Sign-off's drop analysis joins a block's load to the centre of each of its
# supply pin shapes. Given whole straps, each partition's load entered the
# top's grid on one line down its middle, through up to 5.4 um of minimum
# width M6, and read 8.5% there (run t14-route). In pieces of half the
# top's M7 pitch, the load spreads over the width as the straps carry it.
SUPPLY_PIECE_UM = 5.4


def rect(x0, y0, x1, y1):
    return f"      RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"


def m6_track(index):
    return M6_OFFSET_UM + index * M6_PITCH_UM


def obstructions(width, height, signal_pins, supply_pins):
    """M1 to M5 closed, M6 closed on the partition's tracks only.

    Every third M6 track (12 + 192k nm) belongs to the top, and a track that
    carries a supply pin is left to that pin.
    """
    lines = ["  OBS"]
    for layer in ("M1", "M2", "M3", "M5"):
        lines += [f"    LAYER {layer} ;", rect(0.0, 0.0, width, height)]

    # M4 stays open only along the signal pins at the east edge
    pin_x = min(box[0] for box in signal_pins) - EDGE_CLEARANCE_UM
    pin_low = min(box[1] for box in signal_pins) - EDGE_CLEARANCE_UM
    pin_high = max(box[3] for box in signal_pins) + EDGE_CLEARANCE_UM
    lines += ["    LAYER M4 ;", rect(0.0, 0.0, pin_x, height)]
    if pin_low > 0.0:
        lines.append(rect(pin_x, 0.0, width, pin_low))
    if pin_high < height:
        lines.append(rect(pin_x, pin_high, width, height))

    def carries_supply(track):
        centre = m6_track(track)
        return any(box[1] < centre + M6_HALF_WIDTH_UM and box[3] > centre - M6_HALF_WIDTH_UM
                   for box in supply_pins)

    lines.append("    LAYER M6 ;")
    blocked = []
    track = 0
    while m6_track(track) + M6_HALF_WIDTH_UM <= height:
        if track % 3 != 0 and not carries_supply(track):
            blocked.append(track)
        track += 1
    index = 0
    while index < len(blocked):
        first = blocked[index]
        last = first
        if index + 1 < len(blocked) and blocked[index + 1] == first + 1:
            last = first + 1
            index += 1
        index += 1
        lines.append(rect(0.0, m6_track(first) - M6_HALF_WIDTH_UM,
                          width, m6_track(last) + M6_HALF_WIDTH_UM))
    lines.append("  END")
    return lines


def supply_pieces(line, box):
    indent = line[:len(line) - len(line.lstrip())]
    x0, y0, x1, y1 = box
    pieces = []
    while x0 < x1 - 1e-6:
        end = min(x0 + SUPPLY_PIECE_UM, x1)
        pieces.append(f"{indent}RECT {x0:.3f} {y0:.3f} {end:.3f} {y1:.3f} ;")
        x0 = end
    return pieces


def reserve(args):
    lines = args.lef.read_text().splitlines()
    size = None
    signal_pins = []
    supply_pins = []
    kept = []
    pin_use = None
    layer = None
    in_obs = False
    for line in lines:
        words = line.split()
        if words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            pin_use = "SIGNAL"
        elif words[:1] == ["USE"] and pin_use is not None:
            pin_use = words[1]
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and pin_use is not None and not in_obs:
            box = tuple(float(value) for value in words[1:5])
            if pin_use == "SIGNAL" and layer == "M4":
                signal_pins.append(box)
            elif pin_use in ("POWER", "GROUND") and layer == "M6":
                supply_pins.append(box)
        elif words[:1] == ["OBS"]:
            in_obs = True
            continue
        elif words[:1] == ["END"] and len(words) == 1 and in_obs:
            in_obs = False
            continue
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == "dpe_path":
            if size is None or not signal_pins or not supply_pins:
                raise SystemExit(f"{args.lef}: no size, M4 signal pins or M6 supply pins")
            kept += obstructions(size[0], size[1], signal_pins, supply_pins)
        if not in_obs:
            if words[:1] == ["RECT"] and pin_use in ("POWER", "GROUND") and layer == "M6":
                kept += supply_pieces(line, supply_pins[-1])
            else:
                kept.append(line)
    args.out.write_text("\n".join(kept) + "\n")
    print(f"{args.out}: {len(signal_pins)} signal pin shapes, {len(supply_pins)} M6 supply shapes")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    from_view = commands.add_parser("reserve")
    from_view.add_argument("--lef", type=pathlib.Path, required=True)
    from_view.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    reserve(args)


if __name__ == "__main__":
    main()
