"""Runs every test of the testbench on the RTL with further seeds.

The sign-off command runs each test once, with the bench's default seed of 1. The
bench seeds its random draws (traffic, the models' ready and credit timing, nullified
and empty beats) from +seed=N, so other seeds give other sequences. This script
builds the bench on the RTL with Verilator, runs each test with each seed given, and
fails unless every run ends with its result line, no error, its pass line and exit
code 0 within the time-out. With --bench it runs a bench built before.
"""
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
            "-Wno-ZERODLY"]
PASS_LINE = "BENCH PASS"
RESULT = re.compile(r"^test (\S+): (\d+) cycles, (\d+) errors$", re.M)


def build(file_list, out_dir, jobs):
    """Verilates the bench and compiles it. The test sequences end up in one very large C++
    function, which the compiler takes a quarter of an hour to optimize; that one file is
    compiled without optimization, since the sequences wait on the clock most of the time."""
    obj = os.path.join(out_dir, "obj")
    log = os.path.join(out_dir, "build.log")
    command = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", "1ns/1ps", *WARNINGS,
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", "ntb_tb", "--prefix", "Vbench",
               "-Itb", "-Irtl", "-f", file_list, "--Mdir", obj, "-o", "bench",
               "--output-groups", str(jobs), "--output-split-cfuncs", "1000"]
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode:
            raise SystemExit(f"seed_sweep: verilating the bench failed, see {log}")
        sources = [name for name in os.listdir(obj) if name.startswith("Vbench___024root") and name.endswith(".cpp")]
        if not sources:
            raise SystemExit(f"seed_sweep: no model sources in {obj}")
        largest = max(sources, key=lambda name: os.path.getsize(os.path.join(obj, name)))
        # 'override', since the levels of the other files come from make's command line. A
        # precompiled header serves only the level it was made at, so that file goes without
        # one (it includes the header itself), and the headers are made first, at -O1.
        target = largest[:-4] + ".o"
        with open(os.path.join(obj, "sweep.mk"), "w") as extra:
            for variable, value in (("OPT_FAST", "-O0"), ("OPT_SLOW", "-O0"), ("VK_PCH_I_FAST", ""),
                                    ("VK_PCH_I_SLOW", "")):
                extra.write(f"{target}: override {variable} := {value}\n")
        levels = ["OPT_FAST=-O1", "OPT_SLOW=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
        for goals in (["Vbench__pch.h.fast.gch", "Vbench__pch.h.slow.gch"], [f"-j{jobs}"]):
            command = ["make", "-s", "-C", obj, "-f", "Vbench.mk", "-f", "sweep.mk", *goals, *levels]
            handle.write(" ".join(command) + "\n")
            handle.flush()
            if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode:
                raise SystemExit(f"seed_sweep: compiling the bench failed, see {log}")
    binary = os.path.join(obj, "bench")
    if not os.access(binary, os.X_OK):
        raise SystemExit(f"seed_sweep: no bench binary at {binary}")
    return binary


def run(binary, test, seed, period, out_dir, timeout):
    """One run; returns (test, seed, verdict, detail, seconds)."""
    log = os.path.join(out_dir, f"{test}.seed{seed}.log")
    command = [binary, f"+test={test}", f"+seed={seed}", f"+period_ns={period}"]
    start = time.time()
    try:
        with open(log, "w") as handle:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return test, seed, "FAIL", f"no end within {timeout} s", time.time() - start
    seconds = time.time() - start
    text = open(log, errors="replace").read()
    results = RESULT.findall(text)
    if code != 0:
        return test, seed, "FAIL", f"exit code {code}", seconds
    if len(results) != 1 or results[0][0] != test:
        return test, seed, "FAIL", "no result line for this test", seconds
    if int(results[0][2]) != 0:
        return test, seed, "FAIL", f"{results[0][2]} errors in {results[0][1]} cycles", seconds
    if PASS_LINE not in text.splitlines():
        return test, seed, "FAIL", "no pass line", seconds
    return test, seed, "PASS", f"{results[0][1]} cycles", seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", help="file list of the RTL, models and bench, to build from")
    parser.add_argument("--bench", help="a bench binary built before, in place of --files")
    parser.add_argument("--out", required=True, help="folder for the build and the logs")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--tests", nargs="*", help="tests to run; default: every test of the bench")
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds a run may take")
    args = parser.parse_args()

    design = json.load(open(args.design))
    tests = args.tests
    if not tests:
        tests = [arg.split("=", 1)[1] for arg in design["bench"]["plusargs"] if arg.startswith("+test=")]
    if not tests:
        raise SystemExit("seed_sweep: no tests")
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core")
    os.makedirs(args.out, exist_ok=True)
    if (args.files is None) == (args.bench is None):
        raise SystemExit("seed_sweep: give --files or --bench")
    binary = build(args.files, args.out, args.jobs) if args.files else args.bench
    if not os.access(binary, os.X_OK):
        raise SystemExit(f"seed_sweep: no bench binary at {binary}")

    runs = [(test, seed) for seed in args.seeds for test in tests]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda pair: run(binary, *pair, period, args.out, args.timeout), runs))
    failed = 0
    for test, seed, verdict, detail, seconds in results:
        print(f"{verdict}  {test:12} seed {seed:3}  {detail}, {seconds:.0f} s")
        failed += verdict != "PASS"
    print(f"seed sweep: {len(results) - failed} of {len(results)} runs passed "
          f"({len(tests)} tests, seeds {' '.join(str(seed) for seed in args.seeds)})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
