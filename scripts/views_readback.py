#!/usr/bin/env python3
"""Read-back of the hand-off views against the final timing reports."""

import argparse
import json
import os
import sys

from clock_latency import read_latency

NOTES = """\
Timer: the netlist view and the corner's SPEF and SDC views, read into a session of that
corner's libraries. Final: the same corner's report of the final database with the mode's
own constraints. Latency is the rising edge at the register clock pins, derates included.
Each SDC view is written in a session of its own corner, so its port delays refer to the
register that the final report of that corner takes as the mean clock arrival.

Macro: the abstract and the mode's Liberty view of the corner, with the block placed in
an empty top whose ports carry every pin. M4 blocked is the share of the bounding box
that the abstract obstructs on M4, which leaves the notch and the lanes to the notch
pins open. Slack is at the block's pins with the top's clocks propagated and no delay
outside, so a negative hold slack is the time that a signal must arrive after the clock
edge at the pin. Clock tree is the Liberty view's own latency from the clock pin at zero
input slew (its min_clock_tree_path and max_clock_tree_path tables). The view is written
without the input driver that the final reports have, so this figure is listed and not
compared.
"""


def read_figures(path):
    figures = {}
    with open(path) as lines:
        for line in lines:
            key, _, value = line.strip().partition(" ")
            if key:
                figures[key] = value
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True, help="folder of the final timing reports")
    parser.add_argument("--readback", required=True, help="folder of the read-back sessions")
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="corners of the timer read-back")
    parser.add_argument("--macro-corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.manifest) as source:
        manifest = json.load(source)
    tree = "clean tree" if manifest["tree_clean"] else "tree with local changes"
    lines = [
        f"Read-back of the views of {manifest['commit'][:12]} ({tree})",
        f"final.odb sha256 {manifest['database']['final.odb']['sha256']}",
        f"Tolerance: {args.tolerance:.1f} ps on every compared figure",
        "",
        "Timer read-back against the final reports (ps)",
        f"{'mode':8}{'corner':8}{'figure':26}{'final':>10}{'read-back':>11}{'diff':>8}  verdict",
    ]
    failures = []

    def compare(mode, corner, figure, final, readback):
        if final is None or readback is None:
            verdict = "MISSING"
            failures.append(f"{mode} {corner} {figure}: missing")
            diff = ""
        else:
            difference = readback - final
            diff = f"{difference:+.1f}"
            verdict = "ok" if abs(difference) <= args.tolerance + 1e-9 else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{mode} {corner} {figure}: {diff} ps")
        show = lambda value: "-" if value is None else f"{value:.1f}"
        lines.append(f"{mode:8}{corner:8}{figure:26}{show(final):>10}{show(readback):>11}{diff:>8}  {verdict}")

    for mode in args.modes:
        for corner in args.corners:
            name = f"{mode}.{corner}"
            final = read_figures(os.path.join(args.final, f"{name}.summary.txt"))
            readback_path = os.path.join(args.readback, f"timing.{name}.summary.txt")
            readback = read_figures(readback_path) if os.path.exists(readback_path) else {}
            for key, figure in [("setup_wns_ps", "setup WNS"), ("hold_wns_ps", "hold WNS")]:
                compare(mode, corner, figure,
                        float(final[key]) if key in final else None,
                        float(readback[key]) if key in readback else None)

            final_latency = read_latency(os.path.join(args.final, f"{name}.latency.txt"))
            readback_latency_path = os.path.join(args.readback, f"timing.{name}.latency.txt")
            readback_latency = read_latency(readback_latency_path) if os.path.exists(readback_latency_path) else {}
            if not final_latency:
                failures.append(f"{mode} {corner}: no clock in the final latency report")
            for clock in final_latency:
                for index, bound in enumerate(["min", "max"]):
                    final_value = final_latency[clock].get("rise", (None, None))[index]
                    readback_value = readback_latency.get(clock, {}).get("rise", (None, None))[index]
                    compare(mode, corner, f"{clock} latency {bound}", final_value, readback_value)

    lines += [
        "",
        "Macro read-back: abstract and Liberty view in an empty top (ps)",
        f"{'mode':8}{'corner':8}{'pins LEF/lib':14}{'placed at (um)':18}{'M4 blocked':12}{'clock tree':28}"
        f"{'lb_valid':>14}{'tone_valid':>14}{'hsel':>14}{'hreadyout':>14}",
        f"{'':94}{'setup/hold':>14}{'setup/hold':>14}{'setup/hold':>14}{'setup/hold':>14}",
    ]
    for mode in args.modes:
        for corner in args.macro_corners:
            name = f"macro.{mode}.{corner}"
            path = os.path.join(args.readback, f"{name}.txt")
            if not os.path.exists(path):
                failures.append(f"{name}: no result")
                lines.append(f"{mode:8}{corner:8}MISSING")
                continue
            figures = read_figures(path)
            latency = read_latency(os.path.join(args.readback, f"{name}.latency.txt"))
            trees = " ".join(f"{clock} {low:.0f}-{high:.0f}" for clock, edges in latency.items()
                             if "rise" in edges for low, high in [edges["rise"]])
            if not trees:
                failures.append(f"{name}: no clock tree latency in the Liberty view")
            ports = []
            for port in ["lb_valid", "tone_valid", "hsel", "hreadyout"]:
                setup = figures.get(f"{port}_setup_slack_ps")
                hold = figures.get(f"{port}_hold_slack_ps")
                if setup is None or hold is None:
                    failures.append(f"{name}: no slack through {port}")
                ports.append(f"{setup}/{hold}")
            lines.append(f"{mode:8}{corner:8}{figures.get('lef_pins')}/{figures.get('liberty_pins'):10}"
                         f"{figures.get('placed_at_um', '-'):18}{figures.get('m4_blocked_pct', '-') + '%':12}{trees:28}" + "".join(f"{port:>14}" for port in ports))

    lines += ["", NOTES.rstrip(), ""]
    if failures:
        lines.append(f"Result: FAIL, {len(failures)} figure(s) missing or beyond {args.tolerance:.1f} ps")
        lines += [f"  {failure}" for failure in failures]
    else:
        lines.append(f"Result: PASS, every figure present and within {args.tolerance:.1f} ps")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as out:
        out.write(text)
    sys.stdout.write(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
