#!/usr/bin/env python3
"""Write or check a speed grade's design description from design.json."""
import argparse
import json
import os
import subprocess
import sys

PERIODS = """
set ::env(SPEED_GRADE) [lindex $argv 0]
source [lindex $argv 1]
puts "$core_period $cfg_period $cap_period"
"""


def grade_periods(sdc, grade):
    result = subprocess.run(["tclsh", "/dev/stdin", grade, sdc], input=PERIODS, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"grade_design: {sdc} gives no periods for grade {grade}: {result.stderr.strip()}")
    core, cfg, cap = (float(word) / 1000.0 for word in result.stdout.split())
    return {"core_clk": core, "cfg_clk": cfg, "cap_clk": cap}


def graded_design(design, periods, defines):
    graded = json.loads(json.dumps(design))
    for clock in graded["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = round(periods[clock["port"]], 6)
            clock["target_ns"] = round(periods[clock["port"]], 6)
    graded["defines"] = defines
    return graded


def differences(committed, graded):
    try:
        committed = json.loads(committed)
    except ValueError as error:
        return [f"FAIL grade_design: not JSON ({error})"]
    return [f"FAIL grade_design.{key}: {json.dumps(committed.get(key))} where the grade gives {json.dumps(graded.get(key))}"
            for key in graded.keys() | committed.keys() if committed.get(key) != graded.get(key)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json", help="the 1.41 GHz grade's description")
    parser.add_argument("--sdc", default="constraints/speed_grades.sdc")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--defines", nargs="+", required=True, help="the grade's RTL defines, as NAME=VALUE")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="compare with the committed file and write nothing")
    options = parser.parse_args()

    with open(options.design) as handle:
        design = json.load(handle)
    graded = graded_design(design, grade_periods(options.sdc, options.grade), options.defines)
    text = json.dumps(graded, indent=2) + "\n"

    if options.check:
        try:
            with open(options.out) as handle:
                committed = handle.read()
        except OSError as error:
            print(f"FAIL grade_design: {error}")
            return 1
        if committed != text:
            for line in sorted(differences(committed, graded)):
                print(line)
            print(f"FAIL grade_design: {options.out} differs from {options.design} at grade {options.grade}; run make grade-designs")
            return 1
        print(f"PASS grade_design: {options.out} is {options.design} at grade {options.grade}")
        return 0
    os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
    with open(options.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
