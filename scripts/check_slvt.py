#!/usr/bin/env python3
"""Share of SLVT cells among the placed logic cells of a DEF."""
import argparse
import re
import sys

LIMIT_PERCENT = 35.0
THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
MACROS = ("fakeram", "fakeregfile")

# Taps and fillers hold no transistors, and a decap leaks through its gate oxide whatever its
# threshold. Their count follows the free area rather than the logic, so they are left out.
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def components(path):
    text = open(path).read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;\s*\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise ValueError("no COMPONENTS section")
    statements = [s.strip() for s in match.group(2).split(";") if s.strip()]
    masters = []
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise ValueError("unparsed component: %s" % statement[:80])
        masters.append(words[2])
    if len(masters) != int(match.group(1)):
        raise ValueError("COMPONENTS says %s, %d found" % (match.group(1), len(masters)))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="DEF")
    args = parser.parse_args()

    try:
        masters = components(args.def_file)
    except (OSError, ValueError) as error:
        print("FAULT cannot count the cells of %s: %s" % (args.def_file, error))
        print("VERDICT slvt_share FAIL unread %.0f" % LIMIT_PERCENT)
        sys.exit(1)

    logic = {name: 0 for name in THRESHOLDS.values()}
    physical = {name: 0 for name in THRESHOLDS.values()}
    macros = 0
    unknown = []
    for master in masters:
        if master.startswith(MACROS):
            macros += 1
            continue
        match = re.match(r"^(\w+)_ASAP7_75t_(SL|L|R|SRAM)$", master)
        if not match:
            unknown.append(master)
            continue
        threshold = THRESHOLDS[match.group(2)]
        if match.group(1).startswith(PHYSICAL):
            physical[threshold] += 1
        else:
            logic[threshold] += 1
    cells = sum(logic.values())
    if unknown or cells == 0:
        print("FAULT %d cells of no known threshold voltage, first %s" % (len(unknown), unknown[:1]))
        print("VERDICT slvt_share FAIL unread %.0f" % LIMIT_PERCENT)
        sys.exit(1)

    share = 100.0 * logic["SLVT"] / cells
    share_all = 100.0 * (logic["SLVT"] + physical["SLVT"]) / (cells + sum(physical.values()))
    for threshold, count in logic.items():
        print("MEASURE logic_cells_%s %d" % (threshold, count))
    for threshold, count in physical.items():
        print("MEASURE left_out_taps_fillers_decaps_%s %d" % (threshold, count))
    print("MEASURE left_out_macros %d" % macros)
    print("MEASURE slvt_percent_of_logic_cells %.2f" % share)
    print("MEASURE slvt_percent_of_all_standard_cells %.2f" % share_all)
    print("VERDICT slvt_share %s %.2f %.0f" % ("PASS" if share <= LIMIT_PERCENT else "FAIL", share, LIMIT_PERCENT))
    sys.exit(0 if share <= LIMIT_PERCENT else 1)


if __name__ == "__main__":
    main()
