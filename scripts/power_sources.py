#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

NETS = ("VDD", "VSS")


class InputError(Exception):
    pass


# FEED POINTS FROM THE FLOW
def read_sources(path):
    points = {net: [] for net in NETS}
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4 or fields[0] not in NETS:
            raise InputError(f"{path}:{number}: expected 'net layer x_um y_um', got '{line.strip()}'")
        net, layer, x, y = fields
        try:
            points[net].append((layer, round(float(x), 3), round(float(y), 3)))
        except ValueError:
            raise InputError(f"{path}:{number}: '{x} {y}' are not coordinates")
    for net in NETS:
        if not points[net]:
            raise InputError(f"{path}: no feed point for {net}")
        if len(set(points[net])) != len(points[net]):
            raise InputError(f"{path}: a feed point of {net} is listed twice")
        points[net].sort(key=lambda point: (point[1], point[2], point[0]))
    return points


# TOML BLOCK
# One line for each strap, west to east.
def format_block(points):
    lines = []
    for net in NETS:
        lines.append(f"sources.{net} = [")
        straps = {}
        for layer, x, y in points[net]:
            straps.setdefault((layer, x), []).append(f'["{layer}", {x:.3f}, {y:.3f}]')
        for key in sorted(straps, key=lambda key: (key[1], key[0])):
            lines.append("  " + ", ".join(straps[key]) + ",")
        lines.append("]")
    return lines


def power_table_span(lines):
    start = next((index for index, line in enumerate(lines) if line.strip() == "[power]"), None)
    if start is None:
        raise InputError("the configuration has no [power] table")
    header = re.compile(r"\[\[?\s*[A-Za-z_][\w.-]*\s*\]\]?\s*(#.*)?$")
    end = next((index for index in range(start + 1, len(lines)) if header.match(lines[index])), len(lines))
    return start + 1, end


def replace_sources(text, points):
    lines = text.splitlines()
    first, end = power_table_span(lines)
    kept = []
    index = first
    while index < end:
        line = lines[index]
        if re.match(r"\s*sources\.\w+\s*=", line):
            # Skip the whole array, which ends at the first line that closes it.
            depth = line.count("[") - line.count("]")
            while depth > 0:
                index += 1
                if index >= end:
                    raise InputError("a sources array in [power] is not closed")
                depth += lines[index].count("[") - lines[index].count("]")
        else:
            kept.append(line)
        index += 1
    while kept and not kept[-1].strip():
        kept.pop()
    table = format_block(points) + kept
    if end < len(lines):
        table.append("")
    return "\n".join(lines[:first] + table + lines[end:]) + "\n"


def parsed_sources(text):
    try:
        power = tomllib.loads(text).get("power", {})
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"the configuration is not valid TOML: {error}")
    sources = power.get("sources", {})
    return {net: sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in sources.get(net, []))
            for net in NETS}


def main():
    parser = argparse.ArgumentParser(description="Write the feed points of the power grid into the [power] table of a sign-off configuration.")
    parser.add_argument("--sources", required=True, help="power_sources.txt written by the power grid step")
    parser.add_argument("--toml", required=True, help="sign-off configuration to rewrite")
    parser.add_argument("--check", action="store_true", help="only compare, and fail if the configuration is out of date")
    arguments = parser.parse_args()

    try:
        points = read_sources(arguments.sources)
        try:
            with open(arguments.toml) as handle:
                text = handle.read()
        except OSError as error:
            raise InputError(f"cannot read {arguments.toml}: {error}")
        expected = {net: sorted(points[net]) for net in NETS}
        if arguments.check:
            found = parsed_sources(text)
            stale = [net for net in NETS if found[net] != expected[net]]
            if stale:
                for net in stale:
                    print(f"FAIL power_sources/{net}: {arguments.toml} has {len(found[net])} points, "
                          f"the grid has {len(expected[net])} in {arguments.sources}, "
                          f"and they differ; 'make power-sources' rewrites them")
                return 1
            print(f"PASS power_sources: {arguments.toml} matches {arguments.sources}")
            return 0
        updated = replace_sources(text, points)
        if parsed_sources(updated) != expected:
            raise InputError("the rewritten table does not read back as the feed points")
        if updated != text:
            with open(arguments.toml, "w") as handle:
                handle.write(updated)
        print(f"{arguments.toml}: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points")
    except InputError as error:
        print(f"FAIL power_sources: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
