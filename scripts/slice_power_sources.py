#!/usr/bin/env python3
"""Slice supply feed points for sign-off"""

# Rewrites the [power.sources] table of signoff/aps_slice.toml with one point on every
# M5 strap of the slice's final DEF at each crossing of the top's M6 straps. The top's
# M6 pairs repeat every 3.24 um from 1.35 um (VSS) and 1.734 um (VDD) above its die
# edge, and the slice stands 3.24 um above that edge.

import argparse
import re
import sys

M6_PITCH = 3.24
M6_FIRST = {"VSS": 1.35, "VDD": 1.734}
SLICE_Y = 3.24


def m5_straps(def_text, net, units):
    """x and vertical extent of each M5 stripe of a special net, in um"""
    block = re.search(rf"^\s*- {net} .*?;\s*$", def_text, re.M | re.S)
    if not block:
        sys.exit(f"slice_power_sources: no special net {net} in the DEF")
    straps = set()
    for x1, y1, x2, y2 in re.findall(r"M5 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block.group(0)):
        if x1 == x2:
            straps.add((int(x1) / units, int(y1) / units, int(y2) / units))
    return sorted(straps)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("toml")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    lines = ["[power.sources]"]
    for net in ("VDD", "VSS"):
        straps = m5_straps(special, net, units)
        if not straps:
            sys.exit(f"slice_power_sources: {net} has no M5 stripe")
        low = min(s[1] for s in straps)
        high = max(s[2] for s in straps)
        rows = []
        y = M6_FIRST[net] + SLICE_Y
        while y < low:
            y += M6_PITCH
        while y <= high:
            rows.append(round(y, 3))
            y += M6_PITCH
        points = [f'["M5", {x:g}, {row:g}]' for row in rows for x, _, _ in straps]
        lines.append(f"{net} = [")
        for index in range(0, len(points), 11):
            lines.append("    " + ", ".join(points[index:index + 11]) + ",")
        lines.append("]")
        print(f"slice_power_sources: {net}: {len(straps)} straps, {len(rows)} rows, {len(points)} points")

    # replace the table up to the next blank line that ends it
    config = open(args.toml).read()
    match = re.search(r"^\[power\.sources\]\n(?:VDD|VSS) = \[.*?^\]\n(?:VDD|VSS) = \[.*?^\]\n", config, re.M | re.S)
    if not match:
        sys.exit(f"slice_power_sources: no [power.sources] table with VDD and VSS in {args.toml}")
    config = config[:match.start()] + "\n".join(lines) + "\n" + config[match.end():]
    open(args.toml, "w").write(config)
    print(f"slice_power_sources: wrote {args.toml}")


if __name__ == "__main__":
    main()
