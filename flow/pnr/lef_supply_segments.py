#!/usr/bin/env python3
"""Abstract supply pin segments"""

# Sign-off's drop analysis joins a block's whole current to the middle of each of
# its supply pin shapes. A full-height M5 strap would then take the slice's current
# at one point half-way up, between two of the top's M6 crossings. The abstract
# lists each strap instead as pieces that meet half-way between the crossings, so
# that each piece is centred on a crossing. The current then enters the top's grid
# at the crossings, which is where the slice's own analysis is fed.

import argparse
import re
import sys


def segments(y_low, y_high, first, pitch):
    """Cut points of one strap between consecutive crossings"""
    crossings = []
    y = first
    while y < y_low:
        y += pitch
    while y <= y_high:
        crossings.append(y)
        y += pitch
    if not crossings:
        return []
    cuts = [y_low] + [(a + b) / 2.0 for a, b in zip(crossings, crossings[1:])] + [y_high]
    return list(zip(cuts, cuts[1:]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    parser.add_argument("--pitch", type=float, required=True, help="crossing pitch of each net, um")
    parser.add_argument("--first", action="append", required=True, metavar="NET=Y",
                        help="first crossing of a net in the block's coordinates, um")
    args = parser.parse_args()

    first = {}
    for item in args.first:
        net, value = item.split("=")
        first[net] = float(value)

    text = open(args.lef_in).read()
    out_lines = []
    net = None
    counts = {name: [0, 0] for name in first}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            net = words[1] if words[1] in first else None
        elif words[:1] == ["END"] and net and words[1:2] == [net]:
            net = None
        if net and words[:1] == ["RECT"]:
            x_low, y_low, x_high, y_high = (float(value) for value in words[1:5])
            if y_high - y_low <= x_high - x_low:
                sys.exit(f"lef_supply_segments: {net} shape at x {x_low} is not an upright strap")
            pieces = segments(y_low, y_high, first[net], args.pitch)
            if not pieces:
                sys.exit(f"lef_supply_segments: {net} strap at x {x_low} meets no crossing")
            indent = line[: len(line) - len(line.lstrip())]
            out_lines.extend(f"{indent}RECT {x_low:.3f} {a:.3f} {x_high:.3f} {b:.3f} ;" for a, b in pieces)
            counts[net][0] += 1
            counts[net][1] += len(pieces)
            continue
        out_lines.append(line)

    for name, (straps, pieces) in counts.items():
        if straps == 0:
            sys.exit(f"lef_supply_segments: no strap of {name} in {args.lef_in}")
        print(f"{name}: {straps} straps in {pieces} pieces")
    with open(args.lef_out, "w") as handle:
        handle.write("\n".join(out_lines) + "\n")
    print(f"Wrote {args.lef_out}")


if __name__ == "__main__":
    main()
