#!/usr/bin/env python3
# ============================================================================
# lef_compare.py                      Abstract of a release against its base
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    raise SystemExit(f"lef compare: FAIL, {message}")


def shape(line):
    """A RECT or POLYGON line with its numbers in one form."""
    words = line.replace(";", " ").split()
    try:
        numbers = tuple(round(float(word), 4) for word in words[1:] if word not in ("MASK",))
    except ValueError:
        return " ".join(words)
    return (words[0], numbers)


def read_lef(path):
    """Macro class and size, pins with their attributes and shapes, obstructions by layer."""
    try:
        with open(path) as stream:
            lines = [line.rstrip() for line in stream if not line.startswith("#")]
    except OSError as error:
        fail(f"{path} cannot be read: {error}")

    macro = {}
    pins = {}
    obstructions = defaultdict(set)
    pin = None
    in_obs = False
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword in ("CLASS", "SIZE", "ORIGIN", "SYMMETRY") and pin is None and not in_obs:
            macro[keyword] = " ".join(words[1:])
        elif keyword == "PIN" and pin is None and not in_obs:
            pin = {"name": words[1], "attributes": {}, "shapes": set()}
            layer = None
        elif pin is not None:
            if keyword == "END" and words[1:] == [pin["name"]]:
                pins[pin["name"]] = pin
                pin = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                pin["shapes"].add((layer, shape(line)))
            elif keyword not in ("PORT", "END"):
                pin["attributes"][keyword] = " ".join(words[1:])
        elif keyword == "OBS":
            in_obs = True
        elif in_obs:
            if keyword == "END":
                in_obs = False
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                obstructions[layer].add(shape(line))

    if "SIZE" not in macro or not obstructions:
        fail(f"{path} has no SIZE or no OBS")
    if not pins:
        fail(f"{path} has no pins")
    return macro, pins, obstructions


def pin_differences(pins, base_pins):
    """Pins missing, added, or with another direction, use or shapes."""
    differences = []
    missing = sorted(set(base_pins) - set(pins))
    added = sorted(set(pins) - set(base_pins))
    if missing:
        differences.append(f"{len(missing)} pins missing: {', '.join(missing[:6])}")
    if added:
        differences.append(f"{len(added)} pins added: {', '.join(added[:6])}")

    changed = defaultdict(list)
    for name in sorted(set(pins) & set(base_pins)):
        pin, base = pins[name], base_pins[name]
        for attribute in sorted(set(pin["attributes"]) | set(base["attributes"])):
            if pin["attributes"].get(attribute) != base["attributes"].get(attribute):
                changed[attribute.lower()].append(name)
        layers = {layer for layer, _ in pin["shapes"]}
        base_layers = {layer for layer, _ in base["shapes"]}
        if layers != base_layers:
            changed["layer"].append(name)
        elif pin["shapes"] != base["shapes"]:
            changed["shape"].append(name)
    for what, names in changed.items():
        differences.append(f"{len(names)} pins of another {what}: {', '.join(names[:6])}")
    return differences


def damage(path, copy, kind, layer):
    """A copy of the abstract with one pin shape shifted or one obstruction dropped."""
    with open(path) as stream:
        lines = stream.readlines()
    done = None
    in_pin = in_obs = on_layer = False
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            in_pin = True
        elif words[0] == "OBS":
            in_obs = True
        elif in_obs and words[0] == "LAYER":
            on_layer = words[1] == layer
        elif kind == "pin" and in_pin and words[0] == "USE" and words[1] != "SIGNAL":
            in_pin = False
        elif kind == "pin" and in_pin and not in_obs and words[0] == "RECT":
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            dx, dy = (0.048, 0.0) if y1 - y0 > x1 - x0 else (0.0, 0.048)
            lines[index] = f"        RECT  {x0 + dx:g} {y0 + dy:g} {x1 + dx:g} {y1 + dy:g} ;\n"
            done = f"pin shape of line {index + 1} shifted by 0.048 um along the edge"
            break
        elif kind == "obstruction" and on_layer and words[0] == "RECT":
            del lines[index]
            done = f"obstruction on {layer} of line {index + 1} dropped"
            break
    if done is None:
        fail(f"no {kind} to damage in {path}")
    with open(copy, "w") as stream:
        stream.writelines(lines)
    print(f"lef compare: damaged copy {copy}, {done}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--bad", choices=("pin", "obstruction"))
    parser.add_argument("--bad-copy")
    parser.add_argument("--bad-layer", default="M4")
    arguments = parser.parse_args()

    release = arguments.release
    if arguments.bad:
        if not arguments.bad_copy:
            fail("--bad needs --bad-copy")
        damage(arguments.release, arguments.bad_copy, arguments.bad, arguments.bad_layer)
        release = arguments.bad_copy

    base_macro, base_pins, base_obs = read_lef(arguments.base)
    macro, pins, obs = read_lef(release)

    differences = []
    for keyword in sorted(set(macro) | set(base_macro)):
        if macro.get(keyword) != base_macro.get(keyword):
            differences.append(f"{keyword.lower()} {macro.get(keyword)} against {base_macro.get(keyword)}")
    differences += pin_differences(pins, base_pins)
    for layer in sorted(set(obs) | set(base_obs)):
        added = len(obs[layer] - base_obs[layer])
        removed = len(base_obs[layer] - obs[layer])
        if added or removed:
            differences.append(f"obstruction on {layer}: {added} rectangles new, {removed} gone")

    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    rectangles = sum(len(rects) for rects in obs.values())
    print(f"lef compare: {len(pins)} pins with {shapes} shapes, size {macro['SIZE']}, "
          f"{rectangles} obstructions on {len(obs)} layers, against {arguments.base}")
    if differences:
        print(f"lef compare: FAIL, {len(differences)} differences: " + "; ".join(differences))
        sys.exit(1)
    print("lef compare: PASS, class, size, every pin and every obstruction equal")


if __name__ == "__main__":
    main()
