#!/usr/bin/env python3
"""Unknown values after reset"""

import argparse
import re
from pathlib import Path

from simulation import fail, finish, require_files, simulate, write_cell_library

NAME = "reset-x"
PHASES = ["power-up", "core alone", "lane0 alone", "lane1 alone", "lane2 alone", "lane3 alone", "ring alone"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, nargs="+", type=Path)
    parser.add_argument("--kit-models", required=True, type=Path)
    parser.add_argument("--macro-models", required=True, nargs="+", type=Path)
    parser.add_argument("--testbench", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs, without sources")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    # Write the models of the kit cells that the RTL instantiates
    require_files([*args.rtl, args.testbench, *args.macro_models])
    args.work.mkdir(parents=True, exist_ok=True)
    cells = args.work / "cells.v"
    write_cell_library(args.kit_models, cells)
    print(f"Reset X: {len(args.rtl)} RTL files, cell models in {cells}", flush=True)

    # Simulate
    log = args.work / "simulation.log"
    print(f"Reset X: simulating, log in {log}", flush=True)
    lines = simulate(args.simulator, [cells, *args.macro_models, *args.rtl, args.testbench],
                     [], log, "RESETX", args.timeout)

    # Collect the faults and the phases that finished
    faults = []
    phases = []
    summary = None
    for line in lines:
        line = line.strip()
        if not line.startswith("RESETX"):
            continue
        if re.fullmatch(r"RESETX (unknown|wrong) .+ in phase .+", line):
            faults.append(line[len("RESETX "):])
        elif match := re.fullmatch(r"RESETX phase (.+) done, \d+ samples, \d+ faults", line):
            phases.append(match.group(1))
        elif match := re.fullmatch(r"RESETX done: (\d+) faults in (\d+) samples", line):
            summary = (int(match.group(1)), int(match.group(2)))
        elif not re.fullmatch(r"RESETX (start: .+|released \w+ at [\d.]+ ns in phase .+)", line):
            fail(f"cannot parse '{line}'")
    if summary is None:
        fail("the simulation ended without its summary")
    if phases != PHASES:
        fail(f"the simulation finished phases {phases}, expected {PHASES}")
    if summary[1] == 0:
        fail("no output was sampled")
    if faults:
        fail(f"{summary[0]} faulty samples, first {faults[0]}")
    print(f"Reset X: {len(phases)} phases, {summary[1]} samples of the core clock, no unknown output")


if __name__ == "__main__":
    finish(NAME, main)
