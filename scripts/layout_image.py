#!/usr/bin/env python3
"""Layout picture of a placed level"""

import argparse
import os

import klayout.db as db
import klayout.lay as lay

SRAM_PREFIX = "fakeregfile_"
FILL_PREFIXES = ("FILLER", "DECAP")
BLOCK_NAMES = ("aps_slice",)
STRAP_LAYERS = ("M5", "M6", "M7")

# fill colour, frame colour, dither pattern (0 solid, 1 hollow, 2 dotted) and frame width in pixels
STYLES = {
    "cells": (0xa8b8c8, 0xa8b8c8, 0, 0),
    "block_cells": (0x9cc09c, 0x9cc09c, 0, 0),
    "straps": (0xf3cfcf, 0xf3cfcf, 2, 0),
    "sram": (0x2f6fb0, 0x1c4670, 0, 1),
    "block": (0xe8c872, 0x9a7a20, 0, 1),
    "pins": (0xc01818, 0xc01818, 0, 0),
    "outline": (0x202020, 0x202020, 1, 2),
}
LAYER_NUMBERS = {name: number for number, name in enumerate(STYLES, start=1)}


def read_def(def_file, lef_files):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_routing = False
    source = db.Layout()
    source.read(def_file, options)
    return source


def macro_sizes(lef_files):
    """Width and height in um of every LEF macro"""
    sizes = {}
    name = None
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def block_shapes(block_source, sizes):
    """Outlines of the SRAMs and standard cells of a hardened block, in its own coordinates"""
    shapes = {"sram": [], "block_cells": []}
    for inst in block_source.top_cell().each_inst():
        name = inst.cell.name
        if name not in sizes or name.startswith(FILL_PREFIXES):
            continue
        kind = "sram" if name.startswith(SRAM_PREFIX) else "block_cells"
        width, height = sizes[name]
        shapes[kind].append(db.DBox(0, 0, width, height).transformed(inst.dcplx_trans))
    return shapes


def build_picture(source, sizes, pin_marker, blocks=None):
    """Copy the die, instances, straps and pins of the top cell to one layer each"""
    picture = db.Layout()
    picture.dbu = source.dbu
    top = picture.create_cell(source.top_cell().name)
    layers = {name: picture.layer(number, 0, name) for name, number in LAYER_NUMBERS.items()}
    source_top = source.top_cell()
    die = source_top.bbox()
    top.shapes(layers["outline"]).insert(die)

    # Sort instances into SRAMs, hardened blocks and standard cells, and leave vias out.
    # Each outline comes from its LEF size, because the reader keeps abstracts as empty cells.
    counts = {"sram": 0, "block": 0, "cells": 0}
    for inst in source_top.each_inst():
        name = inst.cell.name
        if name not in sizes or name.startswith(FILL_PREFIXES):
            continue
        if name.startswith(SRAM_PREFIX):
            kind = "sram"
        elif name in BLOCK_NAMES:
            kind = "block"
        else:
            kind = "cells"
        width, height = sizes[name]
        top.shapes(layers[kind]).insert(db.DBox(0, 0, width, height).transformed(inst.dcplx_trans))
        counts[kind] += 1

        # draw a hardened block's own cells and SRAMs where its layout was given
        if kind == "block" and blocks and name in blocks:
            for inner_kind, boxes in blocks[name].items():
                for box in boxes:
                    top.shapes(layers[inner_kind]).insert(box.transformed(inst.dcplx_trans))
                counts[inner_kind] = counts.get(inner_kind, 0) + len(boxes)

    # draw each supply strap as a thin line, and mark each signal pin with a small square
    marker = int(round(pin_marker / source.dbu))
    line_width = max(2, marker // 2)
    pin_count = 0
    for index in source.layer_indexes():
        info = source.get_info(index)
        shapes = source_top.shapes(index)
        if info.name in STRAP_LAYERS:
            for shape in shapes.each():
                box = shape.bbox()
                centre = box.center()
                if box.width() > box.height():
                    line = db.Box(box.left, centre.y - line_width // 2, box.right, centre.y + line_width // 2)
                else:
                    line = db.Box(centre.x - line_width // 2, box.bottom, centre.x + line_width // 2, box.top)
                top.shapes(layers["straps"]).insert(line)
        elif info.name.endswith(".PIN"):
            for shape in shapes.each():
                box = shape.bbox()
                if max(box.width(), box.height()) * source.dbu >= 1.0:
                    continue
                centre = box.center()
                square = db.Box(centre.x - marker, centre.y - marker, centre.x + marker, centre.y + marker)
                top.shapes(layers["pins"]).insert(square & die)
                pin_count += 1
    inner = f", {counts['block_cells']} standard cells inside them" if "block_cells" in counts else ""
    print(f"layout_image: {counts['sram']} SRAMs, {counts['block']} blocks{inner}, {counts['cells']} standard cells, {pin_count} pins")
    return picture


def show_picture(picture, hollow_blocks=False):
    view = lay.LayoutView()
    view.show_layout(picture, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.clear_layers()

    # draw cells and macros first, then the straps that cross them, pins and the outline
    for name in ("block", "block_cells", "cells", "sram", "straps", "pins", "outline"):
        fill, frame, dither, frame_width = STYLES[name]
        if name == "block" and hollow_blocks:
            dither = 1
        node = lay.LayerPropertiesNode()
        node.source = f"{LAYER_NUMBERS[name]}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = frame_width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    return view


def save_picture(view, png_file, size):
    # keep the picture's aspect that of the die, with a small margin, and its longer side at size
    die = view.active_cellview().layout().top_cell().dbbox()
    margin = 0.01 * max(die.width(), die.height())
    target = die.enlarged(margin, margin)
    scale = size / max(target.width(), target.height())
    width = int(round(scale * target.width()))
    height = int(round(scale * target.height()))
    view.save_image_with_options(png_file, width, height, 0, 2, 0, target, False)
    print(f"layout_image: wrote {png_file} ({width} x {height})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, in reading order")
    parser.add_argument("--size", type=int, default=1600, help="longer side in pixels")
    parser.add_argument("--small", help="second picture for the README")
    parser.add_argument("--small-size", type=int, default=800)
    parser.add_argument("--block-def", action="append", default=[], metavar="NAME=DEF",
                        help="a hardened block's own layout, drawn inside each of its instances")
    args = parser.parse_args()

    print(f"layout_image: reading {args.def_file}")
    source = read_def(args.def_file, args.lef)

    # size the pin marker to about three pixels of the large picture
    die = source.top_cell().dbbox()
    sizes = macro_sizes(args.lef)

    # read each hardened block's layout
    blocks = {}
    for item in args.block_def:
        name, _, block_def = item.partition("=")
        print(f"layout_image: reading {block_def} for {name}")
        blocks[name] = block_shapes(read_def(block_def, args.lef), sizes)
    picture = build_picture(source, sizes, 1.5 * max(die.width(), die.height()) / args.size, blocks)
    view = show_picture(picture, hollow_blocks=bool(blocks))
    save_picture(view, args.png_file, args.size)
    if args.small:
        save_picture(view, args.small, args.small_size)


if __name__ == "__main__":
    main()
