#!/usr/bin/env python3
"""Spare gates used by a respin"""
import argparse
import os
import re
import sys

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)$")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def cannot_run(message):
    print(f"count_spares_used: CANNOT RUN, {message}", flush=True)
    sys.exit(2)


def read_netlist(path, top):
    """Cells of the top module by instance name, each with its master and its connections."""
    if not os.path.isfile(path):
        cannot_run(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b.*?;(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        cannot_run(f"no module {top} in {path}")
    cells = {}
    for statement in module.group(1).split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        name = match.group(2).strip().lstrip("\\")
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        cells[name] = (match.group(1), pins)
    return cells


def count_level(level, base_path, respin_path, top, limit):
    print(f"count_spares_used: {level}: reading {base_path} and {respin_path}", flush=True)
    base = read_netlist(base_path, top)
    respin = read_netlist(respin_path, top)
    spares = sorted((name for name in base if SPARE.match(name) and not name.endswith("_tielo")),
                    key=lambda name: (int(SPARE.match(name).group(1)), name))
    if not spares:
        cannot_run(f"{level}: no spare gates (spare_N_KIND) in {base_path}")
    ties = {name for name in base if SPARE.match(name) and name.endswith("_tielo")}

    # A spare is used when it is gone (renamed) or any of its pins is on another net
    used = []
    for name in spares:
        master, pins = base[name]
        if name not in respin:
            used.append((name, master, "renamed or removed"))
            continue
        respin_master, respin_pins = respin[name]
        if respin_master != master:
            used.append((name, master, f"now {respin_master}"))
            continue
        changes = [f"{pin} {pins.get(pin, '-') or '-'} -> {respin_pins.get(pin, '-') or '-'}"
                   for pin in sorted(set(pins) | set(respin_pins)) if pins.get(pin) != respin_pins.get(pin)]
        if changes:
            used.append((name, master, ", ".join(changes)))
    for name, master, change in used:
        print(f"count_spares_used: {level}:   {name} ({master}): {change}", flush=True)
    removed_ties = sorted(name for name in ties if name not in respin)
    if removed_ties:
        print(f"count_spares_used: {level}: tie cells missing from the respin: {' '.join(removed_ties)}")
    status = "over the limit" if len(used) > limit else "within the limit"
    print(f"count_spares_used: {level}: {len(used)} of {len(spares)} spare gates used, {status} of {limit} per instance", flush=True)
    return len(used) <= limit and not removed_ties


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", metavar=("NAME", "BASE", "RESPIN"), required=True,
                        help="level name, base netlist and respin netlist")
    parser.add_argument("--limit", type=int, default=30, help="spare gates allowed per instance of a level")
    arguments = parser.parse_args()

    passed = True
    for level, base, respin in arguments.level:
        passed &= count_level(level, base, respin, level, arguments.limit)
    if not passed:
        print("count_spares_used: FAIL")
        sys.exit(1)
    print("count_spares_used: PASS")


if __name__ == "__main__":
    main()
