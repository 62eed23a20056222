#!/usr/bin/env python3
"""Design description of an ECO, with its sources taken from the patched copy."""

import argparse
import glob
import json
import os
import sys

MOVED_FOLDERS = ("rtl", "tb", "model")


def moved(path, source):
    return f"{source}/{path}" if path.split("/")[0] in MOVED_FOLDERS else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json of the release")
    parser.add_argument("--root", required=True, help="project folder, against which the paths are given")
    parser.add_argument("--source", required=True, help="patched copy, relative to the project folder")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    source = arguments.source.rstrip("/")

    design["files"] = [moved(path, source) for path in design["files"]]
    design["inc"] = [moved(path, source) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path, source) for path in bench["files"]]
    bench["inc"] = [moved(path, source) for path in bench["inc"]]
    if design.get("model"):
        design["model"] = moved(design["model"], source)

    # A path that matches nothing in the copy is an error, not an empty list
    paths = design["files"] + design["inc"] + bench["files"] + bench["inc"] + [design.get("model") or ""]
    missing = [path for path in paths
               if path.startswith(source) and not glob.glob(os.path.join(arguments.root, path))]
    if missing:
        sys.exit(f"design_json: not in {source}: {' '.join(missing)}")

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
