#!/usr/bin/env python3
# ============================================================================
# guide_usage.py                      Global route usage by region and layer
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Routing direction and track pitch in um of the signal layers
LAYERS = {
    "M2": ("H", 0.039), "M3": ("V", 0.036), "M4": ("H", 0.048),
    "M5": ("V", 0.048), "M6": ("H", 0.064), "M7": ("V", 0.064),
}


def fail(message):
    print(f"guide usage: FAIL, {message}")
    sys.exit(1)


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"no units or die area in {path}")
    scale = float(units.group(1))
    return scale, [int(value) / scale for value in die.groups()]


def read_macro_sizes():
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = {}
    for name in os.listdir(folder):
        if name.startswith("fakeram") and name.endswith(".lef"):
            macro = None
            for line in open(os.path.join(folder, name)):
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def map_regions(def_path, scale, sizes):
    """Regions around the two map banks, which stand side by side at the north edge."""
    text = open(def_path).read()
    banks = {}
    for index in (0, 1):
        match = re.search(rf"^\s*- u_map\\?/u_bank_{index}\\?/u_macro (\S+) \+ \S+ \( (\d+) (\d+) \)",
                          text, re.M)
        if not match or match.group(1) not in sizes:
            fail(f"map bank {index} not found in {def_path}")
        width, height = sizes[match.group(1)]
        x, y = int(match.group(2)) / scale, int(match.group(3)) / scale
        banks[index] = (x, y, x + width, y + height)
    bank_0, bank_1 = banks[0], banks[1]
    depth = 10.0
    return [
        ("map channel", (bank_0[2], bank_0[1], bank_1[0], bank_0[3])),
        ("bank 0 pin edge", (bank_0[0] - depth, bank_0[1], bank_0[0], bank_0[3])),
        ("channel mouth", (bank_0[2], bank_0[1] - depth, bank_1[0], bank_0[1])),
        ("below the banks", (bank_0[0], bank_0[1] - depth, bank_1[2], bank_0[1])),
        ("over bank 0", bank_0),
        ("over bank 1", bank_1),
    ]


def read_guides(path, scale):
    """Guide boxes by layer, in um, with one entry for each net and box."""
    boxes = defaultdict(list)
    for line in open(path):
        words = line.split()
        if len(words) == 5 and words[4] in LAYERS:
            x0, y0, x1, y1 = (int(value) / scale for value in words[:4])
            boxes[words[4]].append((x0, y0, x1, y1))
    if not boxes:
        fail(f"no guide boxes on M2 to M7 in {path}")
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Global route usage of regions, from the router's guides.")
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--adjustments", required=True, help="layer and share pairs, as in the settings")
    arguments = parser.parse_args()

    scale, die = read_def(arguments.def_file)
    words = arguments.adjustments.split()
    adjustments = {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}
    boxes = read_guides(arguments.guides, scale)

    # The guides come in gcells, so the smallest box side is the gcell
    gcell = min(min(box[2] - box[0], box[3] - box[1]) for layer in boxes.values() for box in layer)

    regions = [("core", die)] + map_regions(arguments.def_file, scale, read_macro_sizes())

    # Demand is the length of guide that runs along the layer inside the
    # region, in tracks times um, against the tracks the region offers after
    # the adjustment. Supply straps and macro blockages are not taken off,
    # and the guides include the router's pin access boxes, so the figures
    # compare regions and are not the router's own usage.
    print(f"gcell {gcell:.3f} um; guide length over track length after the adjustment")
    print(f"{'region':<24}" + "".join(f"{layer:>8}" for layer in LAYERS))
    for name, (x0, y0, x1, y1) in regions:
        row = f"{name:<24}"
        for layer, (direction, pitch) in LAYERS.items():
            length = 0.0
            for bx0, by0, bx1, by1 in boxes[layer]:
                ox = min(x1, bx1) - max(x0, bx0)
                oy = min(y1, by1) - max(y0, by0)
                if ox <= 0 or oy <= 0:
                    continue
                along = ox if direction == "H" else oy
                across = oy if direction == "H" else ox
                length += along * across / gcell
            span = (y1 - y0) if direction == "H" else (x1 - x0)
            reach = (x1 - x0) if direction == "H" else (y1 - y0)
            capacity = span / pitch * reach * (1.0 - adjustments.get(layer, 0.0))
            row += f"{100.0 * length / capacity:7.1f}%"
        print(row)
    return 0


if __name__ == "__main__":
    sys.exit(main())
