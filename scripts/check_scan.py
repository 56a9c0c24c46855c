#!/usr/bin/env python3
import re

from check_report import InputError, Report, arguments, read_lines, run, simulation_lines

CHAINS = 8
DATA_BITS = 64     # bits compared at scan_out after the first one arrives


def read_chains(path):
    flops = {}
    lockups = {}
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) not in (4, 5) or not words[0].isdigit() or not words[1].isdigit() or words[4:] not in ([], ["lockup"]):
            raise InputError(f"{path} line {number}: unparsed: {line}")
        chain = int(words[0])
        if chain >= CHAINS:
            raise InputError(f"{path} line {number}: chain {chain}, but the block has {CHAINS} scan outputs")
        target = lockups if words[4:] else flops
        target[chain] = target.get(chain, 0) + 1
    if sorted(flops) != list(range(CHAINS)):
        raise InputError(f"{path} lists chains {sorted(flops)}, not 0 to {CHAINS - 1}")
    return flops, lockups


def read_shifts(path):
    shifts = []
    for number, line in enumerate(simulation_lines(path), 1):
        if line.startswith("shift"):
            match = re.fullmatch(rf"shift (\d+) ([01]{{{CHAINS}}}) ([01xz]{{{CHAINS}}})", line)
            if not match or int(match.group(1)) != len(shifts):
                raise InputError(f"{path} line {number}: unparsed: {line}")
            # Bit 0 stands last in the printed vectors.
            shifts.append((match.group(2)[::-1], match.group(3)[::-1]))
    return shifts


def main():
    options = arguments("Chain lengths and data at scan_out from a shift simulation of the final netlist.",
                        ("--chains", "chain order written by the scan stitch"),
                        ("--log", "simulation log, ending with the simulator's exit status"))
    report = Report(options.pending, options.out)
    try:
        flops, lockups = read_chains(options.chains)
        shifts = read_shifts(options.log)
        needed = max(flops.values()) + DATA_BITS
        if len(shifts) < needed:
            raise InputError(f"{len(shifts)} shifts, {needed} needed")
    except InputError as error:
        report.cannot_run("scan_chains", str(error))
        return report.finish()

    # Every link runs from QN to SI, so a bit leaves a chain of n flops inverted n times.
    for chain in range(CHAINS):
        expected = flops[chain]
        inverted = expected % 2
        limit = f"{expected} flops, {'inverted' if inverted else 'true'} data"
        arrived = next((cycle for cycle, (bits_in, bits_out) in enumerate(shifts) if bits_out[chain] in "01"), None)
        if arrived is None:
            report.item(f"scan_chain_{chain}", False, "no known bit", limit, f"scan_out stayed unknown for {len(shifts)} shifts")
            continue
        length = arrived + 1
        compared = mismatches = 0
        first = None
        for cycle in range(arrived, len(shifts)):
            sent = shifts[cycle - length + 1][0][chain]
            seen = shifts[cycle][1][chain]
            compared += 1
            if seen != str(int(sent) ^ inverted):
                mismatches += 1
                first = cycle if first is None else first
        detail = f"{compared - mismatches} of {compared} bits match, lockup latches: {lockups.get(chain, 0)}"
        if first is not None:
            detail += f", first mismatch at shift {first}"
        report.item(f"scan_chain_{chain}", length == expected and not mismatches, f"{length} flops", limit, detail)
    return report.finish()


if __name__ == "__main__":
    run(main)
