#!/usr/bin/env python3
import argparse
import glob
import math
import re
import sys

import klayout.db as db

STRAP_LAYERS = (60, 70)             # M6 and M7 in the platform's layer map


def window_box(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    # The M6 supply straps run west to east and the M7 straps south to north over the whole core, and the
    # window cuts each across, so their two extents overlap in the window itself.
    box = None
    for gds_layer in STRAP_LAYERS:
        index = layout.find_layer(gds_layer, 0)
        layer_box = tops[0].dbbox_per_layer(index) if index is not None else db.DBox()
        if layer_box.empty():
            raise ValueError(f"{path}: no shape on GDS layer {gds_layer}")
        box = layer_box if box is None else box & layer_box
    if box is None or box.empty():
        raise ValueError(f"{path}: no window found")
    return box


def die_size(path):
    units = None
    with open(path) as definition:
        for line in definition:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                if units is None:
                    raise ValueError(f"{path}: DIEAREA before UNITS")
                left, bottom, right, top = (int(value) / units for value in match.groups())
                return right - left, top - bottom
    raise ValueError(f"{path}: no DIEAREA")


def draw_centres(folder):
    paths = sorted(glob.glob(f"{folder}/window*.gds"), key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if not paths:
        raise ValueError(f"no window GDS in {folder}")
    return sorted(((box.left + box.right) / 2, (box.bottom + box.top) / 2) for box in map(window_box, paths))


def main():
    parser = argparse.ArgumentParser(description="Centres of the DRC windows that sign-off runs drew, from their window GDS files.")
    parser.add_argument("folders", nargs="+", help="each run's drc folder")
    parser.add_argument("--def", dest="definition", help="the layout's DEF, to count and map the windows of all draws together")
    parser.add_argument("--points", help="a file of named points (name, x and y in um), to list those outside every window")
    parser.add_argument("--pitch", type=float, default=10.0, help="window size in um")
    arguments = parser.parse_args()
    if arguments.points and not arguments.definition:
        parser.error("--points needs --def")
    try:
        draws = [draw_centres(folder) for folder in arguments.folders]
        size = die_size(arguments.definition) if arguments.definition else None
    except (ValueError, RuntimeError, OSError) as error:
        print(error, file=sys.stderr)
        return 1
    for folder, centres in zip(arguments.folders, draws):
        print(f"{folder}: {len(centres)} windows, centres in um:")
        print(" ".join(f"({x:.0f},{y:.0f})" for x, y in centres))

    # UNION ON THE WINDOW GRID
    # The windows split the die evenly, so they are a little under the nominal
    # size, and a centre read from the straps is a few um off: bin, not match.
    if size:
        columns = math.ceil(size[0] / arguments.pitch - 1e-6)
        rows = math.ceil(size[1] / arguments.pitch - 1e-6)
        width, height = size[0] / columns, size[1] / rows
        checked = {(min(int(x // width), columns - 1), min(int(y // height), rows - 1))
                   for centres in draws for x, y in centres}
        print(f"{len(draws)} draws: {len(checked)} of {columns * rows} windows of {width:.2f} x {height:.2f} um checked; map, north up, # checked:")
        for row in reversed(range(rows)):
            print(f"{row * height:6.1f} " + "".join("#" if (column, row) in checked else "." for column in range(columns)))

    # NAMED POINTS
    if arguments.points:
        outside = []
        count = 0
        with open(arguments.points) as points:
            for line in points:
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                try:
                    name, x, y = fields[0], float(fields[1]), float(fields[2])
                except (IndexError, ValueError):
                    print(f"{arguments.points}: unreadable line: {line.rstrip()}", file=sys.stderr)
                    return 1
                count += 1
                if (min(int(x // width), columns - 1), min(int(y // height), rows - 1)) not in checked:
                    outside.append(name)
        if count == 0:
            print(f"{arguments.points}: no points", file=sys.stderr)
            return 1
        print(f"{count - len(outside)} of {count} points inside a checked window; outside: {' '.join(outside) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
