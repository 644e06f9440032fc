#!/usr/bin/env python3
"""XOR of the layers through M1"""
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ABOVE_M1 = re.compile(r"^(V[1-9]|M[2-9]|Pad)$", re.IGNORECASE)


def cannot_run(message):
    print(f"gds_xor: CANNOT RUN, {message}", flush=True)
    sys.exit(2)


def layer_names(properties):
    """Names of the layers by number and datatype, from a KLayout layer properties file."""
    names = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = entry.findtext("source", "")
        match = re.match(r"\s*(\d+)\s*/\s*(\d+)", source)
        if match:
            name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name", "")).split()
            names[(int(match.group(1)), int(match.group(2)))] = name[0] if name else ""
    return names


def read_layout(path):
    if not os.path.isfile(path):
        cannot_run(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        cannot_run(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        cannot_run(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the base layout")
    parser.add_argument("respin", help="GDS of the respin")
    parser.add_argument("--layers", default=f"{flow_home}/platforms/asap7/KLayout/asap7.lyp",
                        help="KLayout layer properties, for the layer names")
    parser.add_argument("--report", help="GDS of the differences, written when there are any")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.layers):
        cannot_run(f"no layer properties file {arguments.layers}")
    names = layer_names(arguments.layers)
    if not any(ABOVE_M1.match(name) for name in names.values()):
        cannot_run(f"{arguments.layers} names no layer above M1")

    start = time.time()
    base, base_top = read_layout(arguments.base)
    respin, respin_top = read_layout(arguments.respin)
    if base_top.name != respin_top.name:
        cannot_run(f"top cells differ: {base_top.name} and {respin_top.name}")
    if base.dbu != respin.dbu:
        cannot_run(f"database units differ: {base.dbu} and {respin.dbu}")
    print(f"gds_xor: top cell {base_top.name}, read in {time.time() - start:.0f} s", flush=True)

    # Pick the layers through M1 that either layout holds
    layers = set()
    for layout in (base, respin):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    checked = sorted(key for key in layers if not ABOVE_M1.match(names.get(key, "")))
    skipped = sorted(key for key in layers if ABOVE_M1.match(names.get(key, "")))
    if not checked:
        cannot_run("no layer through M1 in either layout")
    print(f"gds_xor: checking {len(checked)} layers, leaving out {len(skipped)} above M1: "
          + " ".join(f"{names[key]}({key[0]}/{key[1]})" for key in skipped), flush=True)

    # XOR each layer's merged polygons and compare its labels
    report = db.Layout()
    report.dbu = base.dbu
    report_top = report.create_cell(base_top.name)
    failed = 0
    for key in checked:
        layer_start = time.time()
        info = db.LayerInfo(*key)
        regions = []
        labels = []
        for layout, top in ((base, base_top), (respin, respin_top)):
            index = layout.find_layer(info)
            if index is None:
                regions.append(db.Region())
                labels.append([])
                continue
            regions.append(db.Region(top.begin_shapes_rec(index)))
            labels.append(sorted(str(text) for text in db.Texts(top.begin_shapes_rec(index)).each()))
        for region in regions:
            region.merged_semantics = True
        difference = regions[0] ^ regions[1]
        label_changes = len(set(labels[0]) ^ set(labels[1]))
        name = names.get(key, "")
        status = "clean" if difference.is_empty() and not label_changes else "DIFFERENT"
        print(f"gds_xor: {name or '-':8s} {key[0]:3d}/{key[1]:<3d} {regions[0].count():9d} {regions[1].count():9d} shapes, "
              f"{difference.count()} XOR polygons, {label_changes} label changes, {status} "
              f"({time.time() - layer_start:.1f} s)", flush=True)
        if status != "clean":
            failed += 1
            for polygon in list(difference.each())[:5]:
                print(f"gds_xor:     at {polygon.bbox().to_dtype(base.dbu)}", flush=True)
            report_top.shapes(report.layer(info)).insert(difference)

    if failed:
        if arguments.report:
            report.write(arguments.report)
            print(f"gds_xor: differences written to {arguments.report}")
        print(f"gds_xor: FAIL, {failed} of {len(checked)} layers through M1 differ ({time.time() - start:.0f} s)")
        sys.exit(1)
    print(f"gds_xor: PASS, {len(checked)} layers through M1 are equal ({time.time() - start:.0f} s)")


if __name__ == "__main__":
    main()
