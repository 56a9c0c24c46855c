#!/usr/bin/env python3
import argparse
import os
import re
import sys

SLACK_TOLERANCE_PS = 0.01           # figures are printed to 0.01 ps

LOG_NAME = "logs/6_finish.log"
DRC_NAME = "6_final_drc.rpt"
PATHS_NAME = "6_final_paths.rpt"

COUNT_LINE = re.compile(r"^final: (\d+) (router violations|wiring faults)$")
WORST_LINE = re.compile(r"^worst slack (max|min) (\S+)$")
SCENE_LINE = re.compile(r"^scene (\S+)$")
GROUP_LINE = re.compile(r"^(max_delay/setup|min_delay/hold) group (.+)$")
TABLE_LINES = re.compile(r"^(\s+Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack)$")
ENDPOINT_LINE = re.compile(r"^(\S+)(?: \((\S+)\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
PATH_SLACK_LINE = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")


class InputError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def slack_value(text, state, where):
    value = float(text)
    if (state == "VIOLATED") != (value < 0):
        raise InputError(f"{where}: slack {text} is marked {state}")
    return value


# FINISH LOG
def read_log(path):
    lines = read_lines(path)
    counts = {}
    worst = {}
    scenes = {}
    scene = None
    group = None
    in_table = False
    for number, line in enumerate(lines, 1):
        where = f"{path} line {number}"
        match = COUNT_LINE.match(line)
        if match:
            counts[match.group(2)] = int(match.group(1))
            continue
        match = WORST_LINE.match(line)
        if match:
            try:
                worst[match.group(1)] = float(match.group(2))
            except ValueError:
                raise InputError(f"{where}: unreadable slack '{match.group(2)}'")
            continue
        match = SCENE_LINE.match(line)
        if match:
            scene = match.group(1)
            scenes[scene] = []
            group = None
            in_table = False
            continue
        if scene is None:
            continue
        match = GROUP_LINE.match(line)
        if match:
            group = ("setup" if match.group(1).startswith("max") else "hold", match.group(2))
            in_table = False
            continue
        if group and line.startswith("-"):
            in_table = True
            continue
        if in_table:
            match = ENDPOINT_LINE.match(line)
            if match:
                slack = slack_value(match.group(5), match.group(6), where)
                scenes[scene].append((group[0], slack, f"{scene}, {group[1]}, {match.group(1)}"))
            elif line.strip():
                raise InputError(f"{where}: unreadable slack line: {line.strip()}")
            else:
                in_table = False
            continue
        if not line.strip() or TABLE_LINES.match(line):
            continue
        if group is None:
            raise InputError(f"{where}: unreadable line in scene {scene}: {line.strip()}")
        # The slack tables end at the first line of the next report.
        scene = None
        group = None

    for name in ("router violations", "wiring faults"):
        if name not in counts:
            raise InputError(f"{path} has no 'final: N {name}' line")
    for kind in ("max", "min"):
        if kind not in worst:
            raise InputError(f"{path} has no 'worst slack {kind}' line")
    if not scenes:
        raise InputError(f"{path} has no slack table of any scene")
    for name, rows in scenes.items():
        kinds = {row[0] for row in rows}
        if kinds != {"setup", "hold"}:
            raise InputError(f"{path}: scene {name} lacks a {' or '.join(sorted({'setup', 'hold'} - kinds))} table")
    return counts, worst, scenes


# ROUTER DRC REPORT
def read_drc(path):
    count = 0
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("violation type:"):
            count += 1
        elif line.strip() and not (count and line[0].isspace()):
            raise InputError(f"{path} line {number}: unreadable line: {line.strip()}")
    return count


# PATH REPORT
def read_paths(path):
    paths = []
    current = None
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("Startpoint:"):
            if current is not None:
                raise InputError(f"{path} line {number}: path without a slack line")
            current = {"type": None, "corner": "?", "line": number}
        elif current is None:
            continue
        elif line.startswith("Path Type:"):
            current["type"] = line.split(":", 1)[1].strip()
        elif line.startswith("Corner:"):
            current["corner"] = line.split(":", 1)[1].strip()
        else:
            match = PATH_SLACK_LINE.match(line)
            if match:
                if current["type"] not in ("max", "min"):
                    raise InputError(f"{path} line {current['line']}: path without a path type")
                slack = slack_value(match.group(1), match.group(2), f"{path} line {number}")
                kind = "setup" if current["type"] == "max" else "hold"
                paths.append((kind, slack, f"{current['corner']}, path at line {current['line']}"))
                current = None
    if current is not None:
        raise InputError(f"{path}: the last path has no slack line")
    kinds = {row[0] for row in paths}
    if kinds != {"setup", "hold"}:
        raise InputError(f"{path} has no {' or '.join(sorted({'setup', 'hold'} - kinds))} path")
    return paths


# CHECKS
class Report:
    def __init__(self, pending):
        self.pending = pending
        self.failed = 0
        self.passed = 0

    def item(self, key, ok, detail):
        name = f"flow.{key}"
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


def worst_row(rows, kind):
    return min((row for row in rows if row[0] == kind), key=lambda row: row[1])


def main():
    parser = argparse.ArgumentParser(description="Hold the flow's final reports to a clean route and met timing.")
    parser.add_argument("--results", default="build/guanabana_dpd", help="the flow's results folder")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    report = Report(read_pending(arguments.pending))
    try:
        counts, worst, scenes = read_log(os.path.join(arguments.results, LOG_NAME))
        drc_count = read_drc(os.path.join(arguments.results, DRC_NAME))
        paths = read_paths(os.path.join(arguments.results, PATHS_NAME))
        if drc_count != counts["router violations"]:
            raise InputError(f"{DRC_NAME} lists {drc_count} violations and the log counts {counts['router violations']}")
        rows = [row for scene_rows in scenes.values() for row in scene_rows]
        # The worst slack of the log must be found in the scene tables, or a table was missed.
        for kind, check in (("max", "setup"), ("min", "hold")):
            table_worst = worst_row(rows, check)[1]
            if abs(table_worst - worst[kind]) > SLACK_TOLERANCE_PS:
                raise InputError(f"the worst {check} slack of the log, {worst[kind]:.2f} ps, "
                                 f"is not the worst of its scene tables, {table_worst:.2f} ps")
    except InputError as error:
        print(f"FAIL flow.inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    report.item("router_drc", counts["router violations"] == 0,
                f"{counts['router violations']} router violations in {DRC_NAME}")
    report.item("wiring", counts["wiring faults"] == 0, f"{counts['wiring faults']} wiring faults")
    for check in ("setup", "hold"):
        _, slack, where = worst_row(rows + paths, check)
        report.item(check, slack >= 0, f"worst slack {slack:.2f} ps ({where}) over {len(scenes)} scenes")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
