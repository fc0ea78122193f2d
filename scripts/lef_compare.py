#!/usr/bin/env python3
# ============================================================================
# lef_compare.py                      Abstract of a release against its base
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict


def read_lef(path):
    """Macro size, pins with their shapes, and obstructions by layer."""
    try:
        with open(path) as stream:
            lines = [line.rstrip() for line in stream if not line.startswith("#")]
    except OSError as error:
        raise SystemExit(f"lef compare: FAIL, {path} cannot be read: {error}")
    text = "\n".join(lines)
    size = re.search(r"^\s*SIZE\s+(.+?)\s*;", text, re.M)
    if not size or "  OBS" not in text:
        raise SystemExit(f"lef compare: FAIL, {path} has no SIZE or no OBS")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pins[match.group(1)] = " ".join(match.group(2).split())
    obstructions = defaultdict(set)
    layer = None
    for line in text[text.index("  OBS"):].splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
        elif "RECT" in line and layer:
            obstructions[layer].add(" ".join(line.split()))
    return size.group(1), pins, obstructions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--release", required=True)
    arguments = parser.parse_args()

    base_size, base_pins, base_obs = read_lef(arguments.base)
    size, pins, obs = read_lef(arguments.release)
    if not pins:
        raise SystemExit(f"lef compare: FAIL, {arguments.release} has no pins")

    differences = []
    if size != base_size:
        differences.append(f"size {size} against {base_size}")
    changed_pins = sorted(name for name in set(pins) | set(base_pins) if pins.get(name) != base_pins.get(name))
    if changed_pins:
        differences.append(f"{len(changed_pins)} pins differ: {', '.join(changed_pins[:6])}")
    for layer in sorted(set(obs) | set(base_obs)):
        added = len(obs[layer] - base_obs[layer])
        removed = len(base_obs[layer] - obs[layer])
        if added or removed:
            differences.append(f"obstruction on {layer}: {added} rectangles new, {removed} gone")

    print(f"lef compare: {len(pins)} pins, size {size}, obstructions on {len(obs)} layers, against {arguments.base}")
    if differences:
        print(f"lef compare: FAIL, {len(differences)} differences: " + "; ".join(differences))
        sys.exit(1)
    print("lef compare: PASS, size, every pin and every obstruction equal")


if __name__ == "__main__":
    main()
