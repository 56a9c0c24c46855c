#!/usr/bin/env python3
import argparse
import re
import sys

# Layers of a change between two DEFs of one layout: the wires and vias of
# every net, power included, and the cells' masters and places, which stand
# for the base layers.
VIA_CUTS = {f"VIA{low}{low + 1}": f"V{low}" for low in range(1, 9)}


class InputError(Exception):
    pass


def section(text, keyword, path):
    match = re.search(rf"^\s*{keyword}\s+\d+\s*;(.*?)^\s*END\s+{keyword}\b", text, re.M | re.S)
    if not match:
        raise InputError(f"{path} has no {keyword} section")
    return match.group(1)


def via_layers(text):
    # Vias that the DEF defines name their cut layer among their layers.
    cuts = dict(VIA_CUTS)
    match = re.search(r"^\s*VIAS\s+\d+\s*;(.*?)^\s*END\s+VIAS\b", text, re.M | re.S)
    if match:
        for statement in match.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", statement)
            layers = re.search(r"\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+", statement)
            if name and layers:
                cuts[name.group(1)] = layers.group(1)
    return cuts


def shapes(statement, cuts, path, net):
    # Each routing element becomes (layer, text of the element), with the
    # points written out so that a '*' reads the same in both files.
    found = set()
    body = statement.split("+", 1)[1] if "+" in statement else ""
    for element in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW|SHIELD\s+\S+)\s+", body)[1:]:
        words = element.split()
        if not words:
            continue
        layer = words[0]
        rest = " ".join(words[1:]).split("+")[0].strip()
        found.add((layer, rest))
        for via in re.findall(r"\)\s*([A-Za-z]\w*)", rest):
            if via in ("RECT", "MASK", "STYLE"):
                continue
            if via not in cuts:
                raise InputError(f"{path}: net {net} uses via {via} of no known layer")
            found.add((cuts[via], rest))
    return found


def read(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    cuts = via_layers(text)
    nets = {}
    for keyword in ("NETS", "SPECIALNETS"):
        for statement in section(text, keyword, path).split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            nets[(keyword, words[1])] = shapes(statement, cuts, path, words[1])
    cells = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+(\([^)]*\)\s*\S+)", statement)
            cells[words[1]] = (words[2], place.group(1) if place else None)
    return nets, cells


def main():
    parser = argparse.ArgumentParser(description="Lists the layers whose shapes differ between two DEFs of one layout.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    options = parser.parse_args()
    try:
        before_nets, before_cells = read(options.before)
        after_nets, after_cells = read(options.after)
    except InputError as error:
        print(f"FAIL masks: {error}")
        return 1

    layers = {}
    changed_nets = 0
    for key in set(before_nets) | set(after_nets):
        old, new = before_nets.get(key, set()), after_nets.get(key, set())
        if old != new:
            changed_nets += 1
        for layer, _ in old ^ new:
            layers[layer] = layers.get(layer, 0) + 1
    moved = sorted(name for name in set(before_cells) | set(after_cells) if before_cells.get(name) != after_cells.get(name))

    order = sorted(layers, key=lambda layer: (int(re.sub(r"\D", "", layer) or 0), layer.startswith("V")))
    print(f"masks: {changed_nets} nets with changed wiring")
    for layer in order:
        print(f"masks: {layer} {layers[layer]} shapes added or removed")
    if moved:
        print(f"FAIL masks: {len(moved)} cells changed master or place (first {moved[0]}), so base layers change too")
        return 1
    print(f"masks: base layers unchanged ({len(after_cells)} cells with the same master and place)")
    print(f"masks: the change needs {' '.join(order) if order else 'no mask'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
