#!/usr/bin/env python3
# ============================================================================
# clock_gating_table.py               Register groups, clock gates and loads
# ============================================================================

import argparse
import re
import sys
from collections import Counter, OrderedDict, defaultdict, namedtuple

import yaml

DIVIDER_GATE = "u_clock_divider/u_gate/u_cell"
INFERRED_GATE = re.compile(r"/clockgate\$_\d+$")
GATE_CELL = re.compile(r"^ICG")
FLOP_CELL = re.compile(r"^DFF")
SRAM_CELL = re.compile(r"^fakeram")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
REGISTER_NAME = re.compile(r"^(?P<group>.*?)(?P<index>(\[\d+\])*)\$_(?P<kind>[A-Z0-9_]+)_$")

# Free-running reasons
REASONS = {
    "stage": "pipeline stage without an enable",
    "state": "control bit, count or shift written in every cycle",
    "held": "computed from values that hold for a block or sub-block",
    "small": "enable shared by fewer than 4 bits",
    "late": "enable late or untimed for a gate",
    "busy": "enable high in nearly every cycle, kept as a multiplexer feedback",
    "synchronizer": "reset synchronizer",
    "divider": "state of the clock divider",
}

MUX_REASON = "enable kept as a multiplexer feedback, no gate inferred"


class InputError(Exception):
    pass


def fail(message):
    print(f"clock gating table: FAIL, {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    header = text.find(");")
    if not text.lstrip().startswith("module") or header < 0:
        raise InputError(f"{path} holds no module")
    if "assign" in text[header:].split():
        raise InputError(f"{path} has assign statements, which the clock trace does not follow")

    instances = {}
    drivers = {}
    for statement in text[header + 2:].split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell, name = match.group(1), plain(match.group(2))
        pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
        instances[name] = (cell, pins)
        for pin in ("GCLK", "Y", "Q", "QN"):
            if pin in pins:
                drivers[pins[pin]] = name
    if not instances:
        raise InputError(f"{path} has no instances")
    return instances, drivers


def clock_path(net, instances, drivers):
    """Gates from the register back to the clock port, innermost first."""
    gates = []
    while net in drivers:
        name = drivers[net]
        cell, pins = instances[name]
        if GATE_CELL.match(cell):
            gates.append(name)
            net = pins["CLK"]
        elif CLOCK_BUFFER.match(cell):
            net = pins["A"]
        else:
            raise InputError(f"clock net {net} is driven by {cell} {name}")
    return net, gates


def gate_label(gate):
    return gate[: -len("/u_cell")] if gate.endswith("/u_cell") else gate


def register_groups(instances, drivers):
    groups = OrderedDict()
    for name, (cell, pins) in instances.items():
        if not FLOP_CELL.match(cell):
            continue
        match = REGISTER_NAME.match(name)
        if not match:
            raise InputError(f"register {name} does not carry an RTL name with a kind suffix")
        if "CLK" not in pins:
            raise InputError(f"register {name} has no clock pin")
        root, gates = clock_path(pins["CLK"], instances, drivers)
        if root != "clk":
            raise InputError(f"register {name} is clocked from {root}, not from clk")
        group = groups.setdefault(match.group("group"), {"bits": [], "kinds": Counter(), "paths": Counter()})
        group["bits"].append(name)
        group["kinds"][match.group("kind")] += 1
        group["paths"][tuple(gates)] += 1
    if not groups:
        raise InputError("the netlist has no registers")
    return groups


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

ACTIVITY = re.compile(r'^set "::so::activity\((?P<pin>.+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')


def read_activity(path):
    values = {}
    depth = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue

            # The file ends with a loop that hands the values to the power
            # analysis. It is skipped by its braces, and nothing else is.
            if depth or line.startswith("foreach "):
                depth += line.count("{") - line.count("}")
                if depth < 0:
                    raise InputError(f"{path}:{number} closes a brace that was never opened")
                continue

            match = ACTIVITY.match(line)
            if not match:
                raise InputError(f"{path}:{number} is not an activity line: {line[:80]}")
            pin = re.sub(r"\\(.)", r"\1", match.group("pin"))
            try:
                values[pin] = (float(match.group("rate")), float(match.group("duty")))
            except ValueError:
                raise InputError(f"{path}:{number} has a value that is not a number")
    if depth:
        raise InputError(f"{path} ends inside a block")
    if "clk" not in values:
        raise InputError(f"{path} has no activity for clk")
    return values


def pin_name(instance, pin):
    return instance.replace("/", ".") + "." + pin


# ----------------------------------------------------------------------------
# Value changes of free-running groups
# ----------------------------------------------------------------------------

BENCH_TOP = "genipap_aqm_tb"
BENCH_DUT = "dut"
MONITOR = "clock_gating_changes"

Changes = namedtuple("Changes", "run cycles counts")


def free_groups(groups):
    return OrderedDict((name, group) for name, group in sorted(groups.items())
                       if all(not path for path in group["paths"]))


def bit_indexes(bit):
    return [int(index) for index in re.findall(r"\d+", REGISTER_NAME.match(bit).group("index"))]


def rtl_signal(name):
    return ".".join([BENCH_TOP, BENCH_DUT] + name.split("/"))


def write_monitor(path, groups, leave_out):
    free = free_groups(groups)
    for name in leave_out:
        if name not in free:
            raise InputError(f"{name} is not a free-running group of the netlist")
    kept = [(name, group) for name, group in free.items() if name not in leave_out]

    out = ["// " + "=" * 76,
           f"// {MONITOR + '.sv':<36}Value changes of free-running groups",
           "// " + "=" * 76,
           "",
           "`timescale 1ns/1ps",
           "",
           f"module {MONITOR} (input logic clk);",
           "",
           "  bit sampled = 1'b0;",
           "  int compared = 0;",
           ""]

    # Bits as the netlist keeps them. Synthesis names the bits of an unpacked
    # array by element and bit, a vector by its declared index, and a packed
    # array of more than one dimension by its position from bit 0 up, so
    # single indexes are taken from a flat copy of the signal.
    for number, (name, group) in enumerate(kept):
        signal = rtl_signal(name)
        width = len(group["bits"])
        indexes = sorted((bit_indexes(bit) or [0] for bit in group["bits"]), reverse=True)
        out.append(f"  // {name}")
        if max(len(index) for index in indexes) > 1:
            selects = ["".join(f"[{value}]" for value in index) for index in indexes]
            references = [signal + select for select in selects]
        else:
            top = indexes[0][0]
            out.append(f"  wire  [{top}:0] flat_{number} = {signal};")
            out.append(f"  int   right_{number} = $dimensions({signal}) > 1 ? 0 : $right({signal});")
            out.append(f"  int   step_{number} = $dimensions({signal}) > 1 ? 1 : $increment({signal});")
            references = [f"flat_{number}[({index[0]} - right_{number}) * step_{number}]"
                          for index in indexes]
        out.append(f"  wire  [{width - 1}:0] value_{number} = {{")
        out += [f"    {reference}{',' if position < width - 1 else ''}"
                for position, reference in enumerate(references)]
        out.append("  };")
        out.append(f"  logic [{width - 1}:0] last_{number};")
        out.append(f"  int changes_{number} = 0;")
        out.append(f"  int unknown_{number} = 0;")
        out.append("")

    # Registers settle between the rising edges, so the falling edge samples
    # each cycle's value. The first sample has nothing to compare with. An
    # unknown bit counts as changed only when it becomes known, so cycles with
    # unknown bits are counted apart.
    out.append("  always @(negedge clk) begin")
    out.append("    if (sampled) begin")
    for number in range(len(kept)):
        out.append(f"      if (value_{number} !== last_{number}) changes_{number}++;")
        out.append(f"      if ($isunknown(value_{number})) unknown_{number}++;")
    out.append("      compared++;")
    out.append("    end")
    for number in range(len(kept)):
        out.append(f"    last_{number} = value_{number};")
    out.append("    sampled = 1'b1;")
    out.append("  end")
    out.append("")

    out.append("  final begin")
    out.append("    string path;")
    out.append("    string test;")
    out.append("    int file;")
    out.append('    if (!$value$plusargs("test=%s", test)) test = "workload";')
    out.append('    if (!$value$plusargs("changes=%s", path)) begin')
    out.append('      $display("clock gating changes: FAIL, no file given (+changes)");')
    out.append("    end else begin")
    out.append('      file = $fopen(path, "w");')
    out.append('      $fwrite(file, "run test=%0s\\n", test);')
    out.append('      $fwrite(file, "cycles %0d\\n", compared);')
    for number, (name, group) in enumerate(kept):
        out.append(f'      $fwrite(file, "group {name} {len(group["bits"])} %0d %0d\\n", '
                   f'changes_{number}, unknown_{number});')
    out.append("      $fclose(file);")
    out.append(f'      $display("clock gating changes: {len(kept)} groups over %0d cycles, written to %0s", '
               "compared, path);")
    out.append("    end")
    out.append("  end")
    out.append("")
    out.append("endmodule")
    out.append("")
    out.append(f"bind {BENCH_TOP} {MONITOR} u_{MONITOR} (.clk(clk));")
    out.append("")
    with open(path, "w") as stream:
        stream.write("\n".join(out))
    return len(kept)


def read_changes(path, groups):
    free = free_groups(groups)
    run = None
    cycles = None
    counts = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "run" and len(words) == 2:
                run = words[1]
            elif words[0] == "cycles" and len(words) == 2 and words[1].isdigit():
                cycles = int(words[1])
            elif words[0] == "group" and len(words) == 5 and all(word.isdigit() for word in words[2:]):
                name, width, count, unknown = words[1], int(words[2]), int(words[3]), int(words[4])
                if name in counts:
                    raise InputError(f"{path}:{number} counts {name} a second time")
                if name not in free:
                    raise InputError(f"{path}:{number} counts {name}, which is not a free-running group of the netlist")
                if width != len(free[name]["bits"]):
                    raise InputError(f"{path}:{number} counts {width} bits of {name}, the netlist has "
                                     f"{len(free[name]['bits'])}")
                counts[name] = (count, unknown)
            else:
                raise InputError(f"{path}:{number} is not a run, cycles or group line: {line.strip()[:80]}")
    if run is None or not cycles:
        raise InputError(f"{path} names no run or no cycles")
    for name, (count, unknown) in counts.items():
        if max(count, unknown) > cycles:
            raise InputError(f"{path} counts more changes or unknown cycles of {name} than its {cycles} cycles")
        if unknown == cycles:
            raise InputError(f"{path}: {name} is unknown in every cycle, so its bits do not match the RTL")
    missing = [name for name in free if name not in counts]
    if missing:
        raise InputError(f"{path} has no count for the free-running group{'s' if len(missing) > 1 else ''} "
                         + ", ".join(missing))
    return Changes(run, cycles, counts)


# ----------------------------------------------------------------------------
# Groups file
# ----------------------------------------------------------------------------

def read_groups_file(path):
    with open(path) as stream:
        data = yaml.safe_load(stream)
    if not isinstance(data, dict) or "gates" not in data or "groups" not in data:
        raise InputError(f"{path} needs the sections gates and groups")
    for name, entry in data["groups"].items():
        if not isinstance(entry, dict):
            raise InputError(f"{path}: entry {name} is not a mapping")
        unknown = set(entry) - {"enable", "reason", "valid", "note"}
        if unknown:
            raise InputError(f"{path}: entry {name} has unknown keys {sorted(unknown)}")
        if "reason" in entry and entry["reason"] not in REASONS:
            raise InputError(f"{path}: entry {name} has the unknown reason {entry['reason']}")
    return data["gates"], data["groups"]


# ----------------------------------------------------------------------------
# Table rows
# ----------------------------------------------------------------------------

def percent(value):
    return f"{100.0 * value:.1f}"


class Lookup:
    def __init__(self, activity, allow_missing):
        self.activity = activity
        self.allow_missing = allow_missing
        self.missing = []

    def duty(self, pin):
        if pin in self.activity:
            return self.activity[pin][1]
        if not self.allow_missing:
            raise InputError(f"no activity for {pin}")
        self.missing.append(pin)
        return None


def describe_group(name, group, entry, gate_enables, lookup, instances, inferring):
    kinds = group["kinds"]
    width = len(group["bits"])
    own_enable = kinds.get("DFFE_PP", 0) > 0
    paths = group["paths"]
    gates = sorted({gate for path in paths for gate in path})
    axil = DIVIDER_GATE in gates
    gates = [gate for gate in gates if gate != DIVIDER_GATE]
    inferred = [gate for gate in gates if INFERRED_GATE.search(gate)]
    wrappers = [gate for gate in gates if gate not in inferred]
    gated_bits = sum(count for path, count in paths.items() if path)
    if gated_bits not in (0, width):
        raise InputError(f"{name} has {gated_bits} of {width} bits behind a gate")
    if len({len([g for g in path if g != DIVIDER_GATE]) for path in paths}) > 1:
        raise InputError(f"{name} has bits behind different numbers of gates")

    if own_enable and "enable" not in entry:
        raise InputError(f"{name} has an enable in the netlist but none in the groups file")

    row = {
        "unit": name.split("/", 1)[0],
        "register": name.split("/", 1)[1],
        "width": width,
        "clock": "clk_axil" if axil else "clk",
        "mux": own_enable and not inferred,
        "category": None,
    }

    shares = []
    for gate in gates + ([DIVIDER_GATE] if axil and not gates else []):
        shares.append(lookup.duty(pin_name(gate, "ENA")))
    if gates or axil:
        row["gate"] = ", ".join(
            [f"``{gate_label(gate)}``" for gate in wrappers]
            + [f"``{gate}`` (synthesis)" for gate in inferred]
            + ([] if gates else [f"``{gate_label(DIVIDER_GATE)}``"]))
        row["share"] = "/".join("missing" if share is None else percent(share)
                                for share in dict.fromkeys(shares))
    else:
        row["gate"] = "free-running"
        row["share"] = "every cycle"

    if inferred:
        row["category"] = "inferred"
        row["text"] = entry["enable"]
        if "reason" in entry:
            raise InputError(f"{name} is gated by synthesis but its entry gives the reason {entry['reason']}")
        return row

    if wrappers or axil:
        row["category"] = "axil" if axil else "wrapper"
        parts = []
        for gate in wrappers or [DIVIDER_GATE]:
            label = gate_label(gate)
            if label not in gate_enables:
                raise InputError(f"gate {label} has no enable in the groups file")
            parts.append(gate_enables[label])
        text = "gate enable " + "; ".join(parts)
        if own_enable:
            text += f", with the register's own enable {entry['enable']} as a multiplexer"
        row["text"] = text
        return row

    row["category"] = "free"
    reason = entry.get("reason")
    if own_enable:
        if reason in ("small", "late", "busy") and inferring:
            text = f"{REASONS[reason]} ({entry['enable']})"
        elif not inferring:
            text = f"{MUX_REASON} ({entry['enable']})"
        elif reason is None:
            raise InputError(f"{name} keeps its enable without a gate and its entry gives no reason")
        else:
            raise InputError(f"{name} has an enable in the netlist, so the reason {reason} does not apply")
        row["mux"] = True
    else:
        if reason is None:
            raise InputError(f"{name} is free-running without an enable and its entry gives no reason")
        if reason in ("small", "late", "busy"):
            raise InputError(f"{name} has no enable in the netlist, so the reason {reason} does not apply")
        text = REASONS[reason]
    if "valid" in entry:
        valid = entry["valid"]
        flops = [bit for bit, (cell, pins) in instances.items()
                 if REGISTER_NAME.match(bit) and REGISTER_NAME.match(bit).group("group") == valid
                 and FLOP_CELL.match(cell)]
        if len(flops) != 1:
            raise InputError(f"{name} names the valid register {valid}, which is not one flip-flop")
        duty = lookup.duty(pin_name(flops[0], "QN"))
        shown = "missing" if duty is None else percent(1.0 - duty) + "%"
        text += f", ``{valid.split('/', 1)[1]}`` high in {shown} of cycles"
    if "note" in entry:
        text += ", " + entry["note"]
    row["text"] = text
    return row


# ----------------------------------------------------------------------------
# reStructuredText
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_table(path, rows, gate_rows, args, missing, sram_rows, changes):
    out = [f".. Generated by scripts/clock_gating_table.py from {args.run_name}. Do not edit.", ""]
    if missing:
        out += [f".. Development copy: {missing} activity values are missing.", ""]

    units = OrderedDict()
    for row in rows:
        unit = units.setdefault(row["unit"], Counter())
        unit["total"] += row["width"]
        unit[row["category"]] += row["width"]
        if row["category"] == "free" and row["mux"]:
            unit["free_mux"] += row["width"]
    total = Counter()
    for counts in units.values():
        total.update(counts)
    unknown_group, (_, unknown) = max(changes.counts.items(), key=lambda item: item[1][1])

    out.append(
        f"The netlist holds {total['total']:,} flip-flops in {len(rows)} register groups. "
        f"{total['wrapper']:,} are clocked behind the RTL's own gates, "
        f"{total['inferred']:,} behind gates that synthesis inferred, "
        f"{total['axil']:,} on ``clk_axil`` behind the divider's gate, and "
        f"{total['free']:,} run free on ``clk``, {total['free_mux']:,} of them with an enable "
        f"as a multiplexer feedback. Shares are of the cycles of ``clk`` in the "
        f"workload of {args.run_name}, as the duty of the gate's enable pin. "
        f"The value changes of the free-running groups were counted on the RTL in the simulator, "
        f"in the testbench's run ``+{changes.run}``, which is the workload that gives the sign-off's "
        f"power. Every one of its {changes.cycles:,} ``clk`` cycles is counted, because the sign-off's "
        f"power figure has no window either. Registers without a reset start unknown in the "
        f"simulator, so a group that is still partly unknown can show fewer changes than the "
        f"hardware. That applies to at most {unknown:,} cycles of any group (``{unknown_group}``). "
        "The flip-flops of each unit are counted in the following table.")
    out.append("")
    summary = []
    for unit, counts in units.items():
        summary.append([f"``{unit}``", f"{counts['total']:,}", f"{counts['wrapper']:,}",
                        f"{counts['inferred']:,}", f"{counts['axil']:,}", f"{counts['free']:,}",
                        f"{counts['free_mux']:,}"])
    summary.append(["Total", f"{total['total']:,}", f"{total['wrapper']:,}", f"{total['inferred']:,}",
                    f"{total['axil']:,}", f"{total['free']:,}", f"{total['free_mux']:,}"])
    out += table(["Unit", "Flip-flops", "RTL gate", "Synthesis gate", "clk_axil",
                  "Free-running", "Free, with enable"], summary)
    out.append("")

    out.append("The clock gates and the share of cycles in which each is open are listed in the "
               "following table.")
    out.append("")
    out += table(["Gate", "Made by", "Flip-flops", "Open (%)", "Enable"], gate_rows)
    out.append("")

    out.append("Each SRAM draws clock power on every edge of its clock pin. The gate in front "
               "of each SRAM and the share of cycles in which it is open are given in the "
               "following table.")
    out.append("")
    out += table(["SRAM", "Cell", "Gate", "Open (%)", "Enable"], sram_rows)
    out.append("")

    out.append("Every register group is listed in the following table. A group behind a gate "
               "loads in the share of cycles given, and a register that keeps its own enable "
               "behind an RTL gate loads in fewer. A free-running group is given its reason, and "
               "the share of cycles in which any of its bits differs from its value in the cycle "
               "before.")
    out.append("")
    body = []
    for row in rows:
        body.append([f"``{row['unit']}``", f"``{row['register']}``", str(row["width"]),
                     f"``{row['clock']}``", row["gate"], row["share"], row["changes"], row["text"]])
    out += table(["Unit", "Register", "Bits", "Clock", "Gate", "Loads (%)", "Changes (%)",
                  "Enable or reason"], body)
    out.append("")

    with open(path, "w") as stream:
        stream.write("\n".join(out))
    return total


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Register groups, clock gates and load shares")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity")
    parser.add_argument("--groups")
    parser.add_argument("--changes", help="value changes of the free-running groups, from the monitor")
    parser.add_argument("--run-name", help="for example 'sign-off run 010'")
    parser.add_argument("--output")
    parser.add_argument("--allow-missing-activity", action="store_true",
                        help="development only: report missing activity instead of failing")
    parser.add_argument("--write-monitor", metavar="FILE",
                        help="write the testbench monitor of the free-running groups and stop")
    parser.add_argument("--leave-out", action="append", default=[], metavar="GROUP",
                        help="a group that the monitor does not count, to see the table fail")
    args = parser.parse_args()

    if args.write_monitor:
        try:
            instances, drivers = read_netlist(args.netlist)
            count = write_monitor(args.write_monitor, register_groups(instances, drivers), args.leave_out)
        except (InputError, OSError) as error:
            print(f"clock gating monitor: FAIL, {error}")
            sys.exit(1)
        print(f"clock gating monitor: {count} free-running groups, "
              f"{len(args.leave_out)} left out, written to {args.write_monitor}")
        return
    for option in ("activity", "groups", "changes", "run_name", "output"):
        if getattr(args, option) is None:
            parser.error(f"--{option.replace('_', '-')} is needed for the table")

    try:
        instances, drivers = read_netlist(args.netlist)
        groups = register_groups(instances, drivers)
        activity = read_activity(args.activity)
        gate_enables, entries = read_groups_file(args.groups)
        changes = read_changes(args.changes, groups)
    except (InputError, OSError, yaml.YAMLError) as error:
        fail(str(error))

    problems = []
    for name in groups:
        if name not in entries:
            problems.append(f"netlist group {name} has no entry in {args.groups}")
    for name in entries:
        if name not in groups:
            problems.append(f"entry {name} in {args.groups} matches no register group of the netlist")
    wrappers = {gate_label(name) for name, (cell, pins) in instances.items()
                if GATE_CELL.match(cell) and not INFERRED_GATE.search(name)}
    for gate in sorted(wrappers - set(gate_enables)):
        problems.append(f"RTL gate {gate} has no enable in {args.groups}")
    for gate in sorted(set(gate_enables) - wrappers):
        problems.append(f"gate {gate} in {args.groups} is not in the netlist")
    if problems:
        for problem in problems:
            print(f"clock gating table: {problem}")
        fail(f"{len(problems)} mismatches between the netlist and the groups file")

    # Without inferred gates the small and late reasons of the gated
    # synthesis do not apply, and every enable stays a multiplexer.
    inferring = any(INFERRED_GATE.search(name) for name, (cell, pins) in instances.items()
                    if GATE_CELL.match(cell))
    lookup = Lookup(activity, args.allow_missing_activity)
    rows = []
    try:
        for name, group in sorted(groups.items()):
            row = describe_group(name, group, entries[name], gate_enables, lookup, instances, inferring)
            free = row["category"] == "free"
            row["changes"] = percent(changes.counts[name][0] / changes.cycles) if free else ""
            rows.append(row)

        gate_bits = Counter()
        for group in groups.values():
            for path, count in group["paths"].items():
                if path:
                    gate_bits[path[0]] += count
        # An inferred gate takes the enable of the groups behind it
        inferred_enables = defaultdict(list)
        for name, group in groups.items():
            for path in group["paths"]:
                if path and INFERRED_GATE.search(path[0]):
                    inferred_enables[path[0]].append(entries[name]["enable"])
        gate_rows = []
        for gate in sorted(gate_bits):
            duty = lookup.duty(pin_name(gate, "ENA"))
            if INFERRED_GATE.search(gate):
                made = "synthesis"
                named = {}
                for text in inferred_enables[gate]:
                    key = text.split(" = ")[0]
                    named[key] = max(named.get(key, ""), text, key=len)
                enable = " or ".join(named.values())
            else:
                made = "RTL"
                enable = gate_enables[gate_label(gate)]
            gate_rows.append([f"``{gate_label(gate)}``", made, f"{gate_bits[gate]:,}",
                              "missing" if duty is None else percent(duty), enable])

        # SRAMs, with the gate in front of each clock pin
        sram_rows = []
        for name, (cell, pins) in sorted(instances.items()):
            if not SRAM_CELL.match(cell):
                continue
            root, gates = clock_path(pins["clk"], instances, drivers)
            if root != "clk":
                raise InputError(f"SRAM {name} is clocked from {root}, not from clk")
            if gates:
                duty = lookup.duty(pin_name(gates[0], "ENA"))
                sram_rows.append([f"``{name}``", cell, f"``{gate_label(gates[0])}``",
                                  "missing" if duty is None else percent(duty),
                                  gate_enables[gate_label(gates[0])]])
            else:
                sram_rows.append([f"``{name}``", cell, "free-running", "every cycle", ""])
    except (InputError, KeyError) as error:
        fail(str(error))

    total = write_table(args.output, rows, gate_rows, args, len(set(lookup.missing)), sram_rows, changes)
    for pin in dict.fromkeys(lookup.missing):
        print(f"clock gating table: no activity for {pin}")
    gated = total["wrapper"] + total["inferred"] + total["axil"]
    verdict = "DEVELOPMENT ONLY" if args.allow_missing_activity else "PASS"
    print(f"clock gating table: {verdict}, {len(rows)} groups, {total['total']} flip-flops, "
          f"{gated} gated, {total['free']} free-running ({total['free_mux']} with an enable), "
          f"{len(gate_rows)} gates, {len(set(lookup.missing))} activity values missing, "
          f"changes of {len(changes.counts)} free-running groups over {changes.cycles} cycles, "
          f"written to {args.output}")


if __name__ == "__main__":
    main()
