#!/usr/bin/env python3
"""Point a patched copy's design.json at the copy's own sources, and set a clock's period where the copy runs at another."""
import argparse
import json
import os


def moved(path, root):
    if os.path.exists(os.path.join(root, path)):
        return os.path.join(root, path)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="the copy, relative to the project's root")
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                        help="a clock's period and target in ns, for a copy at another clock")
    parser.add_argument("--sdc", action="append", default=[], help="the flow's SDC files, where the copy has its own")
    args = parser.parse_args()

    name = os.path.join(args.root, "design.json")
    with open(name) as handle:
        design = json.load(handle)

    # sources, bench and model are read from the copy; documents and constraints stay shared
    design["files"] = [moved(path, args.root) for path in design["files"]]
    design["inc"] = [moved(path, args.root) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, args.root) for path in bench[key]]
    design["model"] = moved(design["model"], args.root)

    for entry in args.period:
        port, _, value = entry.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not value:
            raise SystemExit(f"eco_design: no clock {port!r} to set, or no period in {entry!r}")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(value)
    if args.sdc:
        design["flow"]["sdc"] = args.sdc

    with open(name, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
