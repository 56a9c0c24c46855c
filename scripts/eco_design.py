#!/usr/bin/env python3
import argparse
import json
import sys

# The patch covers the RTL, the testbench and the documents, so only paths
# under these folders move to the patched copy.
PATCHED = ("rtl/", "tb/", "doc/")


def moved(path, source):
    if not isinstance(path, str):
        raise ValueError(f"{path!r} is not a path")
    return f"{source}/{path}" if path.startswith(PATCHED) else path


def main():
    parser = argparse.ArgumentParser(description="design description of the patched copy")
    parser.add_argument("--design", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    source = options.source.rstrip("/")
    try:
        with open(options.design) as handle:
            design = json.load(handle)
        design["files"] = [moved(path, source) for path in design["files"]]
        design["inc"] = [moved(path, source) for path in design["inc"]]
        bench = design["bench"]
        bench["files"] = [moved(path, source) for path in bench["files"]]
        bench["inc"] = [moved(path, source) for path in bench["inc"]]
        design["spec"] = moved(design["spec"], source)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL eco_design: {options.design}: {error}")
        return 1
    unmoved = [path for path in design["files"] + bench["files"] if not path.startswith(source + "/")]
    if unmoved:
        print(f"FAIL eco_design: {unmoved[0]} lies outside the patched folders")
        return 1
    with open(options.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"PASS eco_design: {len(design['files'])} RTL and {len(bench['files'])} bench files from {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
