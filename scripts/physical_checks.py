#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import statistics
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
WORKER = ROOT / "scripts" / "physical_checks.tcl"
SETTINGS = ("PLATFORM_DIR", "KIT_DIR", "SYNTH_VT", "SRAMS", "SDC_FUNC")
SLVT_LIMIT_PCT = 28.0
PLANNED_UTILIZATION_PCT = 53.0
# Port registers lie within 5% of the period or 30 ps of the clock's mean
# arrival, whichever is larger, at every corner (ASAP7 figure of sign-off's
# clocks check).
PORT_SKEW_SHARE = 0.05
PORT_SKEW_FLOOR_PS = 30.0

RECORDS = {
    "CELLS": re.compile(r"^CELLS (\d+) (\d+) (\d+) (\d+)$"),
    "AREA": re.compile(r"^AREA ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)$"),
    "TREE": re.compile(r"^TREE (\S+) (\d+) (\d+)$"),
    "PARASITICS": re.compile(r"^PARASITICS (.+)$"),
    "LATENCY": re.compile(r"^LATENCY (\S+) (\S+) ([01]) (-?[\d.]+) (-?[\d.]+)$"),
    "END": re.compile(r"^END$"),
}


class WorkerError(Exception):
    pass


def run_worker(database, corner, log_dir, timeout, threads):
    env = dict(os.environ, CHECK_DB=str(database), CHECK_CORNER=corner)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(WORKER)]
    try:
        done = subprocess.run(command, env=env, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise WorkerError("openroad is not installed")
    except subprocess.TimeoutExpired:
        raise WorkerError(f"openroad timed out after {timeout} s at the {corner} corner")
    log = log_dir / f"physical_checks_{corner}.log"
    log.write_text(done.stdout + done.stderr)
    records = {name: [] for name in RECORDS}
    for line in done.stdout.splitlines():
        word = line.split(" ", 1)[0]
        if word == "ERROR" or line.startswith("[ERROR") or line.startswith("Error"):
            raise WorkerError(f"{line} (see {log})")
        if word in RECORDS:
            match = RECORDS[word].match(line)
            if not match:
                raise WorkerError(f"cannot read worker line: {line}")
            records[word].append(match.groups())
    if done.returncode or not records["END"]:
        raise WorkerError(f"openroad exited with {done.returncode} before the end (see {log})")
    return records


def main():
    parser = argparse.ArgumentParser(description="SLVT share, utilization and clock latency at the port registers.")
    parser.add_argument("database", help="clock-tree or routed database, e.g. build/lsu_early/4_cts.odb")
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="for the clock periods")
    parser.add_argument("--out", default="build/checks/physical", help="folder for the worker logs")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    missing = [name for name in SETTINGS if name not in os.environ]
    if missing:
        print(f"physical_checks: FAIL, flow settings missing from the environment: {' '.join(missing)} (run it through make)")
        return 1
    database = pathlib.Path(args.database)
    if not database.is_file():
        print(f"physical_checks: FAIL, {database} is missing")
        return 1
    try:
        periods = {clock["port"]: 1000.0 * clock["period_ns"] for clock in json.loads(pathlib.Path(args.design).read_text())["clocks"]}
    except (OSError, ValueError, KeyError) as error:
        print(f"physical_checks: FAIL, cannot read the clock periods from {args.design}: {error}")
        return 1
    log_dir = pathlib.Path(args.out)
    log_dir.mkdir(parents=True, exist_ok=True)
    failures = []

    # Slow corner first, with the cell and area figures
    try:
        slow = run_worker(database, "slow", log_dir, args.timeout, args.threads)
    except WorkerError as error:
        print(f"physical_checks: FAIL, {error}")
        return 1
    if len(slow["CELLS"]) != 1 or len(slow["AREA"]) != 1:
        print("physical_checks: FAIL, the worker gave no cell or area figures")
        return 1

    # SLVT share
    cells, rvt, lvt, slvt = map(int, slow["CELLS"][0])
    share = 100.0 * slvt / cells if cells else 0.0
    print(f"cells {cells}: RVT {rvt}, LVT {lvt}, SLVT {slvt} ({share:.1f}%, limit {SLVT_LIMIT_PCT:.0f}%)")
    if not cells:
        failures.append("no standard cells in the database")
    elif share > SLVT_LIMIT_PCT:
        failures.append(f"SLVT share {share:.1f}% is above {SLVT_LIMIT_PCT:.0f}%")

    # Utilization
    core, cell_area, tap_area, macro_area = map(float, slow["AREA"][0])
    print(f"utilization {100 * (cell_area + macro_area) / core:.2f}% of a {core:.0f} um2 core "
          f"({100 * (cell_area + tap_area + macro_area) / core:.2f}% with taps; planned start {PLANNED_UTILIZATION_PCT:.0f}%)")

    # Clock latency at the port registers
    unbuilt = [(port, int(loads), int(direct)) for port, loads, direct in slow["TREE"] if int(direct) or int(loads) > 4]
    if len(slow["TREE"]) != 2:
        failures.append("the worker did not report both clock ports")
    elif unbuilt:
        for port, loads, direct in unbuilt:
            failures.append(f"no clock tree on {port}: its port drives {loads} pins, {direct} of them not buffers")
    else:
        try:
            fast = run_worker(database, "fast", log_dir, args.timeout, args.threads)
        except WorkerError as error:
            print(f"physical_checks: FAIL, {error}")
            return 1
        print(f"parasitics: {slow['PARASITICS'][0][0] if slow['PARASITICS'] else 'none'}")
        print(f"{'clock':<6} {'corner':<6} {'registers':>9} {'mean':>8} {'port regs':>9} {'min':>8} {'mean':>8} "
              f"{'max':>8} {'skew':>8} {'off mean':>8} {'limit':>7}")
        for corner, records in (("slow", slow), ("fast", fast)):
            by_clock = {}
            for clock, instance, port, early, late in records["LATENCY"]:
                by_clock.setdefault(clock, []).append((instance, port == "1", (float(early) + float(late)) / 2))
            for clock in ("clk", "hclk"):
                rows = by_clock.get(clock, [])
                ports = [(latency, instance) for instance, at_port, latency in rows if at_port]
                if not rows or not ports:
                    failures.append(f"{clock} at {corner}: {len(rows)} registers, {len(ports)} at ports")
                    continue
                mean = statistics.mean(latency for _, _, latency in rows)
                limit = max(PORT_SKEW_SHARE * periods[clock], PORT_SKEW_FLOOR_PS)
                values = [latency for latency, _ in ports]
                worst, worst_instance = max((abs(latency - mean), instance) for latency, instance in ports)
                print(f"{clock:<6} {corner:<6} {len(rows):>9} {mean:>8.1f} {len(ports):>9} {min(values):>8.1f} "
                      f"{statistics.mean(values):>8.1f} {max(values):>8.1f} {max(values) - min(values):>8.1f} "
                      f"{worst:>8.1f} {limit:>7.1f}")
                if worst > limit:
                    over = sum(abs(latency - mean) > limit for latency in values)
                    failures.append(f"{clock} at {corner}: {over} of {len(ports)} port registers are more than {limit:.1f} ps "
                                    f"from the mean {mean:.1f} ps, worst {worst_instance} by {worst:.1f} ps")
        print("latencies in ps, midway between early and late arrival")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"physical_checks: FAIL, {len(failures)} problem(s) in {database}")
        return 1
    print(f"physical_checks: PASS, {database}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
