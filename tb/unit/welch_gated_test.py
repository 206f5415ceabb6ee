#!/usr/bin/env python3
"""Welch unit test with gated banks: the scenarios of welch_test.py through welch_gated_tb."""

import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tb/unit"))

import welch_test as base  # noqa: E402
import numpy as np  # noqa: E402

SOURCES = ["tb/unit/ring_cell_models.sv", "rtl/clock_gate.sv"] + \
    [source for source in base.SOURCES if source != "tb/unit/welch_tb.sv"] + ["tb/unit/welch_gated_tb.sv"]
RUNS = ["basic", "hold", "saturation", "settle", "settle_edge", "settle_late", "break", "disable", "disable_live",
        "overrun"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build/rtl_welch/welch_gated"))
    parser.add_argument("--corrupt", action="store_true", help="flip one expected band sum; the bench must fail")
    parser.add_argument("runs", nargs="*", default=RUNS)
    args = parser.parse_args()
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    print("welch_gated_test: building with Verilator")
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "3",
               "--top-module", "welch_gated_tb", "--Mdir", str(build / "obj")]
    command += [str(ROOT / source) for source in SOURCES]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)

    failures = 0
    for name in args.runs:
        # Seed each scenario as welch_test.py does, by its place in the full list
        index = RUNS.index(name)
        print(f"welch_gated_test: run '{name}'")
        rng = np.random.default_rng(100 + index)
        samples, window, plusargs, expected = base.scenario(name, rng)
        folder = build / name
        base.write_vectors(folder, samples, window, expected, args.corrupt)
        run = [str(build / "obj/Vwelch_gated_tb"), f"+vectors={folder}", f"+seed={index + 1}"]
        run += [f"+{key}={value}" for key, value in plusargs.items()]
        result = subprocess.run(run, capture_output=True, text=True, timeout=300)
        lines = result.stdout.strip().splitlines()
        for line in lines:
            if line.startswith(("FAIL", "FIGURE", "BENCH FAIL", "welch_gated_tb:")) or "averages checked" in line:
                print("  " + line)
        passed = "BENCH PASS" in lines and "BENCH FAIL" not in lines
        if name == "overrun":
            passed = not passed and "Assertion failed" in result.stdout + result.stderr
            print("  the assertion " + ("fired" if passed else "did NOT fire"))
        print(f"  {'PASS' if passed else 'FAIL'}")
        failures += not passed

    if args.corrupt:
        print("welch_gated_test: corrupted reference " + ("rejected" if failures == len(args.runs) else "NOT rejected"))
        return 0 if failures == len(args.runs) else 1
    print(f"welch_gated_test: {len(args.runs) - failures} of {len(args.runs)} runs passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
