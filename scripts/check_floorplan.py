#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
WORKER = ROOT / "scripts" / "check_floorplan.tcl"
SETTINGS = ("SDC_FUNC", "SDC_SHIFT", "PLATFORM_DIR", "KIT_DIR", "SYNTH_VT", "SRAMS", "MACRO_HALO",
            "BANK_CHANNEL", "MAX_ROUTING_LAYER")
CHECK = re.compile(r"^CHECK (\S+) (PASS|FAIL|SKIP) ?(.*)$")
FIGURE = re.compile(r"^FIGURE (\S+) (.*)$")
UNMATCHED = re.compile(r"\[WARNING STA-\d+\].*(not found|matches nothing)|^Error|\[ERROR")
SETUP_WARNING = re.compile(r"^Warning: There (?:is|are) (\d+) (.+?)\.?$")

# FLOORPLAN TARGETS
PLANNED_UTILIZATION = 53.0  # percent of the core at floorplan
UTILIZATION_TOLERANCE = 1.0  # points either way
PLANNED_ASPECT = 2.0  # width over height


def run_worker(database, mode, env, timeout):
    env = dict(env, CHECK_DB=str(database), CHECK_MODE=mode, FLOW_SCRIPTS=str(ROOT / "flow" / "scripts"))
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", env.get("THREADS", "4"), str(WORKER)]
    try:
        done = subprocess.run(command, env=env, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {timeout} s"
    except OSError as error:
        return None, f"cannot start openroad: {error}"
    return done, done.stdout + done.stderr


def main():
    parser = argparse.ArgumentParser(description="Holds the placed design to the floorplan and scan targets.")
    parser.add_argument("placed", help="placed database, e.g. build/lsu_early/3_place.odb")
    parser.add_argument("--floorplan", help="floorplan database; default: 2_floorplan.odb beside the placed one")
    parser.add_argument("--limits", default=str(ROOT / "signoff" / "lsu_early.limits.toml"))
    parser.add_argument("--unstitched-ok", action="store_true",
                        help="report scan chains that are not stitched yet as SKIP instead of FAIL")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--log", help="write the worker output here")
    args = parser.parse_args()

    results = []
    figures = {}
    logs = []

    def record(name, verdict, detail):
        results.append((name, verdict, detail))

    missing = [name for name in SETTINGS if name not in os.environ]
    if missing:
        print(f"check_floorplan: FAIL, flow settings missing from the environment: {' '.join(missing)} (run it through make)")
        return 1
    placed = pathlib.Path(args.placed)
    floorplan = pathlib.Path(args.floorplan) if args.floorplan else placed.with_name("2_floorplan.odb")
    for path in (placed, floorplan, pathlib.Path(args.limits)):
        if not path.exists():
            print(f"check_floorplan: FAIL, {path} is missing")
            return 1
    limits = tomllib.loads(pathlib.Path(args.limits).read_text())
    routing = limits.get("routing", {})
    if "top_layer" not in routing or "top_supply_layer" not in routing:
        print(f"check_floorplan: FAIL, {args.limits} has no [routing] top_layer and top_supply_layer")
        return 1
    env = dict(os.environ, LIMIT_TOP_LAYER=routing["top_layer"], LIMIT_SUPPLY_LAYER=routing["top_supply_layer"])

    # Floorplan utilization and outline
    done, output = run_worker(floorplan, "floorplan", env, args.timeout)
    logs.append(output)
    for line in output.splitlines():
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = match.group(2)
    if done is None or done.returncode or "floorplan_utilization_pct" not in figures or "floorplan_core_um" not in figures:
        record("floorplan_utilization", "FAIL", "the worker did not report it: " + output.strip().splitlines()[-1:][0] if output.strip() else "no output")
    else:
        # Measured against the planned start, not against the settings that
        # built the floorplan
        value = float(figures["floorplan_utilization_pct"])
        aspect = float(figures["floorplan_aspect"])
        width, height = (float(number) for number in figures["floorplan_core_um"].split())
        off = value - PLANNED_UTILIZATION
        ok = abs(off) <= UTILIZATION_TOLERANCE and abs(aspect - PLANNED_ASPECT) <= 0.05 * PLANNED_ASPECT
        record("floorplan_utilization", "PASS" if ok else "FAIL",
               f"{value:.2f}% at floorplan against the planned {PLANNED_UTILIZATION:.0f}% ({off:+.2f} points, "
               f"at most {UTILIZATION_TOLERANCE:.0f}), core {width:.3f} x {height:.3f} um, aspect {aspect:.3f}")

    # Constraints in each mode, then the layout on the flow mode's session
    for mode in ("flow", "func", "shift"):
        done, output = run_worker(placed, mode, env, args.timeout)
        logs.append(f"==== {mode}\n{output}")
        if done is None or done.returncode or f"SDC_CHECKED {mode}" not in output:
            tail = output.strip().splitlines()[-3:] if output.strip() else ["no output"]
            record(f"constraints_{mode}", "FAIL", "the worker stopped: " + " | ".join(tail))
            continue
        lines = output.splitlines()
        read_at = lines.index(f"SDC_READ {mode}") if f"SDC_READ {mode}" in lines else 0
        unmatched = [line for line in lines[:read_at] if UNMATCHED.search(line) and "STA-1212" not in line]
        record(f"sdc_matches_{mode}", "FAIL" if unmatched else "PASS",
               "; ".join(unmatched[:5]) if unmatched else "every name in the SDC matches an object")
        warnings = []
        endpoints = []
        current = None
        for line in lines:
            match = SETUP_WARNING.match(line)
            if match:
                current = match.group(2)
                warnings.append(f"{match.group(1)} {current}")
            elif current == "unconstrained endpoints" and line.startswith("  "):
                endpoints.append(line.strip())
            else:
                current = None
        if mode == "shift":
            # scan_en at 1 turns off the D checks of every scan flop, so only the shift
            # paths count here. The worker releases SE on the clock gates for this reading.
            shift = [name for name in endpoints if name.endswith("/SI") or name.startswith("scan_")]
            others = [text for text in warnings if not text.endswith("unconstrained endpoints")]
            failed = shift + others
            note = (f"{len(endpoints) - len(shift)} other endpoints are left to the flow and func readings"
                    if endpoints else "")
            record("constrained_shift", "FAIL" if failed else "PASS",
                   "; ".join(failed[:10]) if failed else "every scan input and output is constrained. " + note)
        else:
            record(f"constrained_{mode}", "FAIL" if warnings else "PASS",
                   "; ".join(warnings + endpoints[:10]) if warnings else
                   "no unconstrained endpoint, unclocked register, loop or clock fault")
        for line in lines:
            match = CHECK.match(line)
            if match:
                record(*match.groups())
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)] = match.group(2)
            if line.startswith("SCAN_UNSTITCHED"):
                tied = line.split()[1]
                if args.unstitched_ok:
                    record("scan_chains", "SKIP", f"not yet stitched: all {tied} scan inputs are tied low")
                else:
                    record("scan_chains", "FAIL", f"not yet stitched: all {tied} scan inputs are tied low")

    expected = {"macro_legal", "bank_placement", "tag_predictor_placement", "keepouts", "pin_sides",
                "supplies", "routing_layers", "placement_legal", "scan_flops", "scan_chains"}
    for name in sorted(expected - {name for name, _, _ in results}):
        record(name, "FAIL", "not reported by the worker")

    if args.log:
        pathlib.Path(args.log).write_text("\n".join(logs))
    for name, verdict, detail in results:
        print(f"{verdict:4} {name}: {detail}")
    for name, value in figures.items():
        print(f"     {name} = {value}")
    failed = [name for name, verdict, _ in results if verdict == "FAIL"]
    print(f"check_floorplan: {'FAIL' if failed else 'PASS'}, {len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
