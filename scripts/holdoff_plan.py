#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import InputError, read_def, read_lef  # noqa: E402

# THE FIX
# Each cell is a spare kind, its inputs by pin and its output. A signal is a
# cell of the fix, or a name that resolve_signals() finds in the database.
FIX = [
    ("holdoff_1", "SDF", {"D": "next_1"}, "QN", "holdoff_1_n"),
    ("holdoff_0", "SDF", {"D": "next_0"}, "QN", "holdoff_0_n"),
    ("held", "SDF", {"D": "held_next_n"}, "QN", "held"),
    ("free", "AND2", {"A": "holdoff_1_n", "B": "holdoff_0_n"}, "Y", "free"),
    ("busy", "NAND2", {"A": "holdoff_1_n", "B": "holdoff_0_n"}, "Y", "busy"),
    ("standing", "AND2", {"A": "STREAM_N", "B": "busy"}, "Y", "standing"),
    ("restart_n", "NOR3", {"A": "MUTE0", "B": "MUTE1", "C": "standing"}, "Y", "restart_n"),
    ("clear_n", "OR2", {"A": "RST_N", "B": "CFG_SEEN_N"}, "Y", "clear_n"),
    ("low_count", "AND2", {"A": "holdoff_0_n", "B": "PRESCALE_N"}, "Y", "low_count"),
    ("term_1", "OAI21", {"A1": "holdoff_1_n", "A2": "low_count", "B": "restart_n"}, "Y", "term_1"),
    ("gate_1", "AND2", {"A": "clear_n", "B": "term_1"}, "Y", "next_1"),
    ("term_0", "OAI21", {"A1": "PRESCALE", "A2": "free", "B": "restart_n"}, "Y", "term_0"),
    ("gate_0", "AND2", {"A": "clear_n", "B": "term_0"}, "Y", "next_0"),
    ("held_window", "NOR3", {"A": "free", "B": "RST", "C": "ENABLE_N"}, "Y", "held_window"),
    ("trigger_or", "OR2", {"A": "TRIGGER", "B": "held"}, "Y", "trigger_or"),
    ("held_gate", "NAND2", {"A": "held_window", "B": "trigger_or"}, "Y", "held_next_n"),
    ("ready", "NOR2", {"A": "BUSY_STATE", "B": "held"}, "Y", "ready"),
    ("arm_window", "AND2", {"A": "free", "B": "IDLE"}, "Y", "arm_window"),
    ("phase", "OR2", {"A": "PHASE0", "B": "held"}, "Y", "phase"),
]

# Loads of release 1.2 that move to a signal of the fix: the trainer's idle
# term, the arm gate's trigger and idle inputs and the STATUS phase bit 0 of
# the read data. The arm gate then gives the arm, (TRIGGER or held) and enable
# and (free and idle), which keeps a single gate on the trigger path. The arm
# keeps the idle term, because release 1.2's state logic takes an arm only in
# idle.
# The RTL register that each spare flip-flop carries, for the equivalence
# checks, which pair registers by name.
REGISTERS = {
    "holdoff_1": "u_control.holdoff[1]",
    "holdoff_0": "u_control.holdoff[0]",
    "held": "u_control.trigger_held_n",
}

MOVES = [("IDLE", "ready"), ("ARM_TRIGGER", "trigger_or"), ("ARM_IDLE", "arm_window"), ("PHASE0", "phase")]

KIND = re.compile(r"^(INV|BUF|NAND\d|NOR\d|AND\d|OR\d|AOI\d+|OAI\d+|XOR\d|SDF)")
SPARE = re.compile(r"^spare_(\d+)_")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


class Database:
    def __init__(self, layout, masters):
        self.kinds = {c["name"]: c["master"] for c in layout["components"]}
        self.place = {c["name"]: (c["x"], c["y"]) for c in layout["components"]}
        self.masters = masters
        self.nets = {}
        self.net_of = {}
        for connections in layout["nets_named"]:
            name, pins = connections
            self.nets[name] = pins
            for pin in pins:
                self.net_of[pin] = name

    def centre(self, inst):
        master = self.masters[self.kinds[inst]]
        x, y = self.place[inst]
        return x + master["width"] / 2, y + master["height"] / 2

    def driver(self, net):
        found = [(inst, pin) for inst, pin in self.nets.get(net, [])
                 if inst != "PIN" and pin in OUTPUTS]
        if len(found) != 1:
            raise InputError(f"net {net} has {len(found)} drivers")
        return found[0]

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, []) if inst == "PIN" or pin not in OUTPUTS]

    def output(self, inst, pin="QN"):
        net = self.net_of.get((inst, pin))
        if net is None:
            raise InputError(f"{inst}/{pin} is on no net")
        return net

    def inputs(self, inst):
        return {pin: net for (name, pin), net in self.net_of.items() if name == inst and pin not in OUTPUTS}


def read_named_nets(path):
    # The shared DEF reader keeps connections alone, so the names are read here.
    text = open(path).read()
    match = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS\b", text, re.M | re.S)
    if not match:
        raise InputError(f"{path} has no NETS section")
    nets = []
    for statement in match.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        head = statement.split("+", 1)[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets.append((words[1].replace("\\", ""), pins))
    return nets


def escaped(name):
    # Names as the database holds them, with the brackets that DEF escapes.
    return name.replace("[", "\\[").replace("]", "\\]")


def expect(condition, message):
    if not condition:
        raise InputError(message)


# SIGNALS OF RELEASE 1.2
# Found by the registers and gates that make them, and held to the structure
# that release 1.2's netlist gives them, so a database that differs stops the plan.
def resolve_signals(db):
    signals = {}
    for bit in (0, 1):
        register = f"u_registers.output_mute[{bit}]$_DFFE_PP_"
        buffer = f"eco_mute_{bit}"
        expect(db.inputs(buffer).get("A") == db.output(register), f"{buffer} does not follow {register}")
        signals[f"MUTE{bit}"] = db.output(buffer, "Y")
    enable = db.output("eco_trainer_enable", "Y")
    enable_n = db.output("eco_trainer_enable_n", "Y")
    for gate in ("eco_trainer_enable", "eco_trainer_enable_n"):
        expect(sorted(db.inputs(gate).values())[1:] == sorted([signals["MUTE0"], signals["MUTE1"]])
               or set([signals["MUTE0"], signals["MUTE1"]]) <= set(db.inputs(gate).values()),
               f"{gate} does not take both mute bits")
    signals["ENABLE"], signals["ENABLE_N"] = enable, enable_n

    # The arm is the one load of the trainer's enable: the trigger decode, the
    # enable and the idle term.
    arm_loads = db.loads(enable)
    expect(len(arm_loads) == 1 and db.kinds[arm_loads[0][0]].startswith("AND3"),
           f"the trainer enable has {len(arm_loads)} loads, not one AND3")
    arm_gate = arm_loads[0][0]
    signals["ACCEPT"] = db.output(arm_gate, "Y")
    idle = trigger = None
    for pin, net in db.inputs(arm_gate).items():
        if net == enable:
            continue
        source = db.kinds[db.driver(net)[0]]
        if source.startswith("INV"):
            idle = net
        elif source.startswith("AND4"):
            trigger = net
    expect(idle and trigger, f"{arm_gate} has no idle or trigger input")
    signals["IDLE"], signals["TRIGGER"] = idle, trigger
    signals["ARM_GATE"] = arm_gate
    signals["BUSY_STATE"] = db.inputs(db.driver(idle)[0])["A"]

    state = [db.output(f"u_control.state[{bit}]$_SDFFE_PP0P_") for bit in range(3)]
    phase_gate = "_083977_"
    expect(db.kinds.get(phase_gate, "").startswith("AO21"), "the STATUS phase gate is not an AO21")
    traced = set()
    for net in db.inputs(phase_gate).values():
        while net not in state:
            source = db.driver(net)[0]
            expect(db.kinds[source].startswith(("INV", "BUF")), f"{phase_gate} input {net} is not a state bit")
            net = db.inputs(source)["A"]
        traced.add(net)
    expect(traced == set(state), f"{phase_gate} does not take the three state bits")
    signals["PHASE0"] = db.output(phase_gate, "Y")
    expect(len(db.loads(signals["PHASE0"])) == 1, "the STATUS phase bit has more than one load")

    count = "u_fifo.expected_count[11]$_DFF_P_"
    signals["PRESCALE_N"] = db.output(count)
    inverters = [inst for inst, pin in db.loads(signals["PRESCALE_N"]) if db.kinds[inst].startswith("INV")]
    expect(inverters, f"{count} drives no inverter")
    signals["PRESCALE"] = db.output(inverters[0], "Y")
    signals["STREAM_N"] = db.output("u_fifo.phase[2]$_SDFFE_PP0P_")
    signals["CFG_SEEN_N"] = db.output("u_bridge.u_sync_cfg_reset.second_stage$_DFF_P_")
    return signals


def reset_tree(db):
    # Nets of the core reset, from its synchronizer through buffers and
    # inverters, with their polarity: True where the net is the active-high reset.
    root = db.output("u_core_reset_sync.second_stage$_DFF_PN1_")
    tree = {root: False}
    frontier = [root]
    while frontier:
        net = frontier.pop()
        for inst, pin in db.loads(net):
            if inst == "PIN" or pin != "A" or not db.kinds[inst].startswith(("INV", "BUF")):
                continue
            out = db.output(inst, "Y")
            if out not in tree:
                tree[out] = tree[net] != db.kinds[inst].startswith("INV")
                frontier.append(out)
    return tree


# CLOCK LEAVES AND SCAN LINKS
# The new registers join the trainer's ungated core clock branch: the nets of
# clock buffers below the root of u_control's state registers with no clock
# gate between, taken by their loads, which are register clock pins.
def clock_leaves(db, register):
    net = db.net_of[(register, "CLK")]
    while True:
        inst, pin = db.driver(net)
        if not db.kinds[inst].startswith("BUF"):
            break
        net = db.inputs(inst)["A"]
    root = net
    leaves = {}
    frontier = [root]
    while frontier:
        net = frontier.pop()
        clocks = []
        for inst, pin in db.loads(net):
            if inst == "PIN":
                continue
            if db.kinds[inst].startswith("BUF") and pin == "A":
                frontier.append(db.output(inst, "Y"))
            elif pin == "CLK" and db.kinds[inst].startswith(("SDF", "DFF")):
                clocks.append(inst)
        if clocks and net != root:
            points = [db.centre(inst) for inst in clocks]
            leaves[net] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
    expect(leaves, f"no clock leaf below {root}")
    return root, leaves


def scan_links(db, path):
    # Neighbouring flip-flops of one core_clk chain, where the second's SI is
    # on the first's QN net with nothing between.
    chains = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            expect(len(words) in (4, 5), f"{path}: cannot read '{line.strip()}'")
            if len(words) == 5:
                continue
            chains.setdefault(int(words[0]), []).append((int(words[1]), words[2].replace("\\", ""), words[3]))
    links = []
    for chain, entries in chains.items():
        entries.sort()
        for (position, first, clock), (_, second, clock2) in zip(entries, entries[1:]):
            if clock != "core_clk" or clock2 != "core_clk" or "first_stage" in first + second:
                continue
            if db.net_of.get((second, "SI")) == db.net_of.get((first, "QN")):
                links.append((chain, position, first, second))
    expect(links, f"{path} has no core_clk link")
    return links


# PLACES AND SPARES
def anchors(db, signals, chosen):
    # A cell stands for the mean of the pins that it joins: existing drivers and
    # loads where known, and the other cells of the fix as they settle.
    fixed = {}
    for role, net in signals.items():
        if net is None or net not in db.nets:
            continue
        points = [db.centre(inst) for inst, pin in db.nets[net] if inst != "PIN"]
        if role in ("IDLE", "PHASE0"):
            points = [db.centre(inst) for inst, pin in db.loads(net)]
        elif role not in ("MUTE0", "MUTE1", "ENABLE", "ENABLE_N"):
            points = [db.centre(db.driver(net)[0])]
        fixed[role] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
    outputs = {output: role for role, kind, pins, pin, output in FIX}
    moved = {target: source.replace("ARM_", "") for source, target in MOVES}
    fixed["ARM_GATE"] = db.centre(signals["ARM_GATE"])
    moved["trigger_or"] = moved["arm_window"] = "ARM_GATE"
    place = {}
    for role, kind, pins, pin, output in FIX:
        place[role] = fixed["ARM_GATE"]
    for _ in range(200):
        for role, kind, pins, pin, output in FIX:
            points = []
            for net in pins.values():
                if net in outputs:
                    points.append(place[outputs[net]])
                elif net in fixed:
                    points.append(fixed[net])
            for other, kind2, pins2, pin2, output2 in FIX:
                if output in pins2.values():
                    points.append(place[other])
            if output in moved:
                points.append(fixed[moved[output]])
            place[role] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
    return place, fixed


def free_spares(db):
    spares = {}
    for inst, master in db.kinds.items():
        match = SPARE.match(inst)
        kind = KIND.match(master)
        if not match or not kind or "_tie_" in inst:
            continue
        out = [pin for pin, way in db.masters[master]["pins"].items() if way == "OUTPUT"]
        if any(len(db.nets.get(db.net_of.get((inst, pin)), [])) > 1 for pin in out):
            continue
        spares.setdefault(kind.group(1), []).append(inst)
    return spares


def assign(db, place, spares):
    chosen = {}
    # Registers first, then the gates in the order of the fix.
    for role, kind, pins, pin, output in sorted(FIX, key=lambda cell: cell[1] != "SDF"):
        x, y = place[role]
        pool = spares.get(kind, [])
        expect(pool, f"no free {kind} spare is left for {role}")
        best = min(pool, key=lambda inst: (math.dist(db.centre(inst), (x, y)), inst))
        pool.remove(best)
        chosen[role] = (best, math.dist(db.centre(best), (x, y)))
    return chosen


def main():
    parser = argparse.ArgumentParser(description="Plans the hold-off fix on spare cells of a routed DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="the plan as Tcl for the stage")
    parser.add_argument("--list", required=True, help="the spares used, for the floorplan check and review")
    parser.add_argument("--chains", required=True, help="the scan list of the DEF")
    parser.add_argument("--chains-out", required=True, help="the scan list with the new registers")
    options = parser.parse_args()
    try:
        masters = read_lef(options.lef)
        layout = read_def(options.def_path)
        layout["nets_named"] = read_named_nets(options.def_path)
        db = Database(layout, masters)
        signals = resolve_signals(db)
        tree = reset_tree(db)
        place, fixed = anchors(db, signals, {})
        chosen = assign(db, place, free_spares(db))
        root, leaves = clock_leaves(db, "u_control.state[0]$_SDFFE_PP0P_")
        links = scan_links(db, options.chains)
    except (InputError, KeyError, OSError) as error:
        print(f"holdoff plan: {error}")
        return 1

    # The reset and the synchronized cfg reset nearest each cell that takes them.
    def nearest_reset(role, active_high):
        x, y = db.centre(chosen[role][0])
        nets = [net for net, high in tree.items() if high == active_high]
        return min(nets, key=lambda net: (math.dist(db.centre(db.driver(net)[0]), (x, y)), net))

    for role, kind, pins, pin, output in FIX:
        for name, high in (("RST", True), ("RST_N", False)):
            if name in pins.values():
                signals[f"{name}@{role}"] = nearest_reset(role, high)

    registers = []
    used_links = set()
    for role, kind, pins, pin, output in FIX:
        if kind != "SDF":
            continue
        point = db.centre(chosen[role][0])
        leaf = min(leaves, key=lambda net: (math.dist(leaves[net], point), net))
        link = min((link for link in links if link[3] not in used_links and link[2] not in used_links),
                   key=lambda link: (math.dist(db.centre(link[3]), point), link))
        used_links.update(link[2:])
        registers.append((role, chosen[role][0], leaf, link))

    with open(options.out, "w") as plan:
        plan.write("# Generated by scripts/holdoff_plan.py from the release 1.2 DEF\n")
        plan.write("set holdoff_cells {\n")
        for role, kind, pins, pin, output in FIX:
            inst, distance = chosen[role]
            wiring = []
            for input_pin, net in pins.items():
                if net in ("RST", "RST_N"):
                    wiring.append(f"{input_pin} {{{escaped(signals[f'{net}@{role}'])}}}")
                elif net in signals:
                    wiring.append(f"{input_pin} {{{escaped(signals[net])}}}")
                else:
                    wiring.append(f"{input_pin} {{holdoff_{net}}}")
            plan.write(f"  {{{role} {inst} {pin} holdoff_{output} {{{' '.join(wiring)}}}}}\n")
        plan.write("}\n")
        plan.write("set holdoff_registers {\n")
        for role, inst, leaf, (chain, position, first, second) in registers:
            plan.write(f"  {{{role} {inst} {{{escaped(leaf)}}} {chain} {position} {{{escaped(first)}}} {{{escaped(second)}}}}}\n")
        plan.write("}\n")
        plan.write("set holdoff_moves {\n")
        for source, target in MOVES:
            net = signals[source.replace("ARM_", "")]
            loads = db.loads(net)
            arm_pin = [(inst, pin) for inst, pin in loads if inst == signals["ARM_GATE"]]
            if source.startswith("ARM_"):
                loads = arm_pin
            elif source == "IDLE":
                loads = [load for load in loads if load not in arm_pin]
            listed = " ".join(f"{{{escaped(inst)} {pin}}}" for inst, pin in loads)
            plan.write(f"  {{{{{escaped(net)}}} holdoff_{target} {{{listed}}}}}\n")
        plan.write("}\n")

    # SCAN LIST
    # Each register follows the first flip-flop of its link, and the positions
    # after it move up by one.
    after = {escaped(first): inst for role, inst, leaf, (chain, position, first, second) in registers}
    with open(options.chains) as source, open(options.chains_out, "w") as target:
        lines = source.read().splitlines()
        target.write(lines[0] + "\n")
        shift = {}
        for line in lines[1:]:
            words = line.split()
            chain = int(words[0])
            words[1] = str(int(words[1]) + shift.get(chain, 0))
            target.write(" ".join(words) + "\n")
            if words[2] in after:
                shift[chain] = shift.get(chain, 0) + 1
                target.write(f"{chain} {int(words[1]) + 1} {after[words[2]]} core_clk\n")
        if sum(shift.values()) != len(registers):
            print(f"holdoff plan: {sum(shift.values())} of {len(registers)} registers went into the scan list")
            return 1

    with open(options.list, "w") as listing:
        listing.write("# Generated by scripts/holdoff_plan.py: role, spare, kind, distance to its place (um), x and y of the place,"
                      " and the RTL register that a spare flip-flop carries\n")
        for role, kind, pins, pin, output in FIX:
            inst, distance = chosen[role]
            x, y = place[role]
            register = f" {REGISTERS[role]}" if kind == "SDF" else ""
            listing.write(f"{role} {inst} {kind} {distance:.1f} {x:.1f} {y:.1f}{register}\n")
    for role, kind, pins, pin, output in FIX:
        inst, distance = chosen[role]
        print(f"holdoff plan: {role:12s} {kind:6s} {inst:24s} {distance:5.1f} um")
    for role, inst, leaf, (chain, position, first, second) in registers:
        distance = math.dist(leaves[leaf], db.centre(inst))
        print(f"holdoff plan: {role} clock {leaf} ({distance:.1f} um to its sinks), chain {chain} after {first}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
