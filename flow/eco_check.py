#!/usr/bin/env python3
# ============================================================================
# eco_check.py                        Patched netlist proved register by register
# ============================================================================

import argparse
import re
import sys

import eco_patch as patch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--candidate", required=True, help="patched layout netlist")
    parser.add_argument("--names", required=True, help="spare flops with the register each holds")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--unit", action="append", default=[])
    parser.add_argument("--bad", action="store_true",
                        help="swap two inputs of one patch cell, which must fail")
    arguments = parser.parse_args()

    patch.LIBERTY = patch.read_liberty(arguments.liberty)
    patch.FUNCTIONS = {cell: {pin: patch.compile_function(text) for pin, text in data["functions"].items()}
                       for cell, data in patch.LIBERTY.items()}
    golden = patch.Netlist(arguments.golden, patch.LIBERTY)
    candidate = patch.Netlist(arguments.candidate, patch.LIBERTY)

    # Spare flops take the names of the registers they hold
    renames = {}
    with open(arguments.names) as stream:
        for line in stream:
            if line.strip():
                spare, register = line.split()
                renames[spare] = register
    for spare, register in renames.items():
        if spare not in candidate.instances:
            raise patch.PatchError(f"spare flop {spare} is not in the candidate")
        candidate.instances[register] = candidate.instances.pop(spare)

    # A1 and B lie in different terms of an AOI, OAI or AO cell, so the swap
    # changes the cell's function
    if arguments.bad:
        for name in sorted(candidate.instances):
            cell, pins = candidate.instances[name]
            other = "B1" if pins.get("B1") else "B"
            if name.startswith("spare_") and pins.get("A1") and pins.get(other) \
                    and pins["A1"] != pins[other] and "tie_" not in pins["A1"][0]:
                pins["A1"], pins[other] = pins[other], pins["A1"]
                print(f"eco check: bad input, inputs A1 and {other} of {name} swapped")
                break
        else:
            raise patch.PatchError("no patch cell to swap inputs on")
    candidate.index()

    golden_model = patch.Model(golden)
    candidate_model = patch.Model(candidate)

    # Registers of the changed units and those behind any spare cell that
    # carries logic now
    spare_nets = set()
    for name, (cell, pins) in candidate.instances.items():
        if name.startswith("spare_") and patch.kind_of(cell) == "logic":
            for pin in patch.LIBERTY[cell]["outputs"]:
                spare_nets.update(pins.get(pin, []))
    behind = patch.fanout_nets(candidate, list(spare_nets))
    prover = patch.Prover("spare_")
    checked = 0
    failed = []
    for name in sorted(golden_model.flops):
        key = patch.register_key(name)
        copies = [other for other in candidate_model.flops if patch.register_key(other) == key]
        if not copies:
            failed.append(f"{key} has no register in the candidate")
            continue
        in_unit = key.startswith(tuple(unit + "/" for unit in arguments.unit))
        data = candidate.instances[copies[0]][1]["D"][0]
        if not in_unit and data not in behind:
            continue
        first = prover.next_state(golden, golden_model, name)
        for copy in copies:
            checked += 1
            if not prover.equal(first, prover.next_state(candidate, candidate_model, copy)):
                failed.append(f"{copy} differs or is not proved")
    ports = 0
    for port in golden.outputs:
        if port.startswith("scan_out"):
            continue
        ports += 1
        if port not in candidate.outputs:
            failed.append(f"output {port} is missing")
        elif not prover.equal(prover.literal(golden, port), prover.literal(candidate, port)):
            failed.append(f"output {port} differs or is not proved")

    print(f"eco check: {checked} registers and {ports} outputs compared, {len(renames)} registers on spare flops, "
          f"{len(spare_nets)} nets driven by spare logic")
    if failed:
        print(f"eco check: FAIL, {len(failed)} points: {', '.join(failed[:8])}")
        sys.exit(1)
    print("eco check: PASS, every register of the changed units and behind the patch, and every output, "
          "proved equal to the new netlist with scan_en low")


if __name__ == "__main__":
    try:
        main()
    except patch.PatchError as error:
        print(f"eco check: FAIL, {error}")
        sys.exit(1)
