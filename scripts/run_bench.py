#!/usr/bin/env python3
"""Build the testbench with RTL assertions enabled and run every run of design.json."""

import argparse
import json
import pathlib
import shlex
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--out", default="build/bench_assert")
parser.add_argument("--rtl", default="rtl", help="folder that replaces rtl/ in the file list")
parser.add_argument("--jobs", default="4")
parser.add_argument("--timeout", type=float, default=120.0)
arguments = parser.parse_args()

design = json.loads(pathlib.Path("design.json").read_text())
bench = design["bench"]
out = pathlib.Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)

rtl = [name.replace("rtl/", f"{arguments.rtl}/", 1) for name in design["files"]]
models = sorted(str(path) for path in pathlib.Path("tb/models").glob("*.sv"))

# BUILD
# signoff's own bench build leaves immediate assertions out, so this build
# turns them on to hold the RTL's DR-4, DR-9 and DR-10 assertions.
command = ["verilator", "--binary", "--timing", "--assert", "-j", arguments.jobs,
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY",
           "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", bench["top"],
           "--x-initial", "unique", "--x-assign", "unique",
           "-Mdir", str(out / "obj"), "-o", "bench",
           *models, *rtl, *bench["files"]]
built = subprocess.run(command, capture_output=True, text=True)
(out / "build.log").write_text(built.stdout + built.stderr)
if built.returncode:
    print(f"BUILD FAILED, see {out / 'build.log'}")
    sys.exit(1)

# RUNS
period = design["clocks"][0]["period_ns"]
failed = []
total = 0.0
for plusargs in bench["plusargs"]:
    name = plusargs.replace("+", "").replace(" ", ",")
    log = out / f"run.{name}.log"
    start = time.monotonic()
    try:
        done = subprocess.run([str(out / "obj" / "bench"), *shlex.split(plusargs), f"+period_ns={period}"],
                              capture_output=True, text=True, timeout=arguments.timeout)
        text = done.stdout + done.stderr
        code = done.returncode
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") + "\nTIMEOUT\n"
        code = -1
    seconds = time.monotonic() - start
    total += seconds
    log.write_text(text)
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    passed = code == 0 and lines and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in text \
        and "Assertion failed" not in text and "%Error" not in text
    print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {seconds:6.2f} s")
    if not passed:
        failed.append(name)

print(f"{len(bench['plusargs']) - len(failed)} of {len(bench['plusargs'])} runs passed in {total:.1f} s")
sys.exit(1 if failed else 0)
