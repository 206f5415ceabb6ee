"""Testbench run on a netlist"""

import argparse
from pathlib import Path

from simulation import CheckFailure, fail, finish, require_files, simulate, write_cell_library


def run(args):
    """Simulate one test of the testbench on a netlist and judge its verdict."""
    require_files([args.netlist, args.testbench, *args.macro_models])
    args.work.mkdir(parents=True, exist_ok=True)
    log = args.work / "simulation.log"
    log.unlink(missing_ok=True)

    # Write the cell models
    cells = args.work / "cells.v"
    count = write_cell_library(args.kit_models, cells)
    print(f"Bench netlist: {args.name}, {args.netlist}, {count} cell models, {' '.join(args.plusargs)}", flush=True)

    # Run the testbench
    # A failing run stops the simulator with an error, so the verdict is read
    # from the log either way.
    exit_failure = None
    try:
        simulate(args.simulator, [cells, *args.macro_models, args.netlist, args.testbench],
                 args.plusargs, log, ("BENCH",), args.timeout)
    except CheckFailure as error:
        exit_failure = str(error)
    if not log.is_file():
        fail(f"no simulation log: {exit_failure}")
    lines = log.read_text().splitlines()
    passed = any("BENCH PASS" in line for line in lines)
    failures = [line.strip() for line in lines if "BENCH FAIL" in line]

    # Judge the verdict
    if args.expect == "pass":
        if failures:
            fail(f"{args.netlist} failed: {failures[0]}")
        if not passed or exit_failure:
            fail(f"{args.netlist} gave no BENCH PASS: {exit_failure or 'no verdict line'}")
        return
    if passed and not failures:
        fail(f"{args.netlist} passed, where it must fail with '{args.expect}'")
    if not failures:
        fail(f"{args.netlist} gave no BENCH FAIL line: {exit_failure or 'no verdict line'}")
    if args.expect not in failures[0]:
        fail(f"{args.netlist} failed for another reason: {failures[0]}")
    print(f"Bench netlist: {args.name} failed as expected: {failures[0]}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="the check's name in its last line")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--kit-models", required=True, type=Path)
    parser.add_argument("--macro-models", required=True, nargs="+", type=Path)
    parser.add_argument("--testbench", required=True, type=Path)
    parser.add_argument("--plusargs", required=True, nargs="+")
    parser.add_argument("--expect", required=True, help="'pass', or text that the first BENCH FAIL line must hold")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs, without sources")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    finish(args.name, lambda: run(args))


if __name__ == "__main__":
    main()
