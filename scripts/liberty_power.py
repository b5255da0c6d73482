#!/usr/bin/env python3
"""Add a level's workload power from its sign-off report to a Liberty view of the block."""
import argparse
import json
import re
import sys


def fail(message):
    sys.exit(f"liberty_power: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the level's sign-off report.json")
    parser.add_argument("--clock", required=True, help="the pin whose rising edge carries the energy of a clk_dp cycle")
    parser.add_argument("--leakage-only", action="store_true", help="leakage alone, for a mode with no workload")
    parser.add_argument("liberty", help="the view, rewritten in place")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            figures = json.load(handle)["figures"]
        power_mw = float(figures["power_mw"])
        leakage_mw = float(figures["leakage_power_mw"])
        workload_ns = float(figures["workload_ns"])
        energy_nj = float(figures["workload_energy_nj"])
        period_ns = float(figures["period_ns"])
    except (OSError, KeyError, TypeError, ValueError) as error:
        fail(f"no power figures in {args.report}: {error!r}")
    if power_mw <= 0 or workload_ns <= 0 or period_ns <= 0 or not 0 <= leakage_mw < power_mw:
        fail(f"figures out of range in {args.report}")

    with open(args.liberty) as handle:
        text = handle.read()
    if "cell_leakage_power" in text or "internal_power" in text:
        fail(f"{args.liberty} already carries power")

    # Units: leakage in the view's leakage_power_unit, energy in fF times V squared (fJ)
    unit = re.search(r"leakage_power_unit\s*:\s*1(pW|nW|uW|mW)\s*;", text)
    if not unit or not re.search(r"capacitive_load_unit\s*\(1,\s*fF\)", text) or not re.search(r'voltage_unit\s*:\s*"1V"', text):
        fail(f"{args.liberty} has units this script does not read")
    leakage = leakage_mw * {"pW": 1e9, "nW": 1e6, "uW": 1e3, "mW": 1.0}[unit.group(1)]

    # Energy of one clk_dp cycle of the workload, less leakage, macros' fixed budgets included
    cycles = workload_ns / period_ns
    energy_fj = (energy_nj - leakage_mw * workload_ns * 1e-3) / cycles * 1e6

    cell = re.search(r'\n([ \t]*)cell \("iqc_top"\) \{\n', text)
    if not cell:
        fail(f"{args.liberty} has no cell iqc_top")
    indent = cell.group(1) + "  "
    note = (f'{indent}/* Power at TT from the sign-off power check: workload {power_mw:.3f} mW, '
            f'leakage {leakage_mw:.3f} mW, {energy_fj:.0f} fJ a clk_dp cycle */\n')
    added = f"{note}{indent}cell_leakage_power : {leakage:.6g};\n"
    text = text[:cell.end()] + added + text[cell.end():]

    if not args.leakage_only:
        pin = re.search(r'\n([ \t]*)pin\("' + re.escape(args.clock) + r'"\) \{\n', text)
        if not pin:
            fail(f"{args.liberty} has no pin {args.clock}")
        inner = pin.group(1) + "  "
        block = (f"{inner}internal_power() {{\n"
                 f"{inner}  rise_power(scalar) {{ values(\"{energy_fj:.1f}\"); }}\n"
                 f"{inner}  fall_power(scalar) {{ values(\"0\"); }}\n"
                 f"{inner}}}\n")
        text = text[:pin.end()] + block + text[pin.end():]

    with open(args.liberty, "w") as handle:
        handle.write(text)
    print(f"liberty_power: {args.liberty}: leakage {leakage_mw:.3f} mW"
          + ("" if args.leakage_only else f", {energy_fj:.0f} fJ on each rise of {args.clock}"))


if __name__ == "__main__":
    main()
