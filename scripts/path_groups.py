#!/usr/bin/env python3
"""Group the setup slack of every endpoint by unit and register group."""
import argparse
import re
import sys

BIT = re.compile(r"\[\d+\]")
SUFFIX = re.compile(r"\$_\w+_$")


def group_of(endpoint):
    if "/" not in endpoint:
        return "(ports)", BIT.sub("", endpoint)
    instance = endpoint.rsplit("/", 1)[0]
    unit = instance.split(".")[0] if "." in instance else "(top)"
    register = SUFFIX.sub("", instance)
    register = BIT.sub("", register)
    register = re.sub(r"_reg$", "", register)
    return unit, register


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--endpoints", required=True, help="endpoint and slack, one a line")
    parser.add_argument("--near", type=float, default=20.0, help="slack in ps under which a group is listed")
    options = parser.parse_args()

    units = {}
    groups = {}
    try:
        with open(options.endpoints) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL path_groups: {error}")
        return 1
    if not lines:
        print(f"FAIL path_groups: {options.endpoints} is empty")
        return 1
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 2:
            print(f"FAIL path_groups: line {number} unparsed: {line}")
            return 1
        try:
            slack = float(words[1])
        except ValueError:
            print(f"FAIL path_groups: line {number} has no slack: {line}")
            return 1
        if abs(slack) > 1e20:
            continue
        unit, register = group_of(words[0])
        count, failing, worst = units.get(unit, (0, 0, float("inf")))
        units[unit] = (count + 1, failing + (slack < 0), min(worst, slack))
        count, failing, worst = groups.get(register, (0, 0, float("inf")))
        groups[register] = (count + 1, failing + (slack < 0), min(worst, slack))

    print(f"{'unit':24} {'endpoints':>9} {'failing':>8} {'worst ps':>9}")
    for unit in sorted(units, key=lambda name: units[name][2]):
        count, failing, worst = units[unit]
        print(f"{unit:24} {count:9d} {failing:8d} {worst:9.2f}")
    print()
    print(f"{'register group under ' + str(options.near) + ' ps':60} {'bits':>5} {'failing':>8} {'worst ps':>9}")
    for register in sorted(groups, key=lambda name: groups[name][2]):
        count, failing, worst = groups[register]
        if worst < options.near:
            print(f"{register:60} {count:5d} {failing:8d} {worst:9.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
