#!/usr/bin/env python3
"""Runs the testbench's strobe-interval trials, its other hold-off tests and the workload over a range of frame periods, and tabulates them."""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

STROBES = re.compile(r"^STROBES case \S+: (\d+) sent, (\d+) missed at the ports, STROBES_MISSED (\d+)", re.M)
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)", re.M)
TOOL_ERROR = re.compile(r"^(\[[0-9]+\] )?%(Error|Fatal)", re.M)


def span(text):
    first, _, last = text.partition("-")
    return list(range(int(first), int(last or first) + 1))


def runs(args):
    for seed in span(args.seeds):
        if args.interval:
            yield f"interval.seed{seed}", ["+test=strobe_interval", f"+seed={seed}"]
        for test in args.test:
            yield f"{test}.seed{seed}", [f"+test={test}", f"+seed={seed}"]
        for period in span(args.periods) if args.periods else []:
            yield f"workload.period{period}.seed{seed}", ["+test=workload", f"+seed={seed}", f"+strobe_period={period}"]


def simulate(binary, out, name, plusargs, timeout):
    log_name = os.path.join(out, name + ".log")
    try:
        with open(log_name, "w") as log:
            status = subprocess.run([binary] + plusargs, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = None
    text = open(log_name, errors="replace").read()
    lines = text.rstrip().splitlines()
    # The simulator adds its own report after the verdict line
    passed = status == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in text and not TOOL_ERROR.search(text)
    missed = ",".join(f"{port}/{register}" for _, port, register in STROBES.findall(text)) or "-"
    figures = dict(FIGURE.findall(text))
    first_error = next((line for line in lines if line.startswith(("ERROR", "first bench error"))), "")
    if status is None:
        first_error = f"time-out after {timeout} s"
    # A passing run may print reports that its test expects
    if passed:
        first_error = ""
    return name, passed, missed, figures, first_error


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="the built testbench")
    parser.add_argument("--out", required=True, help="folder for the logs and the table")
    parser.add_argument("--seeds", default="1-5")
    parser.add_argument("--periods", default="", help="workload frame periods in cycles, as FIRST-LAST")
    parser.add_argument("--interval", action="store_true", help="also the run strobe_interval for each seed")
    parser.add_argument("--test", action="append", default=[], help="a further test of the bench for each seed")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    if not os.access(args.bench, os.X_OK):
        sys.exit(f"strobe_interval: no testbench {args.bench}")
    jobs = list(runs(args))
    if not jobs:
        sys.exit("strobe_interval: no runs asked for")
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda job: simulate(args.bench, args.out, job[0], job[1], args.timeout), jobs))

    # Table: run, verdict, strobes missed (bench/register), cycles, and the hold-off figures
    rows = ["run verdict missed cycles loopback_return_edges holdoff_arm_edges trials_after_tv first_error"]
    for name, passed, missed, figures, first_error in results:
        rows.append(" ".join([name, "PASS" if passed else "FAIL", missed, figures.get("cycles", "-"),
                              figures.get("loopback_return_edges", "-"), figures.get("holdoff_arm_edges", "-"),
                              figures.get("holdoff_trials_after_tv", "-"), first_error.replace(" ", "_") or "-"]))
    with open(os.path.join(args.out, "table.txt"), "w") as table:
        table.write("\n".join(rows) + "\n")
    for row in rows[1:]:
        print("MEASURE " + row)
    failed = sum(1 for result in results if not result[1])
    print(f"VERDICT strobe_interval {'PASS' if failed == 0 else 'FAIL'} {failed} 0")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
