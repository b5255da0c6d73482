#!/usr/bin/env python3
"""Spare cell clusters of a placed DEF: reach from every row site, and the cells of each cluster."""
import argparse
import glob
import os
import re
import sys

import numpy

SPARE_NAME = re.compile(r"^spare_c(\d+)_(?:(tie)|([a-z0-9]+)_(\d+))$")
THRESHOLD_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")


def read_settings(paths):
    """The spare settings: reach, tie master and each kind's master and count, a later file overriding."""
    reach = tie = cells = None
    for path in paths:
        text = open(path).read()
        reach = re.search(r"^set spare_reach\s+(\S+)", text, re.M) or reach
        tie = re.search(r"^set spare_tie\s+(\S+)", text, re.M) or tie
        cells = re.search(r"^set spare_cells\s*\{(.*?)\}", text, re.M | re.S) or cells
    if not (reach and tie and cells):
        raise SystemExit("spare_check: no spare_reach, spare_tie or spare_cells in %s" % " ".join(paths))
    words = cells.group(1).split()
    kinds = {words[i]: (words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)}
    return float(reach.group(1)), tie.group(1), kinds


def read_lef_sizes(paths):
    """Size of each cell and site, by name."""
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]):
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Rows as (site, x, y, sites, step) and components as name: (master, x, y), in microns."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site = match.group(1)
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[1:])
        if count_y != 1:
            raise SystemExit("spare_check: a row of %d by %d sites is not read" % (count_x, count_y))
        rows.append((site, x / units, y / units, count_x, step_x / units))
    components = re.search(r"^COMPONENTS \d+ ;\s*\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not rows or not components:
        raise SystemExit("spare_check: %s has no rows or no components" % path)
    placed = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components.group(1), re.M | re.S):
        name, master, rest = match.groups()
        where = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        placed[name] = (master, int(where.group(1)) / units, int(where.group(2)) / units) if where else (master, None, None)
    return rows, placed


def read_plan(path):
    """Cluster numbers of the stage's cluster list."""
    numbers = set()
    for line in open(path):
        words = line.split()
        if words and re.fullmatch(r"\d+", words[0]):
            numbers.add(int(words[0]))
    if not numbers:
        raise SystemExit("spare_check: %s lists no cluster" % path)
    return numbers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's cell LEF files")
    parser.add_argument("--settings", required=True, action="append",
                        help="the level's settings, with the spare settings; give each file that they source, in order")
    parser.add_argument("--clusters", required=True, help="the spare stage's cluster list")
    args = parser.parse_args()

    reach, tie_master, kinds = read_settings(args.settings)
    sizes = read_lef_sizes([path for vt in ("L", "R", "SL")
                            for path in glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_%s_1x_*.lef" % vt))])
    rows, placed = read_def(args.def_path)
    planned = read_plan(args.clusters)
    faults = []

    # Cells of each cluster by kind
    clusters = {}
    for name, (master, x, y) in placed.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        number = int(match.group(1))
        kind = "tie" if match.group(2) else match.group(3)
        base = THRESHOLD_SUFFIX.match(master)
        expected = tie_master if kind == "tie" else kinds.get(kind, (None, 0))[0]
        if expected is None:
            faults.append("%s: no spare kind %s" % (name, kind))
            continue
        if not base or base.group(1) != expected:
            faults.append("%s: master %s is not %s" % (name, master, expected))
        if x is None or master not in sizes:
            faults.append("%s: not placed or master %s unknown" % (name, master))
            continue
        width, height = sizes[master]
        clusters.setdefault(number, {}).setdefault(kind, []).append((x, y, x + width, y + height))

    expected_counts = dict((kind, count) for kind, (_, count) in kinds.items())
    expected_counts["tie"] = 1
    for number in sorted(planned - set(clusters)):
        faults.append("cluster %02d of the stage's list is missing" % number)
    for number in sorted(set(clusters) - planned):
        faults.append("cluster %02d is not in the stage's list" % number)
    totals = dict((kind, 0) for kind in expected_counts)
    for number, cells in sorted(clusters.items()):
        for kind, count in expected_counts.items():
            found = len(cells.get(kind, []))
            totals[kind] += found
            if found != count:
                faults.append("cluster %02d: %d %s, %d expected" % (number, found, kind, count))
    for kind, count in totals.items():
        print("MEASURE kind %s count %d expected %d" % (kind, count, expected_counts[kind] * len(planned)))

    # Reach: every site's middle to the nearest cluster's middle
    if not clusters:
        print("FAULT no spare cluster in %s" % args.def_path)
        print("VERDICT spare_cells FAIL none %.1f" % reach)
        sys.exit(1)
    middles = []
    for number, cells in sorted(clusters.items()):
        boxes = numpy.array([box for boxes in cells.values() for box in boxes])
        middles.append(((boxes[:, 0].min() + boxes[:, 2].max()) / 2, (boxes[:, 1].min() + boxes[:, 3].max()) / 2))
    middles = numpy.array(middles)
    numbers = sorted(clusters)
    worst, worst_site, worst_cluster, sites = -1.0, None, None, 0
    for site, x, y, count, step in rows:
        if site not in sizes:
            raise SystemExit("spare_check: no LEF gives site %s" % site)
        site_x = x + (numpy.arange(count) + 0.5) * step
        site_y = y + sizes[site][1] / 2
        distance = numpy.hypot(site_x[:, None] - middles[None, :, 0], site_y - middles[None, :, 1])
        nearest = distance.min(axis=1)
        index = int(nearest.argmax())
        sites += count
        if nearest[index] > worst:
            worst = float(nearest[index])
            worst_site = (float(site_x[index]), site_y)
            worst_cluster = numbers[int(distance[index].argmin())]
    print("MEASURE clusters %d sites %d farthest_site %.3f %.3f nearest_cluster %02d distance_um %.2f"
          % (len(clusters), sites, worst_site[0], worst_site[1], worst_cluster, worst))
    if worst > reach:
        faults.append("site (%.3f, %.3f) is %.2f um from the nearest cluster, over %.1f"
                      % (worst_site[0], worst_site[1], worst, reach))

    for fault in faults:
        print("FAULT %s" % fault)
    print("VERDICT spare_cells %s %.2f %.1f" % ("FAIL" if faults else "PASS", worst, reach))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
