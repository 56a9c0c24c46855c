#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (SPARE_NAME, InputError, outline, read_def, read_lef, read_spare_plan,  # noqa: E402
                             read_used, signal_inputs, signal_outputs, spare_kind)

TIE_NAME = re.compile(r"^(spare_\d+)_tie_\d+$")


def centre(component, masters):
    box = outline(component, masters)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def read_requests(path):
    # A request is a cell of the fix, its spare kind and either a point (um)
    # or an instance whose centre stands for the point.
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read the requests {path}: {error}")
    requests, problems = [], []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if len(words) == 4:
                point = (float(words[2]), float(words[3]))
            elif len(words) == 3 and not re.fullmatch(r"[-+.\d]+", words[2]):
                point = words[2].replace("\\", "")
            else:
                raise ValueError
        except ValueError:
            problems.append(f"line {number} '{line.strip()}'")
            continue
        if any(words[0] == name for name, _, _ in requests):
            problems.append(f"line {number} repeats {words[0]}")
            continue
        requests.append((words[0], words[1], point))
    if problems:
        raise InputError(f"{path}: cannot read {'; '.join(problems[:3])}" + (f" and {len(problems) - 3} more" if len(problems) > 3 else ""))
    if not requests:
        raise InputError(f"{path} holds no request")
    return requests


def free_spares(layout, masters, used):
    # A spare is free while every input sits on a tie net of its own island and
    # its output is open, so a spare that an earlier fix wired is never taken.
    components = {component["name"]: component for component in layout["components"]}
    net_of = {}
    for index, connections in enumerate(layout["nets"]):
        for connection in connections:
            net_of[connection] = index
    spares = [component for name, component in components.items() if SPARE_NAME.match(name) and not TIE_NAME.match(name)]
    if not spares:
        raise InputError("the DEF holds no spare cell")
    unknown = sorted(set(used) - components.keys())
    if unknown:
        raise InputError(f"the used list names {unknown[0]}, which the DEF lacks")

    def tied(spare, pin):
        index = net_of.get((spare["name"], pin))
        island = "spare_" + SPARE_NAME.match(spare["name"]).group(1)
        return index is not None and any(
            TIE_NAME.match(instance) and TIE_NAME.match(instance).group(1) == island
            and other in signal_outputs(masters, components[instance]["master"])
            for instance, other in layout["nets"][index])

    def open_output(spare, pin):
        index = net_of.get((spare["name"], pin))
        return index is None or len(layout["nets"][index]) == 1

    held, free = set(), {}
    for spare in spares:
        master = spare["master"]
        held.add(spare_kind(master))
        if spare["name"] in used or spare["x"] is None:
            continue
        if all(tied(spare, pin) for pin in signal_inputs(masters, master)) \
                and all(open_output(spare, pin) for pin in signal_outputs(masters, master)):
            free.setdefault(spare_kind(master), []).append((spare["name"], master, centre(spare, masters)))
    return len(spares), held, free


def main():
    parser = argparse.ArgumentParser(description="Pick the nearest free spare of each requested kind on a routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--requests", required=True, help="one line per cell: name, spare kind, and x y (um) or an instance")
    parser.add_argument("--used", help="spares that an earlier fix took, in the plan's own format")
    parser.add_argument("--spares", required=True, help="the flow's spare settings, whose spare_reach bounds the distance from a spare's centre to its point")
    parser.add_argument("--out", help="the plan as a text table, written when every request is met")
    options = parser.parse_args()
    try:
        reach = read_spare_plan(options.spares)["reach"]
        masters = read_lef(options.lef)
        layout = read_def(options.def_file)
        missing = sorted({component["master"] for component in layout["components"]} - masters.keys())
        if missing:
            raise InputError(f"no LEF for {' '.join(missing[:4])}")
        requests = read_requests(options.requests)
        used = read_used(options.used) if options.used else {}
        count, held, free = free_spares(layout, masters, used)
    except InputError as error:
        print(f"FAIL spare_query.inputs: {error}")
        return 1
    print(f"spare_query: {count} spares, {sum(len(pool) for pool in free.values())} of them free, {len(used)} listed as used,"
          f" reach {reach:g} um from {options.spares}")

    # REQUESTS IN FILE ORDER
    components = {component["name"]: component for component in layout["components"]}
    plan, failed = [], 0
    for name, kind, point in requests:
        if isinstance(point, str):
            component = components.get(point)
            if component is None or component["x"] is None:
                print(f"FAIL spare_query.{name}: no placed instance {point}")
                failed += 1
                continue
            point = centre(component, masters)
        if kind not in held:
            print(f"FAIL spare_query.{name}: unknown kind {kind}, which no island holds")
            failed += 1
            continue
        if not free.get(kind):
            print(f"FAIL spare_query.{name}: every {kind} spare is taken")
            failed += 1
            continue
        x, y = point
        candidates = sorted((round(abs(spare_x - x) + abs(spare_y - y), 4), spare, master)
                            for spare, master, (spare_x, spare_y) in free[kind])
        if candidates[0][0] > reach:
            print(f"FAIL spare_query.{name}: no free {kind} spare within {reach:g} um of {x:.2f} {y:.2f},"
                  f" the nearest {candidates[0][0]:.1f} um away ({candidates[0][1]})")
            failed += 1
            continue
        distance, spare, master = candidates[0]
        free[kind] = [entry for entry in free[kind] if entry[0] != spare]
        plan.append((name, spare, master, distance, kind))
    if failed:
        print(f"spare_query: {failed} of {len(requests)} requests not met")
        return 1

    worst = {}
    for name, spare, master, distance, kind in plan:
        worst[kind] = max(worst.get(kind, 0.0), distance)
    lines = [f"# Generated by scripts/spare_query.py from {options.def_file} and {options.requests}, reach {reach:g} um",
             f"# {'request':<18} {'spare':<22} {'master':<22} distance (um)"]
    lines += [f"{name:<20} {spare:<22} {master:<22} {distance:.1f}" for name, spare, master, distance, kind in plan]
    lines.append("# worst by kind (um): " + ", ".join(f"{kind} {worst[kind]:.1f}" for kind in sorted(worst)))
    print("\n".join(lines))
    if options.out:
        with open(options.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"spare_query: {len(plan)} requests on {len(plan)} spares, the furthest {max(worst.values()):.1f} um away (reach {reach:g} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
