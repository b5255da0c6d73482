#!/usr/bin/env python3
"""Point a patched copy's design.json at the copy's own sources."""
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

    with open(name, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
