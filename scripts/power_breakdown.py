#!/usr/bin/env python3
import argparse
import json
import math
import re
import statistics
import tomllib
from collections import defaultdict

from check_report import InputError, run
from clock_gating import KINDS, Tracer, open_text, read_liberty, read_netlist, unit_of

GROUPS = ("macro clock pins", "macro access", "clock tree", "sequential", "combinational", "leakage",
          "macro allowance")
COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE = 0.001
MILLI = 1000.0


# POWER TABLE
def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a finite number")
    return value


def check_row(name, values, where):
    internal, switching, leakage, total = values
    # The timer's json keeps five digits of each part.
    if abs(internal + switching + leakage - total) > max(1e-12, 5e-4 * abs(total)):
        raise InputError(f"{where}: {name} parts sum to {internal + switching + leakage:g} W, not {total:g} W")


def read_tsv(path):
    rows = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in ("instance", "cell") + COLUMNS if column not in header]
        if missing:
            raise InputError(f"{path}: no column {', '.join(missing)}")
        place = {column: header.index(column) for column in ("instance", "cell") + COLUMNS}
        for count, line in enumerate(handle, 2):
            where = f"{path} line {count}"
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{where}: {len(fields)} fields, the header has {len(header)}")
            name = fields[place["instance"]]
            values = tuple(number(fields[place[column]], where) for column in COLUMNS)
            check_row(name, values, where)
            if name in rows:
                raise InputError(f"{where}: {name} stands twice")
            rows[name] = (fields[place["cell"]], values)
    return rows


def read_json(path):
    # The timer's per-instance report names no cell, so the netlist's master stands in.
    try:
        with open(path) as handle:
            records = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    if not isinstance(records, list):
        raise InputError(f"{path}: not a list of instances")
    rows = {}
    for count, record in enumerate(records):
        where = f"{path} record {count}"
        if not isinstance(record, dict):
            raise InputError(f"{where}: not an object")
        missing = [key for key in ("name", "internal", "switching", "leakage", "total") if key not in record]
        if missing:
            raise InputError(f"{where}: no key {', '.join(missing)}")
        name = str(record["name"]).replace("\\", "")
        values = tuple(number(str(record[key]), where) for key in ("internal", "switching", "leakage", "total"))
        check_row(name, values, where)
        if name in rows:
            raise InputError(f"{where}: {name} stands twice")
        rows[name] = (record.get("cell"), values)
    return rows


def read_def_masters(path):
    masters = {}
    inside = False
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                return masters
            elif inside and words[0] == "-":
                masters[words[1].replace("\\", "")] = words[2]
    raise InputError(f"{path}: no COMPONENTS section")


def read_reference(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    if "figures" in report:
        if "power_mw" not in report["figures"]:
            raise InputError(f"{path}: no power_mw figure")
        return float(report["figures"]["power_mw"]) / MILLI, f"power_mw of {path}"
    try:
        return float(report["Total"]["total"]), f"the timer's total in {path}"
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{path}: neither a sign-off report nor the timer's power report")


def read_allowance(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{path}: {error}")
    return {cell: float(value) / MILLI for cell, value in limits.get("power", {}).get("macro_mw", {}).items()}


# MACRO CLOCK PIN ENERGY
SCALE = {"v": 1.0, "mv": 1e-3, "ff": 1e-15, "pf": 1e-12}


def liberty_unit(text, key, path):
    match = re.search(key + r'\s*[:(]\s*"?\s*([\d.]+)\s*,?\s*(\w+)', text)
    if not match or match.group(2).lower() not in SCALE:
        raise InputError(f"{path}: no {key} that can be read")
    return float(match.group(1)) * SCALE[match.group(2).lower()]


def clock_pin_energy(paths, cells):
    # Joules per transition of a macro's clock pin, the mean of its rise and fall tables.
    energy = {}
    group = re.compile(r'^\s*(cell|pin|bus|rise_power|fall_power)\s*\(\s*"?([^)"]*)"?\s*\)')
    values = re.compile(r'values\s*\(\s*"([^"]*)"')
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        macros = [name for name in re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
                  if name in cells and cells[name].kind == "macro"]
        if not macros:
            continue
        joules = liberty_unit(text, "capacitive_load_unit", path) * liberty_unit(text, "voltage_unit", path) ** 2
        cell = pin = table = None
        tables = defaultdict(list)
        depth = 0
        for line in text.splitlines():
            match = group.match(line)
            if match:
                kind, name = match.groups()
                if kind == "cell":
                    cell = name
                elif kind in ("pin", "bus"):
                    pin = name if kind == "pin" else None
                else:
                    table = kind
            if cell in macros and pin and table:
                for found in values.findall(line):
                    tables[(cell, pin, table)] += [number(part, f"{path} {cell}/{pin}") for part in found.split(",")]
            depth += line.count("{") - line.count("}")
            if depth <= 3:
                table = None
            if depth <= 2:
                pin = None
            if depth <= 1:
                cell = None
        for name in macros:
            for pin in cells[name].clock_pins:
                rise, fall = tables.get((name, pin, "rise_power")), tables.get((name, pin, "fall_power"))
                if not rise or not fall:
                    raise InputError(f"{path}: {name}/{pin} has no rise and fall internal power")
                if max(rise) != min(rise) or max(fall) != min(fall):
                    raise InputError(f"{path}: the energy of {name}/{pin} depends on slew, which is not read here")
                energy[(name, pin)] = (rise[0] + fall[0]) / 2 * joules
    return energy


# ACTIVITY
class SignoffActivity:
    # The sign-off command's pin activity: transitions per second and the share of time high.
    def __init__(self, path):
        self.pins = {}
        pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
        with open_text(path) as handle:
            for count, line in enumerate(handle, 1):
                if not line.startswith("set "):
                    continue
                match = pattern.match(line.rstrip("\n"))
                if not match:
                    raise InputError(f"{path} line {count}: not understood")
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                where = f"{path} line {count}"
                self.pins[name] = (number(match.group(2), where), number(match.group(3), where))
        if not self.pins:
            raise InputError(f"{path}: no pin activity")

    def pin(self, instance, pin):
        return self.pins.get(f"{instance}.{pin}")

    def port(self, name):
        return self.pins.get(name)


class VcdActivity:
    # Reads only the nets asked for, in the scope of the block, over the whole dump.
    def __init__(self, path, scope, nets, instances):
        self.instances = instances
        scope = [part for part in scope.split("/") if part]
        codes = {}
        stack = []
        tick = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$timescale":
                    while "$end" not in words:
                        words += next(handle).split()
                    match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", " ".join(words[1:-1]))
                    if not match:
                        raise InputError(f"{path}: timescale not understood")
                    tick = int(match.group(1)) * {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9,
                                                  "ps": 1e-12, "fs": 1e-15}[match.group(2)]
                elif words[0] == "$scope":
                    stack.append(words[2])
                elif words[0] == "$upscope":
                    stack.pop()
                elif words[0] == "$var" and stack == scope:
                    width, code, name = int(words[2]), words[3], words[4].lstrip("\\")
                    if len(words) > 6 and ":" in words[5]:
                        high, low = (int(part) for part in words[5].strip("[]").split(":"))
                        step = -1 if high >= low else 1
                        names = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    elif len(words) > 6:
                        names = [name + words[5]]
                    else:
                        names = [name]
                    if len(names) != width:
                        raise InputError(f"{path}: {name} has {width} bits and {len(names)} names")
                    chosen = [(position, bit) for position, bit in enumerate(names) if bit in nets]
                    if chosen:
                        codes.setdefault(code, (width, []))[1].extend(chosen)
                elif words[0] == "$enddefinitions":
                    break
            if tick is None:
                raise InputError(f"{path}: no timescale")
            value, since = {}, {}
            toggles, high = defaultdict(int), defaultdict(int)
            first = last = None
            time = 0
            for line in handle:
                if not line.strip():
                    continue
                head = line[0]
                if head == "#":
                    time = int(line[1:])
                    first = time if first is None else first
                    last = time
                    continue
                if head in "01xXzZ":
                    levels, code = head, line[1:].strip()
                elif head in "bB":
                    levels, code = line[1:].split()
                else:
                    continue
                if code not in codes:
                    continue
                width, chosen = codes[code]
                if len(levels) < width:
                    levels = levels.rjust(width, levels[0] if levels[0] in "xXzZ" else "0")
                for position, name in chosen:
                    level = levels[position]
                    previous = value.get(name)
                    if previous == "1":
                        high[name] += time - since[name]
                    if previous in ("0", "1") and level in ("0", "1") and level != previous:
                        toggles[name] += 1
                    value[name] = level
                    since[name] = time
        if first is None or last <= first:
            raise InputError(f"{path}: the dump spans no time")
        for name, level in value.items():
            if level == "1":
                high[name] += last - since[name]
        self.seconds = (last - first) * tick
        self.nets = {name: (toggles[name] / self.seconds, high[name] / (last - first))
                     for width, chosen in codes.values() for position, name in chosen}

    def pin(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        return self.nets.get(nets[0]) if len(nets) == 1 else None

    def port(self, name):
        return self.nets.get(name)


# CLOCK SINKS AND TREE
class Clocks:
    def __init__(self, tracer, clocks, units):
        self.sinks = {}     # sequential cell: [(pin, unit, domain, gate)], domain None where the clock is tied
        self.tree = {}      # clock network cell: its gate, or "CLOCK tree" above the gates
        self.gates = {}     # gate: domain
        for name in sorted(tracer.instances):
            cell = tracer.cell(name)
            if cell.kind == "gate":
                self.tree[name] = name
                self.gates[name] = tracer.domain(clocks, tracer.net(name, cell.gate_clock), self.tree)
                continue
            if cell.kind not in KINDS:
                continue
            if not cell.clock_pins:
                raise InputError(f"{name}: sequential cell {cell.name} with no clock pin")
            entries = []
            for pin in cell.clock_pins:
                net = tracer.net(name, pin)
                if net is None:
                    raise InputError(f"{name}: clock pin {pin} unconnected")
                kind, source, path = tracer.source(net)
                # An unused spare flop has its clock on a tie cell.
                if kind == "logic" and not tracer.cell(source).inputs:
                    entries.append((pin, unit_of(name, units), None, None))
                    continue
                domain = tracer.domain(clocks, net, self.tree)
                gate = source if kind == "gate" else None
                for buffer in path if gate else []:
                    self.tree.setdefault(buffer, gate)
                entries.append((pin, unit_of(name, units), domain, gate))
            self.sinks[name] = entries


# BREAKDOWN
def breakdown(rows, tracer, clocks, units, energy, activity, allowance, physical):
    owner = logic_units(tracer, clocks, units)
    table = defaultdict(lambda: dict.fromkeys(GROUPS, 0.0))
    macros = []
    missing = sorted(set(tracer.instances) - set(rows))
    if missing:
        raise InputError(f"{len(missing)} cells of the netlist have no power row, {missing[0]} first")
    for name, (master, (internal, switching, leakage, total)) in rows.items():
        if name not in tracer.instances:
            # Fill, tap and decap cells, which the netlist leaves out.
            if master not in tracer.cells and not (master or "").startswith(physical):
                raise InputError(f"{name}: unknown cell {master}, in no Liberty file and not a physical cell")
            table["physical cells"]["combinational"] += internal + switching
            table["physical cells"]["leakage"] += leakage
            continue
        netlist_master = tracer.instances[name][0]
        if master is not None and master != netlist_master:
            raise InputError(f"{name}: cell {master} in the power table, {netlist_master} in the netlist")
        cell = tracer.cell(name)
        dynamic = internal + switching
        if name in clocks.tree:
            source = clocks.tree[name]
            unit = source if source.endswith(" tree") else unit_of(source, units)
            table[unit]["clock tree"] += dynamic
        elif cell.kind in ("flop", "latch"):
            unit = clocks.sinks[name][0][1]
            table[unit]["sequential"] += dynamic
        elif cell.kind == "macro":
            unit = clocks.sinks[name][0][1]
            pins = 0.0
            for pin, pin_unit, domain, gate in clocks.sinks[name]:
                seen = activity.pin(name, pin)
                if seen is None:
                    raise InputError(f"{name}: no activity on clock pin {pin}")
                if (cell.name, pin) not in energy:
                    raise InputError(f"{name}: no clock pin energy for {cell.name}/{pin} in the Liberty")
                power = energy[(cell.name, pin)] * seen[0]
                pins += power
                macros.append((name, pin, domain, gate, seen[0], power))
            if pins > internal * (1 + TOLERANCE):
                raise InputError(f"{name}: its clock pins come to {pins:g} W, above its internal power {internal:g} W")
            table[unit]["macro clock pins"] += pins
            table[unit]["macro access"] += dynamic - pins
            table[unit]["macro allowance"] += allowance.get(cell.name, 0.0)
        else:
            unit = unit_of(name, units)
            if "." not in name:
                unit = owner.get(name, unit if unit != "top" else "port logic")
            table[unit]["combinational"] += dynamic
        table[unit]["leakage"] += leakage
    return table, macros


def logic_units(tracer, clocks, units):
    # Synthesis names the logic cells after nothing, so each one goes with the
    # unit of the nearest register or macro that it feeds.
    owner = {name: entries[0][1] for name, entries in clocks.sinks.items()}
    owner.update((name, unit_of(name, units)) for name in clocks.gates)
    front = list(owner)
    while front:
        following = []
        for name in front:
            cell = tracer.cell(name)
            for pin in cell.inputs:
                if pin in cell.clock_pins or pin == cell.gate_clock:
                    continue
                for net in tracer.instances[name][1].get(pin, []):
                    driver = tracer.drivers.get(net)
                    if driver is None or driver[0] in owner or driver[0] in clocks.tree:
                        continue
                    if tracer.cell(driver[0]).kind in KINDS:
                        continue
                    owner[driver[0]] = owner[name]
                    following.append(driver[0])
        front = following
    return owner


# REGISTERS AND MEASURES
def register_counts(tracer, clocks):
    counts = defaultdict(lambda: [0, 0, 0, 0])   # flops, gated flops, macro clock pins, gated pins
    for name, entries in clocks.sinks.items():
        kind = tracer.cell(name).kind
        for pin, unit, domain, gate in entries:
            if kind == "latch":
                continue
            row = counts[(unit, domain or "tied")]
            row[0 if kind == "flop" else 2] += 1
            row[1 if kind == "flop" else 3] += gate is not None
    return counts


def clock_rate(activity, domain):
    seen = activity.port(domain)
    if seen is None or seen[0] <= 0:
        raise InputError(f"no activity on clock port {domain}")
    return seen[0] / 2


def macro_measures(macros, activity, energy, tracer, enables):
    rows = []
    for name, pin, domain, gate, density, power in sorted(macros):
        if pin not in enables:
            raise InputError(f"{name}: no enable given for clock pin {pin}")
        seen = activity.pin(name, enables[pin])
        if seen is None:
            raise InputError(f"{name}: no activity on {enables[pin]}")
        rate = clock_rate(activity, domain)
        # A gate opened by the enable passes two edges in each enabled cycle,
        # and never more than the clock pin sees now.
        after = min(power, 2 * energy[(tracer.instances[name][0], pin)] * rate * seen[1])
        rows.append((name, pin, domain, gate, density / (2 * rate), enables[pin], seen[1], power, after))
    return rows


def register_name(name):
    name = re.sub(r"\$_\w+_$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def has_enable(name):
    # Synthesis names a flop after its RTL register and the kind of register
    # it inferred, and $_DFFE_, $_SDFFE_ and $_SDFFCE_ hold their value while
    # the enable is low.
    return re.search(r"\$_(DFFE|SDFFE|SDFFCE|ALDFFE|DFFSRE)_\w*_$", name) is not None


def register_measures(rows, tracer, clocks, activity, chosen):
    # The clock share of an ungated flop's internal power is taken from held
    # flops of the same cell. A gate can stop it only in cycles where the
    # whole register keeps its value, so the saving is an upper bound.
    flops = []
    for name, entries in clocks.sinks.items():
        cell = tracer.cell(name)
        pin, unit, domain, gate = entries[0]
        if cell.kind != "flop" or gate is not None or domain is None:
            continue
        changes = 0.0
        for output in cell.outputs:
            seen = activity.pin(name, output)
            if seen is None:
                raise InputError(f"{name}: no activity on {output}")
            changes = max(changes, seen[0])
        flops.append((name, cell.name, unit, min(1.0, changes / clock_rate(activity, domain)), rows[name][1][0]))
    held = defaultdict(list)
    lowest = {}
    for name, master, unit, rate, internal in flops:
        lowest[master] = min(lowest.get(master, internal), internal)
        if rate < 0.001:
            held[master].append(internal)
    clock = {master: statistics.median(held[master]) if held[master] else lowest[master] for master in lowest}
    busiest = defaultdict(float)
    for name, master, unit, rate, internal in flops:
        busiest[register_name(name)] = max(busiest[register_name(name)], rate)
    table = defaultdict(lambda: [0, 0.0, 0, 0.0, 0.0])
    for name, master, unit, rate, internal in flops:
        if unit not in chosen:
            continue
        part = min(internal, clock[master])
        row = table[unit]
        row[0] += 1
        row[1] += part
        if has_enable(name):
            row[2] += 1
            row[3] += part
            row[4] += part * (1 - busiest[register_name(name)])
    return table, {master: bool(held[master]) for master in clock}


# REPORT
def write(lines, path):
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if path:
        with open(path, "w") as handle:
            handle.write(text)


def report(options, table, measures, counts, registers, reference, label, rows, clocks):
    lines = []
    total = sum(sum(row.values()) for row in table.values())
    lines.append(f"Power by unit and group, mW ({options.instances})")
    heading = f"{'unit':<24}" + "".join(f"{group:>17}" for group in GROUPS) + f"{'total':>10}"
    lines.append(heading)
    lines.append("-" * len(heading))
    sums = dict.fromkeys(GROUPS, 0.0)
    for unit in sorted(table, key=lambda unit: -sum(table[unit].values())):
        row = table[unit]
        for group in GROUPS:
            sums[group] += row[group]
        lines.append(f"{unit:<24}" + "".join(f"{MILLI * row[group]:>17.3f}" for group in GROUPS) +
                     f"{MILLI * sum(row.values()):>10.3f}")
    lines.append("-" * len(heading))
    lines.append(f"{'sum':<24}" + "".join(f"{MILLI * sums[group]:>17.3f}" for group in GROUPS) + f"{MILLI * total:>10.3f}")
    lines.append(f"reference {MILLI * reference:.3f} mW, {label}")
    lines.append("")
    lines.append("Macro clock pins, from the Liberty energy and the pin's activity")
    heading = (f"{'macro':<42} {'pin':<5} {'domain':<8} {'gate':<6} {'edges/cycle':>11} {'enable':<7} "
               f"{'duty':>6} {'now mW':>8} {'gated mW':>9} {'saving':>8}")
    lines.append(heading)
    lines.append("-" * len(heading))
    for name, pin, domain, gate, edges, enable, duty, now, after in measures:
        lines.append(f"{name:<42} {pin:<5} {domain:<8} {'yes' if gate else 'no':<6} {edges:>11.3f} {enable:<7} {duty:>6.4f} "
                     f"{MILLI * now:>8.3f} {MILLI * after:>9.3f} {MILLI * (now - after):>8.3f}")
    by_unit = defaultdict(lambda: [0, 0.0, 0.0])
    for name, pin, domain, gate, edges, enable, duty, now, after in measures:
        row = by_unit[name.split(".")[0]]
        row[0] += 1
        row[1] += now
        row[2] += after
    lines.append("-" * len(heading))
    for unit, (pins, now, after) in sorted(by_unit.items()):
        lines.append(f"{unit:<18} {pins:>2} clock pins {MILLI * now:>8.3f} mW now, {MILLI * after:>8.3f} mW "
                     f"gated per access, saving {MILLI * (now - after):.3f} mW")
    lines.append("")
    lines.append("Registers behind a clock gate")
    heading = f"{'unit':<24} {'domain':<8} {'flops':>6} {'gated':>6} {'share':>7} {'macro pins':>10} {'gated':>6}"
    lines.append(heading)
    lines.append("-" * len(heading))
    grand = [0, 0, 0, 0]
    for (unit, domain), row in sorted(counts.items()):
        grand = [a + b for a, b in zip(grand, row)]
        share = f"{100.0 * row[1] / row[0]:6.1f}%" if row[0] else "      -"
        lines.append(f"{unit:<24} {domain:<8} {row[0]:>6} {row[1]:>6} {share:>7} {row[2]:>10} {row[3]:>6}")
    lines.append("-" * len(heading))
    lines.append(f"{'total':<24} {'':<8} {grand[0]:>6} {grand[1]:>6} {100.0 * grand[1] / max(grand[0], 1):6.1f}% "
                 f"{grand[2]:>10} {grand[3]:>6}")
    gates = sorted(sum(rows[name][1][:3]) for name in clocks.gates if name in rows)
    if gates:
        lines.append(f"{len(gates)} clock gates take {1e6 * gates[0]:.1f} to {1e6 * gates[-1]:.1f} uW each, "
                     f"{1e6 * statistics.median(gates):.1f} uW in the median")
    if registers is not None:
        table, from_held = registers
        lines.append("")
        lines.append("Ungated flops: clock share of internal power, and the most that a gate on the RTL's enables could save")
        heading = (f"{'unit':<24} {'flops':>6} {'clock mW':>9} {'with enable':>12} {'their clock mW':>15} "
                   f"{'at most saved mW':>17}")
        lines.append(heading)
        lines.append("-" * len(heading))
        sums = [0, 0.0, 0, 0.0, 0.0]
        for unit, row in sorted(table.items()):
            sums = [a + b for a, b in zip(sums, row)]
            lines.append(f"{unit:<24} {row[0]:>6} {MILLI * row[1]:>9.3f} {row[2]:>12} {MILLI * row[3]:>15.3f} "
                         f"{MILLI * row[4]:>17.3f}")
        lines.append("-" * len(heading))
        lines.append(f"{'sum':<24} {sums[0]:>6} {MILLI * sums[1]:>9.3f} {sums[2]:>12} {MILLI * sums[3]:>15.3f} "
                     f"{MILLI * sums[4]:>17.3f}")
        guessed = sorted(master for master, held in from_held.items() if not held)
        if guessed:
            lines.append(f"clock share from the lowest flop of its cell, with no held flop: {', '.join(guessed)}")
    write(lines, options.out)


def main():
    parser = argparse.ArgumentParser(description="Power of a routed netlist by unit and by group.")
    parser.add_argument("--instances", required=True, help="per-instance power, .tsv or the timer's .json")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--clocks", required=True, nargs="+", help="functional clock ports")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run, or the timer's power json")
    parser.add_argument("--activity", help="pin activity of the sign-off run (activity.tcl)")
    parser.add_argument("--vcd", help="a dump of the block's nets, instead of --activity")
    parser.add_argument("--scope", default="", help="the block's scope in the dump")
    parser.add_argument("--limits", help="limits file whose [power] macro_mw the sign-off figure adds")
    parser.add_argument("--units", nargs="*", default=[], help="PREFIX=UNIT for cells outside any unit instance")
    parser.add_argument("--enables", nargs="*", default=["clk=ce_in", "rclk=ren_in", "wclk=wen_in"],
                        help="CLOCK_PIN=ENABLE_PIN of the macros")
    parser.add_argument("--hold-units", nargs="*", default=[], help="units whose ungated flops may take a gate")
    parser.add_argument("--def", dest="def_file", help="layout whose cell masters fill in those the power table lacks")
    parser.add_argument("--physical", nargs="*", default=["FILLER", "TAPCELL", "DECAP"],
                        help="name prefixes of cells that may stand outside the netlist")
    parser.add_argument("--out")
    options = parser.parse_args()
    if bool(options.activity) == bool(options.vcd):
        raise InputError("give exactly one of --activity and --vcd")
    units = [tuple(rule.split("=", 1)) for rule in options.units]
    enables = dict(rule.split("=", 1) for rule in options.enables)

    rows = read_json(options.instances) if options.instances.endswith(".json") else read_tsv(options.instances)
    if options.def_file:
        masters = read_def_masters(options.def_file)
        rows = {name: (master or masters.get(name), values) for name, (master, values) in rows.items()}
    reference, label = read_reference(options.report)
    allowance = read_allowance(options.limits) if options.limits else {}
    cells = read_liberty(options.liberty)
    energy = clock_pin_energy(options.liberty, cells)
    ports, instances = read_netlist(options.netlist)
    tracer = Tracer(cells, ports, instances)
    clocks = Clocks(tracer, options.clocks, units)

    if options.activity:
        activity = SignoffActivity(options.activity)
    else:
        nets = set(options.clocks)
        for name, entries in clocks.sinks.items():
            cell = tracer.cell(name)
            pins = [entry[0] for entry in entries] + ([enables.get(entry[0]) for entry in entries]
                                                      if cell.kind == "macro" else cell.outputs)
            for pin in pins:
                nets.update(instances[name][1].get(pin, []) if pin else [])
        activity = VcdActivity(options.vcd, options.scope, nets, instances)

    table, found = breakdown(rows, tracer, clocks, units, energy, activity, allowance, tuple(options.physical))
    measures = macro_measures(found, activity, energy, tracer, enables)
    counts = register_counts(tracer, clocks)
    registers = register_measures(rows, tracer, clocks, activity, set(options.hold_units)) if options.hold_units else None
    total = sum(sum(row.values()) for row in table.values())
    if abs(total - reference) > TOLERANCE * reference:
        raise InputError(f"the groups sum to {MILLI * total:.3f} mW, {label} is {MILLI * reference:.3f} mW "
                         f"(more than {100 * TOLERANCE:.1f}% apart)")
    report(options, table, measures, counts, registers, reference, label, rows, clocks)
    print(f"power_breakdown: {MILLI * total:.3f} mW, within {100 * TOLERANCE:.1f}% of {label}")
    return 0


if __name__ == "__main__":
    run(main)
