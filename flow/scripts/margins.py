#!/usr/bin/env python3
"""Timing of one stage from its corner sessions, against the flow's margins.

corner_timing.tcl times a stage at one corner in one mode a session and leaves
one line of figures for each. This script reads the six lines (func and shift
at SS, FF and TT), writes their table, followed by each session's report, and
prints 'met' or 'missed' against the margins given. A missing session, a line
that does not parse or a figure out of place stops it with an error, so that
no margin is taken as met from a session that did not run.
"""

import argparse
import pathlib
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF", "TT")
FIELDS = {
    "stage": str,
    "mode": str,
    "corner": str,
    "setup": float,
    "hold": float,
    "setup_tns": float,
    "hold_tns": float,
    "flop_clock_slew": float,
    "sram_clock_slew": float,
    "slew_violations": int,
    "capacitance_violations": int,
}


def read_session(path, stage, mode, corner):
    if not path.is_file():
        raise SystemExit(f"margins: no figures from the {mode} session at {corner}: {path}")
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    if len(lines) != 1:
        raise SystemExit(f"margins: {path} holds {len(lines)} lines, not one")
    figures = {}
    for word in lines[0].split():
        key, sep, value = word.partition("=")
        if not sep or key not in FIELDS or key in figures:
            raise SystemExit(f"margins: {path}: cannot read '{word}'")
        try:
            figures[key] = FIELDS[key](value)
        except ValueError:
            raise SystemExit(f"margins: {path}: '{word}' is not a {FIELDS[key].__name__}")
    missing = sorted(set(FIELDS) - set(figures))
    if missing:
        raise SystemExit(f"margins: {path} lacks {', '.join(missing)}")
    if (figures["stage"], figures["mode"], figures["corner"]) != (stage, mode, corner):
        raise SystemExit(f"margins: {path} is for {figures['stage']} {figures['mode']} {figures['corner']}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True, help="database and SPEF name, such as 6_final")
    parser.add_argument("--reports", required=True, type=pathlib.Path, help="folder of the session files")
    parser.add_argument("--setup", required=True, type=float, help="setup margin (ps)")
    parser.add_argument("--hold", required=True, type=float, help="hold margin (ps)")
    parser.add_argument("--clock-slew", required=True, type=float, help="flop clock pin slew at TT, at most (ps)")
    parser.add_argument("--title", default="", help="first line of the table")
    parser.add_argument("--append", type=pathlib.Path, help="add the table to this report")
    parser.add_argument("--out", type=pathlib.Path, help="write the table and the session reports here")
    args = parser.parse_args()

    sessions = []
    for mode in MODES:
        for corner in CORNERS:
            name = f"{args.stage}_timing_{mode}_{corner}"
            figures = read_session(args.reports / f"{name}.txt", args.stage, mode, corner)
            report = args.reports / f"{name}.rpt"
            if not report.is_file():
                raise SystemExit(f"margins: no report from the {mode} session at {corner}: {report}")
            sessions.append((figures, report))

    rows = [f[0] for f in sessions]
    worst_setup = min(rows, key=lambda f: f["setup"])
    worst_hold = min(rows, key=lambda f: f["hold"])
    typical = [f for f in rows if f["corner"] == "TT"]
    flop_slew = max(f["flop_clock_slew"] for f in typical)
    sram_slew = max(f["sram_clock_slew"] for f in typical)
    violations = sum(f["slew_violations"] + f["capacitance_violations"] for f in rows)
    met = (worst_setup["setup"] >= args.setup and worst_hold["hold"] >= args.hold
           and flop_slew <= args.clock_slew and violations == 0)

    table = []
    if args.title:
        table.append(args.title)
    table.append(f"{args.stage}: one corner and one mode a session, the SDC read after the parasitics (ps)")
    table.append("")
    table.append(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}"
                 f" {'flop clk':>9} {'SRAM clk':>9} {'slew/cap':>9}")
    for f in rows:
        table.append(f"{f['mode']:<6} {f['corner']:<6} {f['setup']:>10.1f} {f['setup_tns']:>10.1f} {f['hold']:>10.1f}"
                     f" {f['hold_tns']:>10.1f} {f['flop_clock_slew']:>9.1f} {f['sram_clock_slew']:>9.1f}"
                     f" {f['slew_violations'] + f['capacitance_violations']:>9d}")
    summary = (f"setup {worst_setup['setup']:.1f} ps ({worst_setup['mode']} {worst_setup['corner']}, margin {args.setup:g}),"
               f" hold {worst_hold['hold']:.1f} ps ({worst_hold['mode']} {worst_hold['corner']}, margin {args.hold:g}),"
               f" flop clock slew at TT {flop_slew:.1f} ps (at most {args.clock_slew:g}),"
               f" SRAM clock slew at TT {sram_slew:.1f} ps, {violations} slew or capacitance violations")
    table.append("")
    table.append(f"margins {'met' if met else 'missed'}: {summary}")
    table.append("")
    text = "\n".join(table) + "\n"

    if args.append:
        with args.append.open("a") as handle:
            handle.write(text)
    if args.out:
        with args.out.open("w") as handle:
            handle.write(text)
            for _, report in sessions:
                handle.write("\n" + report.read_text())
    print(f"{'met' if met else 'missed'} {args.stage}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
