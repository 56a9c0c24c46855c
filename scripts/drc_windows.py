#!/usr/bin/env python3
import argparse
import glob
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


def main():
    parser = argparse.ArgumentParser(description="Centres of the DRC windows that a sign-off run drew, from its window GDS files.")
    parser.add_argument("folder", help="the run's drc folder")
    arguments = parser.parse_args()
    paths = sorted(glob.glob(f"{arguments.folder}/window*.gds"), key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if not paths:
        print(f"no window GDS in {arguments.folder}", file=sys.stderr)
        return 1
    try:
        centres = sorted(((box.left + box.right) / 2, (box.bottom + box.top) / 2) for box in map(window_box, paths))
    except (ValueError, RuntimeError) as error:
        print(error, file=sys.stderr)
        return 1
    print(f"{len(centres)} windows, centres in um:")
    print(" ".join(f"({x:.0f},{y:.0f})" for x, y in centres))
    return 0


if __name__ == "__main__":
    sys.exit(main())
