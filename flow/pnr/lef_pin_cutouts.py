#!/usr/bin/env python3
"""Abstract pin cutouts"""

# write_abstract_lef -bloat_occupied_layers covers every pin with its layer's
# obstruction, and the router then finds no access point on some block pins
# (DRT-0073). The obstruction is cut here around each signal pin, half a track
# pitch along the edge and inward, so that only the pin's own track reaches it,
# and the rest is written as rectangles.

import argparse
import re
import sys


def read_pitches(tech_lef):
    pitches = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
                layer = words[1]
            elif len(words) >= 3 and words[0] == "PITCH" and layer and layer not in pitches:
                pitches[layer] = float(words[1])
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
    return pitches


def subtract(box, holes):
    """Rectangles covering box minus the holes, in vertical slabs merged where equal."""
    x_low, y_low, x_high, y_high = box
    holes = [(max(h[0], x_low), max(h[1], y_low), min(h[2], x_high), min(h[3], y_high)) for h in holes]
    holes = [h for h in holes if h[0] < h[2] and h[1] < h[3]]
    edges = sorted({x_low, x_high} | {h[0] for h in holes} | {h[2] for h in holes})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        cuts = sorted((h[1], h[3]) for h in holes if h[0] <= left and h[2] >= right)
        spans = []
        bottom = y_low
        for cut_low, cut_high in cuts:
            if cut_low > bottom:
                spans.append((bottom, cut_low))
            bottom = max(bottom, cut_high)
        if bottom < y_high:
            spans.append((bottom, y_high))
        if slabs and slabs[-1][2] == spans and abs(slabs[-1][1] - left) < 1e-9:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, spans])
    return [(left, low, right, high) for left, right, spans in slabs for low, high in spans]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    pitches = read_pitches(args.tech_lef)
    text = open(args.lef_in).read()

    # collect signal pin rectangles by layer
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        body = pin.group(2)
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                pins.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))

    # cut each pin layer's obstruction around its pins
    obs = re.search(r"^(\s*)OBS\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if not obs:
        sys.exit("lef_pin_cutouts: no OBS section in " + args.lef_in)
    out_lines = []
    layer = None
    cut_layers = 0
    for line in obs.group(2).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            out_lines.append(line)
            continue
        if words[:1] == ["RECT"] and layer in pins:
            box = tuple(float(value) for value in words[1:5])
            pitch = pitches.get(layer)
            if pitch is None:
                sys.exit(f"lef_pin_cutouts: no pitch for {layer} in {args.tech_lef}")
            margin = pitch / 2.0
            holes = []
            for x_low, y_low, x_high, y_high in pins[layer]:
                # reach the die edge that the pin touches, and half a pitch beyond the pin elsewhere
                holes.append((
                    0.0 if x_low <= 0.0 else x_low - margin,
                    0.0 if y_low <= 0.0 else y_low - margin,
                    width if x_high >= width else x_high + margin,
                    height if y_high >= height else y_high + margin,
                ))
            pieces = subtract(box, holes)
            indent = line[: len(line) - len(line.lstrip())]
            out_lines.extend(f"{indent}RECT  {a:.4f} {b:.4f} {c:.4f} {d:.4f} ;" for a, b, c, d in pieces)
            cut_layers += 1
            print(f"{layer}: {len(pins[layer])} pins, obstruction in {len(pieces)} rectangles")
            continue
        out_lines.append(line)

    missing = set(pins) - {l for l in pins if re.search(rf"LAYER {re.escape(l)} ;", obs.group(2))}
    if cut_layers == 0 or missing:
        sys.exit(f"lef_pin_cutouts: pin layers without an obstruction to cut: {sorted(missing) or sorted(pins)}")

    start, end = obs.span(2)
    new_text = text[:start] + "\n".join(out_lines) + "\n" + text[end:]
    with open(args.lef_out, "w") as handle:
        handle.write(new_text)
    print(f"Wrote {args.lef_out}")


if __name__ == "__main__":
    main()
