#!/usr/bin/env python3
"""Power by component and by unit from the instance table of a sign-off power run, as reStructuredText."""
import argparse
import csv
import json
import math
import os
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
COMPONENTS = ["clock tree", "sequential", "combinational", "macros"]

# Components, by cell and instance name
# Clock tree: the tree's buffers, the clock gates and the outputs of the clock muxes, which are
# the instances that carry a clock on an output in a functional mode, and the scan clock's port
# buffer, which carries none there.
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
CLOCK_GATE_CELL = re.compile(r"^ICG")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf|clkload|scan_clk_port)|^u_clocks\.u_\w*mux\.u_root$")
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")
FLIP_FLOP_CELL = re.compile(r"^(DFF|SDF)")

# Rows for the cells that the layout adds at the top level
TOP_LEVEL_ROWS = [
    ("clock-tree buffers", re.compile(r"^(clkbuf|clkload|scan_clk_port)")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|split|wire|max_cap|max_length|buffer)\d+$")),
    ("fill and tap cells", re.compile(r"^(FILLER|TAP|DECAP|PHY)")),
    ("synthesized logic with no unit name", re.compile(r"^_\d+_(_\d+)?$")),
]


class TableError(Exception):
    pass


def component(name, cell):
    if not STANDARD_CELL.search(cell):
        return "macros"
    if CLOCK_GATE_CELL.match(cell) or CLOCK_TREE_NAME.search(name):
        return "clock tree"
    if REGISTER_CELL.match(cell):
        return "sequential"
    return "combinational"


def unit(name):
    if "." in name:
        return name.split(".", 1)[0]
    for row, pattern in TOP_LEVEL_ROWS:
        if pattern.search(name):
            return row
    return "other top-level cells"


def read_table(table_name):
    if not os.path.isfile(table_name):
        raise TableError(f"no instance table {table_name}")
    with open(table_name, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise TableError(f"{table_name} is empty")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise TableError(f"{table_name} has no column {', '.join(missing)} (header: {' '.join(header)})")
        index = {column: header.index(column) for column in COLUMNS}
        rows = []
        for number, fields in enumerate(reader, start=2):
            if not fields:
                continue
            try:
                if len(fields) != len(header):
                    raise ValueError(f"{len(fields)} fields for {len(header)} columns")
                watts = {column: float(fields[index[column]]) for column in COLUMNS[2:]}
                if not all(math.isfinite(value) for value in watts.values()):
                    raise ValueError("a power that is not a finite number")
                if not fields[index["instance"]] or not fields[index["cell"]]:
                    raise ValueError("no instance or cell name")
            except ValueError as error:
                raise TableError(f"{table_name}, line {number}: unparsed row ({error}): {chr(9).join(fields)[:200]}")
            rows.append((fields[index["instance"]], fields[index["cell"]], watts))
    if not rows:
        raise TableError(f"{table_name} has no instance rows")
    return rows


def summarize(rows):
    components = {name: {"instances": 0, "mw": 0.0} for name in COMPONENTS}
    units = {}
    for name, cell, watts in rows:
        kind = component(name, cell)
        milliwatts = watts["total_w"] * 1e3
        components[kind]["instances"] += 1
        components[kind]["mw"] += milliwatts
        row = units.setdefault(unit(name), {"instances": 0, "flip-flops": 0, "mw": dict.fromkeys(COMPONENTS, 0.0)})
        row["instances"] += 1
        row["flip-flops"] += 1 if FLIP_FLOP_CELL.match(cell) else 0
        row["mw"][kind] += milliwatts
    return components, units


def rst_table(columns, rows):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(text) for text in [column] + [row[index] for row in cells]) for index, column in enumerate(columns)]
    rule = " ".join("=" * width for width in widths)

    def line(values):
        return " ".join(value.rjust(width) if index else value.ljust(width)
                        for index, (value, width) in enumerate(zip(values, widths))).rstrip()

    return "\n".join([rule, line(columns), rule] + [line(row) for row in cells] + [rule])


FIGURES = {"clock tree": "clock_power_mw", "sequential": "sequential_power_mw",
           "combinational": "combinational_power_mw", "macros": "macro_power_mw"}


def figures_lines(report_name, components, total_mw):
    """The run's own figures beside the sums, where its report has them"""
    if not os.path.isfile(report_name):
        return [f"The run left no {report_name}, so the sums are not compared with its figures."]
    figures = json.load(open(report_name)).get("figures", {})
    if "power_mw" not in figures:
        return [f"{report_name} has no power_mw figure to compare the sums with."]
    lines = [f"The run's power_mw is {float(figures['power_mw']):.2f} mW, against {total_mw:.2f} mW summed here."]
    for name, key in FIGURES.items():
        if key not in figures:
            continue
        difference = float(figures[key]) - components[name]["mw"]
        if abs(difference) >= 0.005:
            cause = ", where the check adds each macro's fixed budget (macro_mw), which the table leaves out"
            lines.append(f"Its {key} is {float(figures[key]):.2f} mW, {difference:+.2f} mW from the sum of the {name} "
                         f"here{cause if name == 'macros' else ''}.")
    if len(lines) == 1:
        lines.append("Its clock, sequential, combinational and macro figures equal the sums here.")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="a sign-off run's folder, build/signoff/NAME")
    parser.add_argument("--out", help="also write the tables to this file")
    args = parser.parse_args()

    table_name = os.path.join(args.folder, "power", "instances.tsv")
    try:
        rows = read_table(table_name)
    except TableError as error:
        print(f"POWER BY UNIT FAIL: {error}", file=sys.stderr)
        return 1
    components, units = summarize(rows)
    total = sum(entry["mw"] for entry in components.values())
    leakage = sum(watts["leakage_w"] for _, _, watts in rows) * 1e3

    def share(value):
        return f"{100 * value / total:.1f}" if total else "0.0"

    component_rows = [[name, components[name]["instances"], f"{components[name]['mw']:.2f}", share(components[name]["mw"])]
                      for name in COMPONENTS]
    component_rows.append(["total", len(rows), f"{total:.2f}", share(total)])

    rest = [name for name, _ in TOP_LEVEL_ROWS] + ["other top-level cells"]
    named = sorted((name for name in units if name not in rest), key=lambda name: -sum(units[name]["mw"].values()))
    unit_rows = []
    for name in named + [name for name in rest if name in units]:
        entry = units[name]
        unit_rows.append([name, entry["instances"], entry["flip-flops"]] +
                         [f"{entry['mw'][kind]:.2f}" for kind in COMPONENTS] + [f"{sum(entry['mw'].values()):.2f}"])

    text = "\n".join([
        f"Power of the workload run from {table_name}: {len(rows)} instances, {total:.2f} mW in all, "
        f"{leakage:.3f} mW of it leakage.",
        *figures_lines(os.path.join(args.folder, "report.json"), components, total),
        "",
        "Macros are the cells outside the standard-cell library. The clock tree is the tree's buffers, the scan "
        "clock's port buffer, the clock gates and the clock muxes' output cells. Flip-flops and latches are "
        "sequential, and every other standard cell is combinational. A unit is the first part of an instance's "
        "name, and the cells that the layout adds at the top level are grouped by their names.",
        "",
        rst_table(["Component", "Instances", "mW", "%"], component_rows),
        "",
        rst_table(["Unit", "Instances", "Flip-flops", "Clock tree mW", "Sequential mW", "Combinational mW",
                   "Macros mW", "Total mW"], unit_rows),
        "",
    ])
    print(text, end="")
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
