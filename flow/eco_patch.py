#!/usr/bin/env python3
# ============================================================================
# eco_patch.py                        Functional patch between two netlists
# ============================================================================

import argparse
import gzip
import json
import re
import sys
from collections import defaultdict

import numpy as np
from pysat.solvers import Solver

WORDS = 1024
SEED = 20261221
DIVIDER_GATE = "u_clock_divider/u_gate/u_cell"
COPY_SUFFIX = re.compile(r"_clone\d+$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class PatchError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "functions": {}, "outputs": []})
                    pin = None
                    continue
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if match and cell is not None:
                    pin = match.group(2)
                    continue
                match = re.match(r"direction\s*:\s*\"?(\w+)", line)
                if match and pin is not None:
                    target = "inputs" if match.group(1) == "input" else "outputs"
                    if pin not in cell[target]:
                        cell[target].append(pin)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None:
                    cell["functions"][pin] = match.group(1)
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "ONES", re.sub(r"\b0\b", "ZEROS", expression))
    return compile(expression, text, "eval")


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

STATEMENT_START = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(.+?);")
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*(\[\d+\])?|1'b[01]")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_connections(body):
    """Pin connections of one instance, each as a list of net names, LSB last."""
    pins = {}
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            break
        match = re.match(r"\.(\w+)\s*\(", body[start:])
        if not match:
            position = start + 1
            continue
        pin = match.group(1)
        cursor = start + match.end()
        depth = 1
        text_start = cursor
        while depth:
            character = body[cursor]
            if character == "\\":
                while not body[cursor].isspace():
                    cursor += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            cursor += 1
        text = body[text_start:cursor - 1].strip()
        if text.startswith("{"):
            text = text[1:-1]
        pins[pin] = [plain(name.group(0)) for name in NAME.finditer(text)] if text else []
        position = cursor
    return pins


class Netlist:
    def __init__(self, path, liberty):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        with open(path) as stream:
            text = stream.read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        statements = re.split(r";\s*\n", body)
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            match = PORT_DECLARATION.match(statement + ";")
            if match:
                names = [plain(name) for name in match.group(5).split(",")]
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    (self.inputs if match.group(1) == "input" else self.outputs).extend(bits)
                continue
            if statement.startswith(("wire", "reg", "assign")):
                if statement.startswith("assign"):
                    raise PatchError(f"{path}: assign statements are not read: {statement[:60]}")
                continue
            match = STATEMENT_START.match(statement)
            if not match:
                raise PatchError(f"{path}: unread statement: {statement[:80]}")
            cell, name = match.group(1), plain(match.group(2))
            if PHYSICAL.match(cell):
                continue
            if cell not in liberty:
                raise PatchError(f"{path}: cell {cell} of {name} is not in the Liberty files")
            self.instances[name] = (cell, split_connections(statement[match.end() - 1:]))
        self.index()

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            outputs = LIBERTY[cell]["outputs"]
            for pin, nets in pins.items():
                for bit, net in enumerate(reversed(nets)):
                    if pin in outputs:
                        self.driver[net] = (name, pin, bit)
                    else:
                        self.loads[net].append((name, pin, bit))


def kind_of(cell):
    if cell.startswith("ICG"):
        return "gate"
    if cell.startswith(("SDF", "DFF")):
        return "flop"
    if cell.startswith("fakeram"):
        return "macro"
    return "logic"


def register_key(name):
    """A register by its RTL name, without the copy number or the kind of
    register that synthesis appends after a dollar sign."""
    return re.sub(r"\$.*$", "", COPY_SUFFIX.sub("", name))


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

class Model:
    """Random-pattern values of every net, with registers, macro outputs and
    inputs as free variables."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.order = []
        waiting = {}
        ready = []
        users = defaultdict(list)
        for name, (cell, pins) in netlist.instances.items():
            if kind_of(cell) != "logic":
                continue
            inputs = {net for pin, nets in pins.items() if pin in LIBERTY[cell]["inputs"] for net in nets}
            pending = [net for net in inputs if net in netlist.driver
                       and kind_of(netlist.instances[netlist.driver[net][0]][0]) == "logic"]
            waiting[name] = len(pending)
            for net in pending:
                users[net].append(name)
            if not pending:
                ready.append(name)
        while ready:
            name = ready.pop()
            self.order.append(name)
            cell, pins = netlist.instances[name]
            for pin in LIBERTY[cell]["outputs"]:
                for net in pins.get(pin, []):
                    for user in users.get(net, []):
                        waiting[user] -= 1
                        if waiting[user] == 0:
                            ready.append(user)
        if len(self.order) != len(waiting):
            raise PatchError(f"{netlist.path}: combinational loop through "
                             f"{len(waiting) - len(self.order)} cells")
        self.flops = {}
        self.gates = {}
        self.macros = {}
        for name, (cell, pins) in netlist.instances.items():
            kind = kind_of(cell)
            if kind == "flop":
                self.flops[name] = (cell, pins)
            elif kind == "gate":
                self.gates[name] = (cell, pins)
            elif kind == "macro":
                self.macros[name] = (cell, pins)

    def run(self, state, inputs, macro_outputs, overrides=None):
        values = {}
        zeros = np.zeros(WORDS, dtype=np.uint64)
        for port in self.netlist.inputs:
            values[port] = inputs[port]
        for name, (cell, pins) in self.flops.items():
            key = register_key(name)
            q = state(key)
            for pin, nets in pins.items():
                if pin == "QN" and nets:
                    values[nets[0]] = ~q
                elif pin == "Q" and nets:
                    values[nets[0]] = q
        for name, (cell, pins) in self.gates.items():
            for net in pins.get("GCLK", []):
                values[net] = zeros
        for name, (cell, pins) in self.macros.items():
            for pin in LIBERTY[cell]["outputs"]:
                for bit, net in enumerate(reversed(pins.get(pin, []))):
                    values[net] = macro_outputs(f"{name}/{pin}[{bit}]")
        overrides = overrides or {}
        values.update({net: value for net, value in overrides.items()
                       if net in values or net not in self.netlist.driver})
        scope = {"ONES": ~zeros, "ZEROS": zeros}
        for name in self.order:
            cell, pins = self.netlist.instances[name]
            for pin in LIBERTY[cell]["inputs"]:
                nets = pins.get(pin)
                scope[pin] = values.get(nets[0], zeros) if nets else zeros
            for pin in LIBERTY[cell]["outputs"]:
                nets = pins.get(pin)
                if not nets:
                    continue
                net = nets[0]
                if net in overrides:
                    values[net] = overrides[net]
                else:
                    values[net] = eval(FUNCTIONS[cell][pin], {}, scope)
        self.values = values
        return values

    def clock_path(self, name):
        """Clock gates from the root down to a register, and the root."""
        cell, pins = self.netlist.instances[name]
        net = pins["CLK"][0]
        gates = []
        while True:
            driver = self.netlist.driver.get(net)
            if driver is None:
                return list(reversed(gates)), net
            inst, pin, bit = driver
            cell, pins = self.netlist.instances[inst]
            kind = kind_of(cell)
            if kind == "gate":
                gates.append(inst)
                net = pins["CLK"][0]
            elif cell.startswith(("BUF", "INV", "CKINV", "HB")):
                net = pins["A"][0]
            else:
                raise PatchError(f"{self.netlist.path}: clock of {name} passes {inst} ({cell})")

    def enable(self, gates):
        value = ~np.zeros(WORDS, dtype=np.uint64)
        for gate in gates:
            cell, pins = self.netlist.instances[gate]
            enable = self.values[pins["ENA"][0]]
            test = self.values.get(pins["SE"][0], np.zeros(WORDS, dtype=np.uint64)) if pins.get("SE") else 0
            value = value & (enable | test)
        return value


def signature(value):
    return value.tobytes()


# A net that is 1, or 0, in fewer than this share of the patterns is not
# matched: a decode of a wide word is seldom true under random values, and
# two such nets can agree on every pattern and still differ
RARE_SHARE = 0.001


def is_constant(value):
    ones = int(np.bitwise_count(value).sum())
    rare = RARE_SHARE * WORDS * 64
    return ones < rare or ones > WORDS * 64 - rare


# ----------------------------------------------------------------------------
# Proofs of single nets
# ----------------------------------------------------------------------------

class Prover:
    """Nets of both netlists in one SAT instance, with registers, inputs and
    macro outputs of the same name as shared variables."""

    CONFLICT_BUDGET = 2000000

    def __init__(self, spare_prefix):
        self.solver = Solver(name="cadical153")
        self.count = 0
        self.shared = {}
        self.nets = {}
        self.tables = {}
        self.spare_prefix = spare_prefix
        self.true = self.new()
        self.solver.add_clause([self.true])
        self.solver.add_clause([-self.shared_variable("port:scan_en")])

    def new(self):
        self.count += 1
        return self.count

    def shared_variable(self, key):
        if key not in self.shared:
            self.shared[key] = self.new()
        return self.shared[key]

    def table(self, cell, pin):
        if (cell, pin) not in self.tables:
            inputs = LIBERTY[cell]["inputs"]
            rows = 1 << len(inputs)
            scope = {"ONES": np.ones(rows, dtype=bool), "ZEROS": np.zeros(rows, dtype=bool)}
            for index, name in enumerate(inputs):
                scope[name] = ((np.arange(rows) >> index) & 1).astype(bool)
            self.tables[(cell, pin)] = np.asarray(eval(FUNCTIONS[cell][pin], {}, scope), dtype=bool) \
                * np.ones(rows, dtype=bool)
        return self.tables[(cell, pin)]

    def literal(self, netlist, net):
        """Literal of a net, its cone encoded on the first call."""
        key = (id(netlist), net)
        if key in self.nets:
            return self.nets[key]
        pending = [net]
        while pending:
            current = pending[-1]
            if (id(netlist), current) in self.nets:
                pending.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                self.nets[(id(netlist), current)] = self.shared_variable("port:" + current)
                pending.pop()
                continue
            inst, pin, bit = driver
            cell, pins = netlist.instances[inst]
            kind = kind_of(cell)
            if kind == "flop":
                variable = self.shared_variable("reg:" + register_key(inst))
                self.nets[(id(netlist), current)] = -variable if pin == "QN" else variable
                pending.pop()
                continue
            if kind == "macro":
                self.nets[(id(netlist), current)] = self.shared_variable(f"macro:{inst}/{pin}[{bit}]")
                pending.pop()
                continue
            if kind == "gate":
                self.nets[(id(netlist), current)] = -self.true
                pending.pop()
                continue
            inputs = [pins[name][0] if pins.get(name) else None for name in LIBERTY[cell]["inputs"]]
            waiting = [other for other in inputs if other is not None and (id(netlist), other) not in self.nets]
            if waiting:
                pending.extend(waiting)
                continue
            literals = [self.nets[(id(netlist), other)] if other is not None else -self.true for other in inputs]
            output = self.new()
            table = self.table(cell, pin)
            for row, value in enumerate(table):
                clause = [-literal if (row >> index) & 1 else literal for index, literal in enumerate(literals)]
                clause.append(output if value else -output)
                self.solver.add_clause(clause)
            self.nets[(id(netlist), current)] = output
            pending.pop()
        return self.nets[key]

    def equal(self, first, second):
        """True only where the two literals are proved equal."""
        selector = self.new()
        self.solver.add_clause([-selector, first, second])
        self.solver.add_clause([-selector, -first, -second])
        self.solver.conf_budget(self.CONFLICT_BUDGET)
        result = self.solver.solve_limited(assumptions=[selector])
        self.solver.add_clause([-selector])
        return result is False

    def mux(self, select, one, zero):
        output = self.new()
        for clause in ([-select, -one, output], [-select, one, -output],
                       [select, -zero, output], [select, zero, -output]):
            self.solver.add_clause(clause)
        return output

    def conjunction(self, literals):
        output = self.new()
        for literal in literals:
            self.solver.add_clause([-output, literal])
        self.solver.add_clause([output] + [-literal for literal in literals])
        return output

    def next_state(self, netlist, model, name):
        cell, pins = netlist.instances[name]
        gates, root = model.clock_path(name)
        enables = []
        for gate in gates:
            gate_pins = netlist.instances[gate][1]
            enable = self.literal(netlist, gate_pins["ENA"][0])
            test = self.literal(netlist, gate_pins["SE"][0]) if gate_pins.get("SE") else -self.true
            either = self.new()
            for clause in ([-enable, either], [-test, either], [-either, enable, test]):
                self.solver.add_clause(clause)
            enables.append(either)
        enable = self.conjunction(enables) if enables else self.true
        state = self.shared_variable("reg:" + register_key(name))
        return self.mux(enable, self.literal(netlist, pins["D"][0]), state)


# ----------------------------------------------------------------------------
# Compare points
# ----------------------------------------------------------------------------

def next_states(model, spare_prefix):
    """Next state of every register, by register key, with its clock path."""
    points = {}
    for name, (cell, pins) in model.flops.items():
        if name.startswith(spare_prefix) or COPY_SUFFIX.search(name):
            continue
        gates, root = model.clock_path(name)
        enable = model.enable(gates)
        data = model.values[pins["D"][0]]
        q = ~model.values[pins["QN"][0]] if "QN" in pins else model.values[pins["Q"][0]]
        points[register_key(name)] = {
            "value": (enable & data) | (~enable & q), "instance": name, "gates": gates,
            "root": root, "data_net": pins["D"][0], "enable": enable}
    return points


def port_points(model, skip):
    points = {}
    for port in model.netlist.outputs:
        if any(re.match(pattern, port) for pattern in skip):
            continue
        points[port] = model.values.get(port)
    return points


def macro_points(model):
    points = {}
    for name, (cell, pins) in model.macros.items():
        for pin in LIBERTY[cell]["inputs"]:
            if pin == "clk":
                continue
            for bit, net in enumerate(reversed(pins.get(pin, []))):
                points[f"{name}/{pin}[{bit}]"] = (net, model.values.get(net))
    return points


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def fanin_nets(netlist, roots):
    """Nets in the combinational fan-in of the roots."""
    seen = set()
    pending = list(roots)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            continue
        cell, pins = netlist.instances[driver[0]]
        if kind_of(cell) != "logic":
            continue
        for pin in LIBERTY[cell]["inputs"]:
            pending.extend(pins.get(pin, []))
    return seen


def fanout_nets(netlist, roots):
    seen = set()
    pending = list(roots)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin, bit in netlist.loads.get(net, []):
            cell, pins = netlist.instances[inst]
            if kind_of(cell) != "logic":
                continue
            for output in LIBERTY[cell]["outputs"]:
                pending.extend(pins.get(output, []))
    return seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--reset", action="append", default=[],
                        help="REGISTER=VALUE, the reset value of a register bit new in the RTL")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--cut", choices=["early", "late"], default="early",
                        help="new drivers on the first changed nets from the inputs, or on the register data nets")
    parser.add_argument("--unit", action="append", default=[],
                        help="a unit whose RTL changed, whose registers are proved one by one")
    parser.add_argument("--force", action="append", default=[],
                        help="a register whose data pin is mended whatever the simulation finds")
    parser.add_argument("--splice", action="append", default=[],
                        help="BASE=NEW: nets of the new netlist, by name and bit, where BASE keeps the old "
                             "function and NEW is to take its place at the layout's nets of that function")
    parser.add_argument("--patch", required=True, help="patch module written here")
    parser.add_argument("--plan", required=True, help="patch ports and actions written here")
    arguments = parser.parse_args()

    global LIBERTY, FUNCTIONS
    LIBERTY = read_liberty(arguments.liberty)
    FUNCTIONS = {cell: {pin: compile_function(text) for pin, text in data["functions"].items()}
                 for cell, data in LIBERTY.items()}

    old = Netlist(arguments.old, LIBERTY)
    new = Netlist(arguments.new, LIBERTY)
    old_model = Model(old)
    new_model = Model(new)
    print(f"eco patch: old netlist {len(old.instances)} cells, new {len(new.instances)} cells")

    # Free variables, the same in both netlists
    generator = np.random.default_rng(SEED)
    cache = {}

    def draw(key):
        if key not in cache:
            cache[key] = generator.integers(0, 2**63, size=WORDS, dtype=np.uint64) * np.uint64(2) \
                + generator.integers(0, 2, size=WORDS, dtype=np.uint64)
        return cache[key]

    zeros = np.zeros(WORDS, dtype=np.uint64)
    inputs = {port: (zeros if port == "scan_en" else draw("port:" + port))
              for port in set(old.inputs) | set(new.inputs)}

    # Reset values are given by register, REGISTER=VALUE, for its bits
    reset_values = {}
    for entry in arguments.reset:
        name, value = entry.split("=")
        reset_values[name] = int(value, 0)

    old_registers = {register_key(name) for name in old_model.flops if not name.startswith(arguments.spare_prefix)}
    new_registers = {register_key(name) for name in new_model.flops}
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    if removed:
        raise PatchError(f"registers of the layout that the new netlist lacks: {', '.join(removed[:10])}")
    resets = {}
    for key in added:
        match = re.match(r"^(.*?)(?:\[(\d+)\])?$", key)
        if match and match.group(1) in reset_values:
            bit = int(match.group(2) or 0)
            resets[key] = ~zeros if (reset_values[match.group(1)] >> bit) & 1 else zeros
    missing = [name for name in added if name not in resets]
    if missing:
        raise PatchError(f"no reset value given for the new registers {', '.join(missing)}")
    print(f"eco patch: {len(added)} registers are new: {', '.join(added)}")

    def run_both(state, overrides=None):
        macro = lambda key: draw("macro:" + key)
        return (old_model.run(state, inputs, macro, overrides), new_model.run(state, inputs, macro))

    # Pass A: every register free. Pass B: new registers at their reset values.
    run_both(lambda key: draw("reg:" + key))
    old_a = old_model.values
    new_a = new_model.values
    old_points = next_states(old_model, arguments.spare_prefix)
    new_points = next_states(new_model, arguments.spare_prefix)
    old_ports = port_points(old_model, [r"^scan_out"])
    new_ports = port_points(new_model, [r"^scan_out"])
    old_macros = macro_points(old_model)
    new_macros = macro_points(new_model)

    run_both(lambda key: resets[key] if key in resets else draw("reg:" + key))
    old_b = dict(old_model.values)
    new_b = dict(new_model.values)
    old_model.values = old_a
    new_model.values = new_a

    # Changed compare points
    changed_registers = []
    for key, point in new_points.items():
        if key in added:
            continue
        before = old_points[key]
        if before["root"] != point["root"]:
            raise PatchError(f"register {key} changes its clock root")
        if signature(before["enable"]) != signature(point["enable"]):
            raise PatchError(f"register {key} changes its enable, which a patch on its data cannot give")
        if signature(before["value"]) != signature(point["value"]):
            changed_registers.append(key)
    units = tuple(unit.rstrip("/") + "/" for unit in arguments.unit)

    # Registers of the changed units that agree on every pattern are proved,
    # since a change that only a wide decode shows is seldom simulated
    prover = Prover(arguments.spare_prefix)
    unproved = []
    for key, point in sorted(new_points.items()):
        if key in added or key in changed_registers or not key.startswith(units):
            continue
        before = prover.next_state(old, old_model, old_points[key]["instance"])
        after = prover.next_state(new, new_model, point["instance"])
        if not prover.equal(before, after):
            unproved.append(key)
    print(f"eco patch: {len(unproved)} more registers of {', '.join(arguments.unit)} differ "
          f"or are not proved equal: {', '.join(unproved[:8])}")
    changed_registers += unproved
    changed_registers += [key for key in arguments.force if key not in changed_registers]
    changed_ports = [port for port in new_ports if signature(old_ports[port]) != signature(new_ports[port])]
    changed_macros = [key for key in new_macros if signature(old_macros[key][1]) != signature(new_macros[key][1])]
    print(f"eco patch: {len(changed_registers)} registers, {len(changed_ports)} outputs and "
          f"{len(changed_macros)} macro inputs change their function")

    # Splice points: the layout's nets that carry a BASE function. Their
    # loads outside the base logic move to a patch net with the NEW function,
    # and the patch reads the old net, which keeps its driver and the loads
    # inside the base logic. A net that a buffer or an inverter copies from
    # another such net is left to follow it.
    splices = {}
    splice_bases = {}
    if arguments.splice:
        old_all = defaultdict(list)
        for net, value in old_a.items():
            if is_constant(value):
                continue
            driver = old.driver.get(net)
            if driver is None or driver[0].startswith(arguments.spare_prefix):
                continue
            old_all[signature(value)].append(net)
        pairs = []
        for entry in arguments.splice:
            base, target = entry.split("=")
            for net in sorted(new_a):
                match = re.fullmatch(re.escape(base) + r"(\[\d+\])", net)
                if match:
                    partner = target + match.group(1)
                    if partner not in new_a:
                        raise PatchError(f"splice net {partner} is not in the new netlist")
                    pairs.append((net, partner))
        if not pairs:
            raise PatchError(f"no net of the new netlist matches {', '.join(arguments.splice)}")
        matches = []
        for base, target in pairs:
            found = []
            for inverted, key in ((False, signature(new_a[base])), (True, signature(~new_a[base]))):
                for net in old_all.get(key, []):
                    first = prover.literal(old, net)
                    if prover.equal(-first if inverted else first, prover.literal(new, base)):
                        found.append((net, inverted))
            matched = {net for net, inverted in found}
            for net, inverted in found:
                inst, pin, bit = old.driver[net]
                cell, pins = old.instances[inst]
                sources = [pins[name][0] for name in LIBERTY[cell]["inputs"] if pins.get(name)]
                if len(sources) == 1 and sources[0] in matched:
                    continue
                matches.append((net, inverted, base, target))
        base_logic = fanin_nets(old, [net for net, inverted, base, target in matches])
        missing = sorted({base for base, target in pairs} - {base for net, inverted, base, target in matches})
        for net, inverted, base, target in matches:
            moved = []
            for inst, pin, bit in old.loads.get(net, []):
                cell, pins = old.instances[inst]
                outputs = [name for pin_name in LIBERTY[cell]["outputs"] for name in pins.get(pin_name, [])]
                if kind_of(cell) == "logic" and any(output in base_logic for output in outputs):
                    continue
                moved.append((inst, pin))
            splice_bases.setdefault(base, (net, inverted))
            if not moved:
                continue
            spliced = f"{net}__clip"
            for inst, pin in moved:
                old.instances[inst][1][pin] = [spliced]
            splices[spliced] = {"net": net, "target": target, "base": base, "inverted": inverted,
                                "pins": [[inst, pin] for inst, pin in moved]}
        old.index()
        print(f"eco patch: {len(matches)} nets of the layout carry {len(pairs) - len(missing)} of the "
              f"{len(pairs)} nets of {', '.join(arguments.splice)}, and {len(splices)} of them have loads "
              f"outside the base logic, {sum(len(splice['pins']) for splice in splices.values())} pins, "
              f"which move to the patch; no net of the layout carries {', '.join(missing) or 'none'}")

    # Nets of the new netlist that the layout already has
    old_index = {}
    for net, value in old_a.items():
        if is_constant(value) or net in old.inputs and net == "scan_en":
            continue
        driver = old.driver.get(net)
        if driver and driver[0].startswith(arguments.spare_prefix):
            continue
        old_index.setdefault(signature(value), net)
    new_keys = {signature(value) for value in new_a.values()}
    new_keys |= {signature(~value) for value in new_a.values()}

    # Rectification points: the first nets of the layout, towards the inputs,
    # whose function is gone from the new netlist and which the new netlist
    # holds with the new registers at their reset values
    roots = [old_points[key]["data_net"] for key in changed_registers]
    roots += changed_ports + [old_macros[key][0] for key in changed_macros]
    # The cones of the spliced nets feed the patch as they are
    kept = fanin_nets(old, [splice["net"] for splice in splices.values()])
    region = [net for net in fanin_nets(old, roots)
              if net in old_a and net not in kept and signature(old_a[net]) not in new_keys]
    region_set = set(region)
    new_b_index = defaultdict(list)
    for net, value in new_b.items():
        if signature(new_a[net]) not in old_index and not is_constant(value):
            new_b_index[signature(value)].append(net)
    candidates = {}
    for net in region:
        found = new_b_index.get(signature(old_b[net]))
        if found and not is_constant(old_b[net]):
            candidates[net] = sorted(found, key=len)

    # A counterpart is taken only where it is proved equal to the net with
    # the new registers at their reset values
    reset_prover = Prover(arguments.spare_prefix)
    for key in added:
        variable = reset_prover.shared_variable("reg:" + key)
        reset_prover.solver.add_clause([variable if resets[key].all() else -variable])

    # From the inputs on, a net of the region either comes out right by itself
    # from its inputs' new values, or takes a new driver where the new netlist
    # has its function, or stays wrong for the registers to be mended at
    # their data pins
    cone = fanin_nets(old, roots)
    new_value = {}
    chosen = {}
    for net, splice in splices.items():
        value = new_a[splice["target"]]
        new_value[net] = ~value if splice["inverted"] else value
    if arguments.cut == "late":
        for key in changed_registers:
            net = old_points[key]["data_net"]
            if net in candidates:
                chosen[net] = candidates[net][0]
    for name in (old_model.order if arguments.cut == "early" else []):
        cell, pins = old.instances[name]
        for pin in LIBERTY[cell]["outputs"]:
            nets = pins.get(pin)
            if not nets or nets[0] not in cone:
                continue
            net = nets[0]
            inputs_changed = any(pins[other][0] in new_value for other in LIBERTY[cell]["inputs"] if pins.get(other))
            if net not in region_set and not inputs_changed:
                continue
            scope = {"ONES": ~zeros, "ZEROS": zeros}
            for other in LIBERTY[cell]["inputs"]:
                other_nets = pins.get(other)
                scope[other] = new_value.get(other_nets[0], old_a.get(other_nets[0], zeros)) if other_nets else zeros
            value = eval(FUNCTIONS[cell][pin], {}, scope)
            targets = candidates.get(net, [])
            if any(signature(value) == signature(new_a[target]) for target in targets) or not targets:
                if net in region_set or signature(value) != signature(old_a[net]):
                    new_value[net] = value
            else:
                target = next((target for target in targets[:4] if reset_prover.equal(
                    reset_prover.literal(old, net), reset_prover.literal(new, target))), None)
                if target is None:
                    new_value[net] = value
                else:
                    new_value[net] = new_a[target]
                    chosen[net] = target

    # The layout again, with the chosen nets carrying their new functions
    overrides = {net: new_a[target] for net, target in chosen.items()}
    overrides.update({net: new_value[net] for net in splices})
    old_model.run(lambda key: draw("reg:" + key), inputs, lambda key: draw("macro:" + key), overrides)
    fixed_points = next_states(old_model, arguments.spare_prefix)
    fixed_ports = port_points(old_model, [r"^scan_out"])
    fixed_macros = macro_points(old_model)
    old_fixed = old_model.values

    # Each register that the new drivers mend on every pattern is proved so,
    # with the new drivers' functions in place of the nets they take over
    checker = Prover(arguments.spare_prefix)
    for net, target in chosen.items():
        checker.nets[(id(old), net)] = checker.literal(new, target)
    for net, splice in splices.items():
        literal = checker.literal(new, splice["target"])
        checker.nets[(id(old), net)] = -literal if splice["inverted"] else literal
    affected_nets = fanout_nets(old, list(chosen) + list(splices))
    affected = [key for key, point in old_points.items()
                if point["data_net"] in affected_nets and key not in changed_registers]
    for key in affected:
        if not checker.equal(checker.next_state(old, old_model, old_points[key]["instance"]),
                             checker.next_state(new, new_model, new_points[key]["instance"])):
            changed_registers.append(key)
    pin_actions = []
    for key in changed_registers:
        mended = signature(fixed_points[key]["value"]) == signature(new_points[key]["value"])
        if mended and key not in arguments.force:
            mended = checker.equal(checker.next_state(old, old_model, old_points[key]["instance"]),
                                   checker.next_state(new, new_model, new_points[key]["instance"]))
        if not mended or key in arguments.force:
            instance = old_points[key]["instance"]
            pin_actions.append({"pins": [[instance, "D"]] + [[copy, "D"] for copy in old_model.flops
                                                            if register_key(copy) == key and copy != instance],
                                "target": new_model.netlist.instances[new_points[key]["instance"]][1]["D"][0]})
    for port in changed_ports:
        if signature(fixed_ports[port]) != signature(new_ports[port]):
            raise PatchError(f"output {port} is not mended by the patch")
    for key in changed_macros:
        if signature(fixed_macros[key][1]) != signature(new_macros[key][1]):
            raise PatchError(f"macro input {key} is not mended by the patch")
    print(f"eco patch: {len(chosen)} nets take new drivers, {len(pin_actions)} register inputs are moved")
    if arguments.verbose:
        print(f"  region {len(region)} nets, {len(candidates)} with a counterpart")
        for net, target in sorted(chosen.items()):
            driver = old.driver.get(net)
            print(f"  new driver: {net} ({driver}) <- {target}")
        for key in sorted(changed_registers)[:400]:
            fixed = signature(fixed_points[key]["value"]) == signature(new_points[key]["value"])
            print(f"  register {key} {'mended' if fixed else 'moved'}")

    # Patch cone in the new netlist, cut where the layout holds the function
    forbidden = fanout_nets(old, list(chosen) + list(splices))
    # An input port is read behind its port buffer, so that the patch adds
    # no load at the port
    port_buffers = {}
    for port in old.inputs:
        for inst, pin, bit in old.loads.get(port, []):
            cell, pins = old.instances[inst]
            if cell.startswith("BUF") and pins.get("Y"):
                port_buffers[port] = pins["Y"][0]
    cut_index = {}
    for net, value in old_fixed.items():
        if net in forbidden or is_constant(value) or net in old.inputs:
            continue
        driver = old.driver.get(net)
        if driver and driver[0].startswith(arguments.spare_prefix):
            continue
        cut_index.setdefault(signature(value), []).append(net)

    def proved_match(net, value):
        """A net of the layout proved equal to a net of the new netlist, or to
        its complement."""
        for inverted, key in ((False, signature(value)), (True, signature(~value))):
            for match in cut_index.get(key, [])[:4]:
                first = prover.literal(old, match)
                second = prover.literal(new, net)
                if prover.equal(-first if inverted else first, second):
                    return match, inverted
        return None, None

    outputs = []
    for net, target in chosen.items():
        outputs.append({"new": target, "action": "driver", "net": net})
    for net, splice in sorted(splices.items()):
        outputs.append({"new": splice["target"], "action": "pins", "pins": splice["pins"],
                        "inverted": splice["inverted"], "spliced": splice["net"]})
    for action in pin_actions:
        outputs.append({"new": action["target"], "action": "pins", "pins": action["pins"]})
    groups = defaultdict(list)
    for key in added:
        point = new_points[key]
        gates = [gate for gate in point["gates"] if gate != DIVIDER_GATE]
        clock = "clk_axil" if DIVIDER_GATE in point["gates"] else "clk"
        groups[(clock, tuple(gates))].append(key)
        outputs.append({"new": new_model.netlist.instances[point["instance"]][1]["D"][0],
                        "action": "flop_data", "register": key})

    cells = {}
    inputs_used = {}
    pending = [output["new"] for output in outputs]
    for (clock, gates) in groups:
        for gate in gates:
            pending.append(new.instances[gate][1]["ENA"][0])
    new_flop_outputs = {}
    for key in added:
        cell, pins = new.instances[new_points[key]["instance"]]
        for pin in ("QN", "Q"):
            if pins.get(pin):
                new_flop_outputs[pins[pin][0]] = (key, pin)
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if net in splice_bases:
            inputs_used[net] = {"kind": "net", "net": splice_bases[net][0], "inverted": splice_bases[net][1]}
            continue
        if net in new_flop_outputs:
            inputs_used[net] = {"kind": "new_register", "register": new_flop_outputs[net][0],
                                "pin": new_flop_outputs[net][1]}
            continue
        value = new_a.get(net)
        driver = new.driver.get(net)
        is_root = any(output["new"] == net for output in outputs)
        if value is not None and not is_root and driver is not None:
            cell = new.instances[driver[0]][0]
            if kind_of(cell) == "logic" and LIBERTY[cell]["functions"].get(driver[1]) in ("0", "1"):
                inputs_used[net] = {"kind": "constant", "value": int(LIBERTY[cell]["functions"][driver[1]])}
                continue
        if value is not None and not is_root:
            match, inverted = proved_match(net, value)
            if match is not None:
                inputs_used[net] = {"kind": "net", "net": match, "inverted": inverted}
                continue
        if driver is None:
            if net in new.inputs:
                inputs_used[net] = {"kind": "net", "net": port_buffers.get(net, net), "inverted": False}
                continue
            raise PatchError(f"net {net} of the new netlist has no driver")
        cell, pins = new.instances[driver[0]]
        if kind_of(cell) != "logic":
            raise PatchError(f"patch cone reaches {driver[0]} ({cell}) through {net}, which the layout lacks")
        cells[driver[0]] = (cell, pins)
        for pin in LIBERTY[cell]["inputs"]:
            pending.extend(pins.get(pin, []))

    # Patch module, each cell written as the function of its outputs
    names = {}

    def local(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    declarations = []
    body = []
    input_ports = {}
    for index, (net, source) in enumerate(sorted(inputs_used.items())):
        port = f"i{index}"
        if source["kind"] == "constant":
            body.append(f"  assign {local(net)} = 1'b{source['value']};")
            continue
        if source["kind"] == "net" and source["inverted"]:
            body.append(f"  assign {local(net)} = ~{port};")
        else:
            body.append(f"  assign {local(net)} = {port};")
        input_ports[port] = source
        declarations.append(f"  input  {port}")
    for name, (cell, pins) in sorted(cells.items()):
        scope = {pin: local(nets[0]) for pin, nets in pins.items() if nets}
        for pin in LIBERTY[cell]["outputs"]:
            if pin not in scope:
                continue
            text = LIBERTY[cell]["functions"][pin]
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: scope[m.group(1)], text)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            body.append(f"  assign {scope[pin]} = {expression};")
    output_ports = {}
    for output in outputs:
        port = f"o{len(output_ports)}"
        output_ports[port] = output
        declarations.append(f"  output {port}")
        inversion = "~" if output.get("inverted") else ""
        body.append(f"  assign {port} = {inversion}{local(output['new'])};")
    enables = {}
    for index, ((clock, gates), keys) in enumerate(sorted(groups.items())):
        port = f"e{index}"
        terms = [local(new.instances[gate][1]["ENA"][0]) for gate in gates] or ["1'b1"]
        declarations.append(f"  output {port}")
        body.append(f"  assign {port} = {' & '.join(terms)};")
        enables[port] = {"clock": clock, "registers": keys}
    lines = ["module eco_patch ("]
    lines.append(",\n".join(declarations))
    lines.append(");")
    for wire in sorted(names.values(), key=lambda text: int(text[1:])):
        lines.append(f"  wire {wire};")
    lines.extend(body)
    lines.append("endmodule")
    with open(arguments.patch, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    plan = {"inputs": input_ports, "outputs": output_ports, "enables": enables,
            "changed_registers": changed_registers, "changed_ports": changed_ports,
            "changed_macros": changed_macros, "new_registers": added, "cells": len(cells)}
    with open(arguments.plan, "w") as stream:
        json.dump(plan, stream, indent=1)
    print(f"eco patch: {len(cells)} cells of the new netlist, {len(input_ports)} inputs, "
          f"{len(output_ports)} outputs, {len(enables)} register enables")


LIBERTY = {}
FUNCTIONS = {}

if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco patch: FAIL, {error}")
        sys.exit(1)
