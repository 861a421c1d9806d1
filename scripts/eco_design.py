#!/usr/bin/env python3
"""Write a copy of a design description whose sources are the patched ones."""

import json
import sys

PATCHED = ("rtl/", "tb/", "tests/lane_rx/", "constraints/")


def moved(path, prefix):
    if path.startswith(PATCHED):
        return f"{prefix}/{path}"
    return path


def main():
    source, prefix, target, runs_file = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)

    # Bench runs that the patches add, a run name a line
    with open(runs_file) as handle:
        runs = [line.split()[0] for line in handle if line.split() and not line.startswith("#")]

    design["files"] = [moved(path, prefix) for path in design["files"]]
    design["inc"] = [moved(path, prefix) for path in design["inc"]]
    if design.get("model"):
        design["model"] = moved(design["model"], prefix)
    bench = design.get("bench")
    if bench:
        for key in ("files", "inc", "data"):
            if key in bench:
                bench[key] = [moved(path, prefix) for path in bench[key]]
        for run in runs:
            if f"+test={run}" in bench["plusargs"]:
                sys.exit(f"eco_design.py: run {run} is already in {source}")
            bench["plusargs"].append(f"+test={run}")
    flow = design.get("flow")
    if flow:
        flow["sdc"] = [moved(path, prefix) for path in flow["sdc"]]

    with open(target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
