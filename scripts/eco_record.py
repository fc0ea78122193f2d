#!/usr/bin/env python3
# ============================================================================
# eco_record.py                       Record of the functional patch
# ============================================================================

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_(r\d+c\d+)_([a-z0-9]+?)(_axil)?(\d*)$")


class RecordError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}", text, re.M)
    if not start or not end:
        raise RecordError(f"no {name} section")
    return text[start.end():end.start()]


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\w+)?\s+\+\s+(?:PLACED|FIXED|FIRM|COVER)"
                             r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", section(text, "COMPONENTS")):
        places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units,
                                                    int(match.group(4)) / units, match.group(5))
    via_layers = {}
    for match in re.finditer(r"-\s+(\S+)(.*?);", section(text, "VIAS"), re.S):
        layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", match.group(2))
        cuts = set(re.findall(r"\+\s+RECT\s+(V\d)", match.group(2)))
        if layers:
            via_layers[match.group(1)] = layers.group(2)
        elif cuts:
            via_layers[match.group(1)] = sorted(cuts)[0]
    nets = {}
    for block in re.split(r"\n\s*-\s+", "\n" + section(text, "NETS"))[1:]:
        name, _, rest = block.partition(" ")
        name = name.replace("\\", "")
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])]
        shapes = defaultdict(list)
        routed = re.split(r"\+\s+ROUTED|\bNEW\b", rest)
        for statement in routed[1:]:
            words = statement.replace(";", " ").split()
            if not words:
                continue
            layer = words[0]
            body = " ".join(words[1:])
            shapes[layer].append(body)
            for word in words[1:]:
                if word in via_layers:
                    shapes[via_layers[word]].append(f"{word} at {body}")
                elif re.match(r"^VIA(\d)\d", word):
                    shapes["V" + re.match(r"^VIA(\d)", word).group(1)].append(f"{word} at {body}")
        nets[name] = {"pins": pins, "shapes": {layer: sorted(items) for layer, items in shapes.items()}}
    return places, nets


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(columns, rows):
    widths = [max(len(str(column)), *(len(str(row[index])) for row in rows)) if rows else len(str(column))
              for index, column in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(column).ljust(width) for column, width in zip(columns, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--assignment", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--timing", action="append", required=True, help="summary line of a timing session")
    parser.add_argument("--frozen", required=True, help="report.json of a sign-off run of the frozen check")
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.assignment) as stream:
        assignment = json.load(stream)
    with open(arguments.plan) as stream:
        plan = json.load(stream)
    base_places, base_nets = read_def(arguments.base_def)
    places, nets = read_def(arguments.final_def)

    # Cells: none may be added, removed, moved or changed
    for name, place in base_places.items():
        if name not in places:
            raise RecordError(f"cell {name} of the base is gone")
        if places[name] != place:
            raise RecordError(f"cell {name} moved or changed from {place} to {places[name]}")
    added = sorted(set(places) - set(base_places))
    if added:
        raise RecordError(f"cells added: {', '.join(added[:5])}")

    # Nets and layers changed
    changed_nets = []
    layers = Counter()
    for name in sorted(set(nets) | set(base_nets)):
        before = base_nets.get(name, {"pins": [], "shapes": {}})
        after = nets.get(name, {"pins": [], "shapes": {}})
        if before == after:
            continue
        changed = sorted(layer for layer in set(before["shapes"]) | set(after["shapes"])
                         if before["shapes"].get(layer) != after["shapes"].get(layer))
        for layer in changed:
            layers[layer] += 1
        changed_nets.append((name, "new" if name not in base_nets else "rewired"
                             if sorted(before["pins"]) != sorted(after["pins"]) else "rerouted",
                             len(after["pins"]), " ".join(changed)))

    # Function of each used spare, from the patch outputs and the registers
    driven = {}
    for output in plan["outputs"].values():
        if output["action"] == "driver":
            driven[output["net"]] = "new driver of " + output["net"]
    net_of = {}
    for name, data in nets.items():
        for inst, pin in data["pins"]:
            net_of[(inst, pin)] = name

    def farthest(inst, pin):
        net = net_of.get((inst, pin))
        if net is None:
            return 0.0, 0
        x, y = places[inst][1:3]
        loads = [places[other][1:3] for other, other_pin in nets[net]["pins"]
                 if (other, other_pin) != (inst, pin) and other in places]
        if not loads:
            return 0.0, 0
        return max(abs(x - lx) + abs(y - ly) for lx, ly in loads), len(loads)

    rows = []
    used = set()
    for cell in sorted(assignment["cells"], key=lambda entry: entry["spare"]):
        spare = cell["spare"]
        used.add(spare)
        master, x, y, orient = places[spare]
        output = "H" if master.startswith("TIEHI") else "L" if master.startswith("TIELO") else "Y"
        net = net_of.get((spare, output), "")
        role = driven.get(net, "patch logic" if not master.startswith("TIE") else "constant")
        distance, loads = farthest(spare, output)
        rows.append([f"``{spare}``", master.replace("_ASAP7_75t", ""), f"{x:.3f}, {y:.3f}", role,
                     loads, f"{distance:.1f}"])
    for entry in sorted(assignment["registers"], key=lambda entry: entry["flop"]):
        for name, pin, role in ((entry["flop"], "QN", "register " + entry["register"]),
                                (entry["gate"], "GCLK", f"clock gate of {entry['clock']}, enable of the register")):
            if name in used:
                continue
            used.add(name)
            master, x, y, orient = places[name]
            distance, loads = farthest(name, pin)
            rows.append([f"``{name}``", master.replace("_ASAP7_75t", ""), f"{x:.3f}, {y:.3f}", role,
                         loads, f"{distance:.1f}"])

    # Spares left by kind
    total = Counter()
    left = Counter()
    for name in places:
        match = SPARE.match(name)
        if not match:
            continue
        kind = match.group(2) + (match.group(3) or "")
        total[kind] += 1
        if name not in used:
            left[kind] += 1

    # Sign-off frozen figures
    with open(arguments.frozen) as stream:
        report = json.load(stream)
    figures = report.get("figures", {})
    frozen_keys = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"]
    missing = [key for key in frozen_keys if key not in figures]
    if missing:
        raise RecordError(f"the frozen run gives no {', '.join(missing)}")
    frozen_check = report.get("checks", {}).get("frozen")
    if frozen_check is None:
        raise RecordError("the frozen run has no frozen check")
    if frozen_check.get("status") != "pass":
        raise RecordError(f"the frozen check did not pass: {frozen_check.get('status')}")

    timing = []
    for line in arguments.timing:
        with open(line) as stream:
            words = stream.read().split()
        if len(words) != 6:
            raise RecordError(f"timing summary {line} not parsed")
        timing.append(words)

    # Record
    text = [f".. Generated by scripts/eco_record.py from the routed database of sign-off run {arguments.run}. "
            "Do not edit.", ""]
    text.append(f"The functional patch of release 1.3 is carried by {len(used)} spare cells of release 1.2's base "
                f"layers: {len(assignment['cells'])} logic and tie cells and {len(assignment['registers'])} "
                "register bits on spare flip-flops behind their spare gates. The patch logic was mapped for "
                f"``{assignment['mapping'].rsplit('_', 1)[-1].replace('.v', '')}``, the first mapping whose "
                "cells the free spares hold. The following table gives each spare used, its place in um, its "
                "function in the patch, its loads and the Manhattan distance to its farthest load in um.")
    text.append("")
    text.append(table(["Spare", "Cell", "Place", "Function", "Loads", "Farthest (um)"], rows))
    text.append("")
    items = ", ".join(item["name"] for item in frozen_check.get("items", []))
    text.append("The sign-off's frozen check against release 1.2 passed on every item it holds "
                f"({items}) and gives the following figures.")
    text.append("")
    text.append(table(["Figure", "Value"], [[key, figures[key]] for key in frozen_keys]))
    text.append("")
    layer_rows = [[layer, count] for layer, count in sorted(layers.items(), key=lambda item: (item[0][0], int(item[0][1:])))]
    all_layers = [f"M{index}" for index in range(1, 10)] + [f"V{index}" for index in range(1, 9)]
    kept = [layer for layer in all_layers if layer not in layers]
    text.append(f"The patch changes {len(layers)} of the 17 metal and via masks. The nets with a changed shape "
                "on each are counted in the following table. The masks left as they were are "
                f"{', '.join(kept)}.")
    text.append("")
    text.append(table(["Layer", "Nets"], layer_rows))
    text.append("")
    text.append("The worst slack of the paths through the patch cells' outputs is given in the following table, "
                "with wires extracted from the routed database, one corner a session.")
    text.append("")
    text.append(table(["Mode", "Corner", "Check", "Slack (ps)", "Startpoint", "Endpoint"],
                      [[mode, corner.upper(), check, slack, f"``{start}``", f"``{end}``"]
                       for mode, corner, check, slack, start, end in timing]))
    text.append("")
    text.append("The spares left free after the patch are given by kind in the following table.")
    text.append("")
    text.append(table(["Kind", "Placed", "Used", "Left"],
                      [[kind, total[kind], total[kind] - left[kind], left[kind]] for kind in sorted(total)]))
    text.append("")
    text.append(f"The {len(changed_nets)} nets whose connections or wires changed are listed in the following "
                "table: new nets of the patch, nets whose pins changed, and nets routed again around them.")
    text.append("")
    text.append(table(["Net", "Change", "Pins", "Layers"],
                      [[f"``{name}``", change, pins, layers_text] for name, change, pins, layers_text in changed_nets]))
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(text) + "\n")
    print(f"eco record: PASS, {len(used)} spares used, {len(changed_nets)} nets changed on {len(layers)} masks, "
          f"written to {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except RecordError as error:
        print(f"eco record: FAIL, {error}")
        sys.exit(1)
