#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


class InputError(Exception):
    pass


def clean(name):
    return name.strip()


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: clean(net) for pin, net in PIN.findall(body)}
        instances[name] = {"master": master, "pins": pins, "span": match.span()}
    return instances


# The clone and its original must be the same kind of cell, share the enable,
# and take clock and test enable from one root through buffers alone.
def root(net, drivers, instances, limit=64):
    for _ in range(limit):
        driver = drivers.get(net)
        if driver is None:
            return net
        cell = instances[driver]
        if not re.match(r"BUF", cell["master"]):
            return net
        net = cell["pins"]["A"]
    raise InputError(f"buffer chain above {net} is longer than {limit}")


def main():
    parser = argparse.ArgumentParser(description="Merge each clock gate clone of the layout into its original, for the equivalence proof.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--suffix", default=r"_(upper|clone_\d+)", help="pattern that ends a clone's name")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            text = handle.read()
        instances = read_instances(text)
        drivers = {}
        for name, cell in instances.items():
            for pin, net in cell["pins"].items():
                if pin in ("Y", "GCLK", "QN", "Q", "CON", "SN"):
                    drivers[net] = name
        ending = re.compile(arguments.suffix + "$")
        clones = [name for name, cell in instances.items()
                  if cell["master"].startswith("ICG") and ending.search(name)]
        if not clones:
            raise InputError("no clock gate clone in the netlist")
        removals = []
        renames = {}
        for clone in clones:
            original = ending.sub("", clone)
            if original not in instances:
                raise InputError(f"clone {clone} has no original {original}")
            first, second = instances[original], instances[clone]
            if re.sub(r"x\w+_ASAP7", "", first["master"]) != re.sub(r"x\w+_ASAP7", "", second["master"]):
                raise InputError(f"{clone} is a {second['master']}, its original a {first['master']}")
            if first["pins"]["ENA"] != second["pins"]["ENA"]:
                raise InputError(f"{clone} and {original} have different enables")
            for pin in ("CLK", "SE"):
                roots = [root(cell["pins"][pin], drivers, instances) for cell in (first, second)]
                if roots[0] != roots[1]:
                    raise InputError(f"{clone} and {original} take {pin} from {roots[1]} and {roots[0]}")
            renames[second["pins"]["GCLK"]] = first["pins"]["GCLK"]
            removals.append(second["span"])
            print(f"merged {clone} into {original}")
        for start, end in sorted(removals, reverse=True):
            text = text[:start] + text[end:]
        for old, new in renames.items():
            text = re.sub(r"(\.A\s*\(\s*)" + re.escape(old) + r"(\s*\))", lambda match: match.group(1) + new + " " + match.group(2), text)
        with open(arguments.out, "w") as handle:
            handle.write(text)
    except (InputError, KeyError, OSError) as error:
        print(f"FAIL merge_gate_clones: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
