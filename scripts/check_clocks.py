#!/usr/bin/env python3
from check_report import InputError, Report, arguments, read_lines, run

# TARGETS
INSERTION_PS = {"core_clk": 380.0, "cfg_clk": 380.0}
SKEW_PS = 60.0
BALANCED = ("core_clk", "cfg_clk")     # the 2:1 transfers see the skew between these two trees
CLOCKS = ("core_clk", "cfg_clk", "cap_clk")
HOLD_SCENES = {"func_tt": "tt_hold_func", "shift_tt": "tt_hold_shift"}
WEST_GATE_BUFFERS = 1                  # buffers from a west gate's output to its registers
BANDS = ("lo", "hi")


def read_figures(path):
    arrivals = {clock: {} for clock in CLOCKS}
    holds = {}
    west = {}
    unclocked = []
    ended = False
    lines = read_lines(path)
    if not lines or lines[0] != "units 1ps":
        raise InputError(f"{path} does not begin with 'units 1ps'")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        try:
            if ended:
                raise ValueError
            if words[0] == "arrival" and len(words) == 5 and words[1] in arrivals and words[2] in ("register", "macro"):
                if words[3] in arrivals[words[1]]:
                    raise InputError(f"{path} line {number}: {words[3]} twice")
                arrivals[words[1]][words[3]] = (words[2], float(words[4]))
            elif words[0] == "hold" and len(words) == 4 and words[1] in HOLD_SCENES:
                holds[words[1]] = (float(words[2]), words[3])
            elif words[0] == "west_gate" and len(words) == 4 and words[1] in BANDS:
                west[words[1]] = (int(words[2]), float(words[3]))
            elif words[0] == "unclocked" and len(words) == 3:
                unclocked.append(words[2])
            elif words == ["end"]:
                ended = True
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise InputError(f"{path} line {number}: unparsed: {line}")
    if not ended:
        raise InputError(f"{path} has no end line, so the timing run stopped early")
    return arrivals, holds, west, unclocked


def main():
    options = arguments("Insertion delay, skew and TT hold from the clock figures of a routed layout.",
                        ("--figures", "the timing run's figures"))
    report = Report(options.pending, options.out)
    try:
        arrivals, holds, west, unclocked = read_figures(options.figures)
    except InputError as error:
        report.cannot_run("clock_figures", str(error))
        return report.finish()

    # TREES AT SS
    for clock in CLOCKS:
        sinks = arrivals[clock]
        if not sinks:
            report.cannot_run(f"clock_skew_{clock}", f"no arrival on {clock}")
            continue
        latest = max(sinks, key=lambda pin: sinks[pin][1])
        earliest = min(sinks, key=lambda pin: sinks[pin][1])
        macros = sum(kind == "macro" for kind, time in sinks.values())
        counted = f"{len(sinks)} clock pins, {macros} of them on macros"
        if clock in INSERTION_PS:
            insertion = sinks[latest][1]
            report.item(f"clock_insertion_{clock}", insertion <= INSERTION_PS[clock], f"{insertion:.1f} ps",
                        f"at most {INSERTION_PS[clock]:g} ps", f"latest {latest}")
        skew = sinks[latest][1] - sinks[earliest][1]
        report.item(f"clock_skew_{clock}", skew <= SKEW_PS, f"{skew:.1f} ps", f"at most {SKEW_PS:g} ps",
                    f"{sinks[earliest][1]:.1f} to {sinks[latest][1]:.1f} ps over {counted}")

    # CFG_CLK AGAINST CORE_CLK
    if all(arrivals[clock] for clock in BALANCED):
        times = {clock: [time for kind, time in arrivals[clock].values()] for clock in BALANCED}
        union = [time for clock in BALANCED for time in times[clock]]
        skew = max(union) - min(union)
        means = [sum(times[clock]) / len(times[clock]) for clock in BALANCED]
        report.item("clock_skew_cfg_core", skew <= SKEW_PS, f"{skew:.1f} ps", f"at most {SKEW_PS:g} ps",
                    f"over both trees, mean arrival {means[1]:.1f} ps on cfg_clk against {means[0]:.1f} ps on core_clk")

    if unclocked:
        report.cannot_run("clock_sinks", f"{len(unclocked)} clock pins without a functional clock, first {unclocked[0]}")

    # WEST GATES
    for band in BANDS:
        if band not in west:
            report.cannot_run(f"west_gate_{band}", f"no figure for the west {band} gate")
            continue
        buffers, slack = west[band]
        report.item(f"west_gate_{band}", buffers <= WEST_GATE_BUFFERS and slack >= 0.0,
                    f"{buffers} buffer{'s' if buffers != 1 else ''}, enable slack {slack:.1f} ps",
                    f"at most {WEST_GATE_BUFFERS} buffer and slack at least 0 ps at SS")

    # HOLD AT TT
    for scene, key in HOLD_SCENES.items():
        if scene not in holds:
            report.cannot_run(key, f"no hold figure for scene {scene}")
            continue
        slack, endpoint = holds[scene]
        report.item(key, slack >= 0.0, f"{slack:.1f} ps", "at least 0 ps", f"worst at {endpoint}")
    return report.finish()


if __name__ == "__main__":
    run(main)
