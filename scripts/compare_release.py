#!/usr/bin/env python3
"""Hand-off views against release 1.0"""
import argparse
import hashlib
import os
import re
import sys

CHECKSUM_LINE = r"([0-9a-f]{64})  \./(revision_[A-Z]/(?:aps_slice|aps_top)/[\w.]+)"
REFERENCE_LINE = re.compile(rf"^{CHECKSUM_LINE}$")
RECORD_LINE = re.compile(rf"^   {CHECKSUM_LINE}$")
COMPARED = (".v", ".lef")
REQUIRED = [f"revision_{revision}/{level}/{level}{suffix}"
            for revision in "AB" for level in ("aps_slice", "aps_top") for suffix in COMPARED]


def cannot_run(message):
    print(f"compare_release: CANNOT RUN, {message}", flush=True)
    sys.exit(2)


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def extract(arguments):
    """Write the reference file from the SHA256SUMS block of the release record."""
    if not os.path.isfile(arguments.record):
        cannot_run(f"no run record {arguments.record}")
    lines = open(arguments.record).read().splitlines()

    # find the checksum block
    try:
        start = next(index for index, line in enumerate(lines) if "build/handoff/SHA256SUMS" in line)
    except StopIteration:
        cannot_run(f"{arguments.record} names no build/handoff/SHA256SUMS")
    index = start + 1
    while index < len(lines) and not lines[index].startswith(".. code-block::"):
        index += 1
    index += 1
    while index < len(lines) and not lines[index].strip():
        index += 1

    # read its lines
    entries = []
    while index < len(lines) and (lines[index].startswith("   ") or not lines[index].strip()):
        line = lines[index]
        index += 1
        if not line.strip():
            continue
        match = RECORD_LINE.match(line)
        if not match:
            cannot_run(f"{arguments.record} line {index}: unparsed line in the checksum block: {line.strip()}")
        entries.append(f"{match.group(1)}  ./{match.group(2)}")
    names = [entry.split("  ./")[1] for entry in entries]
    missing = [name for name in REQUIRED if name not in names]
    if missing:
        cannot_run(f"the checksum block of {arguments.record} has no line for {', '.join(missing)}")

    with open(arguments.out, "w") as handle:
        handle.write(f"# Release hand-off checksums, extracted from the SHA256SUMS block of the run record "
                     f"{arguments.record} by 'scripts/compare_release.py extract' (make release_reference)\n")
        handle.write("\n".join(entries) + "\n")
    print(f"compare_release: wrote {len(entries)} checksums from {arguments.record} to {arguments.out}")


def read_reference(path):
    if not os.path.isfile(path):
        cannot_run(f"no reference file {path}")
    reference = {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if line.startswith("#"):
            continue
        match = REFERENCE_LINE.match(line)
        if not match:
            cannot_run(f"{path} line {number}: unparsed line: {line!r}")
        if match.group(2) in reference:
            cannot_run(f"{path} line {number}: {match.group(2)} listed twice")
        reference[match.group(2)] = match.group(1)
    missing = [name for name in REQUIRED if name not in reference]
    if missing:
        cannot_run(f"{path} has no checksum for {', '.join(missing)}")
    return reference


def handoff_name(name):
    """Release 1.0 handed off one SPEF per corner, all three the same file; now there is one."""
    return re.sub(r"_(SS|TT|FF)\.spef$", ".spef", name)


def held(name, levels):
    """A netlist or abstract of a level that must equal the release."""
    return name.endswith(COMPARED) and name.split("/")[1] in levels


def compare(arguments):
    reference = read_reference(arguments.reference)
    if not os.path.isdir(arguments.handoff):
        cannot_run(f"no hand-off folder {arguments.handoff}")
    print(f"compare_release: {len(reference)} checksums of release 1.0 from {arguments.reference}, "
          f"hand-off in {arguments.handoff}, netlists and abstracts held for {', '.join(arguments.levels)}", flush=True)
    missing = []
    different = []
    reported = {"equal": 0, "differs": 0}
    reported_differ = []

    # compare or report each view
    for name in sorted(reference, key=lambda name: (not held(name, arguments.levels), name)):
        local = handoff_name(name)
        path = os.path.join(arguments.handoff, local)
        shown = name if local == name else f"{name} (as {os.path.basename(local)})"
        if not os.path.isfile(path):
            missing.append(local)
            print(f"  MISSING  {shown}", flush=True)
            continue
        equal = checksum(path) == reference[name]
        if held(name, arguments.levels):
            if not equal:
                different.append(name)
            print(f"  {'equal' if equal else 'DIFFERS':8} {shown}", flush=True)
        else:
            reported["equal" if equal else "differs"] += 1
            if not equal:
                reported_differ.append(name)
            print(f"  {'equal' if equal else 'differs':8} {shown} (reported only)", flush=True)
    print(f"compare_release: reported only: {reported['equal']} equal, {reported['differs']} differ")
    if any(name.endswith(".gds") for name in reported_differ):
        print("compare_release: release 1.0 wrote its GDS files with their date, so these cannot repeat")

    # record the final DEFs
    lines = []
    for name in arguments.defs:
        path = os.path.join(arguments.build, name)
        if not os.path.isfile(path):
            missing.append(path)
            print(f"  MISSING  {path}", flush=True)
            continue
        lines.append(f"{checksum(path)}  {name}")
        print(f"  {lines[-1]}", flush=True)
    if len(lines) == len(arguments.defs):
        with open(arguments.manifest, "w") as handle:
            handle.write(f"# Final DEFs of this build, relative to {arguments.build}; written by scripts/compare_release.py\n")
            handle.write("\n".join(lines) + "\n")
        print(f"compare_release: final DEF checksums in {arguments.manifest}")
    elif os.path.exists(arguments.manifest):
        os.remove(arguments.manifest)

    compared = sum(held(name, arguments.levels) for name in reference)
    if missing:
        print(f"compare_release: FAIL, missing: {', '.join(missing)}")
    if different:
        print(f"compare_release: FAIL, {len(different)} of {compared} netlists and abstracts differ from release 1.0: "
              f"{', '.join(different)}")
    if missing or different:
        sys.exit(1)
    print(f"compare_release: PASS, {compared} netlists and abstracts equal release 1.0")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    extract_command = commands.add_parser("extract", help="write the reference file from the release record")
    extract_command.add_argument("record")
    extract_command.add_argument("--out", required=True)
    compare_command = commands.add_parser("compare", help="compare a hand-off folder with the reference file")
    compare_command.add_argument("--reference", required=True)
    compare_command.add_argument("--handoff", required=True)
    compare_command.add_argument("--build", required=True, help="build folder that the DEF names are relative to")
    compare_command.add_argument("--defs", nargs="+", required=True)
    compare_command.add_argument("--manifest", required=True)
    compare_command.add_argument("--levels", nargs="+", choices=["aps_slice", "aps_top"], default=["aps_slice", "aps_top"],
                                 help="levels whose netlists and abstracts must equal the release; the others are reported")
    arguments = parser.parse_args()
    if arguments.command == "extract":
        extract(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
