#!/usr/bin/env python3
# ============================================================================
# abstract_obs.py
# Abstract LEF with the routed shapes of chosen layers as obstructions
# ============================================================================
#
# OpenROAD's write_abstract_lef gives either one obstruction over the whole
# block on every layer it uses (-bloat_occupied_layers) or the routed
# shapes of every layer. The top routes over the tiles, so it needs the
# free tracks of the tile's upper layers, while the lower layers, which
# the tile fills with its cells' pins and short wires, stay fully blocked.
# This script takes the bloated abstract and replaces the obstructions of
# the chosen layers by those of the shapes abstract of the same database.
#
# Usage: abstract_obs.py --bloated B.lef --shapes S.lef --layers M5,M6 --out O.lef

import argparse
import re
import sys
from pathlib import Path


def split_obs(text, path):
    """Text before the OBS section, the section's layers, and the text after."""
    match = re.search(r"^(\s*)OBS\s*\n(.*?)^\s*END\s*\n", text, re.S | re.M)
    if match is None:
        sys.exit(f"abstract_obs: no OBS section in {path}")
    layers = {}
    order = []
    current = None
    for line in match.group(2).splitlines():
        stripped = line.strip()
        if not stripped:
            continue
        layer = re.fullmatch(r"LAYER\s+(\S+)\s*;", stripped)
        if layer:
            current = layer.group(1)
            if current not in layers:
                layers[current] = []
                order.append(current)
            continue
        if current is None or not re.fullmatch(r"RECT\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s*;", stripped):
            sys.exit(f"abstract_obs: unparsed line in the OBS section of {path}: {stripped}")
        layers[current].append(stripped)
    return text[:match.start()], match.group(1), order, layers, text[match.end():]


def pins_section(text):
    """Everything outside the OBS section, which must agree between the two files."""
    return re.sub(r"^\s*OBS\s*\n.*?^\s*END\s*\n", "", text, flags=re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bloated", type=Path, required=True)
    parser.add_argument("--shapes", type=Path, required=True)
    parser.add_argument("--layers", required=True, help="comma-separated layers that take the routed shapes")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    bloated_text = arguments.bloated.read_text()
    shapes_text = arguments.shapes.read_text()
    if pins_section(bloated_text) != pins_section(shapes_text):
        sys.exit("abstract_obs: the two abstracts differ outside their obstructions")

    head, indent, order, bloated, tail = split_obs(bloated_text, arguments.bloated)
    _, _, _, shapes, _ = split_obs(shapes_text, arguments.shapes)
    chosen = [layer for layer in arguments.layers.split(",") if layer]
    for layer in chosen:
        if layer not in bloated:
            sys.exit(f"abstract_obs: {layer} is not an occupied layer of {arguments.bloated}")
        bloated[layer] = shapes.get(layer, [])

    lines = [f"{indent}OBS"]
    for layer in order:
        if not bloated[layer]:
            continue
        lines.append(f"{indent}  LAYER {layer} ;")
        lines += [f"{indent}   {rect}" for rect in bloated[layer]]
    lines.append(f"{indent}END")
    arguments.out.write_text(head + "\n".join(lines) + "\n" + tail)
    for layer in chosen:
        print(f"abstract_obs: {layer} takes {len(bloated[layer])} routed obstruction rectangles")


if __name__ == "__main__":
    main()
