#!/usr/bin/env python3
# ============================================================================
# check_patch_wires.py                Wires of a metal patch against its base
# ============================================================================

import argparse
import re
import sys


def sections(path):
    """Entries of the NETS and SPECIALNETS sections, by net name, and the
    COMPONENTS section as text."""
    with open(path) as stream:
        text = stream.read()
    result = {}
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (section, section), text, re.S | re.M)
        if not match:
            raise SystemExit(f"patch wires: FAIL, {path} has no {section} section")
        entries = {}
        for entry in re.split(r"\n(?=\s*- )", "\n" + match.group(1)):
            entry = entry.strip()
            if not entry:
                continue
            name = entry.split()[1]
            entries[name] = entry
        result[section] = entries
    match = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    result["COMPONENTS"] = match.group(1) if match else None
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--patched", required=True, help="DEF of the patched layout")
    parser.add_argument("--rerouted", required=True, help="nets that the patch routed again, one a line")
    parser.add_argument("--bad", action="store_true", help="take the list as empty, which must fail")
    arguments = parser.parse_args()

    with open(arguments.rerouted) as stream:
        rerouted = {line.strip() for line in stream if line.strip()}
    if arguments.bad:
        rerouted = set()
    base = sections(arguments.base)
    patched = sections(arguments.patched)
    faults = []

    if base["COMPONENTS"] != patched["COMPONENTS"]:
        faults.append("the components differ")
    for name in sorted(set(base["SPECIALNETS"]) | set(patched["SPECIALNETS"])):
        if base["SPECIALNETS"].get(name) != patched["SPECIALNETS"].get(name):
            faults.append(f"supply net {name} differs")

    # DEF names escape the hierarchy divider; the list gives plain names
    plain = {name.replace("\\", ""): name for name in patched["NETS"]}
    listed = {plain.get(name, name) for name in rerouted}
    kept = 0
    changed = 0
    for name in sorted(set(base["NETS"]) | set(patched["NETS"])):
        if name in listed:
            changed += name in base["NETS"]
            continue
        if base["NETS"].get(name) != patched["NETS"].get(name):
            faults.append(f"net {name} differs but was not routed by the patch")
        else:
            kept += 1
    missing = sorted(name for name in listed if name not in patched["NETS"])
    if missing:
        faults.append(f"{len(missing)} listed nets are not in the patched DEF: {', '.join(missing[:5])}")

    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        print(f"patch wires: FAIL, {len(faults)} differences outside the patch's nets")
        sys.exit(1)
    print(f"patch wires: pass, {kept} nets and {len(base['SPECIALNETS'])} supply nets as in the base, "
          f"components unchanged, {len(listed)} nets routed by the patch ({changed} of them the base's)")


if __name__ == "__main__":
    main()
