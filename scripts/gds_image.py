#!/usr/bin/env python3
"""Picture of a GDS layout"""

import argparse
import sys

import klayout.lay as lay

COLOURS = [0x3060C0, 0xC03030, 0x30A040, 0xC08020, 0x8040B0, 0x20A0A0, 0x606060]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--tech-lyp", help="layer properties for colours")
    parser.add_argument("--layers", nargs="*", help="names of the layers to show, e.g. M4 M5 (default: all)")
    args = parser.parse_args()

    # load the layout and show every layer of the top cell
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, True)
    if args.tech_lyp:
        view.load_layer_props(args.tech_lyp)
    # show only the named layers, filled solid so that they read at a small size
    if args.layers:
        shown = 0
        layer = view.begin_layers()
        while not layer.at_end():
            props = layer.current()
            # names read "20 / 0 M2 drawing"
            words = props.name.split()
            props.visible = len(words) >= 5 and words[3] in args.layers and words[4] == "drawing"
            if props.visible:
                colour = COLOURS[shown % len(COLOURS)]
                props.dither_pattern = 0
                props.fill_color = colour
                props.frame_color = colour
                props.transparent = False
                shown += 1
            view.set_layer_properties(layer, props)
            layer.next()
        if shown == 0:
            sys.exit(f"gds_image: none of the layers {args.layers} is in the layer properties")
    view.max_hier()
    view.zoom_fit()

    # keep the die's aspect ratio in the picture
    box = view.active_cellview().cell.dbbox()
    if box.width() <= 0 or box.height() <= 0:
        sys.exit(f"gds_image: {args.gds} has an empty top cell")
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)
    print(f"gds_image: wrote {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()
