#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "models", "tests/cases"]


def arguments():
    parser = argparse.ArgumentParser(description="The bench on copies of the RTL, each with one clock gate enable narrowed.")
    parser.add_argument("--patches", nargs="+", required=True, help="fault patches, for patch -p1")
    parser.add_argument("--out", required=True, help="folder of the copies, emptied first")
    parser.add_argument("--simulator", required=True,
                        help="command that runs the bench, with {files} and {top} for the file list and the bench top")
    parser.add_argument("--scope", required=True, help="text in front of the scope of a failed check in the log")
    parser.add_argument("--models", nargs="*", default=[], help="macro models, from the project's root")
    parser.add_argument("--cells", nargs="*", default=[], help="cell models the RTL needs")
    parser.add_argument("--design", default="design.json", help="the grade's design description, for the bench and its period")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one run")
    return parser.parse_args()


# The second line of a patch names the check that must catch it, as a
# pattern of its scope below the bench top.
def expected_check(patch):
    with open(patch) as lines:
        first = lines.readline()
        second = lines.readline().rstrip("\n")
    if not first.startswith("deliberate test bug"):
        raise ValueError(f"{patch}: the first line does not say 'deliberate test bug'")
    if not second.startswith("expected: "):
        raise ValueError(f"{patch}: the second line does not name the expected check")
    return second[len("expected: "):]


def make_copy(root, folder, patch, design_path, models, cells):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for name in COPIED:
        source = os.path.join(root, name)
        target = os.path.join(folder, name)
        if os.path.isdir(source):
            shutil.copytree(source, target)
        else:
            os.makedirs(os.path.dirname(target) or folder, exist_ok=True)
            shutil.copy(source, target)
    if patch:
        with open(patch) as text:
            applied = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch"], cwd=folder, stdin=text,
                                     capture_output=True, text=True)
        if applied.returncode != 0:
            raise RuntimeError(f"patch failed: {applied.stdout.strip()} {applied.stderr.strip()}")
    with open(os.path.join(root, design_path)) as text:
        design = json.load(text)
    bench = design["bench"]
    with open(os.path.join(folder, "files.f"), "w") as files:
        for name in models + design["files"] + bench["files"]:
            files.write(name + "\n")
        for name in cells:
            files.write(os.path.abspath(name) + "\n")
    period = design["clocks"][0]["period_ns"]
    return bench["top"], [f"{run} +period_ns={period}" for run in bench["plusargs"]]


def run_copy(root, folder, patch, options):
    """Returns (verdict, detail); verdict is caught, missed, passed, failed or error."""
    try:
        expected = expected_check(patch) if patch else None
        top, runs = make_copy(root, folder, patch, options.design, options.models, options.cells)
    except (OSError, ValueError, RuntimeError, KeyError) as error:
        return "error", str(error)
    pattern = re.compile(re.escape(options.scope) + r"\s*\S*?" + (expected or r"\S+") + r"\s*$")
    failures = []
    for run in runs:
        name = re.sub(r"\W+", "_", run.split()[0].lstrip("+"))
        log = os.path.join(folder, f"{name}.log")
        command = options.simulator.format(files="files.f", top=top) + " " + run
        try:
            with open(log, "w") as output:
                status = subprocess.run(shlex.split(command), cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                        timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            return "error", f"{run}: no end after {options.timeout} s"
        except OSError as error:
            return "error", f"{run}: {error}"
        with open(log, errors="replace") as text:
            lines = text.read().splitlines()
        matched = [line.strip() for line in lines if pattern.search(line)]
        passed = status == 0 and lines and lines[-1].strip() == "BENCH PASS"
        ended = any(line.startswith(("BENCH PASS", "BENCH FAIL")) for line in lines)
        if expected and matched:
            if status == 0:
                return "error", f"{run}: the check failed but the run ended with exit 0"
            return "caught", f"{run}: {matched[0]}"
        if not expected and matched:
            return "failed", f"{run}: {matched[0]}"
        if not ended:
            return "error", f"{run}: no verdict of the bench, exit {status}, last line: {lines[-1].strip() if lines else 'none'}"
        if not passed:
            failures.append(f"{run} (exit {status}, last line: {lines[-1].strip() if lines else 'none'})")
    if not expected:
        return ("failed", "; ".join(failures)) if failures else ("passed", f"{len(runs)} runs")
    if failures:
        return "missed", "failed without the expected check: " + "; ".join(failures)
    return "missed", f"all {len(runs)} runs passed"


def main():
    options = arguments()
    root = os.getcwd()
    shutil.rmtree(options.out, ignore_errors=True)
    os.makedirs(options.out)
    copies = [(os.path.join(options.out, "unchanged"), None)]
    for patch in options.patches:
        name = os.path.splitext(os.path.basename(patch))[0]
        copies.append((os.path.join(options.out, name), patch))

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        verdicts = list(pool.map(lambda copy: run_copy(root, copy[0], copy[1], options), copies))

    good = 0
    for (folder, patch), (verdict, detail) in zip(copies, verdicts):
        name = os.path.basename(folder)
        wanted = "caught" if patch else "passed"
        good += verdict == wanted
        print(f"{'PASS' if verdict == wanted else 'FAIL'} {name}: {verdict}, {detail}")
    print(f"enable faults: {len(copies) - 1} copies, {good} of {len(copies)} as expected "
          f"(the unchanged copy passes, each fault copy fails with its check)")
    return 0 if good == len(copies) else 1


if __name__ == "__main__":
    sys.exit(main())
