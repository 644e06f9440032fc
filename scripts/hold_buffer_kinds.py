"""Hold buffers by the kind of endpoint that they delay"""

# Usage: DB=build/aps_top/6_final.odb openroad -python -exit -no_init scripts/hold_buffer_kinds.py
# A hold buffer is an instance that the hold repair named hold* or *_hold_*. Each is followed
# through the hold buffers after it to the pins that it delays, and counted under the kind of
# those pins, or as shared when they are of several kinds.

import collections
import os
import re
import sys

import odb
from openroad import Design, Tech

HOLD_NAME = re.compile(r"^(hold\d+|\w+_hold_\d+)$")
KINDS = ["scan inputs", "slice inputs", "register data", "SRAM inputs", "clock gate enables", "output ports",
         "logic inputs", "shared", "unloaded"]


def is_hold_buffer(inst):
    return bool(HOLD_NAME.match(inst.getName())) and re.match(r"(BUF|HB)", inst.getMaster().getName())


def pin_kind(iterm):
    inst = iterm.getInst()
    master = inst.getMaster().getName()
    pin = iterm.getMTerm().getName()
    if master == "aps_slice":
        return "slice inputs"
    if master.startswith("fakeregfile"):
        return "SRAM inputs"
    if master.startswith("ICG"):
        return "clock gate enables"
    if master.startswith("SDF"):
        return "scan inputs" if pin == "SI" else "register data"
    if master.startswith("DFF"):
        return "register data"
    return "logic inputs"


def endpoint_kinds(inst, seen):
    kinds = set()
    net = None
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            net = iterm.getNet()
    if net is None:
        return kinds
    if net.getBTerms():
        kinds.add("output ports")
    for iterm in net.getITerms():
        if iterm.isOutputSignal() or iterm.getInst().getName() == inst.getName():
            continue
        load = iterm.getInst()
        if is_hold_buffer(load):
            if load.getName() not in seen:
                seen.add(load.getName())
                kinds |= endpoint_kinds(load, seen)
        else:
            kinds.add(pin_kind(iterm))
    return kinds


def main():
    path = os.environ.get("DB")
    if not path or not os.path.exists(path):
        sys.exit(f"hold_buffer_kinds: FAIL, no database {path}")
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    counts = collections.Counter()
    total = 0
    for inst in block.getInsts():
        if not is_hold_buffer(inst):
            continue
        total += 1
        kinds = endpoint_kinds(inst, {inst.getName()})
        if len(kinds) == 1:
            counts[kinds.pop()] += 1
        elif kinds:
            counts["shared"] += 1
        else:
            counts["unloaded"] += 1
    print(f"hold_buffer_kinds: {path}")
    for kind in KINDS:
        print(f"  {kind:20s} {counts[kind]:6d}")
    print(f"  {'total':20s} {total:6d}")


main()
