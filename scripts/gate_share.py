#!/usr/bin/env python3
"""Share of the workload's clock cycles in which each clock gate is open, from the counters of tb/own/gate_share.sv."""
import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib

GATE = re.compile(r"^GATE_SHARE (\S+) cycles (\d+) open (\d+) gated_edges (\d+)\s*$")
CLOCK = re.compile(r"^GATE_SHARE_CLOCK (\S+) cycles (\d+)\s*$")
COUNTER_SUFFIX = ".u_gate_share"
GATE_CELL = re.compile(r"^ICG")
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")
PASS_THROUGH_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN"}


class CheckError(Exception):
    pass


def power_settings(config_name):
    """The [power] table of a sign-off configuration and the files it includes"""
    settings = {}
    pending = [config_name]
    while pending:
        name = pending.pop(0)
        if not os.path.exists(name):
            raise CheckError(f"no configuration {name}")
        with open(name, "rb") as handle:
            config = tomllib.load(handle)
        include = config.get("include", [])
        pending += [include] if isinstance(include, str) else include
        settings.update(config.get("power", {}))
    return settings


def workload_run(design_name, settings):
    """Plusargs of the run that gives the activity for power, chosen as the power check chooses it"""
    with open(design_name) as handle:
        runs = json.load(handle)["bench"]["plusargs"]
    wanted = settings.get("workload")
    if wanted:
        words = [word.lstrip("+") if "=" in word else f"test={word}" for word in wanted.split()]
        chosen = [run for run in runs if set(words) <= {part.lstrip("+") for part in run.split()}]
        if not chosen:
            raise CheckError(f"the power workload {wanted!r} is none of the bench's runs")
        return chosen[0].split()
    named = [run for run in runs if re.search(r"\+test=\S*workload", run)]
    return (named or runs)[0].split()


def window(settings):
    """Plusargs and a description of the counting window"""
    bounds = {key: settings.get(key) for key in ("from_ns", "to_ns")}
    if all(value is None for value in bounds.values()):
        return [], "whole run (the power check sets no window, so it too takes the whole run)"
    words = []
    for key, value in bounds.items():
        if value is None:
            continue
        if not isinstance(value, (int, float)):
            raise CheckError(f"the power window's {key} is the figure {value!r}, which the counters can't follow")
        words.append(f"+gate_share_{key}={value}")
    start = bounds["from_ns"] if bounds["from_ns"] is not None else 0
    end = f"{bounds['to_ns']} ns" if bounds["to_ns"] is not None else "the end"
    return words, f"power window, {start} ns to {end}"


def simulate(binary, run, window_words, log_name, timeout):
    if not os.access(binary, os.X_OK):
        raise CheckError(f"no bench binary {binary}")
    command = [binary] + run + window_words
    with open(log_name, "w") as log:
        log.write("command: " + " ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"the run took longer than {timeout} s, see {log_name}")
    if status != 0:
        raise CheckError(f"the run exited with status {status}, see {log_name}")


def read_log(log_name, tool_errors):
    if not os.path.exists(log_name):
        raise CheckError(f"no log {log_name}")
    lines = [line.rstrip("\n") for line in open(log_name, errors="replace")]
    errors = [line for line in lines if tool_errors.search(line) or line.startswith("ERROR ")]
    if errors:
        raise CheckError(f"the run reported an error: {errors[0]}")
    verdicts = [line.strip() for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    if verdicts != ["BENCH PASS"]:
        raise CheckError(f"the bench printed {' / '.join(verdicts) or 'no verdict'}, not one BENCH PASS")

    gates = {}
    clocks = {}
    for line in lines:
        if line.startswith("GATE_SHARE_CLOCK"):
            match = CLOCK.match(line)
            if not match:
                raise CheckError(f"unparsed clock line: {line}")
            clocks[match.group(1)] = int(match.group(2))
        elif line.startswith("GATE_SHARE"):
            match = GATE.match(line)
            if not match:
                raise CheckError(f"unparsed gate line: {line}")
            path, cycles, opened, edges = match.group(1), *map(int, match.group(2, 3, 4))
            if not path.endswith(COUNTER_SUFFIX):
                raise CheckError(f"gate line from an unexpected instance: {line}")
            name = path[:-len(COUNTER_SUFFIX)].split(".", 2)[-1]
            if name in gates:
                raise CheckError(f"gate {name} printed twice")
            if cycles == 0 or opened > cycles:
                raise CheckError(f"gate {name}: {opened} open of {cycles} cycles can't be a share")
            gates[name] = {"cycles": cycles, "open": opened, "edges": edges}
    if not gates:
        raise CheckError("no gate line in the log: the counters were not bound to any clock gate")
    for name in ("clk_dp", "hclk"):
        if not clocks.get(name):
            raise CheckError(f"no edge count of {name} in the log")
    span = next((match.group(1) for match in map(re.compile(r"^FIGURE cycles (\d+)").match, lines) if match), None)
    return gates, clocks, span


def netlist_loads(netlist_name):
    """Register bits and macros on each clock gate's output, through buffers and inverters"""
    text = open(netlist_name).read()
    drivers = {}
    loads = {}
    gates = {}
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        cell, instance = match.group(1), match.group(2).lstrip("\\")
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
        for pin, net in pins.items():
            loads.setdefault(net, []).append((cell, instance, pin))
        if GATE_CELL.match(cell):
            gates[instance.rsplit(".", 1)[0]] = pins.get("GCLK")
        if PASS_THROUGH_CELL.match(cell):
            drivers[instance] = pins.get("Y")
    if not gates:
        raise CheckError(f"no clock-gate cell in {netlist_name}")

    result = {}
    for gate, output in gates.items():
        registers, macros, other = 0, [], 0
        nets, seen = [output], set()
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for cell, instance, pin in loads.get(net, []):
                if pin in OUTPUT_PINS:
                    continue
                if PASS_THROUGH_CELL.match(cell):
                    nets.append(drivers[instance])
                elif REGISTER_CELL.match(cell) and pin == "CLK":
                    registers += 1
                elif cell.startswith("fake"):
                    if instance not in macros:
                        macros.append(instance)
                else:
                    other += 1
        result[gate] = {"registers": registers, "macros": macros, "other": other}
    total = sum(1 for line in re.finditer(r"^\s*(DFF|SDF|DHL|DLL)\w*\s", text, re.M))
    return result, total


def share_rows(gates, clocks, netlist):
    rows = []
    for name, counts in gates.items():
        clock = next((clock for clock, cycles in clocks.items() if cycles == counts["cycles"]), "another clock")
        loads = netlist.get(name) if netlist is not None else None
        rows.append({"instance": name, "clock": clock, "cycles": counts["cycles"], "open": counts["open"],
                     "share": counts["open"] / counts["cycles"], "edges": counts["edges"],
                     "registers": "" if loads is None else loads["registers"],
                     "macros": "" if loads is None else len(loads["macros"]),
                     "other": "" if loads is None else loads["other"]})
    return sorted(rows, key=lambda row: (row["clock"] != "clk_dp", -row["share"], row["instance"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True, help="the bench built with the counters bound in")
    parser.add_argument("--design", required=True, help="the level's design.json, for its list of runs")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration, for its power run")
    parser.add_argument("--netlist", help="synthesized netlist, for the register bits behind each gate")
    parser.add_argument("--log", required=True)
    parser.add_argument("--out", required=True, help="CSV table to write")
    parser.add_argument("--tool-errors", required=True, help="regular expression of the simulator's own error lines")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--from-log", action="store_true", help="read the log there, run nothing")
    parser.add_argument("--command", default="", help="the command line, for the table's first line")
    args = parser.parse_args()

    try:
        settings = power_settings(args.config)
        run = workload_run(args.design, settings)
        window_words, window_text = window(settings)
        if not args.from_log:
            os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
            simulate(args.binary, run, window_words, args.log, args.timeout)
        gates, clocks, span = read_log(args.log, re.compile(args.tool_errors))
        netlist, total_registers = netlist_loads(args.netlist) if args.netlist else (None, 0)
    except CheckError as error:
        if os.path.exists(args.out):
            os.remove(args.out)
        print(f"GATE SHARE FAIL: {error}")
        return 1

    rows = share_rows(gates, clocks, netlist)
    notes = []
    if span:
        notes.append(f"The bench's own span of the run, from its start to its last result, is {span} clk_dp cycles "
                     "(FIGURE cycles), and is not used here.")
    if netlist is not None:
        missing = [row["instance"] for row in rows if row["registers"] == ""]
        extra = sorted(set(netlist) - set(gates))
        gated = sum(row["registers"] for row in rows if row["registers"] != "")
        notes.append(f"Register bits from {args.netlist}: {gated} of {total_registers} behind a gate.")
        if missing:
            notes.append(f"Gates with no cell in that netlist: {', '.join(missing)}.")
        if extra:
            notes.append(f"Gate cells in that netlist that the run did not count: {', '.join(extra)}.")
    else:
        notes.append("No netlist given, so no register counts.")
    mismatched = [row["instance"] for row in rows if row["edges"] != row["open"]]
    if mismatched:
        notes.append(f"Output edges differ from open cycles at: {', '.join(mismatched)}.")

    header = [f"Generated by scripts/gate_share.py from: {args.command or 'scripts/gate_share.py'}",
              f"Run {' '.join(run)} of {args.design}, log {args.log}.",
              f"Counted over the {window_text}: clk_dp {clocks['clk_dp']} cycles, hclk {clocks['hclk']} cycles.",
              "A cycle is a rising edge of the gate's input clock, open when enable or test_enable was high "
              "just before it. Register bits and macros are the loads of the gate's output in synthesis, "
              "through buffers."] + notes
    columns = ["instance", "clock", "cycles", "open cycles", "share", "gated_clk edges", "register bits", "macros",
               "other loads"]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w", newline="") as handle:
        for line in header:
            handle.write(f"# {line}\n")
        writer = csv.writer(handle)
        writer.writerow(columns)
        for row in rows:
            writer.writerow([row["instance"], row["clock"], row["cycles"], row["open"], "%.4f" % row["share"],
                             row["edges"], row["registers"], row["macros"], row["other"]])

    for line in header[1:]:
        print(line)
    print(f"{'instance':36} {'clock':6} {'cycles':>8} {'open':>8} {'share':>7} {'regs':>6} {'macros':>6}")
    for row in rows:
        print(f"{row['instance']:36} {row['clock']:6} {row['cycles']:8} {row['open']:8} {row['share']:7.2%} "
              f"{row['registers']!s:>6} {row['macros']!s:>6}")
    print(f"GATE SHARE PASS: {len(rows)} gates, table in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
