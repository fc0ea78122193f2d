#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py                  Sign-off power by cell class and unit
# ============================================================================

import argparse
import csv
import json
import os
import re
import sys
import textwrap
import tomllib
from collections import Counter, defaultdict

TOLERANCE_PCT = 0.5
FLAVORS = ("L", "R", "SL")

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

CLASSES = [
    ("registers",     "Registers"),
    ("clock",         "Clock buffers and gates"),
    ("hold",          "Hold buffers"),
    ("repair",        "Repair buffers"),
    ("combinational", "Combinational"),
]

# Names that the flow gives to cells at the top of the hierarchy. The repair
# commands number their buffers after a prefix, the tree builder and the
# flow's own SRAM clock buffers name theirs after the clock, and the
# synthesized top level numbers its cells between underscores.
TOP_NAMES = [
    ("hold",          re.compile(r"hold\d+$")),
    ("repair",        re.compile(r"(rebuffer|split|input|output|load_slew|wire)\d+$")),
    ("remap",         re.compile(r"remap\d+$")),
    ("clock",         re.compile(r"(clkbuf_|sram_clock_|clock_mend)")),
    ("spare",         re.compile(r"spare_r\d+c\d+_")),
    ("top",           re.compile(r"_\d+_(_\d+)?$")),
]

# The register cloning splits a copy's loads with inverters of its own
SPLIT_INVERTER = re.compile(r"_split\d+_inv$")

REPORT_FIGURES = {
    "sequential":    "sequential_power_mw",
    "clock":         "clock_power_mw",
    "combinational": "combinational_power_mw",
    "macros":        "macro_power_mw",
    "internal":      "internal_power_mw",
    "switching":     "switching_power_mw",
    "leakage":       "leakage_power_mw",
    "total":         "power_mw",
}


class BreakdownError(Exception):
    pass


def readable(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"no file {path}")
    return path


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_power_table(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    table = {}
    with open(readable(path), newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        if next(rows, None) != header:
            raise BreakdownError(f"{path} does not start with the header {' '.join(header)}")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != 6:
                    raise ValueError
                values = [float(value) for value in row[2:]]
            except ValueError:
                raise BreakdownError(f"{path} line {number} not parsed: {' '.join(row)[:80]}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise BreakdownError(f"{path} line {number}: the parts do not add up to the total")
            if row[0] in table:
                raise BreakdownError(f"{path} line {number}: {row[0]} listed twice")
            table[row[0]] = (row[1], values)
    if not table:
        raise BreakdownError(f"{path} lists no instance")
    return table


def read_groups(path):
    groups = {"sequential": set(), "clock": set()}
    finished = False
    with open(readable(path)) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP" and words[1] in groups:
                groups[words[1]].add(words[2])
            elif words[:1] == ["CLOCK"] or line.startswith(("[WARNING", "[INFO")):
                continue
            elif line.strip() == "SCRIPT FINISHED":
                finished = True
            else:
                raise BreakdownError(f"{path} line {number} not parsed: {line.strip()[:80]}")
    if not finished:
        raise BreakdownError(f"{path} does not end with SCRIPT FINISHED")
    if not groups["sequential"] or not groups["clock"]:
        raise BreakdownError(f"{path} lists no sequential or no clock group")
    return groups


def read_figures(path):
    try:
        with open(readable(path)) as handle:
            figures = json.load(handle)["figures"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise BreakdownError(f"{path} not parsed: {error}")
    missing = [key for key in REPORT_FIGURES.values() if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise BreakdownError(f"{path} lacks the figures {', '.join(missing)}")
    return figures


def read_macro_power(path):
    with open(readable(path), "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise BreakdownError(f"{path} not parsed: {error}")
    return limits.get("power", {}).get("macro_mw", {})


def read_netlist(path):
    header = ["instance", "master", "type", "area_um2", "unit", "clock_kind", "clock_source",
              "clock_depth", "driven_unit", "driven_by", "other_units"]
    netlist = {}
    with open(readable(path), newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        if next(rows, None) != header:
            raise BreakdownError(f"{path} does not start with the expected header")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(header) or row[2] not in ("cell", "macro", "physical"):
                raise BreakdownError(f"{path} line {number} not parsed: {' '.join(row)[:80]}")
            entry = dict(zip(header, row))
            try:
                entry["area_um2"] = float(entry["area_um2"])
            except ValueError:
                raise BreakdownError(f"{path} line {number} not parsed: {' '.join(row)[:80]}")
            netlist[row[0]] = entry
    if not netlist:
        raise BreakdownError(f"{path} lists no instance")
    return netlist


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

def top_kind(name):
    for kind, pattern in TOP_NAMES:
        if pattern.match(name):
            return kind
    return None


def classify(name, master, groups):
    if name in groups["sequential"]:
        return "registers"
    if name in groups["clock"] or master.startswith("ICG"):
        return "clock"
    if "/" in name:
        return "repair" if SPLIT_INVERTER.search(name) else "combinational"
    kind = top_kind(name)
    if kind is None:
        raise BreakdownError(f"{name} ({master}) has a name that no class rule knows")
    if kind == "clock":
        raise BreakdownError(f"clock tree cell {name} is in no clock group of the run")
    return {"hold": "hold", "repair": "repair"}.get(kind, "combinational")


def unit_of(name, entry, category):
    if category == "clock":
        return "clock tree"
    if "/" in name:
        return name.split("/", 1)[0]
    if top_kind(name) == "top":
        return "top level"
    if top_kind(name) == "spare":
        return "spare cells"
    if entry["driven_unit"] == "-":
        raise BreakdownError(f"{name} drives no unit and is driven by none")
    return entry["driven_unit"]


def flavor_of(master):
    found = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
    if not found:
        raise BreakdownError(f"cell {master} names no threshold")
    return found.group(1)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def rst_table(header, rows, align=None):
    cells = [header] + rows
    widths = [max(len(str(row[index])) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


# Paragraphs are filled to 100 columns, tables and comments are kept
def wrap(lines):
    filled = []
    for line in lines:
        if len(line) <= 100 or line.startswith(("..", "=")) or "  " in line.strip():
            filled.append(line)
        elif line.startswith("#. "):
            filled += textwrap.wrap(line, 100, subsequent_indent="   ", break_on_hyphens=False)
        else:
            filled += textwrap.wrap(line, 100, break_on_hyphens=False)
    return filled


def mw(value):
    return f"{value * 1e3:.3f}"


def uw(value):
    return f"{value * 1e6:.1f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "0.0"


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by cell class and unit")
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--session", required=True, help="folder of the TT session's tables")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        return breakdown(arguments)
    except BreakdownError as error:
        print(f"power breakdown: FAIL, {error}")
        return 1


def breakdown(arguments):
    run_dir = arguments.run_dir
    power = read_power_table(os.path.join(run_dir, "power", "instances.tsv"))
    groups = read_groups(os.path.join(run_dir, "power", "clocks.log"))
    figures = read_figures(os.path.join(run_dir, "report.json"))
    macro_adders = read_macro_power(arguments.limits)
    typical = read_power_table(os.path.join(arguments.session, "power_tt.tsv"))
    netlist = read_netlist(os.path.join(arguments.session, "netlist.tsv"))

    # Every instance of the layout must be in both power tables, and no other
    for label, table in (("the run's instances.tsv", power), ("the TT table", typical)):
        missing = sorted(set(netlist) - set(table))
        extra = sorted(set(table) - set(netlist))
        if missing or extra:
            first = (missing + extra)[0]
            raise BreakdownError(f"{len(missing)} instances of the layout missing from {label} and"
                                 f" {len(extra)} not in the layout, first {first}")
    for name, (master, _) in power.items():
        if master != netlist[name]["master"]:
            raise BreakdownError(f"{name} is a {master} in the run's table and a"
                                 f" {netlist[name]['master']} in the layout")
    for group, names in groups.items():
        stray = sorted(names - set(netlist))
        if stray:
            raise BreakdownError(f"{len(stray)} cells of the {group} group not in the layout, first {stray[0]}")

    # ------------------------------------------------------------------------
    # Sums
    # ------------------------------------------------------------------------

    zero = lambda: [0.0] * 6
    by_class = defaultdict(zero)
    by_unit = defaultdict(zero)
    counts = defaultdict(Counter)
    flavors = defaultdict(Counter)
    flavor_area = defaultdict(Counter)
    macros = zero()
    macro_count = Counter()
    left_out = Counter()
    clock_sources = Counter()
    gated_by = Counter()
    other_clocks = []
    split_loads = 0
    spare_count = 0
    spare_power = zero()

    for name, entry in netlist.items():
        master = entry["master"]
        internal, switching, leakage, total = power[name][1]
        tt_leakage, tt_total = typical[name][1][2], typical[name][1][3]
        values = (internal, switching, leakage, total, tt_leakage, tt_total)
        if entry["type"] == "physical":
            left_out["fill" if master.startswith(("FILLER", "DECAP")) else "tap"] += 1
            if total or tt_total:
                raise BreakdownError(f"fill or tap cell {name} draws power")
            continue
        if entry["type"] == "macro":
            macros = [sum(pair) for pair in zip(macros, values)]
            macro_count[master] += 1
            continue

        category = classify(name, master, groups)
        unit = unit_of(name, entry, category)
        for index, value in enumerate(values):
            by_class[category][index] += value
            by_unit[unit][index] += value
        if top_kind(name) == "spare":
            spare_count += 1
            spare_power = [sum(pair) for pair in zip(spare_power, values)]
        if "/" not in name and category != "clock" and top_kind(name) != "top" \
                and entry["other_units"] not in ("-", "0"):
            split_loads += 1

        flavor = flavor_of(master)
        for key in (category, "all"):
            flavors[key][flavor] += 1
            flavor_area[key][flavor] += entry["area_um2"]

        owner = name.split("/", 1)[0] if category == "clock" and "/" in name else unit
        counts[owner]["cells"] += 1
        counts[owner][category] += 1
        if category == "clock" and master.startswith("ICG"):
            counts[owner]["gates"] += 1
        if category == "registers":
            kind = entry["clock_kind"]
            clock_sources[kind] += 1
            if kind == "gate":
                counts[owner]["gated"] += 1
                gated_by[entry["clock_source"]] += 1
            elif kind == "port":
                counts[owner]["free"] += 1
            else:
                other_clocks.append(f"{name} from {entry['clock_source']}")

    if other_clocks:
        raise BreakdownError(f"{len(other_clocks)} registers clocked from neither a gate nor a port,"
                             f" first {other_clocks[0]}")
    unknown_macros = sorted(set(macro_count) - set(macro_adders))
    if unknown_macros:
        raise BreakdownError(f"the limits give no macro_mw for {', '.join(unknown_macros)}")
    macro_adder = sum(macro_adders[master] * count for master, count in macro_count.items()) * 1e-3

    cells = [sum(by_class[key][index] for key, _ in CLASSES) for index in range(6)]
    everything = [cell + macro for cell, macro in zip(cells, macros)]

    # ------------------------------------------------------------------------
    # Cross-check against the run's figures
    # ------------------------------------------------------------------------

    ours = {
        "sequential":    by_class["registers"][3],
        "clock":         by_class["clock"][3],
        "combinational": sum(by_class[key][3] for key in ("combinational", "hold", "repair")),
        "macros":        macros[3] + macro_adder,
        "internal":      everything[0],
        "switching":     everything[1],
        "leakage":       everything[2],
        "total":         everything[3] + macro_adder,
    }
    check_rows = []
    failed = []
    for label, key in REPORT_FIGURES.items():
        reported = figures[key] * 1e-3
        difference = 100.0 * (ours[label] - reported) / reported if reported else float("inf")
        if abs(difference) < 0.0005:
            difference = 0.0
        verdict = "pass" if abs(difference) <= TOLERANCE_PCT else "FAIL"
        if verdict == "FAIL":
            failed.append(f"{label} {difference:+.2f}%")
        check_rows.append([label.capitalize(), key, mw(ours[label]), mw(reported), f"{difference:+.3f}", verdict])

    # ------------------------------------------------------------------------
    # Document
    # ------------------------------------------------------------------------

    run_name = f"sign-off run {arguments.run}" if arguments.run else f"the sign-off run in {run_dir}"
    registers = sum(counts[unit]["registers"] for unit in counts)
    gates = sum(counts[unit]["gates"] for unit in counts)
    divider_gate = next((gate for gate in gated_by if gate.startswith("u_clock_divider/")), None)
    behind_divider = gated_by.get(divider_gate, 0)
    free = clock_sources["port"]
    gated = clock_sources["gate"]
    hold = sum(counts[unit]["hold"] for unit in counts)
    physical = left_out["fill"] + left_out["tap"]

    text = []
    text.append(f".. Generated by scripts/power_breakdown.py (make power-breakdown) from {run_name}.")
    text.append(".. Do not edit.")
    text.append("")
    title = f"Standard-cell power of {run_name}"
    text += ["=" * len(title), title, "=" * len(title), ""]
    text.append(
        f"The power of {run_name} is taken from the run's own table (``power/instances.tsv``) at the "
        "sign-off's power corner, SS, on the run's workload activity and extracted parasitics. The leakage and "
        "total at TT come from a session that reads the same layout, activity and parasitics with the kit's TT "
        "Liberty of the same cells and the same SRAM views. Powers are in mW. "
        f"Fill, decap and tap cells ({physical:,}) are left out, and they draw no power in the run's table.")
    text.append("")
    text.append("Every standard cell is given one class, by the first rule that holds in the following order:")
    text.append("")
    text.append("#. Registers are the cells of the run's ``GROUP sequential`` list (``power/clocks.log``), "
                "without the SRAMs.")
    text.append("#. Clock buffers and gates are the cells of the ``GROUP clock`` list, which holds every cell "
                "whose output carries a clock, and every ``ICG`` cell.")
    text.append("#. Hold buffers are the top-level cells named ``hold<N>``.")
    text.append("#. Repair buffers are the top-level cells named ``rebuffer<N>``, ``split<N>``, ``input<N>``, "
                "``output<N>``, ``load_slew<N>`` or ``wire<N>``, and the inverters of the register copies "
                "(``*_split<N>_inv``).")
    text.append("#. Every other cell is combinational, the gates that timing repair remapped (``remap<N>``), "
                "the spare logic cells (``spare_<cluster>_<kind><N>``) and the top level's own cells "
                "(``_<N>_``) included.")
    text.append("")
    if spare_count:
        text.append(f"The {spare_count} spare cells, counted in their classes above (flip-flops as registers, "
                    f"gates as clock gates, the rest as combinational), draw {mw(spare_power[3])} mW at SS in all, "
                    f"{mw(spare_power[2])} mW of it leakage.")
        text.append("")
    text.append("A top-level cell that matches none of these names stops the breakdown. "
                "The SRAM macros stand on a line of their own. The sign-off adds a fixed "
                f"power to each SRAM instance (``macro_mw`` of the limits file, {mw(macro_adder)} mW in all), "
                "which is not in the run's table and is added in the cross-check and the block totals only.")
    text.append("")

    section = "1. Power by class"
    text += [section, "=" * len(section), ""]
    text.append("The following table gives the power of each class at SS, with the leakage and total at TT.")
    text.append("")
    header = ["Class", "Cells", "Internal", "Switching", "Leakage", "Total", "Share (%)", "Leakage TT", "Total TT"]
    rows = []
    for key, label in CLASSES:
        values = by_class[key]
        rows.append([label, f"{flavors[key]['L'] + flavors[key]['R'] + flavors[key]['SL']:,}",
                     mw(values[0]), mw(values[1]), mw(values[2]), mw(values[3]), share(values[3], cells[3]),
                     mw(values[4]), mw(values[5])])
    rows.append(["Standard cells", f"{sum(flavors['all'].values()):,}", mw(cells[0]), mw(cells[1]),
                 mw(cells[2]), mw(cells[3]), "100.0", mw(cells[4]), mw(cells[5])])
    rows.append(["SRAM macros", f"{sum(macro_count.values())}", mw(macros[0]), mw(macros[1]), mw(macros[2]),
                 mw(macros[3]), "", mw(macros[4]), mw(macros[5])])
    rows.append(["Block", "", mw(everything[0]), mw(everything[1]), mw(everything[2]), mw(everything[3]),
                 "", mw(everything[4]), mw(everything[5])])
    text += [rst_table(header, rows), ""]
    text.append(f"With the sign-off's fixed {mw(macro_adder)} mW for the SRAMs, the block draws "
                f"{mw(everything[3] + macro_adder)} mW at SS and {mw(everything[5] + macro_adder)} mW at TT. "
                f"The standard cells leak {mw(cells[2])} mW at SS and {mw(cells[4])} mW at TT.")
    text.append("")

    section = "2. Power by unit"
    text += [section, "=" * len(section), ""]
    text.append(
        "A cell is counted to the unit of its top-level instance name. Repair and hold buffers and remapped "
        "gates have no unit in their names, and each is counted to the unit of the cells that it drives, "
        "following chains of such cells through the routed netlist. Where the loads lie in several units, the "
        "unit with the most load pins is taken, and a cell that drives output ports alone takes the unit of "
        f"its driver. {split_loads} cells drive loads in more than one unit. The clock tree, with the clock "
        "gates, stays on a line of its own, and the top level's own cells on another.")
    text.append("")
    header = ["Unit", "Cells", "Internal", "Switching", "Leakage", "Total", "Share (%)", "Leakage TT", "Total TT"]
    order = sorted((unit for unit in by_unit if unit not in ("clock tree", "top level")),
                   key=lambda unit: -by_unit[unit][3]) + \
        [unit for unit in ("top level", "clock tree") if unit in by_unit]
    cells_by_unit = Counter()
    for name, entry in netlist.items():
        if entry["type"] == "cell":
            category = classify(name, entry["master"], groups)
            cells_by_unit[unit_of(name, entry, category)] += 1
    rows = []
    for unit in order:
        values = by_unit[unit]
        label = unit if unit in ("clock tree", "top level") else f"``{unit}``"
        rows.append([label, f"{cells_by_unit[unit]:,}", mw(values[0]), mw(values[1]), mw(values[2]),
                     mw(values[3]), share(values[3], cells[3]), mw(values[4]), mw(values[5])])
    rows.append(["Standard cells", f"{sum(cells_by_unit.values()):,}", mw(cells[0]), mw(cells[1]),
                 mw(cells[2]), mw(cells[3]), "100.0", mw(cells[4]), mw(cells[5])])
    text += [rst_table(header, rows), ""]

    section = "3. Cell counts"
    text += [section, "=" * len(section), ""]
    text.append(
        "The cells are counted by unit as in section 2 in the following table, except that each clock gate "
        "is counted in the unit of its name, so that the clock tree line holds buffers alone. A flip-flop is "
        "gated when its clock pin is reached through buffers and inverters from a clock gate's output, and "
        "free-running when it is reached so from the ``clk`` port.")
    text.append("")
    header = ["Unit", "Cells", "Registers", "Gated", "Free-running", "Clock gates", "Hold", "Repair",
              "Combinational"]
    unit_rows = sorted(unit for unit in counts if unit not in ("clock tree", "top level"))
    rows = []
    for unit in unit_rows + [unit for unit in ("top level", "clock tree") if unit in counts]:
        count = counts[unit]
        label = unit if unit in ("clock tree", "top level") else f"``{unit}``"
        rows.append([label, f"{count['cells']:,}", f"{count['registers']:,}", f"{count['gated']:,}",
                     f"{count['free']:,}", f"{count['gates']}", f"{count['hold']:,}", f"{count['repair']:,}",
                     f"{count['combinational']:,}"])
    total_count = Counter()
    for count in counts.values():
        total_count.update(count)
    rows.append(["Block", f"{total_count['cells']:,}", f"{total_count['registers']:,}",
                 f"{total_count['gated']:,}", f"{total_count['free']:,}", f"{total_count['gates']}",
                 f"{total_count['hold']:,}", f"{total_count['repair']:,}", f"{total_count['combinational']:,}"])
    text += [rst_table(header, rows), ""]
    text.append(
        f"The block holds {gates} clock gates, {gates - (1 if divider_gate else 0)} functional ones and the "
        f"clock divider's. Of the {registers:,} flip-flops, {gated:,} are gated "
        f"({behind_divider:,} of them behind the divider's gate) and {free:,} run free. "
        f"The clock tree holds {total_count['clock'] - gates:,} buffers.")
    text.append("")

    section = "4. Threshold mix"
    text += [section, "=" * len(section), ""]
    text.append("The share of each threshold by count and by cell area is given for each class in the "
                "following table, without fill, taps and the SRAMs.")
    text.append("")
    header = ["Class", "Cells", "L (%)", "R (%)", "SL (%)", "Area (um2)", "L area (%)", "R area (%)",
              "SL area (%)"]
    rows = []
    for key, label in CLASSES + [("all", "Standard cells")]:
        number = sum(flavors[key].values())
        area = sum(flavor_area[key].values())
        rows.append([label, f"{number:,}"] + [share(flavors[key][flavor], number) for flavor in FLAVORS] +
                    [f"{area:,.1f}"] + [share(flavor_area[key][flavor], area) for flavor in FLAVORS])
    text += [rst_table(header, rows), ""]

    section = "5. Cross-check"
    text += [section, "=" * len(section), ""]
    text.append(
        "The class sums are compared with the figures of the run's ``report.json`` in the following table. "
        "Sequential is the registers, clock the clock buffers and gates, and combinational the other three "
        "classes. Macros and the total include the fixed SRAM power of the limits file. A difference over "
        f"{TOLERANCE_PCT}% fails.")
    text.append("")
    header = ["Figure", "report.json", "Breakdown", "Run", "Difference (%)", "Verdict"]
    text += [rst_table(header, check_rows), ""]

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output + ".new", "w") as handle:
        handle.write("\n".join(wrap(text)) + "\n")
    os.replace(arguments.output + ".new", arguments.output)

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------

    print(f"power breakdown: {run_name}, block {mw(everything[3] + macro_adder)} mW at SS"
          f" ({mw(everything[5] + macro_adder)} mW at TT), macros {mw(macros[3] + macro_adder)} mW")
    for key, label in CLASSES:
        values = by_class[key]
        print(f"power breakdown:   {label:<24} {mw(values[3]):>7} mW, leakage {uw(values[2]):>6} uW at SS,"
              f" {uw(values[4]):>6} uW at TT")
    print(f"power breakdown: {registers:,} flip-flops, {gated:,} gated, {free:,} free-running;"
          f" {gates} clock gates; {hold:,} hold buffers; SLVT {share(flavors['all']['SL'], sum(flavors['all'].values()))}%"
          f" of cells")
    print(f"power breakdown: table in {arguments.output}")
    if failed:
        print(f"power breakdown: FAIL, differs from report.json by more than {TOLERANCE_PCT}%: {', '.join(failed)}")
        return 1
    print(f"power breakdown: PASS, all {len(check_rows)} figures within {TOLERANCE_PCT}% of report.json")
    return 0


if __name__ == "__main__":
    sys.exit(main())
