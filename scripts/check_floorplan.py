#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py                  Placed layout against floorplan targets
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Tolerances
# ----------------------------------------------------------------------------

# The core is a whole number of 2.16 um row groups high and of sites wide,
# which moves the utilization by up to about 0.5 points and the aspect ratio
# by up to about 1%.
UTILIZATION_TOLERANCE = 0.005
ASPECT_TOLERANCE = 0.02

# The site and row of the ASAP7 rows
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270

# A macro is flush with an edge when the gap is below one row
FLUSH_TOLERANCE = 0.27
GAP_TOLERANCE = 0.01
CLOCK_CENTRE_TOLERANCE = 2.0
EDGE_TOLERANCE = 0.5

MACRO_ORIENTATIONS = {
    "u_map/u_bank_0/u_macro": "N",
    "u_map/u_bank_1/u_macro": "N",
    "u_line_buffer/u_bank_0/u_macro": "FN",
    "u_line_buffer/u_bank_1/u_macro": "FN",
    "u_line_buffer/u_bank_2/u_macro": "N",
    "u_line_buffer/u_bank_3/u_macro": "N",
}

BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDFH")
CLONE = re.compile(r"^(.*)_clone\d+$")
ANY_FLOP = re.compile(r"^(SDF|DFF)")
OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "H", "L"}


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, passed, what, detail=""):
        self.failures += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'}  {what}" + (f": {detail}" if detail else ""))


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(paths):
    """Plain settings of the files in order, a later file replacing a value."""
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"^set\s+(\w+)\s+(\{(?:[^{}]|\{[^{}]*\})*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)[1:-1] if match.group(2).startswith("{") \
                    else match.group(2)
    return settings


def read_release_pins(path):
    """Pin name and place of each line of the release pin table."""
    pins = {}
    for line in open(path):
        match = re.search(r"-pin_name \{(\S+)\}.*-location \{([\d.]+) ([\d.]+)\}", line)
        if match:
            pins[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return pins


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip()]


def read_site_height(paths, site):
    for path in paths:
        inside = False
        for line in open(path):
            words = line.split()
            if words[:2] == ["SITE", site]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[3])
    raise SystemExit(f"no site {site} in the LEF files")


def read_def(path, row_height):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale + row_height))

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        if words[0] != "-":
            continue
        name, cell = plain(words[1]), words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        x, y, orientation = (None, None, None)
        if place:
            x, y, orientation = int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)
        components[name] = {"cell": cell, "x": x, "y": y, "orientation": orientation}

    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        if words[0] != "-":
            continue
        layer = re.search(r"\+ LAYER (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        pins.setdefault(plain(words[1]), []).append({
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "use": use.group(1) if use else "SIGNAL",
        })

    blockages = []
    for statement in def_statements(text, "BLOCKAGES"):
        if "PLACEMENT" not in statement:
            continue
        soft = "+ SOFT" in statement
        for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            blockages.append(([int(value) / scale for value in rect], soft))

    nets = {}
    for statement in def_statements(text, "NETS"):
        words = statement.split()
        if words[0] != "-":
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        nets[plain(words[1])] = [(plain(owner), plain(pin)) for owner, pin in connections]

    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "blockages": blockages, "nets": nets}


def read_netlist_cells(path):
    cells = defaultdict(int)
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
            cells[match.group(1)] += 1
    return cells


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def core_box(layout):
    rows = layout["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))


def macro_box(layout, sizes, name):
    component = layout["components"][name]
    width, height = sizes[component["cell"]]
    if component["orientation"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covers(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and
            outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def check_utilization(report, layout, sizes, netlist_cells, settings):
    scan_area = sizes[settings["scan_flop_ref"]][0] * sizes[settings["scan_flop_ref"]][1]
    cell_area = 0.0
    macro_area = 0.0
    for cell, count in netlist_cells.items():
        if cell not in sizes:
            continue
        width, height = sizes[cell]
        if height > 1.0:
            macro_area += count * width * height
        elif re.match(r"^DFFHQN", cell):
            cell_area += count * scan_area
        else:
            cell_area += count * width * height
    tap_cell = settings["tap_cell"]
    taps = sum(1 for component in layout["components"].values() if component["cell"] == tap_cell)
    tap_area = taps * sizes[tap_cell][0] * sizes[tap_cell][1]
    core = core_box(layout)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area + tap_area) / core_area
    # An outline is sized for the target at its RTL freeze. A later netlist
    # may only lie under it, with the cells grown by the level's allowance.
    target = float(settings["utilization"])
    growth = float(settings["cell_area_growth"])
    base_cells = (target + UTILIZATION_TOLERANCE) * core_area - macro_area - tap_area
    limit = (base_cells * (1 + growth) + macro_area + tap_area) / core_area
    report.item(utilization <= limit,
                "utilization at the floorplan",
                f"{100 * utilization:.2f}% of {core_area:.0f} um2 (cells {cell_area:.0f} with scan flops, "
                f"macros {macro_area:.0f}, taps {tap_area:.0f}); at most {100 * limit:.2f}, the cells "
                f"of {100 * target:.0f} + {100 * UTILIZATION_TOLERANCE:.1f} grown by "
                f"{100 * growth:.0f}%")
    over = "over" if utilization > target + UTILIZATION_TOLERANCE else "within"
    print(f"INFO  utilization at the floorplan {over} the outline's {100 * target:.0f} "
          f"+ {100 * UTILIZATION_TOLERANCE:.1f}")

    sites = (core[2] - core[0]) / SITE_WIDTH
    rows = (core[3] - core[1]) / ROW_HEIGHT
    wanted_sites, wanted_rows = int(settings["core_site_count"]), int(settings["core_row_count"])
    report.item(abs(sites - wanted_sites) < 0.01 and abs(rows - wanted_rows) < 0.01, "core of the settings",
                f"{sites:.2f} sites by {rows:.2f} rows; wanted {wanted_sites} by {wanted_rows}")

    placed = 0.0
    for component in layout["components"].values():
        width, height = sizes.get(component["cell"], (0.0, 0.0))
        placed += width * height
    print(f"INFO  utilization as placed: {100 * placed / core_area:.2f}%")

    aspect = (core[3] - core[1]) / (core[2] - core[0])
    wanted = float(settings["aspect_ratio"])
    report.item(abs(aspect - wanted) <= wanted * ASPECT_TOLERANCE, "core aspect ratio",
                f"{aspect:.3f} for {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um; target {wanted}")


def check_macros(report, layout, sizes, settings):
    core = core_box(layout)
    for name, orientation in MACRO_ORIENTATIONS.items():
        component = layout["components"].get(name)
        if component is None:
            report.item(False, f"macro {name}", "missing")
            continue
        report.item(component["orientation"] == orientation, f"orientation of {name}",
                    f"{component['orientation']}, wanted {orientation}")

    boxes = {name: macro_box(layout, sizes, name) for name in MACRO_ORIENTATIONS if name in layout["components"]}
    if len(boxes) != len(MACRO_ORIENTATIONS):
        return
    map_0, map_1 = boxes["u_map/u_bank_0/u_macro"], boxes["u_map/u_bank_1/u_macro"]
    map_gap = float(settings["map_gap"])
    report.item(abs(core[2] - map_1[2]) <= GAP_TOLERANCE, "map bank 1 at the east core edge",
                f"{core[2] - map_1[2]:.3f} um away")
    report.item(abs(map_1[0] - map_0[2] - map_gap) <= GAP_TOLERANCE, "map bank 0 west of bank 1",
                f"{map_1[0] - map_0[2]:.3f} um apart, wanted {map_gap}")
    for label, box in (("map bank 0", map_0), ("map bank 1", map_1)):
        report.item(0 <= core[3] - box[3] < FLUSH_TOLERANCE, f"{label} at the north core edge",
                    f"{core[3] - box[3]:.3f} um below it")

    line = [boxes[f"u_line_buffer/u_bank_{index}/u_macro"] for index in range(4)]
    line_gap = float(settings["line_gap"])
    west = [box for box in line if box[0] < core[0] + GAP_TOLERANCE]
    east = [box for box in line if box not in west]
    report.item(len(west) == 2 and len(east) == 2, "line buffer in two columns of two",
                f"{len(west)} at the west core edge, {len(east)} east of them")
    if len(west) == 2 and len(east) == 2:
        gap = min(box[0] for box in east) - max(box[2] for box in west)
        report.item(abs(gap - line_gap) <= GAP_TOLERANCE, "line buffer columns apart",
                    f"{gap:.3f} um, wanted {line_gap}")
        top = max(box[3] for box in line)
        report.item(0 <= core[3] - top < FLUSH_TOLERANCE, "line buffer at the north core edge",
                    f"{core[3] - top:.3f} um below it")

    # Keep-outs: no row within the halo of a macro, and soft blockages over
    # both channels and along the west pin edge of map bank 0
    halo = float(settings["macro_halo"]) - 0.01
    crowded = [name for name, box in boxes.items()
               if any(overlaps(row, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
                      for row in layout["rows"])]
    report.item(not crowded, "rows kept out of the macro halos",
                f"halo {settings['macro_halo']} um" + (f", rows reach {', '.join(crowded)}" if crowded else ""))

    soft = [rect for rect, is_soft in layout["blockages"] if is_soft]
    depth = float(settings["pin_edge_depth"])
    wanted = {
        "line buffer channel": (max(box[2] for box in west), min(box[1] for box in line),
                                min(box[0] for box in east), max(box[3] for box in line)),
        "map channel": (map_0[2], map_0[1], map_1[0], map_0[3]),
        "map bank 0 pin edge": (map_0[0] - depth, map_0[1], map_0[0], map_0[3]),
    }
    for label, region in wanted.items():
        report.item(any(covers(rect, region) for rect in soft), f"soft keep-out over the {label}",
                    "x {:.2f}-{:.2f}, y {:.2f}-{:.2f} um".format(region[0], region[2], region[1], region[3]))


def check_pins(report, layout, sizes, settings):
    die = layout["die"]
    map_bottom = macro_box(layout, sizes, "u_map/u_bank_0/u_macro")[1]
    low, high = (float(value) for value in settings["pixel_pin_window"].split())

    def edge(pin):
        if pin["x"] <= die[0] + EDGE_TOLERANCE:
            return "west"
        if pin["x"] >= die[2] - EDGE_TOLERANCE:
            return "east"
        if pin["y"] <= die[1] + EDGE_TOLERANCE:
            return "south"
        if pin["y"] >= die[3] - EDGE_TOLERANCE:
            return "north"
        return "inside"

    wrong = defaultdict(list)
    for name, shapes in layout["pins"].items():
        for pin in shapes:
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["x"] is None:
                wrong["unplaced"].append(name)
                continue
            side = edge(pin)
            if name.startswith("s_axis_pix_"):
                if side != "west" or not low <= pin["y"] <= high:
                    wrong["pixel"].append(name)
            elif name.startswith("m_axis_"):
                if side != "east" or pin["y"] >= map_bottom:
                    wrong["stream"].append(name)
            elif side != "south":
                wrong["south"].append(name)
    report.item(not wrong["unplaced"], "every signal pin placed", ", ".join(wrong["unplaced"][:5]))
    report.item(not wrong["pixel"], f"pixel pins on the west edge within y = {low:g} to {high:g} um",
                ", ".join(wrong["pixel"][:5]))
    report.item(not wrong["stream"], f"record and offset pins on the east edge below y = {map_bottom:.1f} um",
                ", ".join(wrong["stream"][:5]))
    report.item(not wrong["south"], "register, interrupt, clock, reset and scan pins on the south edge",
                ", ".join(wrong["south"][:5]))

    clock = layout["pins"].get("clk", [{}])[0]
    centre = (die[0] + die[2]) / 2
    report.item(clock.get("x") is not None and abs(clock["x"] - centre) <= CLOCK_CENTRE_TOLERANCE,
                "clock pin at the middle of the south edge", f"x = {clock.get('x')}, middle {centre:.2f}")

    # Along each edge the pins keep release 1.0's order
    release = read_release_pins(settings["release_pin_table"])
    for side in ("west", "east", "south"):
        along = 1 if side != "south" else 0
        placed = [(pin["y"] if along else pin["x"], name) for name, shapes in layout["pins"].items()
                  for pin in shapes if pin["use"] not in ("POWER", "GROUND") and pin["x"] is not None
                  and edge(pin) == side]
        order = [name for _, name in sorted(placed)]
        wanted = sorted((name for name in order if name in release), key=lambda name: release[name][along])
        report.item(order == wanted, f"pins of the {side} edge in release 1.0's order",
                    f"{len(order)} pins" + ("" if order == wanted else
                                            f", first out of order {next(a for a, b in zip(order, wanted) if a != b)}"))

    supply = {pin["layer"] for name, shapes in layout["pins"].items() for pin in shapes
              if pin["use"] in ("POWER", "GROUND")}
    report.item(supply == {settings["supply_pin_layer"]}, "supply pins",
                f"on {', '.join(sorted(supply)) or 'no layer'}, wanted {settings['supply_pin_layer']}")


def check_routing_layers(report, settings):
    def span(text):
        low, high = text.split("-")
        return int(low[1:]), int(high[1:])

    for key in ("signal_layers", "clock_layers"):
        low, high = span(settings[key])
        report.item(low >= 1 and high == 7, f"routing layers for {key.split('_')[0]} nets",
                    f"{settings[key]}, within M1-M7 and up to M7")


def check_chains(report, layout, settings, record_path):
    components, nets = layout["components"], layout["nets"]
    pin_net = {}
    for net, connections in nets.items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net

    def driver(net):
        for owner, pin in nets.get(net, []):
            if owner == "PIN":
                if pin.startswith("scan_in"):
                    return owner, pin
                continue
            if pin in OUTPUT_PINS and owner in components:
                return owner, pin
        return None

    def source(net):
        """The flop or scan_in port behind a net, through buffers and inverters."""
        inverted = 0
        while net is not None:
            found = driver(net)
            if found is None:
                return None, inverted
            owner, pin = found
            if owner == "PIN":
                return pin, inverted
            cell = components[owner]["cell"]
            if BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
                inverted += 1 if INVERTER_CELL.match(cell) else 0
                net = pin_net.get((owner, "A"))
                continue
            return owner, inverted + (1 if pin == "QN" else 0)
        return None, inverted

    count = int(settings["scan_chain_count"])
    chains = []
    inversions = []
    problems = []
    for index in range(count):
        current, _ = source(pin_net.get(("PIN", f"scan_out[{index}]")))
        members = []
        hops = []
        while current is not None and not current.startswith("scan_in"):
            if current in members or current not in components:
                problems.append(f"chain {index} loops or breaks at {current}")
                break
            members.append(current)
            current, hop = source(pin_net.get((current, "SI")))
            hops.append(hop)
        if current != f"scan_in[{index}]":
            problems.append(f"chain {index} does not reach scan_in[{index}]")
        chains.append(list(reversed(members)))
        total = 0
        inversions.append([])
        for hop in reversed(hops):
            total += hop
            inversions[-1].append(total % 2)

    lengths = [len(chain) for chain in chains]
    report.item(not problems and all(lengths), f"{count} chains from scan_in to scan_out",
                "; ".join(problems[:4]) or f"lengths {', '.join(map(str, lengths))}")
    report.item(max(lengths) - min(lengths) <= 1, "chain lengths balanced",
                f"{min(lengths)} to {max(lengths)} flops")

    chained = [inst for chain in chains for inst in chain]
    scan_flops = {name for name, component in components.items() if SCAN_FLOP.match(component["cell"])}
    plain_flops = {name for name, component in components.items()
                   if ANY_FLOP.match(component["cell"]) and name not in scan_flops}
    pattern = settings["unchained_pattern"].replace("*", ".*")
    unchained = {name for name in plain_flops if re.fullmatch(pattern, name)}

    # Copies of a register take its scan input, through buffers and inverter
    # pairs of their own, and shift what it shifts, off the chains
    def scan_source(name):
        owner, inverted = source(pin_net.get((name, "SI")))
        return owner, inverted % 2

    copies = {name for name in scan_flops if CLONE.match(name) and CLONE.match(name).group(1) in components}
    mirrored = {name for name in copies if scan_source(name) == scan_source(CLONE.match(name).group(1))}
    if copies:
        report.item(mirrored == copies, "register copies on the scan input of their original",
                    f"{len(mirrored)} of {len(copies)}")
    report.item(len(chained) == len(set(chained)) and set(chained) == scan_flops - copies,
                "every scan flop on exactly one chain",
                f"{len(set(chained))} of {len(scan_flops - copies)} scan flops chained, "
                f"{len(copies)} copies beside them")
    report.item(plain_flops == unchained and len(unchained) == int(settings["unchained_count"]),
                "only the reset synchronizers left off the chains",
                ", ".join(sorted(plain_flops)))
    report.item(not any(chain and re.fullmatch(pattern, chain[-1]) for chain in chains),
                "no chain ends on a synchronizer")

    if record_path and os.path.exists(record_path):
        recorded = defaultdict(list)
        inverted = defaultdict(list)
        for line in open(record_path):
            words = line.split()
            if len(words) == 4 and not line.startswith("#") and words[1] != "out":
                recorded[int(words[0])].append(words[3])
                inverted[int(words[0])].append(int(words[2]))
        same = all(recorded[index] == chains[index] for index in range(count))
        report.item(same, "chain order in the record matches the layout", record_path)
        same = all(inverted[index] == inversions[index] for index in range(count))
        report.item(same, "chain inversions in the record match the layout")
    else:
        report.item(False, "chain record present", str(record_path))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True, nargs="+")
    parser.add_argument("--chains")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in os.listdir(platform) if name.endswith(".lef")]
    sizes = read_lef_sizes(lefs)
    layout = read_def(arguments.def_file, read_site_height(lefs, settings["site_name"]))
    netlist_cells = read_netlist_cells(arguments.netlist)

    report = Report()
    check_utilization(report, layout, sizes, netlist_cells, settings)
    check_macros(report, layout, sizes, settings)
    check_pins(report, layout, sizes, settings)
    check_routing_layers(report, settings)
    check_chains(report, layout, settings, arguments.chains)

    print(f"{report.failures} failed" if report.failures else "all floorplan and scan checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
