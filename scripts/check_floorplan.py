#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys

# TARGETS
UTILIZATION_PCT = 62.0
UTILIZATION_TOLERANCE_PCT = 6.0     # the tree, hold repair and sizing still add area after placement
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02             # core only; the die holds 1.6:1 to one site and one row
SITE = "asap7sc7p5t"
MACRO_ROW_GAP_UM = 10.0             # macro row bottom above the core's south edge
SCAN_CHAINS = 8
CHAIN_SPREAD_PCT = 1.0
ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

MACRO_COUNTS = {"fakeram7_256x32": 12, "fakeregfile_64x64": 3, "fakeregfile_32x46": 1}

PIN_SIDES = [
    ("play_in_*", "west"),
    ("play_out_*", "east"),
    ("cap_*", "south"),
    ("s_axil_*", "north"),
    ("core_*", "north"),
    ("cfg_*", "north"),
    ("scan_*", "north"),
]


class InputError(Exception):
    pass


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1).split() if kind else [],
                "pins": pins,
            }
    if not masters:
        raise InputError("no LEF macro was read")
    return masters


def read_sites(paths):
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sites


# DEF
def unescape(name):
    return name.replace("\\", "")


def section(text, keyword):
    match = re.search(rf"^\s*{keyword}\s+\d+\s*;(.*?)^\s*END\s+{keyword}\b", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout = {"die": tuple(int(value) / scale for value in die.groups())}

    rows = []
    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        rows.append([int(value) for value in row.groups()[1:]] + [row.group(1)])
    layout["rows"] = rows
    layout["scale"] = scale

    components = []
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", statement)
        components.append({
            "name": unescape(words[1]),
            "master": words[2],
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(value) / scale for value in halo.groups()) if halo else None,
        })
    layout["components"] = components

    pins = []
    for statement in section(text, "PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layers = re.findall(r"\+\s*LAYER\s+(\S+)", statement)
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        pins.append({
            "name": unescape(words[1]),
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "layers": layers,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INOUT",
        })
    layout["pins"] = pins

    blockages = []
    for statement in section(text, "BLOCKAGES").split(";"):
        if "PLACEMENT" not in statement:
            continue
        for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            blockages.append(tuple(int(value) / scale for value in rect.groups()))
    layout["blockages"] = blockages

    nets = []
    wire_layers = set()
    for statement in section(text, "NETS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        head = statement.split("+", 1)[0]
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets.append(connections)
        # A lone point before a via is a landing, so only runs of two points count as wires.
        wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+\([^)]*\)\s*\(", statement))
    layout["nets"] = nets
    layout["wire_layers"] = wire_layers
    return layout


# FLOW SETTINGS
def read_settings(paths):
    settings = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise InputError(f"cannot read flow settings {path}: {error}")
        for match in re.finditer(r"^\s*set\s+(\w+)\s+(.+?)\s*$", text, re.M):
            settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


# CHECKS
class Report:
    def __init__(self, pending):
        self.pending = pending
        self.failed = 0
        self.passed = 0

    def item(self, key, ok, detail):
        name = f"floorplan.{key}"
        # A grade other than 1.41 GHz lists its open items with the grade after the key.
        grade = os.environ.get("SPEED_GRADE", "1410")
        if (name if grade == "1410" else f"{name}_{grade}") in self.pending:
            if ok:
                self.failed += 1
                print(f"FAIL {name}: passes but stands in signoff/pending ({detail})")
            else:
                self.passed += 1
                print(f"OPEN {name}: {detail}")
            return
        if ok:
            self.passed += 1
            print(f"PASS {name}: {detail}")
        else:
            self.failed += 1
            print(f"FAIL {name}: {detail}")


def overlaps(first, second):
    # Boxes are compared on the DEF's 1 nm grid, so that a cell that abuts a halo does not overlap it by rounding.
    first, second = [round(value, 3) for value in first], [round(value, 3) for value in second]
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def core_box(layout, sites):
    if not layout["rows"]:
        raise InputError("the DEF has no rows")
    scale = layout["scale"]
    boxes = []
    for x, y, count_x, count_y, step_x, step_y, site in layout["rows"]:
        if site not in sites:
            raise InputError(f"no LEF for site {site}")
        width, height = sites[site]
        boxes.append((x / scale, y / scale, x / scale + count_x * width, y / scale + count_y * height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def outline(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_utilization(report, layout, masters, core, macros, settings):
    cell_area = 0.0
    for component in layout["components"]:
        master = masters[component["master"]]
        if master["class"][:1] == ["CORE"] and "SPACER" not in master["class"]:
            cell_area += master["width"] * master["height"]
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in (outline(macro, masters) for macro in macros))
    free = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
    utilization = 100.0 * cell_area / free if free > 0 else 0.0
    ok = abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT
    report.item("utilization", ok,
                f"{utilization:.1f}% of the core less macros ({cell_area:.0f} of {free:.0f} um2), target {UTILIZATION_PCT:.0f} +/- {UTILIZATION_TOLERANCE_PCT:.0f}")


def check_aspect(report, layout, core, settings, sites):
    die = layout["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    site_width, row_height = sites.get(SITE, (0.054, 0.27))
    width_error = die_width - ASPECT * die_height
    height_error = die_height - die_width / ASPECT
    report.item("die_aspect", abs(width_error) <= site_width and abs(height_error) <= row_height,
                f"die {die_width:.3f} x {die_height:.3f} um ({die_width / die_height:.4f}:1), "
                f"{width_error:+.3f} um in width and {height_error:+.3f} um in height from {ASPECT}:1, "
                f"within one site ({site_width} um) and one row ({row_height} um) required")
    core_aspect = (core[2] - core[0]) / (core[3] - core[1])
    report.item("core_aspect", abs(core_aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
                f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um ({core_aspect:.3f}:1), "
                f"{ASPECT}:1 +/- {100 * ASPECT_TOLERANCE:.0f}% west to east")
    try:
        width, height = float(settings["core_width"]), float(settings["core_height"])
        report.item("aspect_setting", abs(width / height - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
                    f"core_width {width:g} and core_height {height:g} um ({width / height:.3f}:1)")
    except (KeyError, ValueError):
        report.item("aspect_setting", False, "the settings give no core_width and core_height")


def macro_role(name):
    if re.search(r"u_record_(lo|hi)_", name):
        return "band"
    if re.search(r"u_record_adc_", name) or "u_storage" in name:
        return "capture"
    if re.search(r"u_reference|u_accumulator_", name):
        return "bins"
    return "unknown"


def check_macros(report, macros, masters, core):
    counts = {}
    for macro in macros:
        counts[macro["master"]] = counts.get(macro["master"], 0) + 1
    report.item("macro_count", counts == MACRO_COUNTS, ", ".join(f"{count} {name}" for name, count in sorted(counts.items())) or "no macros")

    unplaced = [macro["name"] for macro in macros if macro["x"] is None]
    if unplaced or not macros:
        report.item("macro_row", False, f"unplaced: {' '.join(unplaced[:4])}" if unplaced else "no macros")
        return
    rotated = [f"{macro['name']} {macro['orient']}" for macro in macros if macro["orient"] not in ("N", "FN")]
    report.item("macro_orientation", not rotated, "every macro is N or FN" if not rotated else "rotated: " + ", ".join(rotated[:4]))

    ordered = sorted(macros, key=lambda macro: macro["x"])
    bottoms = {round(macro["y"], 3) for macro in macros}
    gap = min(bottoms) - core[1]
    report.item("macro_row", len(bottoms) == 1 and gap <= MACRO_ROW_GAP_UM,
                f"{len(bottoms)} distinct bottom edges, lowest {gap:.2f} um above the core's south edge")

    facing = [macro["orient"] for macro in ordered]
    expected = ["FN" if index % 2 == 0 else "N" for index in range(len(ordered))]
    report.item("macro_pairs", facing == expected, "west to east: " + " ".join(facing))

    roles = [macro_role(macro["name"]) for macro in ordered]
    rank = {"band": 0, "capture": 1, "bins": 2, "unknown": 3}
    in_order = all(rank[first] <= rank[second] for first, second in zip(roles, roles[1:])) and "unknown" not in roles
    report.item("macro_order", in_order, "west to east: " + " ".join(roles))


def keepouts(layout, macros, masters, settings):
    halo_setting = settings.get("macro_halo", "")
    zones = {}
    for macro in macros:
        if macro["halo"]:
            left, bottom, right, top = macro["halo"]
        elif halo_setting:
            left = right = bottom = top = float(halo_setting)
        else:
            continue
        box = outline(macro, masters)
        zones[macro["name"]] = (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)
    return zones


def check_keepouts(report, layout, macros, masters, settings, cells):
    zones = keepouts(layout, macros, masters, settings)
    blockages = layout["blockages"]
    bare = []
    for macro in macros:
        if macro["name"] in zones or macro["x"] is None:
            continue
        box = outline(macro, masters)
        ring = (box[0] - 1.0, box[1] - 1.0, box[2] + 1.0, box[3] + 1.0)
        if not any(overlaps(ring, blockage) and not overlaps(box, blockage) for blockage in blockages):
            bare.append(macro["name"])
    areas = list(zones.values()) + blockages
    intruders = [cell["name"] for cell in cells
                 if cell["x"] is not None and any(overlaps(outline(cell, masters), area) for area in areas)]
    detail = f"{len(zones)} macro halos and {len(blockages)} placement blockages, {len(intruders)} cells inside them"
    if intruders:
        detail += f" (first {intruders[0]})"
    if bare:
        detail += f", {len(bare)} macros without keep-out (first {bare[0]})"
    report.item("keepouts", bool(areas) and not bare and not intruders, detail)


def pin_side(pin, die):
    distances = {
        "west": abs(pin["x"] - die[0]),
        "east": abs(pin["x"] - die[2]),
        "south": abs(pin["y"] - die[1]),
        "north": abs(pin["y"] - die[3]),
    }
    return min(distances, key=distances.get)


def check_pins(report, layout, macros, masters):
    die = layout["die"]
    signal_pins = [pin for pin in layout["pins"] if pin["use"] not in ("POWER", "GROUND")]
    wrong = []
    unplaced = []
    for pin in signal_pins:
        if pin["x"] is None:
            unplaced.append(pin["name"])
            continue
        expected = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(pin["name"], pattern)), None)
        side = pin_side(pin, die)
        if expected is None or side != expected:
            wrong.append(f"{pin['name']} on {side}, wants {expected}")
    detail = f"{len(signal_pins)} signal pins"
    if unplaced:
        detail += f", {len(unplaced)} unplaced (first {unplaced[0]})"
    if wrong:
        detail += f", {len(wrong)} on the wrong side (first {wrong[0]})"
    report.item("pin_sides", bool(signal_pins) and not wrong and not unplaced, detail)

    placed = [macro for macro in macros if macro["x"] is not None]
    if not placed:
        return
    row_top = max(outline(macro, masters)[3] for macro in placed)
    low = [pin["name"] for pin in signal_pins if pin["x"] is not None and pin["name"].startswith("play_") and pin["y"] < row_top]
    report.item("playback_pins", not low, f"west and east pins above the macro row top at {row_top:.2f} um"
                + (f", {len(low)} below it (first {low[0]})" if low else ""))

    capture = [outline(macro, masters) for macro in placed if macro_role(macro["name"]) == "capture"]
    bins = [outline(macro, masters) for macro in placed if macro_role(macro["name"]) == "bins"]
    if capture:
        # The channel east of the FIFO counts as its own.
        west = min(box[0] for box in capture)
        east = min(box[0] for box in bins) if bins else max(box[2] for box in capture)
        outside = [pin["name"] for pin in signal_pins
                   if pin["x"] is not None and pin["name"].startswith("cap_") and not west <= pin["x"] <= east]
        report.item("capture_pins", not outside, f"capture pins within {west:.1f} to {east:.1f} um, over the FIFO and ADC macros"
                    + (f", {len(outside)} outside (first {outside[0]})" if outside else ""))


def check_layers(report, layout, settings):
    signal = settings.get("routing_layers")
    clock = settings.get("clock_layers", "")
    clock_range = clock.split("-")
    clock_inside = len(clock_range) == 2 and all(layer in ROUTING_LAYERS for layer in clock_range)
    report.item("routing_layer_settings", signal == f"{ROUTING_LAYERS[0]}-{ROUTING_LAYERS[-1]}" and clock_inside,
                f"routing_layers {signal}, clock_layers {clock or None}")
    pin_layers = {layer for pin in layout["pins"] if pin["use"] not in ("POWER", "GROUND") for layer in pin["layers"]}
    used = pin_layers | layout["wire_layers"]
    stray = sorted(layer for layer in used if layer not in ROUTING_LAYERS and not layer.startswith("V"))
    report.item("routing_layers", not stray, f"signal pins and wires on {' '.join(sorted(used)) or 'no layer'}"
                + (f", outside M2 to M7: {' '.join(stray)}" if stray else ""))


# SCAN CHAINS
def is_scan_flop(master):
    return master.startswith("SDF")


def chain_links(layout, masters):
    kinds = {component["name"]: component["master"] for component in layout["components"]}
    port_ways = {pin["name"]: pin["direction"] for pin in layout["pins"]}

    def drives(instance, pin):
        if instance == "PIN":
            return port_ways.get(pin) == "INPUT"
        return masters[kinds[instance]]["pins"].get(pin) == "OUTPUT"

    sinks = {}
    for connections in layout["nets"]:
        for driver in [connection for connection in connections if drives(*connection)]:
            sinks[driver] = [connection for connection in connections if connection != driver]
    return kinds, sinks


def check_chains(report, layout, masters, spares=frozenset()):
    kinds, sinks = chain_links(layout, masters)

    def output_of(instance):
        pins = masters[kinds[instance]]["pins"]
        return next((pin for pin, way in pins.items() if way == "OUTPUT"), None)

    def passes_through(instance, pin):
        master = kinds[instance]
        if master.startswith("DLL"):
            return pin == "D"
        inputs = [name for name, way in masters[master]["pins"].items() if way == "INPUT"]
        return inputs == [pin] and not is_scan_flop(master)

    def next_hops(start):
        # Buffers, inverters and lockup latches may stand between two scan flip-flops.
        found = []
        frontier = [start]
        seen = set()
        while frontier:
            driver = frontier.pop()
            if driver in seen:
                continue
            seen.add(driver)
            for instance, pin in sinks.get(driver, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append((instance, pin))
                elif is_scan_flop(kinds[instance]) and pin == "SI":
                    found.append((instance, pin))
                elif passes_through(instance, pin):
                    frontier.append((instance, output_of(instance)))
        return found

    scan_flops = {name for name, master in kinds.items() if is_scan_flop(master) and name not in spares}
    starts = sorted((pin["name"] for pin in layout["pins"] if pin["name"].startswith("scan_in")), key=natural)
    lengths = []
    problems = []
    reached = set()
    for start in starts:
        hops = next_hops(("PIN", start))
        length = 0
        last = None
        while True:
            if len(hops) != 1:
                problems.append(f"{start} reaches {len(hops)} scan inputs after {length} flops")
                break
            instance, pin = hops[0]
            if instance == "PIN":
                if last and "first_stage" in last:
                    problems.append(f"{start} ends on the synchronizer stage {last}")
                break
            if instance in reached:
                problems.append(f"{instance} is on two chains")
                break
            if instance in spares:
                problems.append(f"the spare {instance} is on {start}'s chain")
                break
            reached.add(instance)
            length += 1
            last = instance
            hops = next_hops((instance, output_of(instance)))
        lengths.append(length)

    if not scan_flops:
        problems.append("no scan flip-flop in the layout")
    elif scan_flops - reached:
        problems.append(f"{len(scan_flops - reached)} scan flip-flops on no chain")
    if len(starts) != SCAN_CHAINS:
        problems.append(f"{len(starts)} scan inputs, not {SCAN_CHAINS}")
    if lengths:
        allowed = max(1, int(CHAIN_SPREAD_PCT / 100 * sum(lengths) / len(lengths)))
        if max(lengths) - min(lengths) > allowed:
            problems.append(f"lengths differ by more than {allowed}")
    detail = f"{len(lengths)} chains of {' '.join(str(length) for length in lengths) or 'no'} flops"
    spare_flops = sum(1 for name in spares if is_scan_flop(kinds.get(name, "")))
    if spare_flops:
        detail += f", {spare_flops} spare scan flip-flops on none"
    if problems:
        detail += ", " + "; ".join(problems[:4])
    report.item("scan_chains", not problems, detail)


# SPARE CELLS
# The plan is the flow's spare settings, and the islands are those that the
# ECO stage found and wrote with their points.
SPARE_NAME = re.compile(r"^spare_(\d+)_(.+)$")
SPARE_TIE = re.compile(r"^tie_\d+$")
REVISION_BITS = 8
REVISION_LEVELS = 6                 # gates from a revision tie cell to its read data register


def read_spare_plan(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read the spare plan {path}: {error}")
    values = {}
    for match in re.finditer(r"^\s*set\s+(\w+)\s+(\{.*?\}|\S+)", text, re.M | re.S):
        values[match.group(1)] = match.group(2).strip("{}").split()
    try:
        words = values["spare_mix"]
        plan = {
            "mix": {words[index]: int(words[index + 1]) for index in range(0, len(words), 2)},
            "tie": values["spare_tie_cell"][0],
            "fanout": int(values["spare_tie_fanout"][0]),
            "reach": float(values["spare_reach"][0]),
            "cover_slack": float(values["spare_cover_slack"][0]),
            "revisions": dict(zip(values["metal_revisions"][0::2], map(int, values["metal_revisions"][1::2]))),
        }
    except (KeyError, IndexError, ValueError) as error:
        raise InputError(f"{path}: the spare plan lacks or misstates {error}")
    if not plan["mix"]:
        raise InputError(f"{path}: the spare mix is empty")
    return plan


def read_islands(path):
    islands = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) < 3:
                    raise InputError(f"{path}: cannot read '{line.strip()}'")
                islands[words[0]] = (float(words[1]), float(words[2]))
    except OSError as error:
        raise InputError(f"cannot read the island list {path}: {error}")
    except ValueError:
        raise InputError(f"{path}: an island point is not a number")
    return islands


def pin_ways(masters, master):
    return masters[master]["pins"]


def signal_inputs(masters, master):
    return sorted(pin for pin, way in pin_ways(masters, master).items()
                  if way == "INPUT" and pin not in ("VDD", "VSS"))


def signal_outputs(masters, master):
    return sorted(pin for pin, way in pin_ways(masters, master).items()
                  if way == "OUTPUT" and pin not in ("VDD", "VSS"))


def read_used(path):
    # The spares that a metal-only fix took, as its stage's list gives them.
    used = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) < 3 or not SPARE_NAME.match(words[1]):
                    raise InputError(f"{path}: cannot read '{line.strip()}'")
                used[words[1]] = words[2]
    except OSError as error:
        raise InputError(f"cannot read the used spare list {path}: {error}")
    if not used:
        raise InputError(f"{path} lists no spare")
    return used


def check_used(report, layout, masters, used):
    # A used spare is of the listed kind, every input is driven and never open,
    # and its output has a load.
    kinds = {component["name"]: component["master"] for component in layout["components"]}
    net_of = {}
    for index, connections in enumerate(layout["nets"]):
        for connection in connections:
            net_of[connection] = index
    problems = []
    for name, kind in sorted(used.items()):
        master = kinds.get(name)
        if master is None or not master.startswith(kind):
            problems.append(f"{name} is {master or 'missing'}, not {kind}")
            continue
        for pin in signal_inputs(masters, master):
            index = net_of.get((name, pin))
            drivers = [] if index is None else [(instance, other) for instance, other in layout["nets"][index]
                                                if instance != "PIN" and other in signal_outputs(masters, kinds[instance])]
            if not drivers:
                problems.append(f"{name}/{pin} is undriven")
        for pin in signal_outputs(masters, master):
            index = net_of.get((name, pin))
            if index is None or len(layout["nets"][index]) < 2:
                problems.append(f"{name}/{pin} drives nothing")
    report.item("spare_used", not problems,
                f"{len(used)} used spares as listed, every input driven and every output loaded"
                if not problems else "; ".join(problems[:3]) + f" ({len(problems)} faults)")


def check_spares(report, layout, masters, plan, islands, zones, grade, used=frozenset()):
    kinds = {component["name"]: component for component in layout["components"]}
    net_of = {}
    for index, connections in enumerate(layout["nets"]):
        for connection in connections:
            net_of[connection] = index

    groups = {}
    for name, component in kinds.items():
        match = SPARE_NAME.match(name)
        if match:
            groups.setdefault(f"spare_{match.group(1)}", []).append(component)

    # ISLANDS AND MIX
    problems = []
    if "islands" not in plan:
        problems.append(f"the grade settings give no island count for speed grade {grade}")
    elif len(islands) != plan["islands"]:
        problems.append(f"{len(islands)} islands listed, {plan['islands']} planned")
    if sorted(groups) != sorted(islands):
        problems.append(f"cells of {len(groups)} islands in the layout for {len(islands)} listed")
    inputs_per_island = sum(count * len(signal_inputs(masters, master)) for master, count in plan["mix"].items())
    ties_per_island = -(-inputs_per_island // plan["fanout"])
    for island in sorted(groups):
        cells = groups[island]
        counts = {}
        for cell in cells:
            counts[cell["master"]] = counts.get(cell["master"], 0) + 1
        expected = dict(plan["mix"])
        expected[plan["tie"]] = expected.get(plan["tie"], 0) + ties_per_island
        if counts != expected:
            wrong = sorted(set(counts) | set(expected), key=lambda master: counts.get(master, 0) - expected.get(master, 0))
            master = wrong[0] if counts.get(wrong[0], 0) != expected.get(wrong[0], 0) else wrong[-1]
            problems.append(f"{island} has {counts.get(master, 0)} {master}, the plan {expected.get(master, 0)}")
    total = sum(len(cells) for cells in groups.values())
    report.item("spare_islands", not problems and bool(groups),
                f"{len(groups)} islands of {total} cells, {ties_per_island} tie cells each"
                + (", " + "; ".join(problems[:3]) if problems else ""))

    # INPUTS TIED
    problems = []
    spares = set()
    for island, cells in groups.items():
        ties = {cell["name"] for cell in cells if cell["master"] == plan["tie"] and SPARE_TIE.match(SPARE_NAME.match(cell["name"]).group(2))}
        for cell in cells:
            if cell["name"] in ties or cell["name"] in used:
                continue
            spares.add(cell["name"])
            for pin in signal_inputs(masters, cell["master"]):
                index = net_of.get((cell["name"], pin))
                if index is None:
                    problems.append(f"{cell['name']}/{pin} is open")
                    continue
                drivers = [(instance, name) for instance, name in layout["nets"][index]
                           if instance in ties and name in signal_outputs(masters, kinds[instance]["master"])]
                if len(drivers) != 1:
                    problems.append(f"{cell['name']}/{pin} is not on a tie cell of {island}")
        for tie in ties:
            index = net_of.get((tie, signal_outputs(masters, plan["tie"])[0]))
            loads = [] if index is None else [connection for connection in layout["nets"][index] if connection[0] != tie]
            strangers = [instance for instance, pin in loads if instance not in {cell["name"] for cell in cells}]
            if len(loads) > plan["fanout"]:
                problems.append(f"{tie} has {len(loads)} loads, above {plan['fanout']}")
            if strangers:
                problems.append(f"{tie} drives {strangers[0]}, outside its island")
    report.item("spare_inputs_tied", not problems and bool(spares),
                f"{len(spares)} spare cells, every input on a tie cell of its island with at most {plan['fanout']} loads"
                if not problems else "; ".join(problems[:3]) + f" ({len(problems)} faults)")

    # OUTPUTS OPEN
    loaded = []
    for name in sorted(spares):
        for pin in signal_outputs(masters, kinds[name]["master"]):
            index = net_of.get((name, pin))
            if index is not None and len(layout["nets"][index]) > 1:
                loaded.append(f"{name}/{pin}")
    report.item("spare_outputs_open", not loaded and bool(spares),
                f"no output of {len(spares)} spare cells is connected" if not loaded
                else f"{len(loaded)} spare outputs are connected (first {loaded[0]})")

    # KEEP-OUTS AND DRIFT
    inside = [name for name, cells in groups.items() for cell in cells
              if cell["x"] is None or any(overlaps(outline(cell, masters), zone) for zone in zones)]
    drift = 0.0
    for island, cells in groups.items():
        if island not in islands:
            continue
        point_x, point_y = islands[island]
        for cell in cells:
            if cell["x"] is not None:
                drift = max(drift, abs(cell["x"] - point_x) + abs(cell["y"] - point_y))
    report.item("spare_keepouts", not inside and bool(groups) and drift <= plan["reach"] / 2,
                f"no spare in a macro halo or placement blockage, each at most {drift:.1f} um from its island's point"
                f" (allowed {plan['reach'] / 2:.1f})"
                if not inside else f"{len(inside)} spares unplaced or inside a keep-out (first in {inside[0]})")
    return spares


# CHANGES BUILT FROM SPARES
# Each cell of a change maps to the spares that build it, and takes the nearest
# unused ones. A change passes when every spare it needs lies within reach.
RECIPES = [
    (r"^INV", ["INV"]), (r"^BUF", ["BUF"]), (r"^AND2", ["AND2"]), (r"^AND3", ["AND3"]),
    (r"^AND4", ["NAND2", "NAND2", "NOR2"]), (r"^AND5", ["NAND3", "NAND2", "NOR2"]),
    (r"^OR2", ["OR2"]), (r"^OR3", ["OR3"]), (r"^NOR2", ["NOR2"]), (r"^NOR3", ["NOR3"]),
    (r"^NAND2", ["NAND2"]), (r"^NAND3", ["NAND3"]), (r"^AOI21", ["AOI21"]), (r"^OAI21", ["OAI21"]),
    (r"^AOI22", ["AOI22"]), (r"^OAI22", ["OAI22"]), (r"^AO21", ["AOI21", "INV"]), (r"^XOR2", ["XOR2"]),
    (r"^SDF", ["SDF"]),
]


def spare_kind(master):
    match = re.match(r"^(INV|BUF|NAND\d|NOR\d|AND\d|OR\d|AOI\d+|OAI\d+|XOR\d|SDF|TIEHI|TIELO)", master)
    return match.group(1) if match else master


def recipe(master):
    for pattern, spares in RECIPES:
        if re.match(pattern, master):
            return spares
    return None


def build_change(layout, masters, spares, change, reach):
    kinds = {component["name"]: component for component in layout["components"]}
    free = {}
    for name in spares:
        cell = kinds[name]
        width = masters[cell["master"]]["width"]
        free.setdefault(spare_kind(cell["master"]), []).append((cell["x"] + width / 2, cell["y"], name))
    used = set()
    distances = []
    missing = []
    for master, x, y in change:
        kinds_needed = recipe(master)
        if kinds_needed is None:
            missing.append(f"no recipe for {master}")
            continue
        for kind in kinds_needed:
            options = sorted((abs(spare_x - x) + abs(spare_y - y), name) for spare_x, spare_y, name in free.get(kind, []) if name not in used)
            if not options or options[0][0] > reach:
                missing.append(f"{kind} for {master} at {x:.1f} {y:.1f}")
                continue
            used.add(options[0][1])
            distances.append(options[0][0])
    return len(used), distances, missing


def release_1_1_change(layout, masters):
    change = []
    for component in layout["components"]:
        name = component["name"]
        if re.match(r"^eco_(?!revision_|version_)", name) or name.startswith("u_registers.output_mute") \
                or re.match(r"^rebuffer1164[89]$|^rebuffer1165[01]$", name):
            width = masters[component["master"]]["width"]
            change.append((component["master"], component["x"] + width / 2, component["y"]))
    return change


def unit_change(layout, masters, pattern, template):
    # The same cells as release 1.1's change, set on the registers of one unit
    # nearest to their middle.
    registers = [component for component in layout["components"]
                 if re.match(pattern, component["name"]) and is_register_master(component["master"])]
    if len(registers) < len(template):
        return None
    xs = sorted(component["x"] for component in registers)
    ys = sorted(component["y"] for component in registers)
    middle_x, middle_y = xs[len(xs) // 2], ys[len(ys) // 2]
    registers.sort(key=lambda component: (abs(component["x"] - middle_x) + abs(component["y"] - middle_y), component["name"]))
    return [(master, registers[index]["x"], registers[index]["y"]) for index, (master, x, y) in enumerate(template)]


def is_register_master(master):
    return master.startswith(("SDF", "DFF"))


# Release 1.1's change by master, for a layout that does not hold it: 30 cells
# and 4 repair cells.
RELEASE_1_1_CELLS = (["INVx1"] * 9 + ["AND3x1"] * 5 + ["AND2x2"] * 5 + ["AND4x1", "AND5x1"] + ["AOI22x1"] * 2
                     + ["AO21x1"] * 2 + ["OR2x2"] * 3 + ["OR3x1", "NOR3x1"] + ["SDFHx1"] * 2 + ["BUFx3"] * 2)


def check_spare_reach(report, layout, masters, plan, spares):
    # A layout without release 1.1's change builds it at the register port's
    # registers instead. Every change is held to the reach plus the cover
    # allowance, as the registers are, because the final layout has moved
    # them since the query.
    template = release_1_1_change(layout, masters)
    fifo_core = r"^u_fifo\.(read_|fetch_|core_|queue_count|u_sync_write_pointer|u_sync_cap_status)"
    if any(component["name"].startswith("eco_") for component in layout["components"]):
        first = ("release_1_1", template)
    else:
        template = [(master, 0.0, 0.0) for master in RELEASE_1_1_CELLS]
        first = ("registers", unit_change(layout, masters, r"^u_registers\.", template))
    cases = [
        first,
        ("trainer", unit_change(layout, masters, r"^u_control\.", template)),
        ("fifo_core", unit_change(layout, masters, fifo_core, template)),
    ]
    reach = plan["reach"] + plan["cover_slack"]
    for case, change in cases:
        if not change or len(template) != 34:
            report.item(f"spare_reach_{case}", False, f"no change of release 1.1's 34 cells to build ({len(template)} cells found, {len(change or [])} placed)")
            continue
        used, distances, missing = build_change(layout, masters, spares, change, reach)
        detail = (f"{len(change)} cells from {used} spares, at most {max(distances):.1f} um and {sum(distances) / len(distances):.1f} um"
                  f" on average from their cells (allowed {plan['reach']:g} + {plan['cover_slack']:g} um)" if distances else "no spare used")
        if missing:
            detail += f", {len(missing)} spares out of reach (first {missing[0]})"
        report.item(f"spare_reach_{case}", not missing and bool(distances), detail)


# REGISTERS IN REACH
# Every register stands within the reach of an island point, the sum of its x
# and y distances from the register's centre.
CLOCK_PORTS = ("core_clk", "cfg_clk", "cap_clk")


def register_clocks(layout, masters):
    # The functional clock ports behind each register's clock pin, traced back
    # through the tree, the clock gates' clock inputs and the clock muxes.
    kinds = {component["name"]: component["master"] for component in layout["components"]}
    driver_of, inputs_of = {}, {}
    for index, connections in enumerate(layout["nets"]):
        for instance, pin in connections:
            if instance == "PIN":
                driver_of.setdefault(index, []).append(("PIN", pin))
            elif masters[kinds[instance]]["pins"].get(pin) == "OUTPUT":
                driver_of.setdefault(index, []).append((instance, pin))
            elif masters[kinds[instance]]["pins"].get(pin) == "INPUT":
                inputs_of.setdefault(instance, []).append((pin, index))
    ports = {}

    def trace(index):
        if index in ports:
            return ports[index]
        ports[index] = frozenset()
        found = set()
        for instance, pin in driver_of.get(index, []):
            if instance == "PIN":
                found.update({pin} & set(CLOCK_PORTS))
                continue
            master = kinds[instance]
            if is_register_master(master) or master.startswith(("TIE", "DLL")):
                continue
            for input_pin, net in inputs_of.get(instance, []):
                if not master.startswith("ICG") or input_pin == "CLK":
                    found.update(trace(net))
        ports[index] = frozenset(found)
        return ports[index]

    clocks = {}
    for instance, pins in inputs_of.items():
        if is_register_master(kinds[instance]):
            net = next((index for pin, index in pins if pin == "CLK"), None)
            clocks[instance] = trace(net) if net is not None else frozenset()
    return clocks


def check_spare_cover(report, layout, masters, plan, islands, cover_path):
    points = list(islands.values())
    registers = [component for component in layout["components"]
                 if is_register_master(component["master"]) and not SPARE_NAME.match(component["name"])]
    clocks = register_clocks(layout, masters)
    groups = {}
    unplaced = []
    for register in registers:
        if register["x"] is None:
            unplaced.append(register["name"])
            continue
        master = masters[register["master"]]
        x, y = register["x"] + master["width"] / 2, register["y"] + master["height"] / 2
        distance = min((abs(x - point_x) + abs(y - point_y) for point_x, point_y in points), default=float("inf"))
        unit = register["name"].split(".")[0]
        entry = (distance, register["name"])
        groups.setdefault(unit, []).append(entry)
        if clocks.get(register["name"]) == frozenset({"cap_clk"}):
            groups.setdefault("cap_clk", []).append(entry)
        groups.setdefault("all", []).append(entry)
    if not registers or unplaced or "all" not in groups:
        report.item("spare_cover", False, f"{len(registers)} registers, {len(unplaced)} unplaced")
        return
    # The query placed the islands on the global placement, and the registers
    # have moved since.
    reach = plan["reach"] + plan["cover_slack"]
    beyond = sorted(entry for entry in groups["all"] if entry[0] > reach)
    worst = max(groups["all"])
    cap = max(groups.get("cap_clk", [(float("inf"), "none")]))
    ok = not beyond and "cap_clk" in groups
    detail = (f"{len(groups['all'])} registers within {worst[0]:.1f} um of an island point (allowed {plan['reach']:g} + {plan['cover_slack']:g} um,"
              f" worst {worst[1]}), the {len(groups.get('cap_clk', []))} cap_clk registers within {cap[0]:.1f} um")
    if beyond:
        detail += f", {len(beyond)} beyond reach (worst {beyond[-1][1]} at {beyond[-1][0]:.1f} um)"
    if "cap_clk" not in groups:
        detail += ", no register on cap_clk alone"
    report.item("spare_cover", ok, detail)
    if cover_path:
        with open(cover_path, "w") as handle:
            handle.write("# Generated by scripts/check_floorplan.py: registers, worst and mean distance to an island point (um), worst register\n")
            for unit in sorted(groups, key=lambda name: (name in ("cap_clk", "all"), name)):
                entries = groups[unit]
                distance, name = max(entries)
                handle.write(f"{unit} {len(entries)} {distance:.1f} {sum(entry[0] for entry in entries) / len(entries):.1f} {name}\n")


def check_revision(report, layout, masters, revision):
    # Each bit comes from the tie cell of its value, whose net reaches the D pin
    # of its read data register through a few gates, and the other tie cell of
    # the pair stands open beside it.
    kinds = {component["name"]: component for component in layout["components"]}
    nets_of = {}
    for index, connections in enumerate(layout["nets"]):
        for instance, pin in connections:
            nets_of.setdefault(instance, []).append((pin, index))

    def output_net(instance):
        outputs = signal_outputs(masters, kinds[instance]["master"])
        return next((index for pin, index in nets_of.get(instance, []) if pin in outputs), None)

    def reaches(net, target):
        # Buffers, hold buffers among them, count as wire.
        front, seen = [net], set()
        for _ in range(REVISION_LEVELS + 1):
            gates = []
            while front:
                for instance, pin in layout["nets"][front.pop()]:
                    if instance == "PIN" or (instance, pin) in seen or pin not in signal_inputs(masters, kinds[instance]["master"]):
                        continue
                    seen.add((instance, pin))
                    master = kinds[instance]["master"]
                    if instance.startswith(target + "$") and pin == "D":
                        return True
                    out = None if is_register_master(master) else output_net(instance)
                    if out is not None:
                        (front if master.startswith(("BUF", "HB")) else gates).append(out)
            front = gates
        return False

    problems = []
    for bit in range(REVISION_BITS):
        prefix = f"u_registers.g_metal_revision[{bit}].u_bit"
        high, low = kinds.get(f"{prefix}.u_high"), kinds.get(f"{prefix}.u_low")
        if not high or not low or not high["master"].startswith("TIEHI") or not low["master"].startswith("TIELO"):
            problems.append(f"bit {bit} lacks its TIEHI or TIELO")
            continue
        source, other = (high, low) if (revision >> bit) & 1 else (low, high)
        other_net = output_net(other["name"])
        if other_net is not None and len(layout["nets"][other_net]) > 1:
            problems.append(f"bit {bit}'s {other['master'][:5]} is loaded")
        if abs(high["x"] - low["x"]) + abs(high["y"] - low["y"]) > 5.0:
            problems.append(f"bit {bit}'s tie cells stand apart")
        target = f"u_registers.s_axil_rdata[{16 + bit}]"
        net = output_net(source["name"])
        if net is None or not reaches(net, target):
            problems.append(f"bit {bit}'s {source['master'][:5]} does not reach {target}/D within {REVISION_LEVELS} gates")
    report.item("metal_revision", not problems,
                f"METAL_REVISION {revision}: each of the {REVISION_BITS} bits from its tie cell to its read data register within {REVISION_LEVELS} gates, the other tie cell open beside it"
                if not problems else "; ".join(problems[:3]) + f" ({len(problems)} faults)")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def read_pending(path):
    keys = set()
    if not path or not os.path.exists(path):
        return keys
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#") and ":" not in words[0]:
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--settings", required=True, action="append", help="the flow's Tcl settings, the grade's last")
    parser.add_argument("--lef", nargs="*", default=None, help="LEF files (default: the platform's)")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--spares", help="the flow's spare settings, to hold the spare islands to the plan")
    parser.add_argument("--islands", help="the island points that the ECO stage wrote (with --spares)")
    parser.add_argument("--grade", default="1410", help="the speed grade, whose island count the spare plan gives (with --spares)")
    parser.add_argument("--used", help="the spares that a metal-only fix took (with --spares)")
    parser.add_argument("--cover", help="a table of each unit's registers against the island points (with --spares)")
    arguments = parser.parse_args()

    report = Report(read_pending(arguments.pending))
    try:
        lefs = arguments.lef or sorted(glob.glob(os.path.expandvars("$FLOW_HOME/platforms/asap7/lef/*.lef")))
        masters = read_lef(lefs)
        settings = read_settings(arguments.settings)
        layout = read_def(arguments.def_file)
        unknown = sorted({component["master"] for component in layout["components"]} - masters.keys())
        if unknown:
            raise InputError(f"no LEF for {' '.join(unknown[:4])}")
        sites = read_sites(lefs)
        core = core_box(layout, sites)
        plan = read_spare_plan(arguments.spares) if arguments.spares else None
        if plan and "spare_island_count" in settings:
            plan["islands"] = int(settings["spare_island_count"])
        if plan and not arguments.islands:
            raise InputError("--spares needs --islands")
        islands = read_islands(arguments.islands) if plan else None
        used = read_used(arguments.used) if arguments.used else {}
        if used and not plan:
            raise InputError("--used needs --spares")
    except InputError as error:
        print(f"FAIL floorplan.inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    macros = [component for component in layout["components"] if masters[component["master"]]["class"][:1] == ["BLOCK"]]
    cells = [component for component in layout["components"] if masters[component["master"]]["class"][:1] == ["CORE"]]

    check_utilization(report, layout, masters, core, macros, settings)
    check_aspect(report, layout, core, settings, sites)
    check_macros(report, macros, masters, core)
    check_keepouts(report, layout, macros, masters, settings, cells)
    check_pins(report, layout, macros, masters)
    check_layers(report, layout, settings)
    spares = frozenset()
    if plan:
        zones = list(keepouts(layout, macros, masters, settings).values()) + layout["blockages"]
        spares = frozenset(check_spares(report, layout, masters, plan, islands, zones, arguments.grade, frozenset(used)))
        if used:
            check_used(report, layout, masters, used)
        check_spare_reach(report, layout, masters, plan, spares)
        check_spare_cover(report, layout, masters, plan, islands, arguments.cover)
        check_revision(report, layout, masters, plan["revisions"].get(arguments.grade, -1))
    else:
        # Without the plan the spare flip-flops are known by their names alone.
        spares = frozenset(component["name"] for component in layout["components"]
                           if SPARE_NAME.match(component["name"]) and is_scan_flop(component["master"]))
    check_chains(report, layout, masters, spares)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
