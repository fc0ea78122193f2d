#!/usr/bin/env python3
# ============================================================================
# eco_reference.py                    Patched netlist from the base's units
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

import numpy as np

sys.path.insert(0, __import__("os").path.dirname(__file__))
import eco_patch  # noqa: E402
from eco_patch import (Model, Netlist, PatchError, Prover, is_constant, kind_of, read_liberty,  # noqa: E402
                       register_key, signature)

SIMPLE = re.compile(r"^[A-Za-z_][\w$]*$")
BIT = re.compile(r"^([A-Za-z_][\w$]*)\[(\d+)\]$")


# ----------------------------------------------------------------------------
# Instance connections of the unit in the hierarchical netlist
# ----------------------------------------------------------------------------

def unit_connections(path, module, instance):
    """Port bits of one instance in the top module, each with its top net."""
    with open(path) as stream:
        text = stream.read()
    declaration = re.search(r"^module\s+" + re.escape(module) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not declaration:
        raise PatchError(f"{path}: no module {module}")
    directions = {}
    widths = {}
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", declaration.group(2), re.M):
        for name in match.group(5).split(","):
            name = name.strip()
            directions[name] = match.group(1)
            widths[name] = (int(match.group(3)), int(match.group(4))) if match.group(2) else None
    start = re.search(r"^\s*" + re.escape(module) + r"\s+" + re.escape(instance) + r"\s*\(", text, re.M)
    if not start:
        raise PatchError(f"{path}: no instance {instance} of {module}")
    end = text.index(");", start.end())
    pins = eco_patch.split_connections(text[start.end() - 1:end + 1])
    bits = []
    for port, nets in pins.items():
        if port not in directions:
            raise PatchError(f"{path}: {instance} connects {port}, which {module} lacks")
        width = widths[port]
        names = [port] if width is None else [f"{port}[{index}]" for index in range(max(width), min(width) - 1, -1)]
        if len(names) != len(nets):
            raise PatchError(f"{path}: {instance}.{port} has {len(nets)} nets for {len(names)} bits")
        for name, net in zip(names, nets):
            bits.append((name, directions[port], net))
    return bits


# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------

def identifier(name, buses):
    if SIMPLE.match(name):
        return name
    match = BIT.match(name)
    if match and match.group(1) in buses:
        return name
    return "\\" + name + " "


def write_netlist(path, header, ports, instances, generated_by):
    buses = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    nets = set()
    for cell, pins in instances.values():
        for pin_nets in pins.values():
            nets.update(pin_nets)
    with open(path, "w") as stream:
        stream.write(f"/* {generated_by} */\n")
        stream.write(header)
        for net in sorted(nets - set(ports)):
            if net.startswith("1'b"):
                continue
            stream.write(f"  wire {identifier(net, buses)};\n")
        for name in sorted(instances):
            cell, pins = instances[name]
            connections = []
            for pin, pin_nets in sorted(pins.items()):
                if len(pin_nets) == 1:
                    connections.append(f"    .{pin}({identifier(pin_nets[0], buses)})")
                else:
                    joined = ", ".join(identifier(net, buses) for net in pin_nets)
                    connections.append(f"    .{pin}({{ {joined} }})")
            stream.write(f"  {cell} {identifier(name, buses)} (\n" + ",\n".join(connections) + "\n  );\n")
        stream.write("endmodule\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="flat synthesized netlist of the base release")
    parser.add_argument("--unit-netlist", required=True,
                        help="hierarchical netlist of the new RTL, with the unit built alone behind its ports")
    parser.add_argument("--unit-flat", required=True, help="the same netlist written flat")
    parser.add_argument("--top", required=True)
    parser.add_argument("--unit", required=True, help="instance name of the unit")
    parser.add_argument("--module", required=True, help="module of the unit")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clock", action="append", default=[], help="clock nets, taken by name")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    eco_patch.LIBERTY = read_liberty(arguments.liberty)
    eco_patch.FUNCTIONS = {cell: {pin: eco_patch.compile_function(text) for pin, text in data["functions"].items()}
                           for cell, data in eco_patch.LIBERTY.items()}
    liberty = eco_patch.LIBERTY
    base = Netlist(arguments.base, liberty)
    new = Netlist(arguments.unit_flat, liberty)
    prefix = arguments.unit.rstrip("/") + "/"
    inside = lambda name: name.startswith(prefix)  # noqa: E731

    # Same free variables in both netlists: ports, registers and macro
    # outputs by name
    generator = np.random.default_rng(eco_patch.SEED)
    cache = {}

    def draw(key):
        if key not in cache:
            cache[key] = generator.integers(0, 2**63, size=eco_patch.WORDS, dtype=np.uint64) * np.uint64(2) \
                + generator.integers(0, 2, size=eco_patch.WORDS, dtype=np.uint64)
        return cache[key]

    zeros = np.zeros(eco_patch.WORDS, dtype=np.uint64)
    inputs = {port: (zeros if port == "scan_en" else draw("port:" + port))
              for port in set(base.inputs) | set(new.inputs)}
    base_values = Model(base).run(lambda key: draw("reg:" + key), inputs, lambda key: draw("macro:" + key))
    new_values = Model(new).run(lambda key: draw("reg:" + key), inputs, lambda key: draw("macro:" + key))

    # Base nets outside the unit, by function. Nets that agree on every
    # pattern can still differ where the patterns never reach, so a match
    # is taken only where the prover shows the two nets equal, the first
    # proved of the nets with the same patterns.
    outside = defaultdict(list)
    for net, value in base_values.items():
        driver = base.driver.get(net)
        if (driver and inside(driver[0])) or is_constant(value):
            continue
        outside[signature(value)].append(net)
    prover = Prover("spare_")
    refused = []

    def proved(new_net, candidates, base_side, inverted=False):
        for candidate in candidates:
            new_literal = prover.literal(new, new_net)
            base_literal = prover.literal(base, candidate)
            if prover.equal(new_literal, -base_literal if inverted else base_literal):
                return candidate
            refused.append((new_net, candidate) if base_side else (candidate, new_net))
        return None

    instances = {name: (cell, {pin: list(nets) for pin, nets in pins.items()})
                 for name, (cell, pins) in base.instances.items() if not inside(name)}
    removed = len(base.instances) - len(instances)
    renamed = {}
    inverters = 0

    def inverter(net, output):
        nonlocal inverters
        instances[f"{prefix.rstrip('/')}_reference_inverter{inverters}"] = \
            ("INVx1_ASAP7_75t_R", {"A": [net], "Y": [output]})
        inverters += 1

    # Unit inputs from the base nets of the same function. Where the base
    # built an input's logic into the old unit, the new netlist's cells of
    # that logic are copied in front of the unit.
    connections = unit_connections(arguments.unit_netlist, arguments.module, arguments.unit)
    ports = set(base.inputs) | set(base.outputs)
    copied = {}
    logic_copies = []

    unit_outputs = {net: port for port, direction, net in connections if direction == "output"}

    def base_net(net, depth=0):
        if net in ports or net in arguments.clock or net.startswith("1'b"):
            return net
        if net in copied:
            return copied[net]
        if net in unit_outputs:
            return f"{prefix}port_{unit_outputs[net]}"
        driver = new.driver.get(net)
        if driver and inside(driver[0]):
            return net
        value = new_values.get(net)
        if value is None:
            raise PatchError(f"net {net} of the new netlist has no value")
        match = proved(net, outside.get(signature(value), []), True)
        if match is not None:
            copied[net] = match
            return match
        match = proved(net, outside.get(signature(~value), []), True, inverted=True)
        copied[net] = f"{prefix}reference_input_{len(copied)}"
        if match is not None:
            inverter(match, copied[net])
            return copied[net]
        driver = new.driver.get(net)
        if driver is None or kind_of(new.instances[driver[0]][0]) != "logic" or depth > 8:
            raise PatchError(f"no net of the base outside {arguments.unit} carries {net}")
        cell, pins = new.instances[driver[0]]
        copy = {pin: ([copied[net]] if pin in liberty[cell]["outputs"] else [base_net(other, depth + 1)
                                                                            for other in nets])
                for pin, nets in pins.items() if nets}
        instances[f"{prefix.rstrip('/')}_reference_logic{len(logic_copies)}"] = (cell, copy)
        logic_copies.append(net)
        return copied[net]

    outputs = {}
    for port, direction, net in connections:
        if direction == "output":
            outputs[port] = net
            continue
        renamed[net] = base_net(net)

    # Unit outputs: top ports keep their names, others get nets of their own
    for port, net in outputs.items():
        if net in ports:
            driver = base.driver.get(net)
            if driver and driver[0] in instances:
                del instances[driver[0]]
            renamed[net] = net
        else:
            renamed[net] = f"{prefix}port_{port}"

    # The unit's cells, with their port nets renamed. A register that the
    # base has too takes the base's instance name, which the layout keeps,
    # so that the sign-off's equivalence pairs it by name; synthesis of the
    # unit alone appends other register kinds to the names
    base_flops = defaultdict(list)
    for name, (cell, pins) in base.instances.items():
        if inside(name) and kind_of(cell) == "flop":
            base_flops[register_key(name)].append(name)
    new_flops = defaultdict(list)
    for name, (cell, pins) in new.instances.items():
        if inside(name) and kind_of(cell) == "flop":
            new_flops[register_key(name)].append(name)
    flop_names = {names[0]: base_flops[key][0] for key, names in new_flops.items()
                  if len(names) == 1 and len(base_flops.get(key, [])) == 1}
    unit_cells = 0
    for name, (cell, pins) in new.instances.items():
        if not inside(name):
            continue
        name = flop_names.get(name, name)
        instances[name] = (cell, {pin: [renamed.get(net, net) if not inside(net) or net in renamed else net
                                        for net in nets] for pin, nets in pins.items()})
        unit_cells += 1
    unknown = sorted({net for name, (cell, pins) in instances.items() if inside(name)
                      for nets in pins.values() for net in nets
                      if not inside(net) and net not in renamed.values() and net not in ports
                      and not net.startswith("1'b")})
    if unknown:
        raise PatchError(f"cells of {arguments.unit} read nets outside it that are not its ports: {unknown[:6]}")

    # Base loads of the old unit's nets move to the unit net of the same
    # function, or its complement behind an inverter
    unit_nets = defaultdict(list)
    for net, value in new_values.items():
        driver = new.driver.get(net)
        if driver and inside(driver[0]) and not is_constant(value):
            unit_nets[signature(value)].append(net)
    moved = 0
    complements = {}
    for net, (driver, pin, bit) in sorted(base.driver.items()):
        if not inside(driver):
            continue
        loads = [(name, load_pin) for name, load_pin, load_bit in base.loads.get(net, [])
                 if name in instances and not inside(name)]
        if not loads and net not in ports:
            continue
        value = base_values[net]
        target = None
        for candidate in unit_nets.get(signature(value), []):
            if prover.equal(prover.literal(base, net), prover.literal(new, candidate)):
                target = renamed.get(candidate, candidate)
                break
            refused.append((candidate, net))
        if target is None:
            source = None
            for candidate in unit_nets.get(signature(~value), []):
                if prover.equal(prover.literal(base, net), -prover.literal(new, candidate)):
                    source = renamed.get(candidate, candidate)
                    break
                refused.append((candidate, net))
            if source is None:
                raise PatchError(f"base net {net} of {driver} feeds the rest of the design with a function "
                                 f"that {arguments.unit} no longer has")
            if source not in complements:
                complements[source] = f"{prefix}reference_complement_{len(complements)}"
                inverter(source, complements[source])
            target = complements[source]
        for name, load_pin in loads:
            instances[name][1][load_pin] = [target if other == net else other
                                            for other in instances[name][1][load_pin]]
            moved += 1

    # Top-level cells that only fed the old unit
    swept = 0
    while True:
        read = defaultdict(int)
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                if pin not in liberty.get(cell, {}).get("outputs", []):
                    for net in nets:
                        read[net] += 1
        dead = [name for name, (cell, pins) in instances.items()
                if "/" not in name and kind_of(cell) == "logic" and cell in liberty
                and all(read[net] == 0 and net not in ports
                        for pin in liberty[cell]["outputs"] for net in pins.get(pin, []))]
        if not dead:
            break
        for name in dead:
            del instances[name]
        swept += len(dead)

    with open(arguments.base) as stream:
        text = stream.read()
    header_end = text.index(";") + 1
    declarations = [line for line in text[header_end:].splitlines()
                    if re.match(r"^\s*(input|output|inout)\b", line)]
    header = text[text.index("module"):header_end] + "\n" + "\n".join(declarations) + "\n"
    write_netlist(arguments.output, header, ports, instances,
                  f"generated by flow/eco_reference.py from {arguments.base} and {arguments.unit_flat}")

    # The result against the new netlist: the next state of every register,
    # with its clock gates as enables, every macro input and every output
    result = Netlist(arguments.output, liberty)
    result_model = Model(result)
    result_model.run(lambda key: draw("reg:" + key), inputs, lambda key: draw("macro:" + key))
    new_model = Model(new)
    new_model.run(lambda key: draw("reg:" + key), inputs, lambda key: draw("macro:" + key))
    result_points = eco_patch.next_states(result_model, "spare_")
    new_points = eco_patch.next_states(new_model, "spare_")
    differ = sorted(set(result_points) ^ set(new_points))
    for key in sorted(set(result_points) & set(new_points)):
        if signature(result_points[key]["value"]) != signature(new_points[key]["value"]):
            differ.append(key)
    result_macros = eco_patch.macro_points(result_model)
    new_macros = eco_patch.macro_points(new_model)
    differ += [key for key in new_macros
               if key not in result_macros or signature(result_macros[key][1]) != signature(new_macros[key][1])]
    for port in result.outputs:
        if signature(result_model.values.get(port, zeros)) != signature(new_model.values.get(port, zeros)):
            differ.append(port)
    print(f"eco reference: {removed} cells of {arguments.unit} in the base replaced by {unit_cells} built alone, "
          f"{moved} base loads moved, {inverters} inverters, {swept} top-level cells swept")
    print(f"eco reference: {len(flop_names)} registers of {arguments.unit} take the base's instance names, "
          f"{sum(1 for old, new_name in flop_names.items() if old != new_name)} of them renamed")
    print(f"eco reference: every net matched across the two netlists proved equal by SAT; "
          f"{len(refused)} pairs that agreed on the patterns were not proved equal and were not taken"
          + (": " + ", ".join(f"{first} and {second}" for first, second in refused[:6]) if refused else ""))
    if differ:
        raise PatchError(f"{len(differ)} register inputs or outputs differ from the new netlist: {differ[:8]}")
    print(f"eco reference: {len(result_points)} registers, {len(result_macros)} macro inputs and "
          f"{len(result.outputs)} outputs equal the new netlist's on {eco_patch.WORDS * 64} patterns")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco reference: FAIL, {error}")
        sys.exit(1)
