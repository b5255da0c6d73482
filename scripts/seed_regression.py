#!/usr/bin/env python3
"""Run the top-level bench over many seeds of each run in a level's design.json, and tabulate the failures."""
import argparse
import concurrent.futures
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import textwrap
import time

RUNNER = "regression: "
VERDICTS = ("BENCH PASS", "BENCH FAIL")
BENCH_ERROR = re.compile(r"^ERROR\s+\d+\s+(.*)$")

# Failure classes by the first error line
# G1 and G2 are the bench faults of the Holsworthy-IQC design review, section 1,228.8 MHz grade.
# A tone that starts on clk_a while rate B is applied counts as G1, because the tone monitor gives
# a shared clk_a/clk_b edge to clk_a. A bench count of lost strobes above STROBES_MISSED is G2.
# The modeswitch run's switch that held the strobes while release 1.0's rule keeps an armed tone
# for its strobe (specification, section Rate changes) is the third bench fault.
SHARED_EDGE = "shared-edge attribution (G1)"
PAUSE_STROBE = "strobe lost in the switch pause (G2)"
ARMED_HOLD = "strobes held with a tone armed (release 1.0 rule)"
PATTERNS = [
    (ARMED_HOLD, re.compile(r"rate \d not applied at an idle point")),
    (SHARED_EDGE, re.compile(r"changed on the other clock during a tone")),
    (SHARED_EDGE, re.compile(r"tone_valid rose off every clk_a and clk_b edge")),
    (SHARED_EDGE, re.compile(r"strobe to first tone sample \d+ cycles")),
    (SHARED_EDGE, re.compile(r"tone started on the clock of rate 0, the applied rate is 1")),
]
STROBES = re.compile(r"STROBES_MISSED (\d+), the bench saw (\d+) strobes start no tone")


def bench_files(design_name):
    with open(design_name) as handle:
        design = json.load(handle)
    bench = design["bench"]
    includes = ["+incdir+" + path for path in design.get("inc", []) + bench.get("inc", [])]
    return includes + design["files"] + bench["files"]


def period_text(value):
    return ("%.6f" % float(value)).rstrip("0").rstrip(".")


def seed_range(text):
    first, _, last = text.partition("-")
    first = int(first)
    last = int(last or first)
    if first < 1 or last < first:
        raise SystemExit(f"seed_regression: bad seed range {text!r}")
    return list(range(first, last + 1))


class Set:
    """One copy (RTL and bench) and its runs at one or more clk_a periods"""

    def __init__(self, name, folder, seeds, periods, out):
        self.name = name
        self.folder = folder
        self.source = os.path.join(folder, "src")
        self.binary = os.path.abspath(os.path.join(folder, "obj", "iqc_tb"))
        self.seeds = seed_range(seeds)
        self.log_root = os.path.join(out, name, "logs")
        self.periods = []
        self.runs = {}
        design_name = os.path.join(self.source, "design.json")
        self.copied = os.path.exists(design_name)
        if not self.copied:
            return
        with open(design_name) as handle:
            design = json.load(handle)
        for period in periods.split(","):
            if period == "design":
                period = design["clocks"][0]["period_ns"]
            self.periods.append(period_text(period))
        for entry in design["bench"]["plusargs"]:
            words = entry.split()
            tests = [word[len("+test="):] for word in words if word.startswith("+test=")]
            if len(tests) != 1 or not any(word.startswith("+seed=") for word in words):
                raise SystemExit(f"seed_regression: set {name}: run {entry!r} has no single +test= and +seed=")
            if tests[0] in self.runs:
                raise SystemExit(f"seed_regression: set {name}: run {tests[0]} listed twice")
            self.runs[tests[0]] = [word for word in words if not word.startswith("+seed=")]

    def log(self, period, run, seed):
        return os.path.join(self.log_root, period, f"{run}.seed{seed}.log")

    def jobs(self):
        for period in self.periods:
            for run in self.runs:
                for seed in self.seeds:
                    yield self, period, run, seed


def case_link(item):
    """Let the bench's case folder resolve inside the copy, since runs start in the copy's root."""
    bench = os.path.join(item.source, "tb", "iqc_tb.sv")
    match = re.search(r'localparam\s+string\s+CASES\s*=\s*"([^"]+)"', open(bench).read())
    if not match:
        raise SystemExit(f"seed_regression: set {item.name}: no CASES path in {bench}")
    cases = match.group(1)
    if os.path.normpath(cases) == os.path.join("tests", "cases"):
        return
    link = os.path.join(item.source, cases)
    if os.path.islink(link):
        os.remove(link)
    os.makedirs(os.path.dirname(link), exist_ok=True)
    os.symlink(os.path.relpath(os.path.join(item.source, "tests", "cases"), os.path.dirname(link)), link)


def simulate(job, timeout):
    item, period, run, seed = job
    log_name = item.log(period, run, seed)
    os.makedirs(os.path.dirname(log_name), exist_ok=True)
    command = [item.binary] + item.runs[run] + [f"+seed={seed}", f"+period_ns={period}"]
    start = time.time()
    with open(log_name, "w") as log:
        if not os.access(item.binary, os.X_OK):
            log.write(f"{RUNNER}no bench binary {item.binary}\n")
            return 0.0
        try:
            status = subprocess.run(command, cwd=item.source, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
            note = f"exit status {status} after {time.time() - start:.1f} s"
        except subprocess.TimeoutExpired:
            note = f"time-out after {timeout} s, run killed"
        log.write(f"\n{RUNNER}{note}\n")
    return time.time() - start


def normalized(message):
    return re.sub(r"\b[0-9a-fA-F]*[0-9][0-9a-fA-F]*\b", "#", message)


def classify(log_name, tool_errors):
    """(passed, class, first error line) of one run's log"""
    passed, name, line = verdict(log_name, tool_errors)
    return passed, name, re.sub(r"\s+", " ", line)


def verdict(log_name, tool_errors):
    if not os.path.exists(log_name):
        return False, "no log", ""
    lines = [line.rstrip("\n") for line in open(log_name, errors="replace")]
    runner = [line[len(RUNNER):] for line in lines if line.startswith(RUNNER)]
    verdicts = [line.strip() for line in lines if line.strip() in VERDICTS]
    errors = [line.strip() for line in lines if BENCH_ERROR.match(line) or tool_errors.search(line)]
    last = next((line.strip() for line in reversed(lines) if line.strip() and not line.startswith(RUNNER)),
                "(nothing else in the log)")
    outcome = runner[-1] if runner else ""

    if verdicts == ["BENCH PASS"] and not errors and re.match(r"exit status 0 after", outcome):
        return True, "", ""
    if outcome.startswith("no bench binary"):
        return False, "bench not built", outcome
    if outcome.startswith("time-out"):
        return False, "time-out", errors[0] if errors else f"{outcome}, last line: {last}"
    if errors:
        first = errors[0]
        if tool_errors.search(first):
            return False, "simulator error", first
        message = BENCH_ERROR.match(first).group(1)
        for name, pattern in PATTERNS:
            if pattern.search(message):
                return False, name, first
        strobes = STROBES.search(message)
        if strobes and int(strobes.group(2)) > int(strobes.group(1)):
            return False, PAUSE_STROBE, first
        return False, "unclassified: " + normalized(message), first
    if not verdicts:
        return False, "no verdict", f"{outcome or 'no exit status'}, last line: {last}"
    if "BENCH FAIL" in verdicts:
        return False, "BENCH FAIL with no error line", last
    if len(verdicts) > 1:
        return False, "more than one verdict", " / ".join(verdicts)
    return False, "BENCH PASS with a nonzero exit", outcome or "no exit status"


def run_seconds(log_name):
    if not os.path.exists(log_name):
        return 0.0
    for line in open(log_name, errors="replace"):
        match = re.match(re.escape(RUNNER) + r"exit status -?\d+ after ([0-9.]+) s", line)
        if match:
            return float(match.group(1))
    return 0.0


def tabulate(sets, tool_errors):
    rows = []
    for item in sets:
        if not item.copied:
            rows.append({"set": item.name, "period": "", "run": "every run", "seeds": 0, "passes": 0, "failures": 1,
                         "classes": [("no copy", {"seeds": [""], "line": f"{item.source}/design.json was not made"})]})
        for period in item.periods:
            for run in item.runs:
                classes = {}
                passes = 0
                longest = (0.0, 0)
                for seed in item.seeds:
                    longest = max(longest, (run_seconds(item.log(period, run, seed)), seed))
                    passed, name, line = classify(item.log(period, run, seed), tool_errors)
                    if passed:
                        passes += 1
                        continue
                    entry = classes.setdefault(name, {"seeds": [], "line": line})
                    entry["seeds"].append(seed)
                rows.append({"set": item.name, "period": period, "run": run, "seeds": len(item.seeds),
                             "passes": passes, "failures": len(item.seeds) - passes, "longest": longest,
                             "classes": sorted(classes.items(), key=lambda pair: (-len(pair[1]["seeds"]), pair[0]))})
    return rows


def duration(seconds):
    minutes, seconds = divmod(int(round(seconds)), 60)
    return f"{minutes} min {seconds} s" if minutes else f"{seconds} s"


def summary_lines(args, sets, rows, wall, runs_wall):
    total = sum(row["seeds"] for row in rows)
    passed = sum(row["passes"] for row in rows)
    lines = [f"Bench {args.bench}, {passed} of {total} runs passed, {args.jobs} jobs at a time, "
             f"time-out {args.timeout} s a run."]
    if args.runs:
        lines.append(f"Runs kept: {args.runs}.")
    if wall is not None:
        lines.append(f"Wall time {duration(wall)}, of which the runs took {duration(runs_wall)}.")
    timed = [row for row in rows if row.get("longest", (0, 0))[0] > 0]
    if timed:
        row = max(timed, key=lambda row: row["longest"])
        lines.append(f"The longest run was {row['run']} seed {row['longest'][1]} of set {row['set']} at "
                     f"{row['period']} ns, {row['longest'][0]:.0f} s.")
    for item in sets:
        if not item.copied:
            lines.append(f"Set {item.name} was not copied, so none of its runs ran.")
        missing = [name for name in args.runs.split() if item.copied and name not in item.runs]
        if missing:
            lines.append(f"Set {item.name} has no run {', '.join(missing)}.")
    return lines


def write_tables(args, sets, rows, wall, runs_wall):
    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    header = [f"Generated by scripts/seed_regression.py from: {args.command}"] + \
        summary_lines(args, sets, rows, wall, runs_wall)
    columns = ["set", "period (ns)", "run", "seeds", "passes", "failures", "class", "class failures",
               "example seed", "first error line", "failing seeds", "longest run (s)"]

    with open(args.table + ".csv", "w", newline="") as handle:
        for line in header:
            handle.write(f"# {line}\n")
        writer = csv.writer(handle)
        writer.writerow(columns)
        for row in rows:
            base = [row["set"], row["period"], row["run"], row["seeds"], row["passes"], row["failures"]]
            longest = "%.1f" % row["longest"][0] if row.get("longest") else ""
            if not row["classes"]:
                writer.writerow(base + ["", "", "", "", "", longest])
            for name, entry in row["classes"]:
                writer.writerow(base + [name, len(entry["seeds"]), entry["seeds"][0], entry["line"],
                                        " ".join(str(seed) for seed in entry["seeds"]), longest])

    def cell(text):
        text = str(text).replace("`", "'").replace("*", "\\*")
        return text

    with open(args.table + ".rst", "w") as handle:
        handle.write(f".. {header[0]}\n\n")
        handle.write(textwrap.fill(" ".join(header[1:]), width=100) + "\n\n")
        handle.write(".. list-table::\n   :header-rows: 1\n   :widths: 8 7 14 6 6 7 16 6 6 24\n\n")
        for index, name in enumerate(columns[:-2]):
            handle.write(f"   {'*' if index == 0 else ' '} - {name}\n")
        for row in rows:
            base = [row["set"], row["period"], row["run"], row["seeds"], row["passes"], row["failures"]]
            for index, (name, entry) in enumerate(row["classes"] or [("", {"seeds": [], "line": ""})]):
                values = (base if index == 0 else [""] * len(base)) + \
                    [name, len(entry["seeds"]) or "", entry["seeds"][0] if entry["seeds"] else "", entry["line"]]
                for position, value in enumerate(values):
                    handle.write(f"   {'*' if position == 0 else ' '} - {cell(value)}".rstrip() + "\n")


def load_sets(args):
    sets = [Set(name, folder, seeds, periods, args.out) for name, folder, seeds, periods in args.set]
    wanted = args.runs.split()
    copied = [item for item in sets if item.copied]
    unknown = [name for name in wanted if copied and not any(name in item.runs for item in copied)]
    if wanted:
        for item in sets:
            item.runs = {name: words for name, words in item.runs.items() if name in wanted}
    return sets, unknown


def run_all(sets, args):
    for item in sets:
        if os.path.isdir(item.log_root):
            shutil.rmtree(item.log_root)
        if os.path.isdir(item.source):
            case_link(item)
    jobs = [job for item in sets for job in item.jobs()]
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(lambda job: simulate(job, args.timeout), jobs))
    return time.time() - start


def report(rows):
    failed = 0
    for row in rows:
        failed += row["failures"]
        print(f"{row['set']:8} {row['period']:7} {row['run']:18} {row['passes']:3} of {row['seeds']:3} passed")
        for name, entry in row["classes"]:
            print(f"    {len(entry['seeds'])} x {name} (seed {entry['seeds'][0]}): {entry['line']}")
    return failed


def main_run(args):
    tool_errors = re.compile(args.tool_errors)
    sets, unknown = load_sets(args)
    runs_wall = None if args.tabulate_only else run_all(sets, args)
    rows = tabulate(sets, tool_errors)
    for name in unknown:
        rows.append({"set": "every set", "period": "", "run": name, "seeds": 0, "passes": 0, "failures": 1,
                     "classes": [("no such run", {"seeds": [""], "line": "the run filter names a run of no set"})]})
    wall = time.time() - args.started if args.started else runs_wall
    write_tables(args, sets, rows, wall, runs_wall)
    failed = report(rows)
    total = sum(row["seeds"] for row in rows)
    passed = sum(row["passes"] for row in rows)
    print(f"SEED REGRESSION {'FAIL' if failed else 'PASS'} bench {args.bench}: {passed} of {total} runs passed"
          f"{'' if all(item.copied for item in sets) else ', a set was not copied'}; tables in {args.table}.csv and .rst")
    return 1 if failed else 0


def main_selftest(args):
    """Two good runs, then one log cut before its verdict and the other removed, then the table again."""
    tool_errors = re.compile(args.tool_errors)
    sets, _ = load_sets(args)
    jobs = [job for item in sets for job in item.jobs()]
    if len(jobs) != 2:
        raise SystemExit("seed_regression: the self-test needs exactly two runs")
    run_all(sets, args)
    good = [classify(job[0].log(*job[1:]), tool_errors)[0] for job in jobs]
    if not all(good):
        print("SELFTEST seed_regression FAIL (the undamaged runs did not pass, so the damage can't be judged)")
        return 1

    cut_log = jobs[0][0].log(*jobs[0][1:])
    lines = open(cut_log).readlines()
    verdict = next(index for index, line in enumerate(lines) if line.strip() in VERDICTS)
    with open(cut_log, "w") as handle:
        handle.writelines(lines[:max(verdict - 1, 1)])
    os.remove(jobs[1][0].log(*jobs[1][1:]))

    args.tabulate_only = True
    args.command += " (self-test: one log cut before its verdict, one removed)"
    status = main_run(args)
    rows = tabulate(sets, tool_errors)
    found = {name: entry["seeds"] for row in rows for name, entry in row["classes"]}
    checks = [
        ("a log cut before its verdict counts as a failure", found.get("no verdict") == [jobs[0][3]]),
        ("a removed log counts as a failure", found.get("no log") == [jobs[1][3]]),
        ("the target fails", status != 0),
        ("the table is written", os.path.exists(args.table + ".csv") and os.path.exists(args.table + ".rst")),
    ]
    for text, held in checks:
        print(f"  {'seen' if held else 'NOT seen'}: {text}")
    passed = all(held for _, held in checks)
    print(f"SELFTEST seed_regression {'PASS' if passed else 'FAIL'} (a truncated and a missing log)")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["files", "run", "selftest"])
    parser.add_argument("design", nargs="?", help="files: the design.json whose sources are listed")
    parser.add_argument("--set", nargs=4, action="append", default=[], metavar=("NAME", "FOLDER", "SEEDS", "PERIODS"),
                        help="a copy with src/ and obj/, seeds as FIRST-LAST, clk_a periods in ns ('design' for the first clock of its design.json)")
    parser.add_argument("--out", help="folder of the logs")
    parser.add_argument("--table", help="tables' path without the suffix")
    parser.add_argument("--bench", default="worktree")
    parser.add_argument("--runs", default="", help="names of the runs to keep, all when empty")
    parser.add_argument("--jobs", type=int, default=10)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--started", type=float, default=0, help="start of the make target, in seconds since the epoch")
    parser.add_argument("--tool-errors", help="regular expression of the simulator's own error lines")
    parser.add_argument("--command", default="", help="the command line, for the tables' first line")
    parser.add_argument("--tabulate-only", action="store_true", help="tabulate the logs there, run nothing")
    args = parser.parse_args()

    if args.mode == "files":
        print(" ".join(bench_files(args.design)))
        return 0
    if not args.set or not args.out or not args.table or args.tool_errors is None:
        parser.error("run and selftest need --set, --out, --table and --tool-errors")
    if args.jobs < 1:
        parser.error("--jobs must be at least 1")
    return main_run(args) if args.mode == "run" else main_selftest(args)


if __name__ == "__main__":
    sys.exit(main())
