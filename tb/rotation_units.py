#!/usr/bin/env python3
# ==================================================================
# rotation_units.py
# The bench's runs on the RTL built with another ROTATION_UNITS
# ==================================================================

"""Builds the bench of design.json with Verilator against the RTL with
ROTATION_UNITS set to another value, runs every plusargs entry of the
bench, and fails unless each run ends BENCH PASS.

The sign-off bench builds the top with its default parameters
(ROTATION_UNITS = 1), and may not override them, so the two-unit
branches of the rank engine (csi_rank, csi_jacobi_cross) are never
simulated there. This run copies rtl/pinedale_csi.v into its work
folder with the default changed, and builds the same bench, test cases
and memory and PLL models. The bench reads the model's eigenvalues
with a tolerance (verification, section 2.3), so the cases hold for
either number of units.

Beyond the bench's own rules it checks two figures of the workload
run: rotation_units, read from CAPABILITY over APB, equals the value
built, and rb_cycles, the longest RB of the occasion, is within the
specification's budget of 40 + 560 / ROTATION_UNITS cycles (section
3.1). A missing figure, a failed build, a crash or a time-out fails.
"""

import argparse
import json
import os
import re
import sys

sys.dont_write_bytecode = True
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "checks"))
import simtools
from simtools import CheckError

TAG = "rotation_units"
TOP_FILE = "rtl/pinedale_csi.v"
PARAMETER = re.compile(r"^(\s*parameter\s+ROTATION_UNITS\s*=\s*)\d+(\s*)$", re.M)
MODELS = ["views/csi_pll.v", "views/fakeram7_64x256.v", "views/fakeram_256x128.v"]
CELLS = "tb/cells"
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)\s*$")
FAILED = re.compile(r"BENCH FAIL|%Error|Assertion failed|\$error")
# Verilator's own report after $finish, which follows the bench's last line
FOOTER = re.compile(r"^- (\S+: Verilog \$finish|S i m u l a t i o n|Verilator: )")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--units", type=int, choices=(1, 2), default=2)
    parser.add_argument("--work", default=None, help="work folder (default build/rotation_units/N)")
    parser.add_argument("--jobs", type=int, default=4, help="compiler jobs")
    parser.add_argument("--timeout", type=int, default=1800, help="limit of the build, seconds")
    parser.add_argument("--run-timeout", type=int, default=300, help="limit of each run, seconds")
    return parser.parse_args()


def top_copy(units, work):
    with open(TOP_FILE) as text:
        source = text.read()
    copied, count = PARAMETER.subn(lambda m: f"{m.group(1)}{units}{m.group(2)}", source)
    if count != 1:
        raise CheckError(f"{TOP_FILE}: {count} ROTATION_UNITS parameter lines, expected 1")
    path = os.path.join(work, os.path.basename(TOP_FILE))
    with open(path, "w") as out:
        out.write(f"// Copy of {TOP_FILE} with ROTATION_UNITS = {units}, written by tb/rotation_units.py\n")
        out.write(copied)
    return path


def build(design, units, work, jobs, timeout):
    bench = design["bench"]
    if design["top"] != "pinedale_csi" or not bench or not bench.get("plusargs"):
        raise CheckError("design.json names no bench of pinedale_csi with plusargs")
    sources = []
    for path in design["files"]:
        sources.append(top_copy(units, work) if path == TOP_FILE else path)
    if TOP_FILE not in design["files"]:
        raise CheckError(f"design.json does not list {TOP_FILE}")
    cells = sorted(os.path.join(CELLS, f) for f in os.listdir(CELLS) if f.endswith(".v"))
    files = MODELS + cells + sources + bench["files"]
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"{path} not found")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(jobs), "--Mdir", os.path.join(work, "obj"),
               "--top-module", bench["top"], "-o", "bench", "-Itb", "-Irtl"] + files
    log = os.path.join(work, "build.log")
    elapsed = simtools.run(command, log, timeout)
    binary = os.path.join(work, "obj", "bench")
    if not os.path.isfile(binary):
        raise CheckError(f"verilator wrote no {binary}, log {log}")
    return binary, elapsed


def run_name(plusargs):
    return ",".join(arg.lstrip("+") for arg in plusargs.split())


def run_bench(binary, plusargs, period_ns, work, timeout):
    name = run_name(plusargs)
    log = os.path.join(work, f"run.{name}.log")
    command = [binary, "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period_ns}"]
    problems = []
    try:
        simtools.run(command, log, timeout)
    except CheckError as error:
        problems.append(str(error))
    try:
        with open(log) as text:
            lines = [line.rstrip("\n") for line in text]
    except OSError:
        lines = []
    printed = [line for line in lines if line.strip() and not FOOTER.match(line)]
    if not printed or printed[-1].strip() != "BENCH PASS":
        problems.append("last line is not BENCH PASS")
    for line in lines:
        if FAILED.search(line):
            problems.append(line.strip())
            break
    figures = {}
    for line in lines:
        match = FIGURE.match(line.strip())
        if match:
            figures[match.group(1)] = match.group(2)
    return name, problems, figures, log


def main():
    args = parse_arguments()
    os.chdir(ROOT)
    work = args.work or os.path.join("build", "rotation_units", str(args.units))
    os.makedirs(work, exist_ok=True)
    budget = 40 + 560 // args.units
    try:
        with open("design.json") as text:
            design = json.load(text)
        period_ns = design["clocks"][0]["period_ns"]
        binary, elapsed = build(design, args.units, work, args.jobs, args.timeout)
        print(f"{TAG}: bench built with ROTATION_UNITS = {args.units} in {elapsed:.0f} s")
        failures = []
        workload = None
        for plusargs in design["bench"]["plusargs"]:
            name, problems, figures, log = run_bench(binary, plusargs, period_ns, work, args.run_timeout)
            if problems:
                failures.append(name)
                where = "" if log in problems[0] else f" (log {log})"
                print(f"{TAG}: run {name} FAIL: {problems[0]}{where}")
                print(simtools.log_tail(log, 8), end="")
            else:
                print(f"{TAG}: run {name} passed")
            if "test=workload" in name:
                workload = figures
        if workload is None:
            raise CheckError("no workload run in the bench's plusargs")
        units = workload.get("rotation_units")
        cycles = workload.get("rb_cycles")
        if units is None or cycles is None:
            failures.append("figures")
            print(f"{TAG}: the workload run printed no rotation_units or rb_cycles figure")
        else:
            if int(units) != args.units:
                failures.append("rotation_units")
                print(f"{TAG}: CAPABILITY reads {units} rotation units, built with {args.units}")
            if int(cycles) > budget:
                failures.append("rb_cycles")
                print(f"{TAG}: rb_cycles {cycles}, over the budget of {budget}")
            print(f"{TAG}: workload figures rotation_units {units}, rb_cycles {cycles} (budget {budget})")
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"{TAG}: FAIL {error}")
        return 1
    runs = len(design["bench"]["plusargs"])
    if failures:
        print(f"{TAG}: FAIL with ROTATION_UNITS = {args.units}: {', '.join(failures)}")
        return 1
    print(f"{TAG}: PASS with ROTATION_UNITS = {args.units}: {runs} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
