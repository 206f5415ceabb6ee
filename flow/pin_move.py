#!/usr/bin/env python3
"""Pin list moved to another outline"""

import argparse
import math
import sys

# Track pitches of the pin layers (um)
PAIR_PITCH = 0.192
NORTH_PITCH = 0.048
M4_PITCH = 0.096
M4_WIDTH = 0.024
M4_DEPTH = 0.084
CARRIER_CONTROLS = ("s_carrier_tvalid", "s_carrier_tready", "s_carrier_tlast")


def thru_top(height, corner_space):
    return math.floor((height - corner_space) / PAIR_PITCH + 1e-9) * PAIR_PITCH


def slot_pins(centres, pitch, slot_bits):
    """Carrier stream pins on M4 by slot, each slot in bit order from the north"""
    tracks = round(pitch / M4_PITCH)
    placed = {}
    for slot, centre in enumerate(centres):
        first = round(centre / M4_PITCH) + tracks * (slot_bits - 1) // 2
        for index in range(slot_bits):
            bit = slot * slot_bits + index
            placed[f"s_carrier_tdata[{bit}]"] = (first - index * tracks) * M4_PITCH
    middle = round((centres[0] + centres[1]) / 2.0 / M4_PITCH) + tracks
    for index, name in enumerate(CARRIER_CONTROLS):
        placed[name] = (middle - index * tracks) * M4_PITCH
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True, help="pin list of the released outline")
    parser.add_argument("--from-die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--to-die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--corner-space", type=float, required=True)
    parser.add_argument("--centre-reach", type=float, default=25.0,
                        help="north pins this close to the middle move with it")
    parser.add_argument("--slot-centres", nargs=2, type=float, metavar=("SLOT0", "SLOT1"),
                        help="lay the carrier stream out by slot, each slot centred at this height (um)")
    parser.add_argument("--south-shift", nargs=2, type=float, metavar=("FROM_X", "SHIFT"),
                        help="move the south pins from this x on east by this much (um, whole M5 tracks)")
    parser.add_argument("--slot-pitch", type=float, default=0.384)
    parser.add_argument("--slot-bits", type=int, default=32)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    old_width, old_height = args.from_die
    new_width, new_height = args.to_die

    # West and east pins hang from the through-bus pins at the top of the edge,
    # and move with them by whole pairs of M4 and M6 tracks.
    side_shift = thru_top(new_height, args.corner_space) - thru_top(old_height, args.corner_space)
    # North pins around the middle (clocks, reset and test) move with it by
    # whole M5 tracks, the ring pins west of them stay.
    centre_shift = round((new_width - old_width) / 2.0 / NORTH_PITCH) * NORTH_PITCH
    old_middle = old_width / 2.0

    header = []
    moved = []
    edges = {"west": 0, "east": 0, "south": 0, "south moved": 0, "north": 0, "north centre": 0}
    if args.south_shift and abs(args.south_shift[1] / NORTH_PITCH - round(args.south_shift[1] / NORTH_PITCH)) > 1e-6:
        sys.exit(f"pin move: FAIL the south shift {args.south_shift[1]} um is not a whole number of M5 tracks")
    for line in open(args.pins):
        if line.startswith("#") or not line.strip():
            header.append(line)
            continue
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"pin move: FAIL cannot read the line {line.strip()}")
        name, layer = fields[:2]
        x0, y0, x1, y1 = (float(value) for value in fields[2:])

        # Find the edge that the shape touches
        if x0 <= 1e-6:
            edge = "west"
            y0, y1 = y0 + side_shift, y1 + side_shift
        elif abs(x1 - old_width) <= 1e-6:
            edge = "east"
            x0, x1 = x0 + new_width - old_width, new_width
            y0, y1 = y0 + side_shift, y1 + side_shift
        elif y0 <= 1e-6:
            edge = "south"
            if args.south_shift and x0 >= args.south_shift[0]:
                edge = "south moved"
                x0, x1 = x0 + args.south_shift[1], x1 + args.south_shift[1]
        elif abs(y1 - old_height) <= 1e-6:
            y0, y1 = y0 + new_height - old_height, new_height
            if abs((x0 + x1) / 2.0 - old_middle) <= args.centre_reach:
                edge = "north centre"
                x0, x1 = x0 + centre_shift, x1 + centre_shift
            else:
                edge = "north"
        else:
            sys.exit(f"pin move: FAIL {name} touches no edge of the {old_width} x {old_height} um die")
        if x1 > new_width + 1e-6 or y1 > new_height + 1e-6:
            sys.exit(f"pin move: FAIL {name} falls outside the {new_width} x {new_height} um die")
        edges[edge] += 1
        moved.append((name, layer, x0, y0, x1, y1))

    # Lay the carrier stream out by slot on the west edge
    note = ""
    if args.slot_centres:
        slots = slot_pins(args.slot_centres, args.slot_pitch, args.slot_bits)
        thru_floor = min(y0 for name, layer, x0, y0, x1, y1 in moved
                         if name.startswith("thru_in[") and x0 <= 1e-6)
        found = 0
        for index, (name, layer, x0, y0, x1, y1) in enumerate(moved):
            if name in slots:
                if x0 > 1e-6:
                    sys.exit(f"pin move: FAIL {name} is not on the west edge")
                y = slots[name]
                moved[index] = (name, "M4", 0.0, y, M4_DEPTH, y + M4_WIDTH)
                found += 1
        if found != len(slots):
            sys.exit(f"pin move: FAIL {found} of {len(slots)} carrier stream pins found")
        top = max(slots.values()) + M4_WIDTH
        if top > thru_floor - args.corner_space:
            sys.exit(f"pin move: FAIL carrier stream reaches y = {top:.3f} um, "
                     f"within {args.corner_space} um of the through bus at {thru_floor:.3f} um")
        heights = sorted(slots.values())
        if any(upper - lower < M4_PITCH - 1e-6 for lower, upper in zip(heights, heights[1:])):
            sys.exit("pin move: FAIL two carrier stream pins share an M4 track")
        note = (f", carrier stream by slot from y = {min(slots.values()):.3f} to {top:.3f} um "
                f"below the through bus at {thru_floor:.3f} um")

    with open(args.output, "w") as output:
        output.write(f"# Generated by flow/pin_move.py from {args.pins}, moved from the {old_width:.3f} x "
                     f"{old_height:.3f} um die to the {new_width:.3f} x {new_height:.3f} um die\n")
        if args.south_shift:
            output.write(f"# South pins from x = {args.south_shift[0]:.3f} um moved east by {args.south_shift[1]:.3f} um\n")
        if args.slot_centres:
            output.write(f"# Carrier stream by slot: slot 0 centred at y = {args.slot_centres[0]:.3f} um, "
                         f"slot 1 at {args.slot_centres[1]:.3f} um, pins {args.slot_pitch:.3f} um apart\n")
        output.write("# pin layer x0 y0 x1 y1 (um, the shape's corners on the die)\n")
        for pin in moved:
            output.write("%s %s %.4f %.4f %.4f %.4f\n" % pin)
    print(f"pin move: west and east pins {side_shift:+.3f} um, north centre pins {centre_shift:+.3f} um; "
          + ", ".join(f"{count} {edge}" for edge, count in edges.items()) + note)


if __name__ == "__main__":
    main()
