#!/usr/bin/env python3
# ============================================================================
# port_arcs.py                        Model port arcs against the database
# ============================================================================

import argparse
import bisect
import re
import sys

TOLERANCE = 5.0

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

# Groups by direction, as in the interface document and the constraints.
# Every port must fall in exactly one.
GROUPS = [
    ("pixel input",     "input",  ["s_axis_pix_tdata[*]", "s_axis_pix_tvalid", "s_axis_pix_tlast",
                                   "s_axis_pix_tuser"]),
    ("pixel ready",     "output", ["s_axis_pix_tready"]),
    ("stream ready",    "input",  ["m_axis_rec_tready", "m_axis_qp_tready"]),
    ("stream outputs",  "output", ["m_axis_rec_t*", "m_axis_qp_t*"]),
    ("register input",  "input",  ["s_axil_*"]),
    ("register output", "output", ["s_axil_*", "irq"]),
    ("forwarded clock", "clock",  ["s_axil_aclk"]),
    ("resets",          "input",  ["rst_n", "axil_rst_n"]),
    ("scan input",      "input",  ["scan_in[*]", "scan_en"]),
    ("scan output",     "output", ["scan_out[*]"]),
]

CHECKS = {
    "ss": {"input": ["setup", "hold"], "output": ["late"], "clock": ["late"]},
    "ff": {"input": ["hold"], "output": ["early"], "clock": ["early"]},
}

CHECK_NAMES = {"setup": "setup", "hold": "hold", "late": "clock to output",
               "early": "clock to output, early"}

# scan_in and scan_en are false paths or held by case analysis in func, so
# neither the model nor the database may time them
UNTIMED_GROUPS = {"scan input"}

# scan_out is a false path in func. The models keep its arcs, since they
# leave out exceptions with -to, and the database is timed without them too.
GROUP_NOTES = {
    "scan output": "false path in func, timed on both sides without the exception",
    "resets":      "bounded by set_max_delay -ignore_clock_latency, no hold check",
}


def pattern_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:\\.|[^"\\])*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"Liberty: cannot read near {text[position:position + 40]!r}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token[1:-1] if token.startswith('"') else token)
    return tokens


def parse_liberty(path):
    tokens = tokenize(open(path).read())
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if tokens[index + 1] == ":":
            stack[-1].attributes[token] = tokens[index + 2]
            if tokens[index + 3] != ";":
                raise ValueError(f"Liberty: attribute {token} does not end in ';'")
            index += 4
            continue
        if tokens[index + 1] != "(":
            raise ValueError(f"Liberty: unexpected {token!r} {tokens[index + 1]!r}")
        close = tokens.index(")", index)
        args = [arg for arg in tokens[index + 2:close] if arg != ","]
        if tokens[close + 1] == "{":
            group = Group(token, args)
            stack[-1].children.append(group)
            stack.append(group)
            index = close + 2
        else:
            stack[-1].complex.setdefault(token, []).append(args)
            index = close + 2 if tokens[close + 1] == ";" else close + 1
    if len(stack) != 1:
        raise ValueError("Liberty: unbalanced braces")
    return root


def numbers(arg):
    return [float(value) for value in arg.split(",")]


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_right(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        self.variables = []
        self.axes = []
        for number in ("1", "2"):
            variable = template.attributes.get("variable_" + number) if template else None
            if variable is None:
                break
            source = group if "index_" + number in group.complex else template
            self.variables.append(variable)
            self.axes.append(numbers(source.complex["index_" + number][0][0]))
        self.values = [numbers(row) for row in group.complex["values"][0]]

    def lookup(self, conditions):
        missing = [variable for variable in self.variables if variable not in conditions]
        if missing:
            raise ValueError(f"no value for the table variable {missing[0]}")
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            low, high, share = interpolate(self.axes[0], conditions[self.variables[0]])
            return row[low] + share * (row[high] - row[low])
        low1, high1, share1 = interpolate(self.axes[0], conditions[self.variables[0]])
        low2, high2, share2 = interpolate(self.axes[1], conditions[self.variables[1]])

        def along(row):
            return self.values[row][low2] + share2 * (self.values[row][high2] - self.values[row][low2])
        return along(low1) + share1 * (along(high1) - along(low1))


class Model:
    def __init__(self, path):
        root = parse_liberty(path)
        libraries = root.find("library")
        if len(libraries) != 1:
            raise ValueError(f"{path}: expected one library")
        library = libraries[0]
        self.templates = {group.args[0]: group for group in library.find("lu_table_template")}
        cells = library.find("cell")
        if len(cells) != 1:
            raise ValueError(f"{path}: expected one cell")
        self.pins = {}
        pending = list(cells[0].children)
        while pending:
            group = pending.pop()
            if group.kind == "pin":
                self.pins[group.args[0]] = group
            elif group.kind in ("bus", "bundle"):
                pending.extend(group.children)
        self.early_marked = "Early times stand in the groups with an sdf_cond" in open(path).read(4096)

    def clock_pins(self):
        return [name for name, pin in self.pins.items() if pin.attributes.get("clock") == "true"
                and pin.attributes.get("direction") == "input"]

    def arcs(self, pin, timing_type, related):
        return [timing for timing in self.pins[pin].find("timing")
                if timing.attributes.get("timing_type") == timing_type
                and timing.attributes.get("related_pin") == related]

    def load(self, pin, transition, external):
        """The net load that a parent's timer gives the pin: the external
        load and the pin's own capacitance, which stands for the wire
        inside the block up to the pin."""
        attributes = self.pins[pin].attributes
        own = attributes.get(f"{transition}_capacitance", attributes.get("capacitance"))
        if own is None:
            raise ValueError(f"{pin}: no capacitance in the model")
        return external + float(own)

    def value(self, pin, timing_type, related, table_kind, early, conditions):
        arcs = self.arcs(pin, timing_type, related)
        if len(arcs) > 1:
            if not self.early_marked:
                raise ValueError(f"{pin}: two {timing_type} groups and no note on which is early")
            arcs = [arc for arc in arcs if ("sdf_cond" in arc.attributes) == early]
        if len(arcs) != 1:
            return None
        tables = arcs[0].find(table_kind)
        if len(tables) != 1:
            return None
        return Table(tables[0], self.templates).lookup(conditions)


# ----------------------------------------------------------------------------
# Database paths
# ----------------------------------------------------------------------------

HEADER_LINE = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): ")
SKIPPED_LINE = re.compile(r"^(\s*|-+|\s*Slew\s+Delay\s+Time\s+Description|No paths found\.)$")
NUMBER = re.compile(r"^-?\d+\.\d+$")
ARRIVAL_LINE = re.compile(r"^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$")
REGISTER_START = re.compile(r"\((?:rising|falling) edge-triggered flip-flop clocked by (\S+)\)$")


class Point:
    def __init__(self, line):
        tokens = line.split()
        count = 0
        while count < min(3, len(tokens)) and NUMBER.match(tokens[count]):
            count += 1
        if not count:
            raise ValueError(f"unread report line: {line!r}")
        values = [float(token) for token in tokens[:count]]
        self.time = values[-1]
        self.delay = values[-2] if count >= 2 else None
        self.slew = values[0] if count == 3 else None
        rest = tokens[count:]
        self.edge = rest[0] if rest and rest[0] in ("^", "v") else None
        self.text = " ".join(rest[1:] if self.edge else rest)


class Path:
    def __init__(self, lines):
        self.header = {}
        self.launch = []
        self.capture = []
        self.arrival = None
        self.required = None
        part = self.launch
        for line in lines:
            header = HEADER_LINE.match(line)
            if header:
                self.header[header.group(1)] = line[header.end():]
                continue
            if SKIPPED_LINE.match(line):
                continue
            point = Point(line)
            if point.text == "data arrival time":
                if self.arrival is None:
                    self.arrival = point.time
                    part = self.capture
                continue
            if point.text == "data required time":
                if self.required is None:
                    self.required = point.time
                    part = None
                continue
            if point.text.startswith("slack ("):
                continue
            if part is not None:
                part.append(point)
        if self.arrival is None:
            raise ValueError(f"path without an arrival: {self.header.get('Startpoint')}")

    def point(self, part, text):
        found = [point for point in part if point.text == text]
        return found[0] if found else None

    def clock_edge(self, part):
        for point in part:
            match = re.match(r"^clock (\S+) \((rise|fall) edge\)$", point.text)
            if match:
                return match.group(1), match.group(2), point.time
        return None


def read_paths(path):
    sections = {}
    arrivals = {}
    clock_pins = {}
    clocks = {}
    loads = {}
    ports = {}
    corner = None
    key = None
    ended = False
    current = None
    for line in open(path).read().split("\n"):
        if line.startswith("@"):
            words = line[1:].split()
            kind = words[0]
            key = None
            if kind == "corner":
                corner = words[1]
            elif kind == "pass":
                current = words[1]
            elif kind == "port":
                ports[words[1]] = words[2]
            elif kind == "load":
                loads[words[1]] = float(words[2])
            elif kind == "paths":
                key = (current, kind, words[1], words[2], words[3])
                sections[key] = []
            elif kind == "launch":
                key = (current, kind, words[1], words[2], words[3], words[4])
                sections[key] = []
            elif kind == "clock":
                clocks[words[1]] = words[2:]
            elif kind == "arrival":
                key = (current, "arrival", words[1])
                sections[key] = []
            elif kind == "clock_pin":
                clock_pins[words[1]] = words[2]
            elif kind == "end":
                ended = True
            else:
                raise ValueError(f"unread record: {line!r}")
            continue
        if key is not None:
            sections[key].append(line)
        elif line.strip():
            raise ValueError(f"line outside a record: {line!r}")
    if not ended:
        raise ValueError(f"{path} ends before its last record")

    if set(key[0] for key in sections) != {"derated", "underated"}:
        raise ValueError(f"{path} lacks the derated or the underated pass")
    paths = {}
    for key, lines in sections.items():
        if key[1] == "arrival":
            for line in lines:
                if not line.strip():
                    continue
                match = ARRIVAL_LINE.match(line.strip())
                if not match:
                    raise ValueError(f"unread arrival line: {line!r}")
                clock, edge, rise_early, rise_late, fall_early, fall_late = match.groups()
                times = (rise_early, rise_late) if edge == "^" else (fall_early, fall_late)
                arrivals[(key[0], key[2], clock, edge)] = tuple(float(time) for time in times)
            continue
        chunks = []
        for line in lines:
            if line.startswith("Startpoint: "):
                chunks.append([])
            if chunks:
                chunks[-1].append(line)
            elif line.strip() and not SKIPPED_LINE.match(line):
                raise ValueError(f"unread report line: {line!r}")
        paths[key] = [Path(chunk) for chunk in chunks]
    return corner, ports, loads, paths, arrivals, clock_pins, clocks


# ----------------------------------------------------------------------------
# Port timing from the paths
# ----------------------------------------------------------------------------

class Measure:
    """One check of one port and transition, as the database times it."""

    def __init__(self, value, clock_slew, port_slew, edge, detail=None, latency=None, launch=None):
        self.value = value
        self.clock_slew = clock_slew
        self.port_slew = port_slew
        self.edge = edge
        self.detail = detail
        self.latency = latency
        self.launch = launch


def input_measure(path, port, check, transition, clock_port, clock_pins, arrivals):
    start = path.point(path.launch, f"{port} (in)")
    if start is None:
        raise ValueError(f"{port}: path without its port line")
    if start.edge != ("^" if transition == "rise" else "v"):
        raise ValueError(f"{port}: a {transition} path starts {start.edge}")
    delay = path.arrival - start.time
    limit = path.point(path.capture, "max_delay") or path.point(path.capture, "min_delay")
    library = path.point(path.capture, "library setup time" if check == "setup" else "library hold time")
    if library is None:
        raise ValueError(f"{port}: {check} path without a library {check} time")
    margin = -library.delay if check == "setup" else library.delay

    # A path delay counts from the port alone. The latency of its register
    # is kept for the explanation of the difference.
    if limit is not None:
        endpoint = path.header["Endpoint"].split(" (")[0]
        pin = clock_pins.get(endpoint + "/D") or next(
            (clock for data, clock in clock_pins.items() if data.startswith(endpoint + "/")), None)
        latency = None
        for (run, arrival_pin, clock, edge), (early, late) in arrivals.items():
            if run == "derated" and arrival_pin == pin and edge == "^":
                latency = early if check == "setup" else late
        if latency is None:
            raise ValueError(f"{port}: no clock latency reported at {endpoint}")
        value = delay + margin if check == "setup" else margin - delay
        return Measure(value, 0.0, start.slew, "rise", "path delay", latency)

    clock = path.clock_edge(path.capture)
    source = path.point(path.capture, f"{clock_port} (in)")
    tree = [point for point in path.capture if point.edge]
    if clock is None or source is None or not tree:
        raise ValueError(f"{port}: {check} path without an expanded capture clock")
    latency = tree[-1].time - source.time
    value = delay + margin - latency if check == "setup" else latency + margin - delay
    return Measure(value, source.slew, start.slew, clock[1])


def output_measure(path, port, transition, clock_port):
    end = path.point(path.launch, f"{port} (out)")
    if end is None:
        raise ValueError(f"{port}: path without its port line")
    if end.edge != ("^" if transition == "rise" else "v"):
        raise ValueError(f"{port}: a {transition} path ends {end.edge}")
    clock = path.clock_edge(path.launch)
    source = path.point(path.launch, f"{clock_port} (in)")
    if clock is None or source is None:
        raise ValueError(f"{port}: path without an expanded launch clock")
    return Measure(end.time - source.time, source.slew, None, clock[1], launch=clock[0])


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def explain_resets(row):
    """The model times the reset ports as data to clk, so its setup counts
    the clock latency of the synchronizer's first flop. The block bounds the
    same wire by set_max_delay -ignore_clock_latency, without that latency."""
    if row.measure.detail != "path delay" or row.check != "setup":
        return None
    residual = row.model + row.measure.latency - row.measure.value
    return residual, f"model counts {row.measure.latency:.1f} ps of synchronizer clock latency"


def explain_derate(row):
    """The model's delay arcs leave out the variation derates, which the
    parent applies to the macro's arcs as to any cell. Its check arcs hold
    the derated paths, to which the parent's derates do not apply. Shown
    against the same paths timed without derates."""
    if row.check not in ("late", "early") or row.underated is None:
        return None
    residual = row.model - row.underated.value
    return residual, "model delay written without derates, against the underated database"


# One path read from two reports, which agree to their last digit
SAME_PATH = 0.01
LAUNCH_REASON = "model keeps the {clock} launch only, against its underated paths"


def explain_launch(row):
    """The model writer keeps only the output arcs launched by the clock of
    the clock port. The handshake outputs and irq are also reached from
    clk_axil registers, whose paths can lie beyond the clk-launched ones.
    The model arc must then match the clk-launched path alone, and the worst
    path must be the clk_axil-launched one."""
    derated = explain_derate(row)
    if derated is None or abs(derated[0]) <= TOLERANCE or not row.launches:
        return derated
    own = row.launches.get(row.model_clock)
    other = row.other_launch()
    if own is None or other is None:
        return derated
    if row.underated.launch == own.launch or abs(row.underated.value - other.value) > SAME_PATH:
        return derated
    return row.model - own.value, LAUNCH_REASON.format(clock=own.launch)


EXPLANATIONS = {
    "resets":          explain_resets,
    "pixel ready":     explain_derate,
    "stream outputs":  explain_derate,
    "register output": explain_launch,
    "forwarded clock": explain_derate,
    "scan output":     explain_derate,
}


class Row:
    def __init__(self, group, check, port, transition, measure, model, underated=None, launches=None,
                 model_clock=None):
        self.group = group
        self.check = check
        self.port = port
        self.transition = transition
        self.measure = measure
        self.model = model
        self.underated = underated
        self.launches = launches or {}
        self.model_clock = model_clock
        self.difference = None if model is None or measure is None else model - measure.value
        self.note = ""
        self.failed = False
        self.explained = None

    def judge(self):
        if self.model is None and self.measure is None:
            return
        if self.model is None or self.measure is None:
            self.failed = True
            self.note = "no model arc" if self.model is None else "no database path"
            return
        if abs(self.difference) <= TOLERANCE:
            return
        explain = EXPLANATIONS.get(self.group)
        self.explained = explain(self) if explain else None
        if self.explained is None:
            self.failed = True
            self.note = f"{self.difference:+.1f} ps, unexplained"
            return
        residual, reason = self.explained
        self.failed = abs(residual) > TOLERANCE
        if not self.failed:
            return
        self.note = f"{self.difference:+.1f} ps, {reason}, {residual:+.1f} ps left"
        if self.launches:
            self.note += "; underated by launch clock: " + ", ".join(
                f"{clock} {measure.value:.1f}" for clock, measure in sorted(self.launches.items()))

    def other_launch(self):
        return choose([measure for clock, measure in self.launches.items() if clock != self.model_clock],
                      self.check)

    def optimism(self):
        """How far the worst path of another launching clock lies beyond
        the model arc, late at the late check and early at the early one"""
        other = self.other_launch()
        if other is None or self.model is None:
            return None
        return other.value - self.model if self.check == "late" else self.model - other.value


def worst(rows, check):
    measured = [row for row in rows if row.measure is not None]
    if not measured:
        return None
    if check == "early":
        return min(measured, key=lambda row: row.measure.value)
    return max(measured, key=lambda row: row.measure.value)


def compare(model, corner, ports, loads, paths, arrivals, clock_pins, clocks):
    clock_ports = model.clock_pins()
    if len(clock_ports) != 1:
        raise ValueError(f"model has clock pins {clock_ports}, expected one")
    clock_port = clock_ports[0]
    model_clocks = [name for name, sources in clocks.items() if sources == [clock_port]]
    if len(model_clocks) != 1:
        raise ValueError(f"clocks defined at {clock_port} in the database run: {model_clocks}")

    members = {}
    for name, direction in ports.items():
        found = [group for group, group_direction, patterns in GROUPS
                 if group_direction == direction
                 and any(pattern_regex(pattern).match(name) for pattern in patterns)]
        if len(found) != 1:
            raise ValueError(f"port {name} ({direction}) is in {len(found)} groups")
        members.setdefault(found[0], []).append(name)
    unmatched = set(ports) ^ (set(model.pins) - {clock_port})
    if unmatched:
        raise ValueError(f"ports of the database and pins of the model differ: {sorted(unmatched)[:5]}")
    for group, direction, _ in GROUPS:
        if group not in members:
            raise ValueError(f"group {group} has no port in the database")

    # The models are written with the clock port undriven, which the
    # database run must repeat: every clock edge at the pin, with no slew
    clock_slews = set()
    for key, found in paths.items():
        for path in found:
            for part in (path.launch, path.capture):
                edge = path.clock_edge(part)
                source = path.point(part, f"{clock_port} (in)")
                if edge and source:
                    if abs(source.time - edge[2]) > 1e-6:
                        raise ValueError(f"{clock_port} is driven in the database run ({source.time} at "
                                         f"the edge of {edge[2]})")
                    clock_slews.add(source.slew)
    if clock_slews != {0.0}:
        raise ValueError(f"clock slews at {clock_port} in the database run: {sorted(clock_slews)}")

    rows = []
    for group, direction, _ in GROUPS:
        for check in CHECKS[corner][direction]:
            group_rows = []
            for name in sorted(members[group]):
                if direction == "clock":
                    group_rows.extend(clock_rows(model, group, check, name, clock_port, loads, arrivals))
                    continue
                for transition in ("rise", "fall"):
                    group_rows.append(port_row(model, group, direction, check, name, transition, clock_port,
                                               loads, paths, arrivals, clock_pins, model_clocks[0]))
            for row in group_rows:
                row.judge()
            rows.append((group, check, group_rows))
    return rows


def choose(measures, check):
    if not measures:
        return None
    pick = min if check == "early" else max
    return pick(measures, key=lambda item: item.value)


def output_measures(run, check, name, transition, clock_port, paths):
    return [output_measure(path, name, transition, clock_port)
            for path in paths[(run, "paths", name, check, transition)]]


def launch_measures(check, name, transition, clock_port, paths):
    """The worst underated path of each clock whose registers reach the
    output, where there is more than one"""
    found = {}
    clocks = sorted({key[5] for key in paths if key[:3] == ("underated", "launch", name)})
    for clock in clocks:
        key = ("underated", "launch", name, check, transition, clock)
        if key not in paths:
            raise ValueError(f"{name}: no {check} {transition} report of the {clock} launch")
        measures = []
        for path in paths[key]:
            start = REGISTER_START.search(path.header.get("Startpoint", ""))
            measure = output_measure(path, name, transition, clock_port)
            if start is None or start.group(1) != clock or measure.launch != clock:
                raise ValueError(f"{name}: the {clock} launch report holds a path from "
                                 f"{path.header.get('Startpoint')}")
            measures.append(measure)
        if not measures:
            raise ValueError(f"{name}: no {check} {transition} path launched by {clock}")
        found[clock] = choose(measures, check)
    if len(found) == 1:
        raise ValueError(f"{name}: launch reports of one clock only, {clocks[0]}")
    return found


def port_row(model, group, direction, check, name, transition, clock_port, loads, paths, arrivals, clock_pins,
             model_clock):
    underated = None
    launches = None
    if direction == "input":
        measures = [input_measure(path, name, check, transition, clock_port, clock_pins, arrivals)
                    for path in paths[("derated", "paths", name, check, transition)]]
    else:
        measures = output_measures("derated", check, name, transition, clock_port, paths)
        underated = choose(output_measures("underated", check, name, transition, clock_port, paths), check)
        launches = launch_measures(check, name, transition, clock_port, paths)
    measure = choose(measures, check)

    clock_slew = 0.0 if measure is None else measure.clock_slew
    rising = measure is None or measure.edge == "rise"
    if direction == "input":
        conditions = {"related_pin_transition": clock_slew,
                      "constrained_pin_transition": measure.port_slew if measure else 0.0}
        value = model.value(name, f"{check}_{'rising' if rising else 'falling'}", clock_port,
                            f"{transition}_constraint", False, conditions)
    else:
        conditions = {"input_net_transition": clock_slew,
                      "total_output_net_capacitance": model.load(name, transition, loads[name])}
        value = model.value(name, "rising_edge" if rising else "falling_edge", clock_port,
                            f"cell_{transition}", check == "early", conditions)
    return Row(group, check, name, transition, measure, value, underated, launches, model_clock)


def clock_rows(model, group, check, name, clock_port, loads, arrivals):
    # Rising edges only: the falling edge of the forwarded clock is used by
    # no register on either side
    measures = {}
    for run in ("derated", "underated"):
        times = arrivals.get((run, name, name, "^"))
        if times is not None:
            measures[run] = Measure(times[0] if check == "early" else times[1], 0.0, None, "rise")
    conditions = {"input_net_transition": 0.0, "total_output_net_capacitance": model.load(name, "rise", loads[name])}
    value = model.value(name, "combinational", clock_port, "cell_rise", check == "early", conditions)
    return [Row(group, check, name, "rise", measures.get("derated"), value, measures.get("underated"))]


# Explanations of one kind differ only in their figures
NUMBER_IN_TEXT = re.compile(r"[-+]?\d+(\.\d+)?")


def value_text(value):
    return "-" if value is None else f"{value:.1f}"


def print_table(corner, rows):
    columns = ("Group", "Check", "Port taken", "Model", "Database", "Difference", "Ports", "Largest")
    lines = []
    notes = []
    failed = 0
    for group, check, group_rows in rows:
        taken = worst(group_rows, check)
        timed = [row for row in group_rows if row.model is not None or row.measure is not None]
        compared = [row for row in group_rows if row.difference is not None]
        largest = max(compared, key=lambda row: abs(row.difference)) if compared else None
        if taken is None and compared:
            taken = compared[0]
        port = f"{taken.port} {taken.transition}" if taken else "none timed"
        lines.append((group, CHECK_NAMES[check], port,
                      value_text(taken.model if taken else None),
                      value_text(taken.measure.value if taken and taken.measure else None),
                      value_text(taken.difference if taken else None),
                      f"{len({row.port for row in timed})}/{len({row.port for row in group_rows})}",
                      value_text(largest.difference if largest else None)))
        if group in UNTIMED_GROUPS and timed:
            notes.append(f"{group}, {CHECK_NAMES[check]}: {len(timed)} timed, none expected in func")
            failed += len(timed)
        for row in group_rows:
            if row.note:
                notes.append(f"{group}, {CHECK_NAMES[check]}, {row.port} {row.transition}: {row.note}")
            failed += row.failed
        explained = [row for row in group_rows if row.explained and not row.failed]
        kinds = {}
        for row in explained:
            kinds.setdefault(NUMBER_IN_TEXT.sub("", row.explained[1]), []).append(row)
        for same in kinds.values():
            left = max((row.explained[0] for row in same), key=abs)
            notes.append(f"{group}, {CHECK_NAMES[check]}: {len(same)} arcs explained, "
                         f"{same[0].explained[1]}, at most {left:+.1f} ps left")

    widths = [max(len(str(line[index])) for line in lines + [columns]) for index in range(len(columns))]
    print(f"port arcs at {corner.upper()}, model against database, in ps (tolerance {TOLERANCE:.0f} ps)")
    for index, line in enumerate([columns] + lines):
        print("  ".join(str(cell).ljust(width) if position < 3 else str(cell).rjust(width)
                        for position, (cell, width) in enumerate(zip(line, widths))))
        if index == 0:
            print("  ".join("-" * width for width in widths))
    for group, note in GROUP_NOTES.items():
        print(f"  {group}: {note}")
    for note in sorted(set(notes)):
        print(f"  {note}")
    return failed


def print_launches(corner, rows):
    split = [row for _, _, group_rows in rows for row in group_rows if row.launches and row.model is not None]
    if not split:
        return None
    clocks = sorted({clock for row in split for clock in row.launches},
                    key=lambda clock: (clock != split[0].model_clock, clock))
    columns = ("Port", "Check", "Model", *(f"{clock} launch" for clock in clocks), "Optimism", "Model matches")
    lines = []
    for row in split:
        if row.failed:
            matched = "FAIL"
        elif row.explained and row.explained[1] == LAUNCH_REASON.format(clock=row.model_clock):
            matched = f"{row.model_clock} launch"
        else:
            matched = "worst path"
        launches = [value_text(row.launches[clock].value if clock in row.launches else None) for clock in clocks]
        lines.append((f"{row.port} {row.transition}", CHECK_NAMES[row.check], value_text(row.model), *launches,
                      value_text(row.optimism()), matched))

    widths = [max(len(str(line[index])) for line in lines + [columns]) for index in range(len(columns))]
    print(f"outputs launched by more than one clock at {corner.upper()}, model against the database "
          f"without derates, in ps")
    for index, line in enumerate([columns] + lines):
        print("  ".join(str(cell).ljust(width) if position in (0, 1, len(columns) - 1) else str(cell).rjust(width)
                        for position, (cell, width) in enumerate(zip(line, widths))))
        if index == 0:
            print("  ".join("-" * width for width in widths))
    return max(split, key=lambda row: row.optimism())


def check_corner(liberty, paths_file, corner):
    try:
        model = Model(liberty)
        found_corner, ports, loads, paths, arrivals, clock_pins, clocks = read_paths(paths_file)
        if found_corner != corner:
            raise ValueError(f"{paths_file} holds the {found_corner} corner, not {corner}")
        rows = compare(model, corner, ports, loads, paths, arrivals, clock_pins, clocks)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"port arcs: {corner.upper()} FAIL, {type(error).__name__}: {error}")
        return True, None

    failed = print_table(corner, rows)
    largest = print_launches(corner, rows)
    print(f"port arcs: {corner.upper()} {'FAIL' if failed else 'PASS'}, "
          f"{failed} port arcs off by more than {TOLERANCE:.0f} ps without an explanation")
    return bool(failed), largest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--paths", required=True, action="append")
    parser.add_argument("--corner", required=True, action="append", choices=sorted(CHECKS))
    options = parser.parse_args()
    if not len(options.liberty) == len(options.paths) == len(options.corner):
        parser.error("--liberty, --paths and --corner are given once for each corner")

    # The largest optimism of every corner goes on one line, for the
    # integration notes
    failed = 0
    summary = []
    others = set()
    for liberty, paths_file, corner in zip(options.liberty, options.paths, options.corner):
        corner_failed, largest = check_corner(liberty, paths_file, corner)
        failed += corner_failed
        if corner_failed:
            summary.append(f"{corner.upper()} not given (failed)")
        elif largest is None:
            summary.append(f"none at {corner.upper()}")
        else:
            others.add(largest.other_launch().launch)
            summary.append(f"{largest.optimism():.1f} ps {largest.check} at {corner.upper()} "
                           f"({largest.port} {largest.transition})")
    source = f", from the {' and '.join(sorted(others))} launch" if others else ""
    print(f"port arcs: optimism of the model arcs without derates, {' and '.join(summary)}{source}")
    return failed


if __name__ == "__main__":
    sys.exit(main())
