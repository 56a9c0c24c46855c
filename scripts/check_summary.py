#!/usr/bin/env python3
import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Gather the result lines of the layout and simulation checks.")
    parser.add_argument("--out", required=True)
    parser.add_argument("results", nargs="+", help="result files, one for each check")
    arguments = parser.parse_args()

    lines = []
    for path in arguments.results:
        name = os.path.splitext(os.path.basename(path))[0]
        found = []
        if os.path.exists(path):
            with open(path) as handle:
                found = [line.rstrip("\n") for line in handle if line.strip()]
        # A check that wrote nothing crashed or never started.
        lines += found or [f"FAIL {name} gave no result"]

    passed = sum(line.startswith(("PASS ", "OPEN ")) for line in lines)
    failed = len(lines) - passed
    lines.append(f"{passed} passed, {failed} failed")
    with open(arguments.out, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
