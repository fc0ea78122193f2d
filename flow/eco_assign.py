#!/usr/bin/env python3
# ============================================================================
# eco_assign.py                       Patch cells onto the nearest spares
# ============================================================================

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_(r\d+c\d+)_([a-z0-9]+?)(_axil)?(\d*)$")
STATEMENT_START = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUT_PINS = {"Y", "H", "L", "QN", "Q", "GCLK"}


CRITICAL_WEIGHT = 16.0

# Delay of one patch level, in ps, for the arrivals along a patch output's
# chain; only their order counts
LEVEL_DELAY = 40.0


class AssignError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_def(path):
    """Instance places in um, by name, with their master, and the port places."""
    places = {}
    ports = {}
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\w+)?\s+\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             components):
        name = match.group(1).replace("\\", "")
        places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    for block in pins.split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", block)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        if match and place:
            ports[match.group(1).replace("\\", "")] = (int(place.group(1)) / units, int(place.group(2)) / units)
    return places, ports


def read_cells(path):
    """Instances of a flat netlist as {name: (cell, {pin: net})}."""
    instances = {}
    with open(path) as stream:
        text = stream.read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "reg", "assign")):
            if statement.startswith("assign"):
                raise AssignError(f"{path}: assign statements are not read")
            continue
        match = STATEMENT_START.match(statement)
        if not match:
            raise AssignError(f"{path}: unread statement: {statement[:80]}")
        pins = {pin: plain(net) for pin, net in PIN.findall(statement[match.end() - 1:])}
        instances[plain(match.group(2))] = (match.group(1), pins)
    return instances


def centroid(points):
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# ----------------------------------------------------------------------------
# Assignment
# ----------------------------------------------------------------------------

# Kinds that stand in for a kind that runs short: the larger cell, its pins
# for the smaller cell's pins, and its other inputs tied low (0) or high (1)
SUBSTITUTES = {
    "NAND2x1": [("OAI21x1", {"A": "A1", "B": "B", "Y": "Y"}, {"A2": 0}),
                ("OAI22x1", {"A": "A1", "B": "B1", "Y": "Y"}, {"A2": 0, "B2": 0})],
    "NOR2x1":  [("AOI21x1", {"A": "A1", "B": "B", "Y": "Y"}, {"A2": 1})],
    "AOI21x1": [("AOI22x1", {"A1": "A1", "A2": "A2", "B": "B1", "Y": "Y"}, {"B2": 1})],
    "OAI21x1": [("OAI22x1", {"A1": "A1", "A2": "A2", "B": "B1", "Y": "Y"}, {"B2": 0})],
    "INVx1":   [("NOR2x1", {"A": "A", "Y": "Y"}, {"B": 0}), ("NAND2x1", {"A": "A", "Y": "Y"}, {"B": 1}),
                ("XNOR2x1", {"A": "A", "Y": "Y"}, {"B": 0}), ("XOR2x1", {"A": "A", "Y": "Y"}, {"B": 1})],
}
TIE_NETS = {0: "__tie_low__", 1: "__tie_high__"}


def substitute(cells, needed, free_counts):
    """Rewrites cells of a kind that runs short as a larger kind, in place.
    Returns how many were rewritten."""
    count = 0
    for kind, options in SUBSTITUTES.items():
        for master in [cell for cell in list(needed) if cell.startswith(kind + "_")]:
            flavor = master[len(kind):]
            while needed[master] > free_counts[master]:
                for other, pin_map, ties in options:
                    other_master = other + flavor
                    if free_counts[other_master] - needed[other_master] > 0:
                        break
                else:
                    break
                name = sorted(name for name, (cell, pins) in cells.items() if cell == master)[-1]
                pins = cells[name][1]
                new_pins = {pin_map[pin]: net for pin, net in pins.items()}
                for pin, value in ties.items():
                    new_pins[pin] = TIE_NETS[value]
                cells[name] = (other_master, new_pins)
                needed[master] -= 1
                needed[other_master] += 1
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--mapped", action="append", required=True,
                        help="patch mapped onto the spare kinds, in the order of preference")
    parser.add_argument("--old", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser.add_argument("--operations", required=True, help="Tcl list of connection changes written here")
    parser.add_argument("--record", required=True, help="assignment written here as JSON")
    parser.add_argument("--names", required=True, help="spare flops with the register each holds, written here")
    parser.add_argument("--used", required=True, help="spare cells that carry the patch, written here")
    parser.add_argument("--chain-weight", type=float, default=1.0,
                        help="weight of the nets on each patch output's latest chain, against 1 for the "
                             "other nets of its cells (1: off)")
    parser.add_argument("--register-place", choices=("unit", "latest"), default="unit",
                        help="new registers on the spare flops nearest the unit's centre, or nearest the "
                             "driver of the latest base net that their data reads")
    parser.add_argument("--input-reach", type=float, default=0.0,
                        help="a base net that the patch reads, other than the latest input of an output, with "
                             "patch loads farther than this from its driver, in um, is read through a spare "
                             "buffer beside the driver (0: none)")
    parser.add_argument("--buffer-reach", type=float, default=0.0,
                        help="patch loads further than this from their driver, in um, go behind a spare buffer")
    parser.add_argument("--slack", help="setup slack of each base net in ps, one 'net slack' a line")
    parser.add_argument("--slack-floor", type=float, default=0.0,
                        help="a base net with less setup slack than this, in ps, feeds the patch through a "
                             "spare buffer beside its driver")
    parser.add_argument("--critical-slack", type=float, default=300.0,
                        help="patch outputs whose inputs have less setup slack than this in the base, in ps, "
                             "get the shortest wires")
    parser.add_argument("--substitute", action="store_true",
                        help="let a larger spare kind with an input tied stand in for a kind that runs short")
    parser.add_argument("--placement", choices=["nearest", "wire"], default="wire",
                        help="each cell on the spare nearest its wanted place, or the least wire to its "
                             "neighbours with moves and swaps after")
    arguments = parser.parse_args()

    with open(arguments.plan) as stream:
        plan = json.load(stream)
    places, port_places = read_def(arguments.def_file)
    old = read_cells(arguments.old)
    mappings = [(path, read_cells(path)) for path in arguments.mapped]

    # Old netlist: driver and loads of each net, with places
    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in old.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def place_of(name):
        if name not in places:
            raise AssignError(f"instance {name} has no place in the DEF")
        return places[name][1:]

    def net_place(net):
        if net in drivers:
            return place_of(drivers[net][0])
        if net in port_places:
            return port_places[net]
        return None

    # Spares by kind, free where nothing but the cluster's tie net reaches
    # their inputs
    spares = defaultdict(list)
    clusters = defaultdict(dict)
    for name, (master, x, y) in places.items():
        match = SPARE.match(name)
        if not match:
            continue
        cluster, kind, axil, index = match.groups()
        if kind in ("icg", "dff"):
            clusters[cluster].setdefault(kind + (axil or ""), []).append(name)
            continue
        spares[master].append({"name": name, "x": x, "y": y, "cluster": cluster})
    tie_nets = {}
    high_nets = {}
    for name, (cell, pins) in old.items():
        match = SPARE.match(name)
        if match and match.group(2) == "tielo":
            tie_nets[match.group(1)] = pins["L"]
        elif match and match.group(2) == "tiehi" and pins.get("H"):
            high_nets[match.group(1)] = pins["H"]

    def is_free(name):
        cell, pins = old[name]
        cluster = SPARE.match(name).group(1)
        return all(net == tie_nets.get(cluster) for pin, net in pins.items() if pin not in OUTPUT_PINS)

    # The first mapping whose cells the free spares hold, kind by kind. A
    # kind that runs short may take a spare of a larger kind with one input
    # tied, which computes the same function.
    free_counts = Counter(master for master, pool in spares.items()
                          for spare in pool if is_free(spare["name"]))
    mapped = None
    for path, cells in mappings:
        needed = Counter(cell for cell, pins in cells.values() if not cell.startswith(("TIELO", "TIEHI")))
        substituted = substitute(cells, needed, free_counts) if arguments.substitute else 0
        short = {cell: count - free_counts[cell] for cell, count in needed.items() if count > free_counts[cell]}
        if not short:
            mapped = cells
            chosen_mapping = path
            if substituted:
                print(f"eco assign: {path} takes {substituted} spares of a larger kind with an input tied")
            break
        print(f"eco assign: {path} needs more spares than are free: "
              + ", ".join(f"{count} {cell}" for cell, count in sorted(short.items())))
    if mapped is None:
        raise AssignError("no mapping of the patch fits the free spares")

    operations = []
    late = []
    record = {"cells": [], "registers": [], "nets": [], "mapping": chosen_mapping}
    used = set()
    net_names = {}

    def patch_net(net):
        """Layout net of a net of the mapped patch."""
        if net in net_names:
            return net_names[net]
        if net in plan["inputs"]:
            source = plan["inputs"][net]
            if source["kind"] == "net":
                net_names[net] = source["net"]
                return source["net"]
            return None
        net_names[net] = f"eco_{len(net_names)}"
        return net_names[net]

    # Nets whose driver the patch replaces keep their name and loads
    for port, output in plan["outputs"].items():
        if output["action"] == "driver":
            driver = drivers.get(output["net"])
            if driver is None:
                raise AssignError(f"net {output['net']} has no driver to replace")
            operations.append(["disconnect", driver[0], driver[1]])
            net_names[port] = output["net"]

    # Registers new in the RTL, on spare flops behind a spare gate of their
    # clock, the gate's enable taking the register's enable
    register_flops = {}
    register_places = defaultdict(list)
    for key in plan["new_registers"]:
        unit = key.split("/")[0] + "/"
        for name, (master, x, y) in places.items():
            if name.startswith(unit):
                register_places[unit].append((x, y))
    # With --register-place latest, the spare flops of a new register stand
    # beside the driver of the latest base net that its data reads, where
    # the patch's critical path starts, in place of the unit's centre
    register_arrival = {}
    if arguments.slack:
        with open(arguments.slack) as stream:
            for line in stream:
                name, slack, arrival = line.split()[:3]
                register_arrival[name] = float(arrival)
    cell_drivers = {net: name for name, (cell, pins) in mapped.items()
                    for pin, net in pins.items() if pin in OUTPUT_PINS}

    def latest_source(port):
        pending, seen, found = [port], set(), []
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            source = plan["inputs"].get(net)
            if source is not None:
                if source["kind"] == "net" and source["net"] in register_arrival:
                    found.append((register_arrival[source["net"]], source["net"]))
                continue
            driver = cell_drivers.get(net)
            if driver:
                pending.extend(other for pin, other in mapped[driver][1].items() if pin not in OUTPUT_PINS)
        return max(found)[1] if found else None

    for port, enable in sorted(plan["enables"].items()):
        count = len(enable["registers"])
        suffix = "_axil" if enable["clock"] == "clk_axil" else ""
        unit = enable["registers"][0].split("/")[0] + "/"
        target = centroid(register_places[unit])
        if arguments.register_place == "latest":
            data_ports = [name for name, output in plan["outputs"].items()
                          if output["action"] == "flop_data" and output["register"] in enable["registers"]]
            latest = [latest_source(name) for name in data_ports]
            latest = [(register_arrival[net], net) for net in latest if net]
            if latest and net_place(max(latest)[1]):
                target = net_place(max(latest)[1])
        best = None
        for cluster, members in clusters.items():
            gates = [gate for gate in members.get("icg" + suffix, []) if gate not in used]
            flops = sorted(flop for flop in members.get("dff" + suffix, []) if flop not in used)
            if not gates or len(flops) < count:
                continue
            x, y = place_of(gates[0])
            distance = math.hypot(x - target[0], y - target[1])
            if best is None or distance < best[0]:
                best = (distance, gates[0], flops[:count])
        if best is None:
            raise AssignError(f"no spare gate on {enable['clock']} with {count} free flops")
        distance, gate, flops = best
        used.add(gate)
        used.update(flops)
        net_names[port] = f"eco_enable_{gate}"
        late.append((gate, "ENA", port))
        for key, flop in zip(sorted(enable["registers"]), flops):
            register_flops[key] = flop
            used.add(flop)
            record["registers"].append({"register": key, "flop": flop, "gate": gate, "clock": enable["clock"]})
    for port, source in plan["inputs"].items():
        if source["kind"] == "new_register":
            flop = register_flops[source["register"]]
            net_names[port] = old[flop][1]["QN"]
            if source["pin"] != "QN":
                raise AssignError(f"register {source['register']} is read from {source['pin']}")
    for port, output in plan["outputs"].items():
        if output["action"] == "flop_data":
            net_names.setdefault(port, f"eco_data_{register_flops[output['register']]}")
            late.append((register_flops[output["register"]], "D", port))

    # Places that each patch port is tied to
    anchors = defaultdict(list)
    for port, source in plan["inputs"].items():
        if source["kind"] == "net":
            place = net_place(source["net"])
        else:
            place = place_of(register_flops[source["register"]])
        if place:
            anchors[port].append(place)
    for port, output in plan["outputs"].items():
        if output["action"] == "driver":
            anchors[port] += [place_of(name) for name, pin in loads[output["net"]]]
        elif output["action"] == "pins":
            anchors[port] += [place_of(name) for name, pin in output["pins"]]
        else:
            anchors[port].append(place_of(register_flops[output["register"]]))
    for port, enable in plan["enables"].items():
        gate = net_names[port].replace("eco_enable_", "")
        anchors[port].append(place_of(gate))

    # Mapped cells placed where their nets pull them, then each on the
    # nearest free spare of its kind, the scarcest kinds first
    cell_nets = {name: {net for net in pins.values() if net not in TIE_NETS.values()}
                 for name, (cell, pins) in mapped.items()}
    net_cells = defaultdict(set)
    for name, nets in cell_nets.items():
        for net in nets:
            net_cells[net].add(name)
    positions = {}
    for name in mapped:
        points = [point for net in cell_nets[name] for point in anchors.get(net, [])]
        positions[name] = centroid(points) or (70.0, 110.0)
    for iteration in range(30):
        for name in mapped:
            points = [point for net in cell_nets[name] for point in anchors.get(net, [])]
            points += [positions[other] for net in cell_nets[name] for other in net_cells[net] if other != name]
            if points:
                positions[name] = centroid(points)

    free = {master: [spare for spare in pool if is_free(spare["name"]) and spare["name"] not in used]
            for master, pool in spares.items()}
    assignment = {}
    if arguments.placement == "nearest":
        order = sorted(mapped, key=lambda name: (len(free.get(mapped[name][0], [])), name))
        for name in order:
            cell, pins = mapped[name]
            pool = free.get(cell, [])
            if not pool:
                raise AssignError(f"no free spare {cell} left for patch cell {name}")
            x, y = positions[name]
            spare = min(pool, key=lambda spare: math.hypot(spare["x"] - x, spare["y"] - y))
            pool.remove(spare)
            assignment[name] = spare
    else:
        # From the patch inputs on, each cell takes the free spare of its kind
        # that needs the least wire to what it connects to: the fixed pins,
        # the cells placed before it and the places wanted for the rest.
        # Passes of moves and swaps within a kind then shorten the wires.
        drivers = {}
        for name, (cell, pins) in mapped.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    drivers[net] = name
        depth = {}

        def level(name, seen=()):
            if name in depth:
                return depth[name]
            cell, pins = mapped[name]
            inputs = [drivers[net] for pin, net in pins.items() if pin not in OUTPUT_PINS and net in drivers
                      and drivers[net] not in seen]
            depth[name] = 1 + max((level(other, seen + (name,)) for other in inputs), default=0)
            return depth[name]

        for name in mapped:
            level(name)

        def place_of_cell(name):
            spare = assignment.get(name)
            return (spare["x"], spare["y"]) if spare else positions[name]

        # Cells that feed an output with little setup slack in the base
        # weigh more, and take their spares first, so that their nets are
        # the short ones
        # The weight of a cell grows as the least setup slack among the
        # inputs of the outputs it feeds falls under the critical slack
        # An output that takes over the data pin of a register of the base
        # sits in a path that the base closed, which now carries the whole
        # of the patch's wires out to the spares and back: it comes first
        cell_slack = {}
        for port, output in plan["outputs"].items():
            slack = 0.0 if output["action"] == "pins" else output.get("slack", float("inf"))
            pending = [port]
            seen = set()
            while pending:
                net = pending.pop()
                driver = drivers.get(net)
                if driver is None or driver in seen:
                    continue
                seen.add(driver)
                cell_slack[driver] = min(cell_slack.get(driver, float("inf")), slack)
                pending.extend(other for pin, other in mapped[driver][1].items() if pin not in OUTPUT_PINS)

        def cell_weight(name):
            slack = cell_slack.get(name, float("inf"))
            share = max(0.0, arguments.critical_slack - slack) / arguments.critical_slack
            return 1.0 + CRITICAL_WEIGHT * share * share

        weight = {net: max(cell_weight(cell) for cell in net_cells[net]) for net in net_cells}

        # With --chain-weight, the nets of each output's latest chain, from
        # its latest base input through the cell inputs that arrive last to
        # the output, weigh that many times more, so that the late signal
        # takes the short wires and the earlier inputs the long ones. An
        # arrival is the base's latest arrival of an input net, a new
        # register's output counts as early, and each cell adds one level.
        if arguments.chain_weight > 1.0:
            arrival_in = {}
            if arguments.slack:
                with open(arguments.slack) as stream:
                    for line in stream:
                        name, slack, arrival = line.split()[:3]
                        arrival_in[name] = float(arrival)
            arrival_net = {}

            def arrival(net, seen=()):
                if net in arrival_net:
                    return arrival_net[net]
                source = plan["inputs"].get(net)
                if source is not None:
                    value = arrival_in.get(source.get("net"), 0.0) if source["kind"] == "net" else 0.0
                elif net in drivers and drivers[net] not in seen:
                    driver = drivers[net]
                    value = LEVEL_DELAY + max((arrival(other, seen + (driver,))
                                               for pin, other in mapped[driver][1].items()
                                               if pin not in OUTPUT_PINS and other not in TIE_NETS.values()),
                                              default=0.0)
                else:
                    value = 0.0
                arrival_net[net] = value
                return value

            chain = set()
            for port in plan["outputs"]:
                net = port
                while net not in chain:
                    chain.add(net)
                    driver = drivers.get(net)
                    if driver is None:
                        break
                    inputs = [other for pin, other in mapped[driver][1].items()
                              if pin not in OUTPUT_PINS and other not in TIE_NETS.values()]
                    if not inputs:
                        break
                    net = max(inputs, key=lambda other: (arrival(other), other))
            for net in chain:
                if net in weight:
                    weight[net] *= arguments.chain_weight

        def cost(name, x, y):
            total = 0.0
            for net in cell_nets[name]:
                for point in anchors.get(net, []):
                    total += weight.get(net, 1.0) * (abs(point[0] - x) + abs(point[1] - y))
                for other in net_cells[net]:
                    if other != name:
                        ox, oy = place_of_cell(other)
                        total += weight.get(net, 1.0) * (abs(ox - x) + abs(oy - y))
            return total

        for name in sorted(mapped, key=lambda name: (-cell_weight(name), depth[name], name)):
            cell, pins = mapped[name]
            pool = free.get(cell, [])
            if not pool:
                raise AssignError(f"no free spare {cell} left for patch cell {name}")
            spare = min(pool, key=lambda spare: (cost(name, spare["x"], spare["y"]), spare["name"]))
            pool.remove(spare)
            assignment[name] = spare
        for sweep in range(4):
            moved = 0
            for name in sorted(mapped):
                cell = mapped[name][0]
                current = assignment[name]
                best = cost(name, current["x"], current["y"])
                for spare in list(free.get(cell, [])):
                    value = cost(name, spare["x"], spare["y"])
                    if value < best - 1e-6:
                        free[cell].remove(spare)
                        free[cell].append(current)
                        assignment[name] = spare
                        current, best = spare, value
                        moved += 1
                for other in sorted(mapped):
                    if other == name or mapped[other][0] != cell:
                        continue
                    mine, theirs = assignment[name], assignment[other]
                    before = cost(name, mine["x"], mine["y"]) + cost(other, theirs["x"], theirs["y"])
                    assignment[name], assignment[other] = theirs, mine
                    after = cost(name, theirs["x"], theirs["y"]) + cost(other, mine["x"], mine["y"])
                    if after < before - 1e-6:
                        moved += 1
                    else:
                        assignment[name], assignment[other] = mine, theirs
            if not moved:
                break

    # A net whose patch loads lie far from its driver gets a spare buffer
    # beside the driver, which drives the far loads, so that no x1 cell
    # drives a long wire and no tapped net of the base takes its load
    buffers = 0
    critical = set()
    arrival_of = {}
    if arguments.slack:
        with open(arguments.slack) as stream:
            for line in stream:
                name, slack, arrival = line.split()[:3]
                arrival_of[name] = float(arrival)
                if float(slack) < arguments.slack_floor:
                    critical.add(name)

    # The latest input of each patch output is left unbuffered, since it
    # lies on the patch's own critical path; the others arrive earlier and
    # can take a buffer's delay
    mapped_drivers = {net: name for name, (cell, pins) in mapped.items()
                      for pin, net in pins.items() if pin in OUTPUT_PINS}
    latest_inputs = set()
    for port in plan["outputs"]:
        pending = [port]
        seen = set()
        reached = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in plan["inputs"]:
                reached.add(net)
                continue
            driver = mapped_drivers.get(net)
            if driver:
                pending.extend(other for pin, other in mapped[driver][1].items() if pin not in OUTPUT_PINS)
        timed = [net for net in reached if plan["inputs"][net]["kind"] == "net"]
        if timed:
            latest_inputs.add(max(timed, key=lambda net: arrival_of.get(plan["inputs"][net]["net"], 0.0)))
    critical_inputs = {port for port, source in plan["inputs"].items()
                       if source["kind"] == "net" and source["net"] in critical and port not in latest_inputs}
    # A base net read from afar takes the long wire onto its own driver and
    # slows the base's paths through it, which may lead to another input of
    # the patch (the derivative's register reset term, read 55 um from its
    # driver, slowed the CONTROL bit 0 term that COMMIT_DONE reads). Unless
    # it is an output's latest input, it is read through a buffer.
    far_inputs = set()
    if arguments.input_reach > 0:
        for port, source in plan["inputs"].items():
            if source["kind"] != "net" or port in latest_inputs or not anchors.get(port):
                continue
            origin = anchors[port][0]
            loads = [assignment[name] for name, (cell, pins) in mapped.items()
                     for pin, net in pins.items() if net == port and pin not in OUTPUT_PINS]
            if any(abs(spare["x"] - origin[0]) + abs(spare["y"] - origin[1]) > arguments.input_reach
                   for spare in loads):
                far_inputs.add(port)
    critical_inputs |= far_inputs
    if arguments.buffer_reach > 0 or critical_inputs:
        buffer_master = next((master for master in free if master.startswith("BUF")), None)
        drivers = {}
        for name, (cell, pins) in mapped.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    drivers[net] = name
        for net in sorted({net for cell, pins in mapped.values() for pin, net in pins.items()
                           if pin not in OUTPUT_PINS and net not in TIE_NETS.values()}):
            if net in drivers:
                source = (assignment[drivers[net]]["x"], assignment[drivers[net]]["y"])
            elif anchors.get(net):
                source = anchors[net][0]
            else:
                continue
            reach = -1.0 if net in critical_inputs else arguments.buffer_reach
            if reach == 0:
                continue
            far = [(name, pin) for name, (cell, pins) in mapped.items() for pin, other in pins.items()
                   if other == net and pin not in OUTPUT_PINS
                   and abs(assignment[name]["x"] - source[0]) + abs(assignment[name]["y"] - source[1]) > reach]
            pool = free.get(buffer_master, [])
            if not far or not pool:
                continue
            spare = min(pool, key=lambda spare: (abs(spare["x"] - source[0]) + abs(spare["y"] - source[1]),
                                                 spare["name"]))
            pool.remove(spare)
            name = f"_buffer{buffers}_"
            buffered = f"{net}__buffered"
            mapped[name] = (buffer_master, {"A": net, "Y": buffered})
            assignment[name] = spare
            positions[name] = (spare["x"], spare["y"])
            for load, pin in far:
                mapped[load][1][pin] = buffered
            buffers += 1
        print(f"eco assign: {buffers} nets buffered by spare buffers beside their drivers, "
              f"{len(critical_inputs - far_inputs)} of the base's for their setup slack, "
              f"{len(far_inputs)} for their reach")

    # Connections
    # A constant comes from the tie net of the cluster of its tie cell
    for name, (cell, pins) in sorted(mapped.items()):
        cluster = assignment[name]["cluster"]
        if cell.startswith("TIELO"):
            for net in pins.values():
                net_names[net] = tie_nets[cluster]
        elif cell.startswith("TIEHI"):
            if cluster not in high_nets:
                raise AssignError(f"cluster {cluster} has no tie-high net")
            for net in pins.values():
                net_names[net] = high_nets[cluster]
    for name, (cell, pins) in sorted(mapped.items()):
        spare = assignment[name]["name"]
        cluster = assignment[name]["cluster"]
        if cell.startswith(("TIELO", "TIEHI")):
            continue
        for pin, net in sorted(pins.items()):
            if net == TIE_NETS[0]:
                operations.append(["connect", spare, pin, tie_nets[cluster]])
                continue
            if net == TIE_NETS[1]:
                if cluster not in high_nets:
                    raise AssignError(f"cluster {cluster} has no tie-high net")
                operations.append(["connect", spare, pin, high_nets[cluster]])
                continue
            layout_net = patch_net(net)
            if layout_net is None:
                raise AssignError(f"net {net} of the patch has no layout net")
            operations.append(["connect", spare, pin, layout_net])
        record["cells"].append({"cell": name, "spare": spare, "master": cell, "cluster": cluster,
                                "x": assignment[name]["x"], "y": assignment[name]["y"],
                                "wanted": [round(value, 2) for value in positions[name]]})

    # Spare gates and flops of the new registers, once every net has its name
    # An enable that is constant 1 leaves the gate on its own tie-high net
    for inst, pin, port in late:
        if pin == "ENA" and net_names[port] in high_nets.values():
            continue
        operations.append(["connect", inst, pin, net_names[port]])

    # Outputs of the patch onto the layout
    for port, output in plan["outputs"].items():
        if output["action"] == "pins":
            for name, pin in output["pins"]:
                operations.append(["connect", name, pin, patch_net(port)])

    with open(arguments.operations, "w") as stream:
        for operation in operations:
            stream.write(" ".join("{" + word + "}" for word in operation) + "\n")
    with open(arguments.names, "w") as stream:
        for key, flop in sorted(register_flops.items()):
            stream.write(f"{flop} {key}\n")
    with open(arguments.used, "w") as stream:
        gates = {entry["gate"] for entry in record["registers"]}
        for name in sorted({spare["name"] for spare in assignment.values()} | set(register_flops.values()) | gates):
            if not SPARE.match(name).group(2).startswith("tie"):
                stream.write(name + "\n")
    record["spares_used"] = len(assignment) + len(register_flops) + len(plan["enables"])
    with open(arguments.record, "w") as stream:
        json.dump(record, stream, indent=1)
    print(f"eco assign: {len(assignment)} patch cells on spares, {len(register_flops)} registers on "
          f"spare flops behind {len(plan['enables'])} spare gates, {len(operations)} connection changes")


if __name__ == "__main__":
    try:
        main()
    except AssignError as error:
        print(f"eco assign: FAIL, {error}")
        sys.exit(1)
