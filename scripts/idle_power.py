#!/usr/bin/env python3
"""Idle power of a final database: one verdict line from the idle bench's run and the power run on its window."""
import argparse
import os
import re
import sys
import tomllib

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")
NUMBER = r"([0-9.]+e[-+][0-9]+)"
GROUP_ROW = re.compile(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+([0-9.]+)%\s*$")
SHARE_ROW = re.compile(r"^\s*[0-9.]+%(\s+[0-9.]+%){2}\s*$")
HEADER_ROWS = (re.compile(r"^Group\s+Internal\s+Switching\s+Leakage\s+Total\s*$"),
               re.compile(r"^\s+Power\s+Power\s+Power\s+Power \(Watts\)\s*$"),
               re.compile(r"^-+\s*$"))
ANNOTATION_ROW = re.compile(r"^(\S+)\s+(\d+)\s*$")
SIM_VERDICT = re.compile(r"^VERDICT idle_power (PASS|FAIL) (\S+) (\S+)\s*$", re.M)
TOTAL_TOLERANCE = 0.005


class CheckError(Exception):
    pass


def read(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"no {what} ({path})")
    with open(path, errors="replace") as handle:
        return handle.read()


def status(path, what):
    text = read(path, f"exit status of the {what}").strip()
    if not re.fullmatch(r"-?\d+", text):
        raise CheckError(f"unreadable exit status of the {what}: {text!r}")
    return int(text)


def simulation(folder):
    log = read(os.path.join(folder, "simulation.log"), "simulation log")
    code = status(os.path.join(folder, "simulation.status"), "simulation")
    verdicts = SIM_VERDICT.findall(log)
    faults = [line for line in log.splitlines() if line.startswith("FAULT")]
    if code != 0 or not verdicts or verdicts[-1][0] != "PASS":
        reason = faults[0] if faults else (f"verdict {' '.join(verdicts[-1])}" if verdicts else "no verdict")
        raise CheckError(f"the idle simulation failed (exit {code}): {reason}")
    state = re.search(r"^MEASURE state (no_run|run_armed)\s*$", log, re.M)
    if not state:
        raise CheckError("the simulation log gives no state")
    figures = {"state": "no run" if state.group(1) == "no_run" else "first tone armed"}
    for name in ("window_start_ns", "window_end_ns", "window_clk_dp_edges"):
        match = re.search(rf"^MEASURE {name} ([0-9.]+)\s*$", log, re.M)
        if not match:
            raise CheckError(f"the simulation log gives no {name}")
        figures[name] = float(match.group(1))
    return figures


def unknown_nets(folder, most_share):
    """Nets of the dump that are X or Z as the window opens"""
    names = {}
    unknown = 0
    path = os.path.join(folder, "idle.vcd")
    if not os.path.isfile(path):
        raise CheckError(f"no dump ({path})")
    with open(path, errors="replace") as dump:
        for line in dump:
            if line.startswith("$var"):
                parts = line.split()
                names[parts[3]] = parts[4]
            elif line.startswith("$dumpvars"):
                break
        for line in dump:
            if line.startswith("$end"):
                break
            value = line.split()[0] if line[0] in "bBrR" else line[0]
            unknown += any(bit in "xXzZ" for bit in value.lstrip("bBrR"))
    if not names:
        raise CheckError("the dump declares no signal")
    share = 100.0 * unknown / len(names)
    if share > most_share:
        raise CheckError(f"{unknown} of {len(names)} nets of the dump ({share:.1f}%) are unknown as the window opens, "
                         f"more than {most_share:g}%")
    return unknown, len(names), share


def annotation(folder, least_share):
    rows = {}
    for line in read(os.path.join(folder, "annotation.txt"), "activity annotation report").splitlines():
        if not line.strip():
            continue
        match = ANNOTATION_ROW.match(line)
        if not match:
            raise CheckError(f"unparsed line of the annotation report: {line!r}")
        rows[match.group(1)] = int(match.group(2))
    pins = sum(rows.values())
    if "vcd" not in rows or pins == 0:
        raise CheckError(f"no pin annotated from the dump: {rows}")
    share = 100.0 * rows["vcd"] / pins
    if share < least_share:
        raise CheckError(f"the dump annotates {rows['vcd']} of {pins} pins ({share:.1f}%), "
                         f"fewer than {least_share:g}%")
    return rows["vcd"], pins, share


def power(folder):
    groups = {}
    text = read(os.path.join(folder, "power.txt"), "power report")
    for line in text.splitlines():
        if not line.strip() or any(row.match(line) for row in HEADER_ROWS) or SHARE_ROW.match(line):
            continue
        match = GROUP_ROW.match(line)
        if not match or match.group(1) not in GROUPS + ("Total",):
            raise CheckError(f"unparsed line of the power report: {line!r}")
        if match.group(1) in groups:
            raise CheckError(f"group {match.group(1)} twice in the power report")
        groups[match.group(1)] = [1000.0 * float(value) for value in match.groups()[1:5]]
    missing = [name for name in GROUPS + ("Total",) if name not in groups]
    if missing:
        raise CheckError(f"the power report has no {', '.join(missing)} row")
    summed = sum(groups[name][3] for name in GROUPS)
    total = groups["Total"][3]
    if total <= 0 or abs(summed - total) > TOTAL_TOLERANCE * total:
        raise CheckError(f"the groups add up to {summed:.4f} mW, the report's total is {total:.4f} mW")
    return groups


def macro_budgets(folder, limits_name):
    with open(limits_name, "rb") as handle:
        budgets = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    counts = {}
    for line in read(os.path.join(folder, "macros.txt"), "macro count").splitlines():
        parts = line.split()
        if len(parts) != 2 or not parts[1].isdigit():
            raise CheckError(f"unparsed line of the macro count: {line!r}")
        counts[parts[0]] = int(parts[1])
    unbudgeted = [master for master in counts if master not in budgets]
    if not counts or unbudgeted:
        raise CheckError(f"no budget in {limits_name} for the macros {unbudgeted or 'of an empty count'}")
    return counts, {master: counts[master] * budgets[master] for master in counts}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True, help="the run's folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--limits", required=True, help="the level's limits, for the macro budgets")
    parser.add_argument("--least-annotated", type=float, default=99.0, help="percent of the pins")
    parser.add_argument("--most-unknown", type=float, default=10.0, help="percent of the dump's nets")
    parser.add_argument("--inputs", default="")
    parser.add_argument("--command", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    try:
        missing = os.path.join(args.dir, "missing.txt")
        if os.path.exists(missing):
            raise CheckError("missing input: " + ", ".join(read(missing, "list").split()))
        window = simulation(args.dir)
        unknown, nets, unknown_share = unknown_nets(args.dir, args.most_unknown)
        # The run stops on pins without activity after it has written the annotation, so the share
        # is judged first and a short dump is named as such.
        power_status = status(os.path.join(args.dir, "power.status"), "power run")
        if power_status != 0 and not os.path.isfile(os.path.join(args.dir, "annotation.txt")):
            raise CheckError(f"the power run failed (exit {power_status}), see {os.path.join(args.dir, 'power.log')}")
        annotated, pins, share = annotation(args.dir, args.least_annotated)
        if power_status != 0:
            raise CheckError(f"the power run failed (exit {power_status}), see {os.path.join(args.dir, 'power.log')}")
        groups = power(args.dir)
        counts, budgets = macro_budgets(args.dir, args.limits)
    except CheckError as error:
        lines.append(f"IDLE_POWER FAIL {args.level}: {error}")
    else:
        total = groups["Total"][3]
        budget = sum(budgets.values())
        lines.append(
            f"IDLE_POWER PASS {args.level} {total:.2f} mW, {total + budget:.2f} mW with {budget:.1f} mW of macro budgets; "
            + ", ".join(f"{name.lower()} {groups[name][3]:.2f}" for name in GROUPS[:4])
            + f" mW at TT; {window['state']}, window {window['window_start_ns']:.1f} to {window['window_end_ns']:.1f} ns "
            f"({window['window_clk_dp_edges']:.0f} clk_dp edges); {share:.1f}% of {pins} pins annotated, "
            f"{unknown_share:.1f}% of {nets} nets unknown; "
            "estimate, no target")
        lines.append("group internal_mw switching_mw leakage_mw total_mw")
        for name in GROUPS + ("Total",):
            lines.append(f"{name.lower()} " + " ".join(f"{value:.4f}" for value in groups[name]))
        for master in sorted(counts):
            lines.append(f"budget {master} {counts[master]} x {budgets[master] / counts[master]:.1f} mW")
        lines.append(f"annotated {annotated} of {pins} pins from the dump")
        lines.append(f"unknown {unknown} of {nets} nets of the dump as the window opens")
    if args.inputs:
        lines.append(f"input {args.inputs}")
    if args.command:
        lines.append(f"command {args.command}")
    lines.append(f"run {os.path.abspath(args.dir)}")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if lines[0].startswith("IDLE_POWER PASS") else 1)


if __name__ == "__main__":
    main()
