#!/usr/bin/env python3
"""Run one check's command and turn what it prints into the check's result line and figures file."""
import argparse
import os
import re
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True)
    parser.add_argument("--result", required=True, help="figures file to write")
    parser.add_argument("--input", default="", help="what the check reads, for the figures file")
    parser.add_argument("--limit", default="", help="limit, for a command that prints no VERDICT line")
    parser.add_argument("--figure", default="", help="regular expression whose first group is the figure")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--expect-fail", metavar="DAMAGE", default="",
                        help="self-test: pass only if the check measured its figure and failed on this damage")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")

    os.makedirs(os.path.dirname(os.path.abspath(args.result)), exist_ok=True)
    log_path = os.path.splitext(args.result)[0] + ".log"
    status, figure, limit, notes = "FAIL", "", args.limit, []
    verdict_seen = False
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        exit_code = run.returncode
    except subprocess.TimeoutExpired:
        exit_code = None
        notes.append("timed out after %d s" % args.timeout)
    except OSError as error:
        exit_code = None
        notes.append("cannot run %s: %s" % (command[0], error))
    seconds = time.monotonic() - start
    text = open(log_path, errors="replace").read() if os.path.exists(log_path) else ""

    # A bench ends with "VERDICT name PASS|FAIL figure limit"; other commands pass by their exit code.
    verdicts = re.findall(r"^VERDICT \S+ (PASS|FAIL) (\S+) (\S+)\s*$", text, re.M)
    if verdicts:
        verdict_seen = True
        status, figure, limit = verdicts[-1]
    elif exit_code == 0:
        status = "PASS"
    if args.figure and not verdicts:
        match = re.search(args.figure, text, re.M)
        figure = match.group(1) if match else ""
    if exit_code not in (0, None) and status == "PASS":
        status = "FAIL"
        notes.append("exit code %d" % exit_code)
    if exit_code not in (0, None) and not verdict_seen:
        notes.append("exit code %d" % exit_code)
    if status == "PASS" and not figure:
        status = "FAIL"
        notes.append("no figure found")
    figure = figure or "none"

    details = [line for line in text.splitlines() if line.startswith(("MEASURE", "FAULT", "MISS"))]
    result_line = "CHECK %s %s %s %s in %.0f s" % (args.name, status, figure, limit or "none", seconds)
    lines = [result_line]
    if args.input:
        lines.append("input %s" % args.input)
    lines += ["note %s" % note for note in notes] + details + ["log %s" % os.path.abspath(log_path)]

    if args.expect_fail:
        caught = status == "FAIL" and exit_code is not None and re.match(r"^-?[0-9.]+$", figure) is not None
        selftest = "SELFTEST %s %s %s: %s" % (args.name, "PASS" if caught else "FAIL", args.expect_fail,
                                             "the check failed as it must" if caught else
                                             "the check did not fail on its figure")
        lines.insert(0, selftest)
        with open(args.result, "w") as out:
            out.write("\n".join(lines) + "\n")
        print("\n".join(lines[1:] + [selftest]))
        sys.exit(0 if caught else 1)

    with open(args.result, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:] + [result_line]))
    sys.exit(0 if status == "PASS" else 1)


if __name__ == "__main__":
    main()
