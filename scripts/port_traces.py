#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys

from compare_traces import Allowance, InputError, compare, report

TRACE_FILES = ["scripts/port_trace.sv", "scripts/port_trace_tb.sv"]
TRACE_TOP = "port_trace_tb"
FIGURES = ("latency_cycles", "train_cycles")
SHOWN_FAILURES = 4


def arguments():
    parser = argparse.ArgumentParser(description="Port traces of the bench runs on a reference RTL and on rtl/.")
    parser.add_argument("--reference", required=True,
                        help="folder with the reference release's rtl/ and design.json, from the project's root")
    parser.add_argument("--out", required=True, help="folder of the traces, logs and summary")
    parser.add_argument("--simulator", required=True,
                        help="command that runs the bench, with {files} and {top} for the file list and the top")
    parser.add_argument("--models", nargs="*", default=[], help="macro models, from the project's root")
    parser.add_argument("--cells", nargs="*", default=[], help="cell models the RTL needs")
    parser.add_argument("--allow", type=Allowance, action="append", default=[],
                        help="PORT:MASK[:ADDRESS], a difference that is expected")
    parser.add_argument("--reference-failure", default=None,
                        help="pattern of the one bench failure the reference RTL may give")
    parser.add_argument("--design", default="design.json", help="the grade's design description, for the bench and its period")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one run")
    return parser.parse_args()


def file_list(path, rtl_files, bench_files, options):
    with open(path, "w") as files:
        for name in options.models + rtl_files + bench_files + TRACE_FILES:
            files.write(name + "\n")
        for name in options.cells:
            files.write(os.path.abspath(name) + "\n")


# The reference's file list comes from its own design description, and every
# file extracted into its rtl/ must be on it.
def reference_files(folder):
    with open(os.path.join(folder, "design.json")) as text:
        names = json.load(text)["files"]
    extracted = sorted(f"rtl/{name}" for name in os.listdir(os.path.join(folder, "rtl")))
    if sorted(names) != extracted:
        raise ValueError(f"{folder}: rtl/ holds {len(extracted)} files and design.json lists {len(names)}")
    return [os.path.join(folder, name) for name in names]


def run_bench(options, release, files, plusarg, period):
    test = plusarg.split("=", 1)[1]
    folder = os.path.join(options.out, release)
    trace = os.path.join(folder, f"{test}.trace")
    log = os.path.join(folder, f"{test}.log")
    if os.path.exists(trace):
        os.remove(trace)
    command = (options.simulator.format(files=files, top=TRACE_TOP)
               + f" {plusarg} +period_ns={period} +port_trace={trace}")
    run = {"trace": trace, "log": log, "status": None, "verdict": None, "failures": [], "figures": {}, "cycles": None}
    try:
        with open(log, "w") as output:
            run["status"] = subprocess.run(shlex.split(command), stdout=output, stderr=subprocess.STDOUT,
                                           timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        run["verdict"] = f"no end after {options.timeout} s"
        return run
    except OSError as error:
        run["verdict"] = str(error)
        return run
    with open(log, errors="replace") as text:
        for line in text.read().splitlines():
            if line in ("BENCH PASS",) or re.fullmatch(r"BENCH FAIL \d+ failures in run \S+", line):
                run["verdict"] = line
            elif match := re.fullmatch(r"BENCH FAIL \d+ (.*)", line):
                run["failures"].append(match.group(1))
            elif match := re.fullmatch(r"FIGURE (\w+) (\d+)", line):
                run["figures"][match.group(1)] = int(match.group(2))
            elif match := re.fullmatch(r"run \S+: (\d+) core cycles, .*", line):
                run["cycles"] = int(match.group(1))
    return run


def run_test(options, plusarg, lists, period):
    test = plusarg.split("=", 1)[1]
    runs = {release: run_bench(options, release, files, plusarg, period) for release, files in lists.items()}
    reference, new = runs["release_20"], runs["release_31"]
    try:
        result = compare(reference["trace"], new["trace"], options.allow)
        lines = report(result, test, options.allow)
    except InputError as error:
        result = None
        lines = [f"FAIL input {error}", f"FAIL {test} cannot compare"]
    with open(os.path.join(options.out, f"{test}.compare.txt"), "w") as text:
        text.write("\n".join(lines) + "\n")
    return test, runs, result, lines


def bench_problems(options, runs):
    problems = []
    for release, run in runs.items():
        if run["verdict"] is None or not run["verdict"].startswith("BENCH"):
            problems.append(f"{release} gave no bench verdict ({run['verdict'] or 'exit ' + str(run['status'])})")
        elif run["verdict"] == "BENCH PASS" and run["status"] != 0:
            # A failed assertion in the RTL leaves the bench's own verdict as it is.
            problems.append(f"{release} BENCH PASS with exit {run['status']}")
        elif run["verdict"] != "BENCH PASS":
            expected = release == "release_20" and options.reference_failure and run["failures"] and all(
                re.search(options.reference_failure, failure) for failure in run["failures"])
            if not expected:
                problems.append(f"{release} {run['verdict']}")
    for name in FIGURES:
        if runs["release_20"]["figures"].get(name) != runs["release_31"]["figures"].get(name):
            problems.append(f"{name} differs")
    return problems


def row(test, runs, result, problems):
    def figure(name):
        values = [runs[release]["figures"].get(name) for release in ("release_20", "release_31")]
        return " / ".join("-" if value is None else str(value) for value in values)

    def verdict(release):
        run = runs[release]
        if run["verdict"] == "BENCH PASS":
            return "pass" if run["status"] == 0 else f"pass, exit {run['status']}"
        return f"fail ({len(run['failures'])})" if run["failures"] else "none"

    if result is None:
        return [test, "no", "-", "cannot compare", verdict("release_20"), verdict("release_31"),
                figure("latency_cycles"), figure("train_cycles")]
    east = [port for name, port in result.ports.items() if name.startswith("play_out_")]
    equal = len(east) == 4 and all(port.different == 0 for port in east) and result.order is None \
        and result.length is None
    cycles = " ".join(f"{clock} {count}" for clock, count in result.cycles.items())
    others = []
    for name, port in result.ports.items():
        if port.different and not name.startswith("play_out_"):
            if port.first_unexplained is None:
                others.append(f"{name} {port.different} in {len(port.reads)} answers")
            else:
                others.append(f"{name} {port.different} ({port.different - port.allowed} unexplained)")
    return [test, "yes" if equal else "no", cycles, ", ".join(others) or "none", verdict("release_20"),
            verdict("release_31"), figure("latency_cycles"), figure("train_cycles")]


def main():
    options = arguments()
    with open(options.design) as text:
        design = json.load(text)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    lists = {}
    for release in ("release_20", "release_31"):
        os.makedirs(os.path.join(options.out, release), exist_ok=True)
        lists[release] = os.path.join(options.out, release, "files.f")
    try:
        file_list(lists["release_20"], reference_files(options.reference), bench["files"], options)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL port_traces reference RTL: {error}")
        return 1
    file_list(lists["release_31"], design["files"], bench["files"], options)

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        outcomes = list(pool.map(lambda plusarg: run_test(options, plusarg, lists, period), bench["plusargs"]))

    header = ["test", "play_out equal", "cycles compared", "other ports that differ (samples)",
              "bench 2.0", "bench 3.1", "latency 2.0 / 3.1", "train_cycles 2.0 / 3.1"]
    table = [header]
    verdicts = []
    for test, runs, result, lines in outcomes:
        problems = bench_problems(options, runs)
        if result is None or not result.passed():
            problems.append(next(line for line in lines if line.startswith("FAIL ")))
        table.append(row(test, runs, result, problems))
        verdicts.append(f"{'FAIL' if problems else 'PASS'} {test}" + (": " + "; ".join(problems) if problems else ""))
        for release, run in runs.items():
            for failure in run["failures"][:SHOWN_FAILURES]:
                verdicts.append(f"  {release} bench: {failure}")
            if len(run["failures"]) > SHOWN_FAILURES:
                verdicts.append(f"  {release} bench: {len(run['failures']) - SHOWN_FAILURES} more failures in {run['log']}")
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    text = ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in table]
    failed = sum(line.startswith("FAIL ") for line in verdicts)
    text += [""] + verdicts + [f"port traces: {len(outcomes)} tests, {len(outcomes) - failed} passed, {failed} failed"]
    with open(os.path.join(options.out, "summary.txt"), "w") as summary:
        summary.write("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if failed or not outcomes else 0


if __name__ == "__main__":
    sys.exit(main())
