#!/usr/bin/env python3
import re

from check_report import InputError, Report, arguments, read_lines, run

# TARGETS
UTILIZATION_PCT = 62.0
UTILIZATION_TOLERANCE_PCT = 3.0
SLVT_SHARE_PCT = 32.0
HOLD_AREA_PCT = 7.0

HOLD_CELL = re.compile(r"hold\d+$")    # the names that hold repair gives its buffers
SLVT_CELL = re.compile(r"_ASAP7_75t_SL$")


# LEF
def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        lines = read_lines(path)
        name = None
        kind = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
                name, kind = words[1], words[0]
                entry = {"class": [], "width": None, "height": None}
            elif name and words[0] == "CLASS" and not entry["class"]:
                entry["class"] = line.replace(";", " ").split()[1:]
            elif name and words[0] == "SIZE" and entry["width"] is None:
                entry["width"], entry["height"] = float(words[1]), float(words[3])
            elif name and words == ["END", name]:
                if entry["width"] is None:
                    raise InputError(f"{path}: {name} has no SIZE")
                (masters if kind == "MACRO" else sites)[name] = entry
                name = None
    if not masters or not sites:
        raise InputError("the LEF files give no cells or no sites")
    return masters, sites


# DEF
def statements(lines, start):
    text = []
    for number in range(start, len(lines)):
        line = lines[number].strip()
        if line.startswith("END "):
            if text:
                raise InputError(f"DEF line {number + 1}: statement without ';'")
            return
        text.append(line)
        if line.endswith(";"):
            yield number, " ".join(text)
            text = []
    raise InputError("DEF section has no END")


def read_def(path):
    lines = read_lines(path)
    layout = {"rows": [], "components": []}
    scale = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            scale = float(words[3])
        elif words[0] == "ROW":
            row = re.fullmatch(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+\d+\s+\d+\s*;", line.strip())
            if not row:
                raise InputError(f"DEF line {number + 1}: unparsed row: {line.strip()}")
            layout["rows"].append((row.group(1), *(int(value) for value in row.groups()[1:])))
        elif words[0] == "COMPONENTS":
            expected = int(words[1])
            for statement_line, statement in statements(lines, number + 1):
                component = re.match(r"-\s+(\S+)\s+(\S+)\s.*\+\s*(PLACED|FIXED|COVER)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+[NSEWF]{1,2}\b", statement)
                if not component:
                    raise InputError(f"DEF line {statement_line + 1}: unplaced or unparsed component: {statement[:80]}")
                layout["components"].append((component.group(1).replace("\\", ""), component.group(2)))
            if len(layout["components"]) != expected:
                raise InputError(f"DEF gives {expected} components and holds {len(layout['components'])}")
    if scale is None:
        raise InputError(f"{path} has no UNITS")
    if not layout["rows"] or not layout["components"]:
        raise InputError(f"{path} has no rows or no components")
    layout["scale"] = scale
    return layout


# FIGURES
def core_area(layout, sites):
    boxes = []
    scale = layout["scale"]
    for site, x, y, count_x, count_y in layout["rows"]:
        if site not in sites:
            raise InputError(f"no LEF for site {site}")
        boxes.append((x / scale, y / scale,
                      x / scale + count_x * sites[site]["width"], y / scale + count_y * sites[site]["height"]))
    width = max(box[2] for box in boxes) - min(box[0] for box in boxes)
    height = max(box[3] for box in boxes) - min(box[1] for box in boxes)
    return width * height


def main():
    options = arguments("Utilization, SLVT share and hold-cell area of a placed or routed layout.",
                        ("--def", "placed or routed DEF", ("dest", "def_file")),
                        ("--lef", "technology, cell and macro LEF files", ("nargs", "+")))
    report = Report(options.pending, options.out)
    try:
        masters, sites = read_lef(options.lef)
        layout = read_def(options.def_file)
        unknown = sorted({master for name, master in layout["components"]} - masters.keys())
        if unknown:
            raise InputError(f"no LEF for {' '.join(unknown[:4])}")
        core = core_area(layout, sites)
    except InputError as error:
        for key in ("utilization", "slvt_share", "hold_cell_area"):
            report.cannot_run(key, str(error))
        return report.finish()

    # CELL AREAS
    macro_area = cell_area = tap_area = hold_area = 0.0
    cells = slvt_cells = hold_cells = 0
    for name, master in layout["components"]:
        lef = masters[master]
        area = lef["width"] * lef["height"]
        if lef["class"][:1] == ["BLOCK"]:
            macro_area += area
        elif lef["class"][:1] != ["CORE"]:
            raise InputError(f"{name} is a {master} of class {' '.join(lef['class'])}")
        elif "WELLTAP" in lef["class"] or "ENDCAP" in lef["class"]:
            tap_area += area
        elif "SPACER" not in lef["class"]:
            cell_area += area
            cells += 1
            slvt_cells += bool(SLVT_CELL.search(master))
            if HOLD_CELL.match(name):
                hold_area += area
                hold_cells += 1
    if not cells or core <= macro_area:
        raise InputError(f"{cells} standard cells, core {core:.1f} um2, macros {macro_area:.1f} um2")

    # UTILIZATION
    # Taps count as standard cells, as they take row sites like any other.
    free = core - macro_area
    utilization = 100.0 * (cell_area + tap_area) / free
    report.item("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                f"{utilization:.1f}%", f"{UTILIZATION_PCT:g} +/- {UTILIZATION_TOLERANCE_PCT:g}%",
                f"{cell_area:.1f} um2 of cells and {tap_area:.1f} um2 of taps in {free:.1f} um2 of core less macros")

    # THRESHOLD FLAVOURS
    share = 100.0 * slvt_cells / cells
    report.item("slvt_share", share <= SLVT_SHARE_PCT, f"{share:.1f}%", f"at most {SLVT_SHARE_PCT:g}%",
                f"{slvt_cells} of {cells} cells")

    # HOLD REPAIR
    # No hold cell at all means that the repair names its cells otherwise, not that the figure is zero.
    if not hold_cells:
        report.cannot_run("hold_cell_area", "no instance name matches the hold repair's")
        return report.finish()
    hold_share = 100.0 * hold_area / cell_area
    report.item("hold_cell_area", hold_share < HOLD_AREA_PCT, f"{hold_share:.2f}%", f"under {HOLD_AREA_PCT:g}%",
                f"{hold_cells} cells, {hold_area:.1f} of {cell_area:.1f} um2")
    return report.finish()


if __name__ == "__main__":
    run(main)
