#!/usr/bin/env python3
"""Instances by kind"""

# Usage: python3 scripts/cell_kinds.py NETLIST_OR_DEF [...]
# Sorts each instance by its cell and by the name that the flow gave it, one column per file.
# An instance that fits no kind fails the run, so that a new naming in the flow is seen.

import collections
import re
import sys

from netlist_cells import read_cells

ORDER = ["logic", "flops", "clock gates", "tie cells", "synthesis buffers", "port buffers",
         "repair buffers", "hold buffers", "clock tree", "spare gates", "spare flops", "spare ties",
         "taps", "endcaps", "fillers", "decaps", "SRAM macros", "slice blocks"]
PHYSICAL = ("taps", "endcaps", "fillers", "decaps", "SRAM macros", "slice blocks")


def kind(instance, cell):
    name = instance.lstrip("\\")
    if cell.startswith("fakeregfile"):
        return "SRAM macros"
    if cell == "aps_slice":
        return "slice blocks"
    if cell.startswith("FILLER"):
        return "fillers"
    if cell.startswith("DECAP"):
        return "decaps"
    if cell.startswith("TAPCELL"):
        return "endcaps" if name.startswith("PHY_EDGE") else "taps"
    if name.startswith("spare_"):
        if cell.startswith("TIE"):
            return "spare ties"
        return "spare flops" if re.match(r"(DFF|SDF)", cell) else "spare gates"
    if re.match(r"(clkbuf_|clkload|delaybuf_|clock_|sram_clock_buffer)", name):
        return "clock tree"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(DFF|SDF)", cell):
        return "flops"
    if cell.startswith("TIE"):
        return "tie cells"
    if re.match(r"(BUF|HB\d)", cell):
        if name.startswith("hold"):
            return "hold buffers"
        if re.match(r"(input|output|scan_)", name):
            return "port buffers"
        if re.match(r"(place|wire|load_slew|max_length|rebuffer|split|max_cap|slew)", name):
            return "repair buffers"
        if re.match(r"_\d+_$", name):
            return "synthesis buffers"
        return None
    # inverters that no synthesis name explains belong to a tool that this script does not know
    if re.match(r"(INV|CKINV)", cell) and not re.match(r"_\d+_$", name) and "." not in name and "$" not in name:
        return None
    return "logic"


def main():
    if len(sys.argv) < 2:
        sys.exit("cell_kinds: FAIL, give a netlist or DEF")
    columns = {}
    unknown = []
    for path in sys.argv[1:]:
        print(f"cell_kinds: reading {path}")
        counts = collections.Counter()
        for instance, cell in read_cells(path):
            found = kind(instance, cell)
            if found is None:
                unknown.append((path, instance, cell))
            else:
                counts[found] += 1
        columns[path] = counts

    # one row a kind, one column a file
    width = max(len(path) for path in columns) + 2
    print(f"{'kind':<20}" + "".join(f"{path:>{width}}" for path in columns))
    for name in ORDER:
        if any(counts[name] for counts in columns.values()):
            print(f"{name:<20}" + "".join(f"{counts[name]:>{width}}" for counts in columns.values()))
    standard = {path: sum(v for k, v in counts.items() if k not in PHYSICAL) for path, counts in columns.items()}
    print(f"{'standard cells':<20}" + "".join(f"{standard[path]:>{width}}" for path in columns))
    for path, instance, cell in unknown[:20]:
        print(f"cell_kinds: no kind for {instance} ({cell}) in {path}")
    if unknown:
        sys.exit(f"cell_kinds: FAIL, {len(unknown)} instances fit no kind")
    print("cell_kinds: pass")


if __name__ == "__main__":
    main()
