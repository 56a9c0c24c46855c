#!/usr/bin/env python3
import re

from check_report import InputError, Report, arguments, run, simulation_lines


def read_log(path):
    unknown = []
    counts = None
    for number, line in enumerate(simulation_lines(path), 1):
        if line.startswith("unknown"):
            match = re.fullmatch(r"unknown (\w+) (\d+) (.+) ([01xz]+)", line)
            if not match:
                raise InputError(f"{path} line {number}: unparsed: {line}")
            unknown.append(match.groups())
        elif line.startswith("checked"):
            match = re.fullmatch(r"checked (\d+) samples, (\d+) unknown", line)
            if not match:
                raise InputError(f"{path} line {number}: unparsed: {line}")
            counts = int(match.group(1)), int(match.group(2))
    if counts is None:
        raise InputError("the simulation gave no count of its samples")
    if counts[1] != len(unknown):
        raise InputError(f"the log counts {counts[1]} unknown samples and lists {len(unknown)}")
    return counts[0], unknown


def main():
    options = arguments("Known control outputs after each reset, from a four-state simulation log.",
                        ("--log", "simulation log, ending with the simulator's exit status"),
                        ("--key", "name of the result, such as reset_outputs_rtl"))
    report = Report(options.pending, options.out)
    try:
        samples, unknown = read_log(options.log)
        if not samples:
            raise InputError("no output was sampled")
    except InputError as error:
        report.cannot_run(options.key, str(error))
        return report.finish()

    detail = f"{samples} samples after the releases"
    if unknown:
        ports = sorted({port for port, time, phase, value in unknown})
        port, time, phase, value = unknown[0]
        detail += f", unknown on {' '.join(ports)}, first {port} at {time} ps ({phase})"
    report.item(options.key, not unknown, f"{len(unknown)} unknown", "0 unknown", detail)
    return report.finish()


if __name__ == "__main__":
    run(main)
