#!/usr/bin/env python3
"""Writes the design description of a patched copy of the sources.

Generator of build/eco/src/designs/failover_top.json: every file that the
description names and that the copy holds is named in the copy, so that
sign-off reads the patched RTL, bench and model. Files that the copy does not
hold (the specification, the bench's data) keep their names.
"""
import argparse
import json
import os
import sys


def moved(path, prefix):
    if path.startswith(prefix.rstrip("/") + "/"):
        return path
    candidate = os.path.join(prefix, path)
    return candidate if os.path.exists(candidate) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("--prefix", required=True, help="folder of the patched copy")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    design = json.load(open(args.design))
    design["files"] = [moved(f, args.prefix) for f in design["files"]]
    if design.get("bench"):
        design["bench"]["files"] = [moved(f, args.prefix) for f in design["bench"]["files"]]
    if design.get("model"):
        design["model"] = moved(design["model"], args.prefix)
    missing = [f for f in design["files"] if not os.path.exists(f)]
    if missing:
        sys.exit(f"eco_design: missing files: {missing}")
    with open(args.output, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
