#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import json
import re
from collections import defaultdict

from check_report import InputError, Report, read_lines, run

KINDS = ("flop", "latch", "macro")


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.inputs = []
        self.outputs = []
        self.clock_pins = []
        self.functions = {}
        self.gate_clock = None
        self.gate_out = None


def open_text(path):
    try:
        return gzip.open(path, "rt") if path.endswith(".gz") else open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


def read_liberty(paths):
    cells = {}
    group = re.compile(r'^\s*(cell|pin|bus|ff|latch|memory)\s*\(\s*"?([^)"]*)"?\s*\)')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        with open_text(path) as handle:
            depth = 0
            cell = None
            pin = None
            for line in handle:
                match = group.match(line)
                if match:
                    what, name = match.groups()
                    if what == "cell":
                        cell = cells.setdefault(name, Cell(name))
                        cell.inputs, cell.outputs, cell.clock_pins = [], [], []
                    elif cell and what in ("pin", "bus"):
                        pin = name
                    elif cell and what in ("ff", "latch") and cell.kind == "logic":
                        cell.kind = "flop" if what == "ff" else "latch"
                    elif cell and what == "memory":
                        cell.kind = "macro"
                elif cell:
                    match = attribute.match(line)
                    if match:
                        key, value = match.groups()
                        value = value.strip()
                        if key == "clock_gating_integrated_cell":
                            cell.kind = "gate"
                        elif pin and key == "direction":
                            if value == "input":
                                cell.inputs.append(pin)
                            elif value == "output":
                                cell.outputs.append(pin)
                        elif pin and key == "clock" and value == "true":
                            cell.clock_pins.append(pin)
                        elif pin and key == "function":
                            cell.functions[pin] = value.replace(" ", "")
                        elif pin and key == "clock_gate_clock_pin" and value == "true":
                            cell.gate_clock = pin
                        elif pin and key == "clock_gate_out_pin" and value == "true":
                            cell.gate_out = pin
                depth += line.count("{") - line.count("}")
                if depth <= 1:
                    cell = None
                    pin = None
    if not cells:
        raise InputError("no cells in the Liberty files")
    for cell in cells.values():
        if cell.kind == "logic" and len(cell.inputs) == 1 and len(cell.outputs) == 1:
            function = cell.functions.get(cell.outputs[0], "")
            source = cell.inputs[0]
            if function == source:
                cell.kind = "buffer"
            elif function in (f"!{source}", f"(!{source})", f"{source}'"):
                cell.kind = "inverter"
    return cells


# NETLIST
def strip_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_connection(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [strip_name(part) for part in text[1:-1].split(",") if part.strip()]
    return [strip_name(text)] if text else []


def statements(text):
    # Escaped names end at white space and may hold any other character, so the
    # text is cut into statements with them kept whole.
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    current = []
    position = 0
    while position < len(text):
        character = text[position]
        if character == "\\":
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[position:end] + " ")
            position = end
            continue
        if character == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(character)
        position += 1


def connections(body):
    pins = {}
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            return pins
        opening = body.find("(", start)
        name = body[start + 1:opening].strip()
        depth = 0
        end = opening
        while end < len(body):
            character = body[end]
            if character == "\\":
                while end < len(body) and not body[end].isspace():
                    end += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins[name] = split_connection(body[opening + 1:end])
        position = end + 1


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    ports = set()
    instances = {}
    declaration = re.compile(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
    instance = re.compile(r"^(\S+)\s+(\\\S+ |\S+)\s*\((.*)\)$", re.S)
    for statement in statements(text):
        if not statement or statement.startswith(("module", "endmodule", "assign")):
            if statement.startswith("endmodule") and "module" in statement[9:]:
                raise InputError(f"{path} holds more than one module")
            continue
        match = declaration.match(statement)
        if match:
            kind, bus, high, low, names = match.groups()
            if kind == "wire":
                continue
            for name in names.split(","):
                name = strip_name(name)
                if bus:
                    step = 1 if int(high) >= int(low) else -1
                    ports.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
                else:
                    ports.add(name)
            continue
        match = instance.match(statement)
        if not match:
            raise InputError(f"{path}: statement not understood: {statement[:80]}")
        master, name, body = match.groups()
        instances[strip_name(name)] = (master, connections(body))
    if not instances:
        raise InputError(f"{path} holds no cells")
    return ports, instances


# CLOCK PATHS
class Tracer:
    def __init__(self, cells, ports, instances):
        self.cells = cells
        self.ports = ports
        self.instances = instances
        self.drivers = {}
        for name, (master, pins) in instances.items():
            cell = self.cell(name)
            for pin in cell.outputs:
                for net in pins.get(pin, []):
                    self.drivers[net] = (name, pin)

    def cell(self, name):
        master = self.instances[name][0]
        if master not in self.cells:
            raise InputError(f"{name}: no Liberty cell {master}")
        return self.cells[master]

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def source(self, net):
        # Walks up through buffers and inverters to a port, a gate output or other logic.
        path = []
        while True:
            if net in self.ports:
                return "port", net, path
            if net not in self.drivers:
                raise InputError(f"clock net {net} has no driver")
            name, pin = self.drivers[net]
            cell = self.cell(name)
            if cell.kind in ("buffer", "inverter"):
                path.append(name)
                net = self.net(name, cell.inputs[0])
                if net is None:
                    raise InputError(f"{name}: input unconnected on a clock path")
                continue
            if cell.kind == "gate" and pin == cell.gate_out:
                return "gate", name, path
            return "logic", name, path

    def domain(self, clocks, net, tree=None):
        # Also marks every cell of the ungated tree above the net as owned by its clock.
        kind, name, path = self.source(net)
        ungated = [] if kind == "gate" else list(path)
        while kind == "gate":
            cell = self.cell(name)
            kind, name, path = self.source(self.net(name, cell.gate_clock))
            ungated += path
        if kind == "logic":
            ungated.append(name)
        if kind == "port":
            reached = {name}
        else:
            reached = set()
            for pin in self.cell(name).inputs:
                upstream = self.net(name, pin)
                if upstream is None:
                    continue
                upstream_kind, upstream_name, upstream_path = self.source(upstream)
                if upstream_kind == "port":
                    reached.add(upstream_name)
                    ungated += upstream_path
        found = sorted(reached & set(clocks))
        if len(found) != 1:
            raise InputError(f"clock net {net} reaches {', '.join(found) or 'no clock port'}")
        if tree is not None:
            for cell in ungated:
                tree.setdefault(cell, f"{found[0]} tree")
        return found[0]


def unit_of(name, units):
    for prefix, unit in units:
        if name.startswith(prefix):
            return unit
    return name.split(".")[0] if "." in name else "top"


class Measure:
    def __init__(self, tracer, clocks, units, spares=None):
        self.table = defaultdict(lambda: {kind: [0, 0] for kind in KINDS})
        self.gates = {}
        self.sinks = {}     # sequential cell: (unit, domain, gated)
        self.tree = {}      # clock network cell: owning gate or ungated tree
        self.unused_spares = []
        for name in sorted(tracer.instances):
            cell = tracer.cell(name)
            # An unused spare flop has its clock pin on an island tie net, so it
            # is counted apart. A spare that a fix put on a clock is measured.
            if spares and cell.kind in KINDS and fnmatch.fnmatchcase(name, spares) and self.unused(tracer, name, cell):
                self.unused_spares.append(name)
                continue
            if cell.kind == "gate":
                self.gates.setdefault(name, {kind: 0 for kind in KINDS})
                self.tree[name] = name
                tracer.domain(clocks, tracer.net(name, cell.gate_clock), self.tree)
                continue
            if cell.kind not in KINDS:
                continue
            if not cell.clock_pins:
                raise InputError(f"{name}: sequential cell {cell.name} with no clock pin")
            for pin in cell.clock_pins:
                net = tracer.net(name, pin)
                if net is None:
                    raise InputError(f"{name}: clock pin {pin} unconnected")
                kind, source, path = tracer.source(net)
                domain = tracer.domain(clocks, net, self.tree)
                unit = unit_of(name, units)
                counts = self.table[(unit, domain)][cell.kind]
                counts[0] += 1
                if kind == "gate":
                    counts[1] += 1
                    self.gates.setdefault(source, {kind: 0 for kind in KINDS})[cell.kind] += 1
                    for buffer in path:
                        self.tree.setdefault(buffer, source)
                self.sinks.setdefault(name, []).append((unit, domain, kind == "gate"))
        self.flops = [(name, sinks[0][2]) for name, sinks in self.sinks.items()
                      if tracer.cell(name).kind == "flop"]

    @staticmethod
    def unused(tracer, name, cell):
        for pin in cell.clock_pins:
            net = tracer.net(name, pin)
            if net is None:
                return False
            kind, source, path = tracer.source(net)
            if kind != "logic" or not tracer.cell(source).name.startswith("TIE"):
                return False
        return True



# POWER
COLUMNS = ("sequential", "logic", "clock", "macro")


def read_power(prefix):
    figures = dict(line.split(" ", 1) for line in read_lines(prefix) if " " in line)
    if "source" not in figures or "annotation" not in figures:
        raise InputError(f"{prefix} lacks its source or annotation line")
    annotated, pins, coverage = figures["annotation"].split()
    try:
        with open(prefix + ".json") as handle:
            groups = json.load(handle)
        with open(prefix + ".instances.json") as handle:
            instances = {record["name"].replace("\\", ""): record for record in json.load(handle)}
    except (OSError, ValueError, KeyError) as error:
        raise InputError(f"power report {prefix}: {error}")
    return figures["source"], int(annotated), int(pins), groups, instances


def logic_units(tracer, measured, units):
    # Synthesis names the logic cells after nothing, so each one is counted with
    # the unit of the nearest register or macro that it feeds.
    owner = {}
    front = []
    for name in measured.sinks:
        owner[name] = unit_of(name, units)
        front.append(name)
    while front:
        following = []
        for name in front:
            cell = tracer.cell(name)
            for pin in cell.inputs:
                if pin in cell.clock_pins:
                    continue
                for net in tracer.instances[name][1].get(pin, []):
                    driver = tracer.drivers.get(net)
                    if driver is None or driver[0] in owner or driver[0] in measured.tree:
                        continue
                    if tracer.cell(driver[0]).kind in KINDS:
                        continue
                    owner[driver[0]] = owner[name]
                    following.append(driver[0])
        front = following
    return owner


def power_by_unit(instances, tracer, measured, units, owner):
    rows = defaultdict(lambda: dict.fromkeys(COLUMNS, 0.0))
    for name, record in instances.items():
        if name not in tracer.instances:
            rows["physical cells"]["logic"] += record["total"]
            continue
        kind = tracer.cell(name).kind
        if name in measured.tree:
            source = measured.tree[name]
            unit = source if source.endswith(" tree") else unit_of(source, units)
            rows[unit]["clock"] += record["total"]
        elif kind in ("flop", "latch"):
            rows[unit_of(name, units)]["sequential"] += record["total"]
        elif kind == "macro":
            rows[unit_of(name, units)]["macro"] += record["total"]
        else:
            unit = unit_of(name, units)
            rows[owner.get(name, unit) if unit == "top" else unit]["logic"] += record["total"]
    return rows


def ungated_clock_power(instances, tracer, measured, clocks):
    # The tree above the gates is shared out over its sinks, gate inputs included.
    tree = dict.fromkeys(clocks, 0.0)
    sinks = dict.fromkeys(clocks, 0)
    for name, owner in measured.tree.items():
        if owner.endswith(" tree") and name in instances:
            tree[owner.split()[0]] += instances[name]["total"]
    for name in measured.gates:
        sinks[tracer.domain(clocks, tracer.net(name, tracer.cell(name).gate_clock))] += 1
    for name, entries in measured.sinks.items():
        for unit, domain, gated in entries:
            sinks[domain] += not gated
    share = {clock: tree[clock] / sinks[clock] if sinks[clock] else 0.0 for clock in clocks}
    rows = defaultdict(lambda: [0, 0.0, 0.0, 0, 0.0])
    for name, entries in measured.sinks.items():
        kind = tracer.cell(name).kind
        record = instances.get(name, {"internal": 0.0})
        for unit, domain, gated in entries:
            if gated:
                continue
            row = rows[(unit, domain)]
            if kind == "macro":
                row[3] += 1
                row[4] += record["internal"] / len(entries)
            else:
                row[0] += 1
                row[1] += record["internal"]
            row[2] += share[domain]
    return rows, tree, sinks


def write_power(windows, tracer, measured, clocks, units, path):
    milli = 1000.0
    lines = []
    owner = logic_units(tracer, measured, units)
    for window, (source, annotated, pins, groups, instances) in windows.items():
        lines.append(f"Power at SS, {window}: activity from {source}, {annotated} of {pins} pins annotated")
        heading = f"{'unit':<18} " + " ".join(f"{column:>10}" for column in COLUMNS) + f" {'total':>10}   (mW)"
        lines.append(heading)
        lines.append("-" * len(heading))
        rows = power_by_unit(instances, tracer, measured, units, owner)
        sums = dict.fromkeys(COLUMNS, 0.0)
        for unit in sorted(rows, key=lambda unit: -sum(rows[unit].values())):
            row = rows[unit]
            for column in COLUMNS:
                sums[column] += row[column]
            lines.append(f"{unit:<18} " + " ".join(f"{milli * row[column]:>10.3f}" for column in COLUMNS) +
                         f" {milli * sum(row.values()):>10.3f}")
        lines.append("-" * len(heading))
        lines.append(f"{'sum of cells':<18} " + " ".join(f"{milli * sums[column]:>10.3f}" for column in COLUMNS) +
                     f" {milli * sum(sums.values()):>10.3f}")
        lines.append("")
        lines.append(f"{'timer groups':<18} " + " ".join(f"{group:>13}" for group in groups))
        for part in ("internal", "switching", "leakage", "total"):
            lines.append(f"{part:<18} " + " ".join(f"{milli * groups[group][part]:>13.3f}" for group in groups))
        lines.append("")
        rows, tree, sinks = ungated_clock_power(instances, tracer, measured, clocks)
        lines.append(f"Ungated clock sinks, {window}: tree above the gates " +
                     ", ".join(f"{clock} {milli * tree[clock]:.3f} mW over {sinks[clock]} sinks" for clock in clocks))
        heading = (f"{'unit':<18} {'domain':<8} {'flops':>6} {'flop internal':>13} {'macro pins':>10} "
                   f"{'macro internal':>14} {'tree share':>10} {'total':>8}   (mW)")
        lines.append(heading)
        lines.append("-" * len(heading))
        for (unit, domain), row in sorted(rows.items(), key=lambda item: -(item[1][1] + item[1][2] + item[1][4])):
            lines.append(f"{unit:<18} {domain:<8} {row[0]:>6} {milli * row[1]:>13.3f} {row[3]:>10} "
                         f"{milli * row[4]:>14.3f} {milli * row[2]:>10.3f} {milli * (row[1] + row[2] + row[4]):>8.3f}")
        lines.append("")
    text = "\n".join(lines)
    print(text)
    with open(path, "w") as handle:
        handle.write(text)


# REPORT
def share(gated, total):
    return f"{100.0 * gated / total:5.1f}%" if total else "    -"


def write_table(table, gates, tracer, clocks, path):
    lines = []
    heading = f"{'unit':<18} {'domain':<8} {'flops':>6} {'gated':>6} {'share':>6}   {'latches':>7} {'gated':>5}   {'macro clocks':>12} {'gated':>5}"
    lines.append("Registers behind a clock gate, by unit and clock domain")
    lines.append(heading)
    lines.append("-" * len(heading))

    def row(label, domain, counts):
        flops, latches, macros = (counts[kind] for kind in KINDS)
        return (f"{label:<18} {domain:<8} {flops[0]:>6} {flops[1]:>6} {share(flops[1], flops[0]):>6}   "
                f"{latches[0]:>7} {latches[1]:>5}   {macros[0]:>12} {macros[1]:>5}")

    def add(total, counts):
        for kind in KINDS:
            total[kind][0] += counts[kind][0]
            total[kind][1] += counts[kind][1]

    for unit, domain in sorted(table):
        lines.append(row(unit, domain, table[(unit, domain)]))
    lines.append("-" * len(heading))
    grand = {kind: [0, 0] for kind in KINDS}
    for clock in clocks:
        total = {kind: [0, 0] for kind in KINDS}
        for (unit, domain), counts in table.items():
            if domain == clock:
                add(total, counts)
        add(grand, total)
        lines.append(row("all units", clock, total))
    lines.append(row("total", "", grand))
    lines.append("")
    lines.append("Clock gates")
    heading = f"{'gate':<48} {'domain':<8} {'flops':>6} {'latches':>7} {'macro clocks':>12}"
    lines.append(heading)
    lines.append("-" * len(heading))
    for name in sorted(gates):
        cell = tracer.cell(name)
        domain = tracer.domain(clocks, tracer.net(name, cell.gate_clock))
        counts = gates[name]
        lines.append(f"{name:<48} {domain:<8} {counts['flop']:>6} {counts['latch']:>7} {counts['macro']:>12}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if path:
        with open(path, "w") as handle:
            handle.write(text)
    return grand


def main():
    parser = argparse.ArgumentParser(description="Registers reached from a clock gate, by unit and clock domain.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--clocks", required=True, nargs="+", help="functional clock ports")
    parser.add_argument("--units", nargs="*", default=[], help="PREFIX=UNIT for cells outside any unit instance")
    parser.add_argument("--gates", type=int, help="number of clock gates expected")
    parser.add_argument("--gated", nargs="*", default=[], help="INSTANCE=SHARE, the least share of its flops behind a gate")
    parser.add_argument("--macros-gated", action="store_true", help="every macro clock pin must be behind a gate")
    parser.add_argument("--spares", help="instance pattern of spare cells, whose flops are left out while their clock is tied")
    parser.add_argument("--power", nargs="*", default=[], help="WINDOW=REPORT, the timer's power report of a window")
    parser.add_argument("--power-table")
    parser.add_argument("--table")
    parser.add_argument("--out")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()
    report = Report(options.pending, options.out)
    units = [tuple(rule.split("=", 1)) for rule in options.units]
    try:
        cells = read_liberty(options.liberty)
        tracer = Tracer(cells, *read_netlist(options.netlist))
        measured = Measure(tracer, options.clocks, units, options.spares)
        table, gates, flops = measured.table, measured.gates, measured.flops
    except InputError as error:
        report.cannot_run("clock_gating", str(error))
        return report.finish()
    grand = write_table(table, gates, tracer, options.clocks, options.table)

    # POWER BY UNIT
    windows = {}
    for entry in options.power:
        window, prefix = entry.split("=", 1)
        try:
            windows[window] = read_power(prefix)
        except InputError as error:
            report.cannot_run(f"power_{window}", str(error))
    if windows:
        write_power(windows, tracer, measured, options.clocks, units, options.power_table)
    for window, (source, annotated, pins, groups, instances) in windows.items():
        cells = sum(record["total"] for record in instances.values())
        total = groups["Total"]["total"]
        report.item(f"power_{window}", total > 0 and abs(cells - total) <= 0.01 * total,
                    f"{1000 * total:.2f} mW, cells sum to {1000 * cells:.2f} mW", "cells within 1% of the total",
                    f"activity from {source}, {annotated} of {pins} pins annotated")

    # GATES AND UNITS
    if options.gates is not None:
        idle = [name for name, counts in gates.items() if not any(counts.values())]
        report.item("clock_gates", len(gates) == options.gates and not idle, f"{len(gates)} gates",
                    f"exactly {options.gates}, each with registers behind it",
                    f"{len(idle)} drive no register" if idle else "")
    for rule in options.gated:
        prefix, least = rule.split("=")
        chosen = [gated for name, gated in flops if name.startswith(prefix + ".")]
        if not chosen:
            report.cannot_run(f"clock_gating_{prefix}", "no flops under this instance")
            continue
        value = sum(chosen) / len(chosen)
        report.item(f"clock_gating_{prefix}", value >= float(least),
                    f"{sum(chosen)} of {len(chosen)} flops gated ({100 * value:.1f}%)", f"at least {100 * float(least):.0f}%")
    if options.spares:
        report.item("unused_spares", True, f"{len(measured.unused_spares)} spare sequential cells with a tied clock left out",
                    "counted apart from the units")
    if options.macros_gated:
        pins, gated_pins = grand["macro"]
        report.item("clock_gating_macros", pins > 0 and gated_pins == pins, f"{gated_pins} of {pins} macro clock pins gated",
                    "every macro clock pin")
    total, gated = grand["flop"]
    report.item("clock_gating_total", total > 0, f"{gated} of {total} flops gated ({share(gated, total).strip()})",
                "at least one flop")
    return report.finish()


if __name__ == "__main__":
    run(main)
