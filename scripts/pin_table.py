#!/usr/bin/env python3
import argparse
import re
import sys

GROUPS = [
    ("play_in_*", "playback inputs"),
    ("play_out_*", "playback outputs"),
    ("cap_*", "capture port and cap_clk"),
    ("s_axil_*", "register port"),
    ("core_*", "core clock and reset"),
    ("cfg_*", "cfg clock and reset"),
    ("scan_*", "scan"),
]


def group_of(name):
    for pattern, label in GROUPS:
        if re.fullmatch(pattern.replace("*", ".*"), name.split("[")[0]):
            return label
    return None


def main():
    parser = argparse.ArgumentParser(description="Pin positions of a routed block by edge and group, as an RST table.")
    parser.add_argument("--def", dest="def_file", required=True)
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    pins = text[text.index("\nPINS"):text.index("END PINS")]

    table = {}
    for statement in pins.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or "+ USE SIGNAL" not in statement and "+ USE CLOCK" not in statement:
            continue
        name = words[1].replace("\\", "")
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layer = re.search(r"\+\s*LAYER\s+(\S+)", statement)
        if not place or not layer:
            print(f"pin {name} has no placement or layer", file=sys.stderr)
            return 1
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        label = group_of(name)
        if label is None:
            print(f"pin {name} is in no group", file=sys.stderr)
            return 1
        distances = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
        edge = min(distances, key=distances.get)
        along = y if edge in ("west", "east") else x
        entry = table.setdefault((label, edge), {"count": 0, "low": along, "high": along, "layers": set()})
        entry["count"] += 1
        entry["low"] = min(entry["low"], along)
        entry["high"] = max(entry["high"], along)
        entry["layers"].add(layer.group(1))

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in (["group", "edge", "pins", "from (um)", "to (um)", "layer"],) + tuple(
            [label, edge, str(entry["count"]), f"{entry['low']:.2f}", f"{entry['high']:.2f}", " ".join(sorted(entry["layers"]))]
            for (label, edge), entry in sorted(table.items(), key=lambda item: [g[1] for g in GROUPS].index(item[0][0]))):
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
