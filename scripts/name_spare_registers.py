#!/usr/bin/env python3
import argparse
import re
import sys

# The equivalence checks pair registers by name. A metal-only fix keeps the
# spare flip-flops' names in the layout, so a copy of one netlist takes the
# other's names for the registers that the list of used spares gives.


def read_map(path):
    pairs = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#") or words[2] != "SDF":
                continue
            if len(words) != 7:
                raise ValueError(f"{path}: the flip-flop line '{line.strip()}' names no register")
            pairs.append((words[1], words[6]))
    if not pairs:
        raise ValueError(f"{path} lists no spare flip-flop")
    return pairs


def main():
    parser = argparse.ArgumentParser(description="Gives the registers of a fix the names of the other netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", required=True, help="the list of used spares")
    parser.add_argument("--to", choices=["rtl", "spares"], required=True,
                        help="rtl: the layout's spares take the RTL names; spares: synthesis's registers take the spares' names")
    options = parser.parse_args()
    try:
        pairs = read_map(options.used)
        text = open(options.netlist).read()
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL name_spare_registers: {error}")
        return 1
    for spare, register in pairs:
        if options.to == "rtl":
            pattern = rf"(\n\s*\S+\s+){re.escape(spare)}(\s*\()"
            replacement = rf"\g<1>\\{register}$_DFF_P_ \g<2>"
        else:
            pattern = rf"(\n\s*\S+\s+)\\{re.escape(register)}\$\S*(\s*\()"
            replacement = rf"\g<1>{spare}\g<2>"
        text, count = re.subn(pattern, lambda match: match.expand(replacement), text)
        if count != 1:
            print(f"FAIL name_spare_registers: {count} instances of {spare if options.to == 'rtl' else register} in {options.netlist}")
            return 1
        print(f"name_spare_registers: {spare} and {register}")
    with open(options.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
