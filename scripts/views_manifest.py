#!/usr/bin/env python3
"""Manifest of the hand-off views: checksums of each view and of the database it came from."""

import argparse
import hashlib
import json
import os
import subprocess
import sys

# Which final database files each kind of view is written or copied from
SOURCES = {
    ".lef": ["final.odb"],
    ".sdc": ["final.odb", "final.spef"],
    ".lib": ["final.odb", "final.spef"],
    ".v": ["final.odb"],
    ".spef": ["final.spef"],
    ".gds": ["final.def"],
}
DATABASE = ["final.odb", "final.def", "final.spef"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True, help="folder of the final database")
    parser.add_argument("--level", default="iqc", help="the level the database belongs to")
    parser.add_argument("--out", required=True)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    database = {}
    for name in DATABASE:
        path = os.path.join(args.final, name)
        database[name] = {"sha256": sha256(path), "bytes": os.path.getsize(path)}

    views = []
    for path in args.views:
        extension = os.path.splitext(path)[1]
        if extension not in SOURCES:
            sys.exit(f"views_manifest: no source known for {path}")
        views.append({
            "file": os.path.basename(path),
            "sha256": sha256(path),
            "bytes": os.path.getsize(path),
            "from": {name: database[name]["sha256"] for name in SOURCES[extension]},
        })

    # Tracked changes and untracked files both count against a clean tree.
    changes = git("status", "--porcelain").splitlines()
    manifest = {
        "design": "iqc_top",
        "written_by": "scripts/views_manifest.py",
        "commit": git("rev-parse", "HEAD").strip(),
        "tree_clean": not changes,
        "tree_changes": [line[3:] for line in changes],
        "level": args.level,
        "database_folder": os.path.normpath(args.final),
        "database": database,
        "views": views,
    }
    with open(args.out, "w") as out:
        json.dump(manifest, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
