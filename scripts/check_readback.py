#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re

from check_report import InputError, Report, read_lines, run

SDC_FORBIDDEN = re.compile(r"^\s*(source|proc|package|namespace|eval|uplevel)\b|at_mean_arrival|mean_clock_arrival|/opt/signoff")
CHAIN_ENTRY = re.compile(r"\d+\s+\d+\s+(\S+)\s+\S+(\s+lockup)?")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def handoff_files(design, corners):
    files = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}_scan_chains.txt", f"{design}.spef",
             f"{design}_func.sdc", f"{design}_shift.sdc", f"{design}.odb", f"{design}.def"]
    return files + [f"{design}_{corner}.lib" for corner in corners]


def present(path):
    return os.path.isfile(path) and os.path.getsize(path) > 0


# LAYOUT
def check_gds(path, design, macros):
    try:
        import klayout.db as db
    except ImportError as error:
        raise InputError(f"no GDS reader: {error}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}")
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        faults.append(f"top cells {tops}, not [{design}]")
    counts = []
    for macro in macros:
        cell = layout.cell(macro)
        if cell is None:
            faults.append(f"no cell {macro}")
            continue
        placed = sum(1 for _ in cell.each_parent_inst())
        counts.append(f"{macro} x{placed}")
        if not cell.is_empty():
            faults.append(f"{macro} is not empty")
        if placed == 0:
            faults.append(f"{macro} is never placed")
    return faults, ", ".join(counts) or "no macro cells", "each macro a named, empty and placed cell"


# ABSTRACT
def read_lef(path, design):
    pins = {}
    obstructions = {}
    macro = None
    block = None
    layer = None
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = words[1] if len(words) > 1 else ""
        elif macro != design:
            continue
        elif keyword == "PIN":
            block = pins.setdefault(words[1], {"use": None, "layers": {}})
            layer = None
        elif keyword == "OBS":
            block = {"use": "OBS", "layers": obstructions}
            layer = None
        elif keyword == "USE" and block is not None and block["use"] is None:
            block["use"] = words[1].rstrip(";")
        elif keyword == "LAYER" and block is not None:
            layer = words[1].rstrip(";")
        elif keyword in ("RECT", "POLYGON") and block is not None:
            if layer is None:
                raise InputError(f"{path} line {number}: shape without a layer")
            block["layers"][layer] = block["layers"].get(layer, 0) + 1
        elif keyword == "END" and len(words) > 1 and words[1] == design:
            macro = None
    if not pins:
        raise InputError(f"{path} has no pins of macro {design}")
    return pins, obstructions


def check_lef(path, design, supply_layer):
    pins, obstructions = read_lef(path, design)
    faults = []
    figures = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None:
            faults.append(f"no pin {name}")
            continue
        shapes = pin["layers"].get(supply_layer, 0)
        figures.append(f"{name} {shapes} {supply_layer} shapes")
        if pin["use"] != use:
            faults.append(f"{name} has USE {pin['use']}, not {use}")
        if shapes == 0:
            faults.append(f"{name} has no shape on {supply_layer}")
    shapes = sum(obstructions.values())
    figures.append(f"OBS {shapes} shapes on {len(obstructions)} layers")
    if shapes == 0:
        faults.append("no obstructions")
    return faults, ", ".join(figures), f"VDD and VSS with {supply_layer} shapes, obstructions"


# NETLIST AND SCAN CHAINS
def read_netlist(path):
    instances = {}
    for line in read_lines(path):
        match = INSTANCE.match(line)
        if match and match.group(1) != "module":
            name = match.group(2)
            instances[name[1:] if name.startswith("\\") else name] = match.group(1)
    if not instances:
        raise InputError(f"{path} has no instances")
    return instances


def check_netlist(path, physical_cells):
    instances = read_netlist(path)
    physical = sorted(name for name, master in instances.items()
                      if any(fnmatch.fnmatchcase(master, pattern) for pattern in physical_cells))
    faults = [f"{name} is a {instances[name]}" for name in physical]
    return faults, f"{len(instances)} instances, {len(physical)} of fill or tap cells", "no fill or tap cell"


def check_chains(path, netlist, scan_cells, lockup_cells):
    instances = read_netlist(netlist)
    faults = []
    links = 0
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = CHAIN_ENTRY.fullmatch(line.strip())
        if not match:
            raise InputError(f"{path} line {number}: unparsed: {line}")
        links += 1
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        master = instances.get(name)
        allowed = lockup_cells if match.group(2) else scan_cells
        if master is None:
            faults.append(f"line {number}: no instance {name}")
        elif not any(fnmatch.fnmatchcase(master, pattern) for pattern in allowed):
            faults.append(f"line {number}: {name} is a {master}")
    if links == 0:
        raise InputError(f"{path} lists no chain")
    return faults, f"{links - len(faults)} of {links} entries found", "every entry an instance of a scan or lockup cell"


def check_sdc(path):
    lines = read_lines(path)
    commands = [(number, line) for number, line in enumerate(lines, 1) if line.strip() and not line.lstrip().startswith("#")]
    faults = [f"line {number}: {line.strip()[:80]}" for number, line in commands if SDC_FORBIDDEN.search(line)]
    if not any(line.startswith("create_clock ") for _, line in commands):
        faults.append("no create_clock")
    return faults, f"{len(commands)} lines, {len(faults)} that call outside", "no source, procedure or helper"


# READ-BACK LOGS
class LogClasses:
    def __init__(self, options):
        self.info = [re.compile(pattern) for pattern in options.info]
        self.warning = [re.compile(pattern) for pattern in options.warning]
        self.error = [re.compile(pattern) for pattern in options.error]
        self.allow = [re.compile(pattern) for pattern in options.allow]

    def read(self, path, step):
        """Markers of the step, and the log's faults: errors, warnings, unparsed lines and a missing end."""
        markers = {}
        faults = []
        lines = read_lines(path)
        status = lines[-1] if lines and lines[-1].startswith("exit ") else None
        for number, line in enumerate(lines, 1):
            if not line.strip() or line == status:
                continue
            if line.startswith(f"readback {step} "):
                words = line.split()[2:]
                markers[words[0]] = words[1:]
            elif any(pattern.search(line) for pattern in self.error):
                faults.append(f"line {number}: {line}")
            elif any(pattern.search(line) for pattern in self.warning):
                if not any(pattern.search(line) for pattern in self.allow):
                    faults.append(f"line {number}: {line}")
            elif not any(pattern.search(line) for pattern in self.info):
                faults.append(f"line {number}: unparsed: {line}")
        if status != "exit 0":
            faults.append(f"the run ended with '{status or 'no exit status'}'")
        if "end" not in markers:
            faults.append("the run stopped before its end")
        return markers, faults


def number(markers, key, position=0):
    try:
        return int(markers[key][position])
    except (KeyError, IndexError, ValueError):
        raise InputError(f"no figure '{key}' in the log")


def first(faults, count=3):
    shown = "; ".join(faults[:count])
    return shown + (f"; and {len(faults) - count} more" if len(faults) > count else "")


# FIGURES OF EACH STEP
# Each judge gives the faults beyond the log's own, the figure and the limit.
def judge_abstract(found, markers):
    pins = number(found, "pins")
    ports = number(found, "pins", 2)
    faults = []
    if pins != ports or pins == 0:
        faults.append(f"{pins} signal pins in the abstract, {ports} ports in the netlist")
    for side in ("only_abstract", "only_netlist"):
        if number(found, side):
            faults.append(f"{side.replace('_', ' ')}: {' '.join(found[side][1:])}")
    if found.get("supplies", [])[1:] != ["VDD,VSS"]:
        faults.append(f"supply pins {' '.join(found.get('supplies', ['none']))}")
    figure = f"{number(found, 'instances')} instances linked, {pins} pins"
    return faults, figure, "abstract pins equal the netlist ports, VDD and VSS"


def judge_mode(found, markers):
    faults = []
    loaded = number(found, "unannotated", 2)
    if loaded:
        faults.append(f"{loaded} loaded drivers without parasitics: {' '.join(found['unannotated'][3:])}")
    figure = (f"{number(found, 'clocks')} clocks, {number(found, 'unannotated')} drivers without parasitics, "
              f"setup {found['setup'][0]} ps and hold {found['hold'][0]} ps not judged")
    return faults, figure, "every loaded net annotated"


def judge_top(found, markers):
    faults = [f"no {delay} path through the model" for delay in ("setup", "hold") if found.get(delay, ["none"])[0] == "none"]
    pins = number(found, "pins")
    if "abstract" in markers and pins != number(markers["abstract"], "pins"):
        faults.append(f"{pins} pins at the top, {number(markers['abstract'], 'pins')} in the abstract")
    figure = (f"{number(found, 'instances')} instance with {pins} pins, "
              f"setup {found['setup'][0]} ps and hold {found['hold'][0]} ps not judged")
    return faults, figure, "pins equal the abstract's, setup and hold arcs"


def judge_def(found, markers):
    return [], f"{number(found, 'instances')} instances, {number(found, 'nets')} nets", "read"


def judge_database(found, markers):
    other = markers.get("def", {})
    faults = [f"{name}: {' '.join(found.get(name, ['none']))} in the database, {' '.join(other.get(name, ['none']))} in the DEF"
              for name in ("instances", "nets", "ports") if found.get(name) != other.get(name)]
    return faults, f"{number(found, 'instances')} instances, {number(found, 'nets')} nets", "counts equal the DEF's"


def main():
    parser = argparse.ArgumentParser(description="Read-back of the hand-off views: files, layout, abstract, chains, constraints and the router and timer logs.")
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--logs", required=True, help="folder of the read-back logs, STEP.log each")
    parser.add_argument("--design", required=True)
    parser.add_argument("--macros", required=True, nargs="+")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--scan-cells", required=True, nargs="+", help="masters allowed for chain flops")
    parser.add_argument("--lockup-cells", required=True, nargs="+", help="masters allowed for lockup latches")
    parser.add_argument("--physical-cells", required=True, nargs="+", help="fill and tap masters, which the netlist leaves out")
    parser.add_argument("--info", action="append", default=[], help="log lines that are information")
    parser.add_argument("--warning", action="append", default=[], help="log lines that are warnings")
    parser.add_argument("--error", action="append", default=[], help="log lines that are errors")
    parser.add_argument("--allow", action="append", default=[], help="warnings that are expected")
    parser.add_argument("--out", help="read-back report")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()
    if not (options.info and options.warning and options.error):
        parser.error("the log line classes --info, --warning and --error are all needed")

    report = Report(options.pending)
    design = options.design
    path = {name: os.path.join(options.handoff, name) for name in handoff_files(design, options.corners)}
    read_back = []
    not_read_back = []

    def judged(key, what, check, *arguments):
        """Runs one check and files its view as read back or not."""
        try:
            faults, figure, limit = check(*arguments)
        except InputError as error:
            report.cannot_run(key, str(error))
            not_read_back.append(f"{what}: failed ({key})")
            return
        report.item(key, not faults, figure, limit, first(faults))
        (not_read_back if faults else read_back).append(what if not faults else f"{what}: failed ({key})")

    # FILES
    missing = [name for name, file in path.items() if not present(file)]
    report.item("handoff_files", not missing, f"{len(path) - len(missing)} of {len(path)} present",
                "every view present and not empty", f"missing {', '.join(missing)}" if missing else "")

    # LAYOUT, ABSTRACT, NETLIST AND SCAN CHAINS
    judged("gds_macros", f"{design}.gds by the GDS reader, top cell and macro cells",
           check_gds, path[f"{design}.gds"], design, options.macros)
    judged("lef_abstract", f"{design}.lef as text, supply pins and obstructions",
           check_lef, path[f"{design}.lef"], design, options.supply_layer)
    judged("netlist_cells", f"{design}.v as text, for fill and tap cells",
           check_netlist, path[f"{design}.v"], options.physical_cells)
    judged("scan_chain_names", f"{design}_scan_chains.txt against the netlist",
           check_chains, path[f"{design}_scan_chains.txt"], path[f"{design}.v"], options.scan_cells, options.lockup_cells)

    # MODE CONSTRAINTS, AS WRITTEN
    for mode in ("func", "shift"):
        judged(f"sdc_standalone_{mode}", f"{design}_{mode}.sdc as text, for calls outside the file",
               check_sdc, path[f"{design}_{mode}.sdc"])

    # ROUTER AND TIMER
    classes = LogClasses(options)
    steps = [("abstract", judge_abstract, f"{design}.lef and {design}.v, linked in the router with the PDK's LEFs"),
             ("func", judge_mode, f"{design}_func.sdc and {design}.spef, read alone by the timer on the linked netlist"),
             ("shift", judge_mode, f"{design}_shift.sdc and {design}.spef, read alone by the timer on the linked netlist")]
    steps += [(f"top_{corner}", judge_top, f"{design}_{corner}.lib and {design}.lef, linked by the timer in a wrapper top")
              for corner in options.corners]
    steps += [("def", judge_def, f"{design}.def, read by the router"),
              ("database", judge_database, f"{design}.odb, read by the router and counted against the DEF")]
    markers = {}

    def step_check(step, judge):
        found, faults = classes.read(os.path.join(options.logs, f"{step}.log"), step.split("_")[0])
        markers[step] = found
        try:
            more, figure, limit = judge(found, markers)
        except InputError as error:
            more, figure, limit = [str(error)], "no figures", "figures in the log"
        return faults + more, f"{figure}, {len(faults + more)} faults", f"a clean log, {limit}"

    for step, judge, what in steps:
        judged(f"readback_{step}", what, step_check, step, judge)

    not_read_back += [
        f"{design}.gds: shapes are not compared with the routed database here",
        f"{design}.spef: slack is printed, not compared with the sign-off figures",
        f"{design}_*.lib: arcs are not compared with flat timing of the block",
        f"{design}.lef: not placed or routed to at a top",
    ]

    lines = report.lines + ["", "Read back:"] + [f"  {line}" for line in read_back]
    lines += ["", "Not read back:"] + [f"  {line}" for line in not_read_back]
    if options.out:
        with open(options.out, "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
    return report.finish()


if __name__ == "__main__":
    run(main)
