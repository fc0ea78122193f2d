#!/usr/bin/env python3
# ============================================================================
# check_tops.py                       Derivative top against the released top
# ============================================================================

import argparse
import re
import sys

BASE_TOP = "rtl/genipap_aqm.sv"
DERIVED_TOP = "rtl/genipap_aqm_sq.sv"
BASE_MAP = "rtl/aqm_map.sv"
DERIVED_MAP = "rtl/aqm_map_wide.sv"

RULE = re.compile(r"^// =+$")
MODULE = re.compile(r"^module\s+(\w+)\s*(.*)$")
MAP_INSTANCE = re.compile(r"^(\s*)(\w+)(\s+u_map\s*\(.*)$")
CONNECTION = re.compile(r"^\s*\.(\w+)\s*\(")
INSTANCE_END = re.compile(r"^\s*\);")
COMMENT = re.compile(r"^\s*//")
PORT = re.compile(r"^\s*(?:input|output|inout)\s+(?:logic|wire)?\s*(?:\[[^\]]*\]\s*)?(\w+)\s*,?\s*$")


class CheckError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def module_ports(path):
    lines = read_lines(path)
    ports = set()
    in_header = False
    for line in lines:
        if MODULE.match(line):
            in_header = True
            continue
        if in_header:
            if line.strip().startswith(");"):
                break
            match = PORT.match(line)
            if match:
                ports.add(match.group(1))
            elif line.strip():
                raise CheckError(f"{path}: unparsed port line: {line.strip()}")
    if not ports:
        raise CheckError(f"{path}: no port list found")
    return ports


# ----------------------------------------------------------------------------
# Normalization
# ----------------------------------------------------------------------------

# Returns (original line number, text) pairs with the banner, the module
# name and the map instance's module name replaced by placeholders. The
# comment lines just above the map instance and the connections of ports
# that the map of this top lacks are dropped.
def normalize(path, top_name, map_name, dropped_ports):
    lines = read_lines(path)
    result = []

    banner_end = 0
    while banner_end < len(lines) and COMMENT.match(lines[banner_end]):
        banner_end += 1
    if banner_end == 0:
        raise CheckError(f"{path}: no banner")
    for number in range(banner_end):
        text = lines[number] if RULE.match(lines[number]) else "<banner>"
        result.append((number + 1, text))

    modules = [number for number in range(len(lines)) if MODULE.match(lines[number])]
    if len(modules) != 1:
        raise CheckError(f"{path}: {len(modules)} module lines, expected 1")
    instances = [number for number in range(len(lines)) if MAP_INSTANCE.match(lines[number])]
    if len(instances) != 1:
        raise CheckError(f"{path}: {len(instances)} u_map instances, expected 1")
    instance = instances[0]

    name = MODULE.match(lines[modules[0]]).group(1)
    if name != top_name:
        raise CheckError(f"{path}:{modules[0] + 1}: module {name}, expected {top_name}")
    indent, name, rest = MAP_INSTANCE.match(lines[instance]).groups()
    if name != map_name:
        raise CheckError(f"{path}:{instance + 1}: u_map instantiates {name}, expected {map_name}")

    comment_start = instance
    while comment_start > 0 and COMMENT.match(lines[comment_start - 1]):
        comment_start -= 1

    number = banner_end
    while number < len(lines):
        line = lines[number]
        if number == modules[0]:
            result.append((number + 1, "module <top> " + MODULE.match(line).group(2)))
        elif comment_start <= number < instance:
            pass
        elif number == instance:
            result.append((number + 1, f"{indent}<map>{rest}"))
            number += 1
            while number < len(lines) and not INSTANCE_END.match(lines[number]):
                connection = CONNECTION.match(lines[number])
                if not (connection and connection.group(1) in dropped_ports):
                    result.append((number + 1, lines[number]))
                number += 1
            if number == len(lines):
                raise CheckError(f"{path}:{instance + 1}: u_map instance not closed")
            continue
        else:
            result.append((number + 1, line))
        number += 1
    return result


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(base_path, derived_path):
    dropped = module_ports(BASE_MAP) - module_ports(DERIVED_MAP)
    base = normalize(base_path, "genipap_aqm", "aqm_map", dropped)
    derived = normalize(derived_path, "genipap_aqm_sq", "aqm_map_wide", set())

    for index in range(max(len(base), len(derived))):
        if index >= len(base) or index >= len(derived) or base[index][1] != derived[index][1]:
            left = f"{base_path}:{base[index][0]}: {base[index][1].strip()}" \
                if index < len(base) else f"{base_path}: end of file"
            right = f"{derived_path}:{derived[index][0]}: {derived[index][1].strip()}" \
                if index < len(derived) else f"{derived_path}: end of file"
            print(f"tops check: FAIL, first difference\n  {left}\n  {right}")
            return 1

    print(f"tops check: PASS, {base_path} and {derived_path} equal but for the banner, "
          f"module name and map instance ({len(base)} lines compared, "
          f"ports not connected on the derivative's map: {', '.join(sorted(dropped)) or 'none'})")
    return 0


# The bad copy narrows the first port with a width, so the check must fail
def write_bad_copy(path):
    lines = read_lines(DERIVED_TOP)
    for number, line in enumerate(lines):
        match = re.match(r"^(\s*(?:input|output)\s+logic\s+)\[(\d+):0\](.*)$", line)
        if match and int(match.group(2)) > 0:
            lines[number] = f"{match.group(1)}[{int(match.group(2)) - 1}:0]{match.group(3)}"
            break
    else:
        raise CheckError(f"{DERIVED_TOP}: no port with a width to change")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Compare the derivative's top with genipap_aqm's.")
    parser.add_argument("--bad", metavar="FILE",
                        help="write a copy of the derivative's top with one port narrowed to FILE and check it")
    args = parser.parse_args()

    try:
        derived_path = DERIVED_TOP
        if args.bad:
            write_bad_copy(args.bad)
            derived_path = args.bad
        return compare(BASE_TOP, derived_path)
    except CheckError as error:
        print(f"tops check: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
