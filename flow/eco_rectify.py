#!/usr/bin/env python3
# ============================================================================
# eco_rectify.py                      Patch logic from the fewest layout nets
# ============================================================================

import argparse
import json
import os
import re
import sys
from collections import defaultdict

import numpy as np

sys.path.insert(0, os.path.dirname(__file__))
import eco_patch  # noqa: E402
from eco_patch import (DIVIDER_GATE, Model, Netlist, PatchError, Prover, kind_of,  # noqa: E402
                       macro_points, next_states, port_points, read_liberty, register_key, signature)

SPARE_PREFIX = "spare_"
EXAMPLE_WEIGHT = 1000.0

# The patch is mapped for a period in ps shorter than any of its paths, so
# that every output is mapped for speed from its inputs' arrivals
MAPPING_PERIOD = 100.0
MAPPING_LATEST = 1000.0

# Supports already proved, kept over the rounds of counterexamples
SOLVED = {}


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

def cone(netlist, root, depth):
    """Nets of the combinational fan-in of a net, to a number of levels."""
    seen = {root: 0}
    pending = [root]
    while pending:
        net = pending.pop()
        level = seen[net]
        driver = netlist.driver.get(net)
        if driver is None or level >= depth:
            continue
        cell, pins = netlist.instances[driver[0]]
        if kind_of(cell) != "logic":
            continue
        for pin in eco_patch.LIBERTY[cell]["inputs"]:
            for other in pins.get(pin, []):
                if other not in seen or seen[other] > level + 1:
                    seen[other] = level + 1
                    pending.append(other)
    return seen


def least_sum(rows, names):
    """A least sum of products of a table over the names, by prime
    implicants, where rows not in the table may take either value."""
    width = len(names)
    ones = {row for row, value in rows.items() if value}
    zeros = {row for row, value in rows.items() if not value}
    if not ones:
        return "1'b0"
    if not zeros:
        return "1'b1"
    free = [row for row in range(1 << width) if row not in zeros]
    # Implicants as (value, mask of the bits that are left out)
    level = {(row, 0) for row in free}
    primes = set()
    while level:
        merged = set()
        following = set()
        for value, mask in level:
            for bit in range(width):
                flag = 1 << bit
                if mask & flag:
                    continue
                partner = (value ^ flag, mask)
                if partner in level:
                    following.add((value & ~flag, mask | flag))
                    merged.add((value, mask))
                    merged.add(partner)
        primes |= level - merged
        level = following
    covers = {prime: {row for row in ones if row & ~prime[1] == prime[0]} for prime in primes}
    chosen = []
    left = set(ones)
    while left:
        prime = max(covers, key=lambda prime: (len(covers[prime] & left), bin(prime[1]).count("1"), -prime[0]))
        chosen.append(prime)
        left -= covers[prime]
    terms = []
    for value, mask in sorted(chosen):
        factors = []
        for position, name in enumerate(names):
            flag = 1 << (width - 1 - position)
            if mask & flag:
                continue
            factors.append(name if value & flag else f"~{name}")
        terms.append("(" + " & ".join(factors) + ")" if factors else "1'b1")
    return " | ".join(terms)


def structural_cut(netlist, model, roots, old_index, new_registers, limit):
    """Nets of the reference's cone, from its roots towards its inputs,
    that the layout or a new register already carries. None where more
    than the limit are needed."""
    cut = {}
    pending = list(roots)
    seen = set()
    while pending:
        net = pending.pop(0)
        if net in seen:
            continue
        seen.add(net)
        if net in new_registers:
            key, pin = new_registers[net]
            if pin != "QN":
                return None
            cut[f"register:{key}"] = {"kind": "new_register", "register": key, "pin": "QN"}
        else:
            value = model.values.get(net)
            match = None
            if value is not None and net not in roots:
                match = old_index.get(signature(value)) or old_index.get(signature(~value))
            if match is not None:
                cut[match] = {"kind": "net", "net": match, "inverted": False}
            else:
                driver = netlist.driver.get(net)
                if driver is None or kind_of(netlist.instances[driver[0]][0]) != "logic":
                    return None
                cell, pins = netlist.instances[driver[0]]
                for pin in eco_patch.LIBERTY[cell]["inputs"]:
                    pending.extend(pins.get(pin, []))
        if len(cut) + len(pending) > 2 * limit:
            return None
    return cut if len(cut) <= limit else None


def bits(value):
    return np.unpackbits(value.view(np.uint8)).astype(bool)


# ----------------------------------------------------------------------------
# Support of a target function
# ----------------------------------------------------------------------------

def misses(columns, target):
    """Patterns that the best table over the columns gets wrong."""
    if not columns:
        ones = int(target.sum())
        return min(ones, len(target) - ones)
    index = np.zeros(len(target), dtype=np.int64)
    for column in columns:
        index = index * 2 + column
    ones = np.bincount(index, weights=target, minlength=1 << len(columns))
    total = np.bincount(index, minlength=1 << len(columns))
    return int(np.minimum(ones, total - ones).sum())


def uncertainty(columns, target, weights):
    """Entropy of the target left once the columns are known, in bits."""
    index = np.zeros(len(target), dtype=np.int64)
    for column in columns:
        index = index * 2 + column
    ones = np.bincount(index, weights=target * weights, minlength=1 << len(columns))
    total = np.bincount(index, weights=weights, minlength=1 << len(columns))
    share = np.divide(ones, total, out=np.zeros_like(ones), where=total > 0)
    with np.errstate(divide="ignore", invalid="ignore"):
        entropy = -(np.nan_to_num(share * np.log2(share)) + np.nan_to_num((1 - share) * np.log2(1 - share)))
    return float((total * entropy).sum())


def choose_support(candidates, target, care, weights, limit, first):
    """Greedy: the candidate that tells most of the target, until the
    target is known on every pattern. A term such as a AND b is found one
    input at a time, since each tells part of it. The prover's
    counterexamples weigh more than random patterns, since they hold the
    rare cases, such as one address of a wide decode."""
    target = target[care]
    weights = weights[care]
    columns = {key: value[care] for key, value in candidates.items()}
    chosen = [key for key in first if key in columns]
    while misses([columns[key] for key in chosen], target) and len(chosen) < limit:
        best = None
        for key in sorted(columns):
            if key in chosen:
                continue
            score = uncertainty([columns[other] for other in chosen] + [columns[key]], target, weights)
            if best is None or score < best[0] - 1e-9:
                best = (score, key)
        if best is None:
            break
        chosen.append(best[1])
    return chosen, misses([columns[key] for key in chosen], target)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="reference netlist of the new RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--unit", action="append", default=[],
                        help="a unit whose RTL changed, whose registers are proved one by one")
    parser.add_argument("--reset", action="append", default=[],
                        help="REGISTER=VALUE, the reset value of a register new in the RTL")
    parser.add_argument("--support", type=int, default=8, help="most layout nets that one patch output reads")
    parser.add_argument("--depth", type=int, default=8, help="levels of the cones searched for those nets")
    parser.add_argument("--slack", help="setup slack of each base net in ps, one 'net slack' a line")
    parser.add_argument("--slack-floor", type=float, default=0.0,
                        help="base nets with less setup slack than this, in ps, are read only where no "
                             "other nets will serve")
    parser.add_argument("--late-window", type=float, default=0.0,
                        help="ps: the inputs of an output that arrive in the base within this time of its latest "
                             "input all count as latest, since the patch's own loads can reorder them; with two "
                             "or more such inputs the table is mapped whole, not split on one of them")
    parser.add_argument("--absorb", action="store_true",
                        help="an output's latest input net whose only loads are the pins that the output takes "
                             "over is read at its driver's inputs, so that the patch takes the driver's logic in")
    parser.add_argument("--patch", required=True, help="patch module written here")
    parser.add_argument("--plan", required=True, help="patch ports and actions written here")
    parser.add_argument("--sdc", help="constraints of the patch's mapping written here: each input arrives "
                                      "as late as its setup slack in the base leaves little room")
    arguments = parser.parse_args()

    eco_patch.LIBERTY = read_liberty(arguments.liberty)
    eco_patch.FUNCTIONS = {cell: {pin: eco_patch.compile_function(text) for pin, text in data["functions"].items()}
                           for cell, data in eco_patch.LIBERTY.items()}
    old = Netlist(arguments.old, eco_patch.LIBERTY)
    new = Netlist(arguments.new, eco_patch.LIBERTY)
    print(f"eco rectify: layout {len(old.instances)} cells, reference {len(new.instances)} cells")

    # A table that random patterns settle but the prover refutes gets the
    # prover's counterexample among the patterns, and all is done again
    examples = []
    old_model = Model(old)
    new_model = Model(new)
    while True:
        try:
            rectify(arguments, old, new, old_model, new_model, examples)
            return
        except Counterexample as example:
            examples.append(example.values)
            print(f"eco rectify: {example.target}: counterexample {len(examples)} added to the patterns")
            if len(examples) > 64:
                raise PatchError("more than 64 counterexamples")


class Counterexample(Exception):
    def __init__(self, target, values):
        super().__init__(target)
        self.target = target
        self.values = values


def rectify(arguments, old, new, old_model, new_model, examples):
    generator = np.random.default_rng(eco_patch.SEED)
    cache = {}

    def draw(key):
        if key not in cache:
            value = generator.integers(0, 2**63, size=eco_patch.WORDS, dtype=np.uint64) * np.uint64(2) \
                + generator.integers(0, 2, size=eco_patch.WORDS, dtype=np.uint64)
            for index, example in enumerate(examples):
                word, bit = divmod(index, 64)
                mask = np.uint64(1) << np.uint64(bit)
                if example.get(key):
                    value[word] |= mask
                else:
                    value[word] &= ~mask
            cache[key] = value
        return cache[key]

    zeros = np.zeros(eco_patch.WORDS, dtype=np.uint64)
    inputs = {port: (zeros if port == "scan_en" else draw("port:" + port))
              for port in set(old.inputs) | set(new.inputs)}
    old_model.run(lambda key: draw("reg:" + key), inputs, lambda key: draw("macro:" + key))
    new_model.run(lambda key: draw("reg:" + key), inputs, lambda key: draw("macro:" + key))
    old_points = next_states(old_model, SPARE_PREFIX)
    new_points = next_states(new_model, SPARE_PREFIX)

    added = sorted(set(new_points) - set(old_points))
    removed = sorted(set(old_points) - set(new_points))
    if removed:
        raise PatchError(f"registers of the layout that the reference lacks: {', '.join(removed[:10])}")
    reset_values = {}
    for entry in arguments.reset:
        name, value = entry.split("=")
        reset_values[name] = int(value, 0)
    for key in added:
        match = re.match(r"^(.*?)(?:\[(\d+)\])?$", key)
        if match.group(1) not in reset_values:
            raise PatchError(f"no reset value given for the new register {key}")
    print(f"eco rectify: {len(added)} registers are new: {', '.join(added)}")

    # Changed registers: by simulation, and those of the changed units that
    # the prover cannot show equal
    units = tuple(unit.rstrip("/") + "/" for unit in arguments.unit)
    prover = Prover(SPARE_PREFIX)
    changed = []
    for key, point in sorted(new_points.items()):
        if key in added:
            continue
        before = old_points[key]
        if before["root"] != point["root"]:
            raise PatchError(f"register {key} changes its clock root")
        if signature(before["enable"]) != signature(point["enable"]):
            raise PatchError(f"register {key} changes its enable, which a patch on its data cannot give")
        if signature(before["value"]) != signature(point["value"]):
            changed.append(key)
        elif key.startswith(units):
            if not prover.equal(prover.next_state(old, old_model, before["instance"]),
                                prover.next_state(new, new_model, point["instance"])):
                changed.append(key)
    old_ports = port_points(old_model, [r"^scan_out"])
    new_ports = port_points(new_model, [r"^scan_out"])
    changed_ports = [port for port in new_ports if signature(old_ports[port]) != signature(new_ports[port])]
    old_macros = macro_points(old_model)
    new_macros = macro_points(new_model)
    changed_macros = [key for key in new_macros if signature(old_macros[key][1]) != signature(new_macros[key][1])]
    if changed_ports or changed_macros:
        raise PatchError(f"outputs {changed_ports[:4]} or macro inputs {changed_macros[:4]} change, "
                         "which this patch form does not mend")
    print(f"eco rectify: {len(changed)} registers change their function: {', '.join(changed)}")

    # Layout nets by function, spares and constants aside. Input ports are
    # read behind their port buffers, so that the patch adds no port load,
    # and nets with little setup slack are left alone, since the patch's
    # load and wire would cost them more than they have.
    avoided = set(old.inputs)
    critical = set()
    slack_of = {}
    arrival_of = {}
    if arguments.slack:
        with open(arguments.slack) as stream:
            for line in stream:
                name, slack, arrival = line.split()
                slack_of[name] = float(slack)
                arrival_of[name] = float(arrival)
                if float(slack) < arguments.slack_floor:
                    critical.add(name)
    old_index = {}
    for net, value in old_model.values.items():
        driver = old.driver.get(net)
        if not value.any() or not (~value).any() or (driver and driver[0].startswith(SPARE_PREFIX)) \
                or net in avoided:
            continue
        old_index.setdefault(signature(value), net)

    # Targets: the data of each changed register at its layout pins, the
    # data of each new register, and the enable of each group of new
    # registers that shares its clock and gates
    targets = []
    for key in changed:
        point = new_points[key]
        instance = old_points[key]["instance"]
        copies = [name for name in old_model.flops if register_key(name) == key]
        data = new.instances[point["instance"]][1]["D"][0]
        targets.append({"name": key, "action": "pins", "new": data, "care": point["enable"],
                        "old": old.instances[instance][1]["D"][0],
                        "pins": [[name, "D"] for name in sorted(copies)]})
    groups = defaultdict(list)
    for key in added:
        point = new_points[key]
        gates = [gate for gate in point["gates"] if gate != DIVIDER_GATE]
        clock = "clk_axil" if DIVIDER_GATE in point["gates"] else "clk"
        groups[(clock, tuple(gates))].append(key)
        data = new.instances[point["instance"]][1]["D"][0]
        targets.append({"name": key, "action": "flop_data", "new": data, "care": point["enable"],
                        "old": None, "register": key})
    enables = {}
    for index, ((clock, gates), keys) in enumerate(sorted(groups.items())):
        enables[f"e{index}"] = {"clock": clock, "registers": keys}
        if gates:
            targets.append({"name": f"enable of {', '.join(keys)}", "action": "enable", "port": f"e{index}",
                            "gates": list(gates), "care": ~zeros, "old": None})

    # Each target from the fewest layout nets and new registers
    new_registers = {}
    for key in added:
        for pin, nets in new.instances[new_points[key]["instance"]][1].items():
            if pin in ("Q", "QN") and nets:
                new_registers[nets[0]] = (key, pin)
    marked = np.zeros(eco_patch.WORDS, dtype=np.uint64)
    for index in range(len(examples)):
        word, bit = divmod(index, 64)
        marked[word] |= np.uint64(1) << np.uint64(bit)
    weights = 1.0 + EXAMPLE_WEIGHT * bits(marked)
    new_flop_outputs = {}
    for key in added:
        cell, pins = new.instances[new_points[key]["instance"]]
        new_flop_outputs[key] = ~draw("reg:" + key)
    used_inputs = {}
    output_supports = []
    outputs = {}
    body = []
    for target in targets:
        if target["action"] == "enable":
            value = ~zeros
            for gate in target["gates"]:
                value = value & new_model.values[new.instances[gate][1]["ENA"][0]]
            roots = [new.instances[gate][1]["ENA"][0] for gate in target["gates"]]
        else:
            value = new_model.values[target["new"]]
            roots = [target["new"]]
        care = bits(target["care"])
        wanted = bits(value)

        candidates = {}
        sources = {}
        for root in roots:
            for net in cone(new, root, arguments.depth):
                # A register in the cone brings its layout data net too, since
                # new logic often reads a register's next state
                driver = new.driver.get(net)
                if driver and kind_of(new.instances[driver[0]][0]) == "flop":
                    key = register_key(driver[0])
                    data = old_points[key]["data_net"] if key in old_points else None
                    if data and data not in avoided and data not in sources:
                        sources[data] = {"kind": "net", "net": data, "inverted": False}
                net_value = new_model.values.get(net)
                if net_value is None:
                    continue
                for key in (signature(net_value), signature(~net_value)):
                    match = old_index.get(key)
                    if match is not None and match not in sources:
                        sources[match] = {"kind": "net", "net": match, "inverted": False}
        # The layout's own cones: the register's old data, or for a new
        # register those of the other bits of its word
        layout_roots = [target["old"]] if target["old"] else []
        if target["action"] == "flop_data":
            word = re.sub(r"\[\d+\]$", "", target["register"])
            layout_roots += [old.instances[point["instance"]][1]["D"][0] for key, point in old_points.items()
                             if re.sub(r"\[\d+\]$", "", key) == word]
        for layout_root in layout_roots:
            for net in cone(old, layout_root, arguments.depth):
                net_value = old_model.values.get(net)
                if net_value is not None and net_value.any() and (~net_value).any() and net not in sources \
                        and net not in avoided \
                        and not (old.driver.get(net) and old.driver[net][0].startswith(SPARE_PREFIX)):
                    sources[net] = {"kind": "net", "net": net, "inverted": False}
        for key in added:
            sources[f"register:{key}"] = {"kind": "new_register", "register": key, "pin": "QN"}
        for name, source in sources.items():
            if source["kind"] == "net":
                candidates[name] = bits(old_model.values[source["net"]])
            else:
                candidates[name] = bits(new_flop_outputs[source["register"]])
        first = [target["old"]] if target["old"] else []
        # The nets where the reference's own cone meets the layout's
        # functions, nearest its root, determine the target. Taken whole
        # where they are few, and as the pool of a greedy search where they
        # are many; then the greedy search over every candidate, counted
        # plainly and then with the counterexamples weighted.
        options = []
        known = SOLVED.get(target["name"])
        if known and all(name in candidates for name in known) \
                and not misses([candidates[name][care] for name in known], wanted[care]):
            options.append((known, 0))
        cut = None if options else structural_cut(new, new_model, roots, old_index, new_registers, 4 * arguments.support)
        if cut is not None:
            for name, source in cut.items():
                sources.setdefault(name, source)
                candidates.setdefault(name, bits(old_model.values[source["net"]]) if source["kind"] == "net"
                                      else bits(new_flop_outputs[source["register"]]))
            if len(cut) <= arguments.support:
                options.append((sorted(cut), misses([candidates[name][care] for name in cut], wanted[care])))
            pool = {name: candidates[name] for name in set(cut) | set(first) if name in candidates}
            options.append(choose_support(pool, wanted, care, weights, arguments.support, first))
        calm = {name: value for name, value in candidates.items() if sources[name].get("net") not in critical}
        for pool in ((calm, candidates) if not known or not options else ()):
            options.append(choose_support(pool, wanted, care, np.ones_like(weights), arguments.support, first))
            options.append(choose_support(pool, wanted, care, weights, arguments.support, first))

        # Each settled support is pruned and its late nets swapped for
        # earlier ones where the patterns still settle the target, the
        # latest first, so that the patch reads its inputs as early as the
        # base gives them
        def arrival(name):
            return arrival_of.get(sources[name].get("net"), 0.0)

        def settles(names):
            return not misses([candidates[name][care] for name in names], wanted[care])

        earliest_first = sorted(candidates, key=lambda name: (arrival(name), name))
        for index, (chosen, left) in enumerate(options):
            if left:
                continue
            chosen = list(chosen)
            for name in sorted(chosen, key=arrival, reverse=True):
                rest = [other for other in chosen if other != name]
                if settles(rest):
                    chosen = rest
            for name in sorted(chosen, key=arrival, reverse=True):
                rest = [other for other in chosen if other != name]
                for other in earliest_first:
                    if arrival(other) >= arrival(name):
                        break
                    if other not in rest and sources[other].get("net") not in critical and settles(rest + [other]):
                        chosen = rest + [other]
                        break
            options[index] = (chosen, 0)

        # The fewest nets of little setup slack first, then the fewest nets,
        # then the earliest
        def rank(option):
            return (sum(sources[name].get("net") in critical for name in option[0]), len(option[0]),
                    max([arrival(name) for name in option[0]] or [0.0]))

        settled = [option for option in options if not option[1]]
        support, left = min(settled, key=rank) if settled else options[-1]
        if left:
            raise PatchError(f"{target['name']}: no {arguments.support} layout nets determine it "
                             f"({left} patterns left)")

        # The latest net of an output that takes over register pins, where
        # those pins are all that it drives, is read at its driver's inputs
        # instead: the driver is then left without loads, and the patch
        # gives its logic and the new logic in fewer levels than the
        # driver's gate followed by the patch's
        if arguments.absorb and target["action"] == "pins" and support:
            late_name = max(support, key=lambda name: (arrival(name), name))
            late_net = sources[late_name].get("net")
            driver = old.driver.get(late_net) if late_net else None
            taken = {tuple(pin) for pin in target["pins"]}
            if driver and kind_of(old.instances[driver[0]][0]) == "logic" and old.loads.get(late_net) \
                    and {(name, pin) for name, pin, bit in old.loads[late_net]} <= taken:
                cell, pins = old.instances[driver[0]]
                fanin = [pins[pin][0] for pin in eco_patch.LIBERTY[cell]["inputs"] if pins.get(pin)]
                usable = all(net in old_model.values and old_model.values[net].any()
                             and (~old_model.values[net]).any() and net not in avoided
                             and not (old.driver.get(net) and old.driver[net][0].startswith(SPARE_PREFIX))
                             for net in fanin)
                widened = [name for name in support if name != late_name] \
                    + [net for net in fanin if net not in support]
                if usable and fanin and len(widened) <= arguments.support:
                    for net in fanin:
                        sources.setdefault(net, {"kind": "net", "net": net, "inverted": False})
                        candidates.setdefault(net, bits(old_model.values[net]))
                    if settles(widened):
                        print(f"eco rectify: {target['name']} reads {late_net} at the inputs of its driver "
                              f"{driver[0]} ({cell}): {', '.join(fanin)}")
                        support = widened

        # Table over the support, with classes the patterns never met
        # settled by the prover
        def literal(name):
            source = sources[name]
            if source["kind"] == "net":
                return prover.literal(old, source["net"])
            return -prover.shared_variable("reg:" + source["register"])

        if target["action"] == "enable":
            target_literal = prover.conjunction([prover.literal(new, root) for root in roots])
            care_literal = prover.true
        else:
            target_literal = prover.literal(new, target["new"])
            point = new_points[target["name"]]
            care_literal = prover.true
            gate_literals = []
            for gate in point["gates"]:
                gate_pins = new.instances[gate][1]
                enable = prover.literal(new, gate_pins["ENA"][0])
                test = prover.literal(new, gate_pins["SE"][0]) if gate_pins.get("SE") else -prover.true
                either = prover.new()
                for clause in ([-enable, either], [-test, either], [-either, enable, test]):
                    prover.solver.add_clause(clause)
                gate_literals.append(either)
            if gate_literals:
                care_literal = prover.conjunction(gate_literals)
        support_literals = [literal(name) for name in support]
        index = np.zeros(int(care.sum()), dtype=np.int64)
        for name in support:
            index = index * 2 + candidates[name][care]
        table = {}
        for row in np.unique(index):
            table[int(row)] = bool(wanted[care][index == row][0])
        for row in range(1 << len(support)):
            if row in table:
                continue
            assumptions = [care_literal]
            for position, support_literal in enumerate(support_literals):
                bit = (row >> (len(support) - 1 - position)) & 1
                assumptions.append(support_literal if bit else -support_literal)
            prover.solver.conf_budget(Prover.CONFLICT_BUDGET)
            result = prover.solver.solve_limited(assumptions=assumptions)
            if result is None:
                raise PatchError(f"{target['name']}: undecided whether row {row} of its table occurs")
            if result is False:
                continue
            model = set(prover.solver.get_model())
            table[row] = target_literal in model
            result = prover.solver.solve_limited(assumptions=assumptions + [target_literal if not table[row]
                                                                            else -target_literal])
            if result is None:
                raise PatchError(f"{target['name']}: undecided whether row {row} of its table is settled")
            if result:
                model = set(prover.solver.get_model())
                raise Counterexample(f"{target['name']} over {', '.join(support)}",
                                     {key: variable in model for key, variable in prover.shared.items()})

        # The table as a circuit in the prover, against the target where it
        # is cared for
        def build(rows, position):
            if position == len(support):
                value = table.get(rows, False)
                return prover.true if value else -prover.true
            one = build(rows * 2 + 1, position + 1)
            zero = build(rows * 2, position + 1)
            return prover.mux(support_literals[position], one, zero)

        circuit = build(0, 0)
        guarded = prover.mux(care_literal, circuit, target_literal)
        selector = prover.new()
        prover.solver.add_clause([-selector, guarded, target_literal])
        prover.solver.add_clause([-selector, -guarded, -target_literal])
        prover.solver.conf_budget(Prover.CONFLICT_BUDGET)
        result = prover.solver.solve_limited(assumptions=[selector])
        if result is None:
            raise PatchError(f"{target['name']}: undecided whether the table over {support} equals the reference")
        if result:
            model = set(prover.solver.get_model())
            raise Counterexample(f"{target['name']} over {', '.join(support)}",
                                     {key: variable in model for key, variable in prover.shared.items()})
        prover.solver.add_clause([-selector])

        SOLVED[target["name"]] = support
        output_supports.append(list(support))

        # Patch text: a sum of the table's rows
        ports = []
        for name in support:
            if name not in used_inputs:
                used_inputs[name] = f"i{len(used_inputs)}"
            ports.append(used_inputs[name])
        port = target.get("port") or f"o{len(outputs)}"

        # Each table is written as its least sum of products, the rows that
        # never occur taken as either value
        def case_table(name, rows, names):
            body.append(f"  wire {name};")
            body.append(f"  assign {name} = {least_sum(rows, names)};")

        # The latest input, by its arrival in the base, passes one gate: the
        # table is split on it and each half is kept as a net of its own
        arrivals = [arrival_of.get(sources[name].get("net"), 0.0) for name in support]
        late = max(range(len(support)), key=lambda position: arrivals[position]) if support else None
        # With a window, inputs that arrive within it of the latest count as
        # latest too; two or more of them leave the table whole, so that
        # the mapping can bring each through few gates
        near_latest = [position for position in range(len(support))
                       if late is not None and arrivals[position] >= arrivals[late] - arguments.late_window]
        if arguments.late_window > 0 and len(near_latest) >= 2:
            print(f"eco rectify: {target['name']} is mapped whole, its inputs "
                  + ", ".join(sources[support[position]].get("net", support[position]) for position in near_latest)
                  + f" within {arguments.late_window:.0f} ps of the latest")
            case_table(f"{port}_table", table, ports)
            body.append(f"  assign {port} = {port}_table;")
        elif late is None or len(support) < 2 or arrivals[late] == 0.0:
            if support:
                case_table(f"{port}_table", table, ports)
                body.append(f"  assign {port} = {port}_table;")
            else:
                body.append(f"  assign {port} = 1'b{int(table.get(0, False))};")
        else:
            others = ports[:late] + ports[late + 1:]
            shift = len(support) - 1 - late
            halves = {0: {}, 1: {}}
            for row, value in table.items():
                bit = (row >> shift) & 1
                rest = ((row >> (shift + 1)) << shift) | (row & ((1 << shift) - 1))
                halves[bit][rest] = value
            signal = ports[late]
            body.append(f"  (* keep *) wire {port}_one;")
            body.append(f"  (* keep *) wire {port}_zero;")
            case_table(f"{port}_one_table", halves[1], others)
            case_table(f"{port}_zero_table", halves[0], others)
            body.append(f"  assign {port}_one = {port}_one_table;")
            body.append(f"  assign {port}_zero = {port}_zero_table;")
            if all(halves[1].values()):
                body.append(f"  assign {port} = {signal} | {port}_zero;")
            elif not any(halves[0].values()):
                body.append(f"  assign {port} = {signal} & {port}_one;")
            elif not any(halves[1].values()):
                body.append(f"  assign {port} = ~{signal} & {port}_zero;")
            elif all(halves[0].values()):
                body.append(f"  assign {port} = ~{signal} | {port}_one;")
            elif all(halves[0].get(rest, True) for rest, value in halves[1].items() if value):
                body.append(f"  assign {port} = {port}_one | (~{signal} & {port}_zero);")
            elif all(halves[1].get(rest, True) for rest, value in halves[0].items() if value):
                body.append(f"  assign {port} = {port}_zero | ({signal} & {port}_one);")
            else:
                body.append(f"  assign {port} = {signal} ? {port}_one : {port}_zero;")
        least = min([slack_of.get(sources[name].get("net"), float("inf")) for name in support] or [float("inf")])
        if target["old"]:
            least = min(least, slack_of.get(target["old"], float("inf")))
        if target["action"] == "pins":
            outputs[port] = {"new": target["new"], "action": "pins", "pins": target["pins"], "slack": least}
        elif target["action"] == "flop_data":
            outputs[port] = {"new": target["new"], "action": "flop_data", "register": target["register"],
                             "slack": least}
        print(f"eco rectify: {target['name']} from {len(support)} nets: "
              + ", ".join(sources[name].get("net", name) for name in support))

    # Patch module and plan
    for port in enables:
        if not any(line.startswith(f"  assign {port} ") for line in body):
            body.append(f"  assign {port} = 1'b1;")
    declarations = [f"  input  {port}" for port in used_inputs.values()]
    declarations += [f"  output {port}" for port in list(outputs) + list(enables)]
    if arguments.sdc:
        # Each output's latest input arrives at the same time, and every
        # other input as much earlier as it does in the base, so that the
        # mapping puts the late inputs near the outputs of every output
        # alike. A new register counts as early.
        delays = {}
        for inputs_of_output in output_supports:
            arrivals = {name: arrival_of.get(sources_of(name, added).get("net"), 0.0) for name in inputs_of_output}
            latest = max(arrivals.values())
            for name, arrival in arrivals.items():
                if arguments.late_window > 0:
                    delay = MAPPING_LATEST - max(0.0, latest - arrival - arguments.late_window)
                else:
                    delay = MAPPING_LATEST + arrival - latest
                delays[name] = max(delays.get(name, 0.0), delay)
        with open(arguments.sdc, "w") as stream:
            stream.write(f"create_clock -name patch -period {MAPPING_PERIOD:.0f}\n")
            for name, port in sorted(used_inputs.items(), key=lambda item: int(item[1][1:])):
                stream.write(f"set_input_delay -clock patch {delays.get(name, 0.0):.0f} [get_ports {port}]\n")
            stream.write("set_output_delay -clock patch 0 [all_outputs]\n")
    with open(arguments.patch, "w") as stream:
        stream.write("module eco_patch (\n" + ",\n".join(declarations) + "\n);\n" + "\n".join(body) + "\nendmodule\n")
    plan = {"inputs": {port: sources_of(name, added) for name, port in used_inputs.items()},
            "outputs": outputs, "enables": enables, "changed_registers": changed, "changed_ports": [],
            "changed_macros": [], "new_registers": added, "cells": len(body)}
    with open(arguments.plan, "w") as stream:
        json.dump(plan, stream, indent=1)
    print(f"eco rectify: {len(used_inputs)} inputs, {len(outputs)} outputs, {len(enables)} register enables, "
          "every output proved equal to the reference")


def sources_of(name, added):
    if name.startswith("register:"):
        return {"kind": "new_register", "register": name[len("register:"):], "pin": "QN"}
    return {"kind": "net", "net": name, "inverted": False}


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco rectify: FAIL, {error}")
        sys.exit(1)
