#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import re
from pathlib import Path

from simulation import fail, finish, require_files, simulate, write_cell_library

NAME = "scan-shift"
CHAINS = 20


def read_chains(path):
    """Return each chain's clock, length and polarity, in chain order."""
    require_files([path])
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        header = re.fullmatch(r"chain (\d+) (\S+) (\d+) (true|inverted)", line)
        if header:
            index, clock, length, polarity = header.groups()
            current = int(index)
            if current in chains:
                fail(f"{path.name} line {number}: chain {current} listed twice")
            chains[current] = {"clock": clock, "length": int(length),
                               "inverted": polarity == "inverted", "flops": 0}
        elif re.fullmatch(r"  \S+", line) and current is not None:
            chains[current]["flops"] += 1
        else:
            fail(f"{path.name} line {number}: cannot parse '{line[:60]}'")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path.name} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        if chain["flops"] != chain["length"]:
            fail(f"chain {index} header gives {chain['length']} flops, the list holds {chain['flops']}")
        if chain["inverted"] != (chain["length"] % 2 == 1):
            fail(f"chain {index} of {chain['length']} flops cannot be "
                 f"{'inverted' if chain['inverted'] else 'true'}")
    return [chains[index] for index in range(CHAINS)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--kit-models", required=True, type=Path)
    parser.add_argument("--macro-models", required=True, nargs="+", type=Path)
    parser.add_argument("--testbench", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs, without sources")
    parser.add_argument("--margin", type=int, default=200)
    parser.add_argument("--timeout", type=int, default=3000)
    args = parser.parse_args()

    # Read the chain table
    chains = read_chains(args.chains)
    print(f"Scan shift: {len(chains)} chains in {args.chains}, "
          f"{sum(chain['length'] for chain in chains)} flops", flush=True)
    require_files([args.netlist, args.testbench, *args.macro_models])

    # Write the cell models
    args.work.mkdir(parents=True, exist_ok=True)
    cells = args.work / "cells.v"
    count = write_cell_library(args.kit_models, cells)
    print(f"Scan shift: {count} cell models written to {cells}", flush=True)

    # Shift every chain at once
    plusargs = [f"+margin={args.margin}"]
    for index, chain in enumerate(chains):
        plusargs += [f"+length{index}={chain['length']}", f"+inverted{index}={int(chain['inverted'])}"]
    log = args.work / "simulation.log"
    print(f"Scan shift: simulating {args.netlist}, log in {log}", flush=True)
    lines = simulate(args.simulator, [cells, *args.macro_models, args.netlist, args.testbench],
                     plusargs, log, "SHIFT", args.timeout)

    # Judge each chain
    results = {}
    done = False
    for line in lines:
        line = line.strip()
        if line.startswith("SHIFT ERROR"):
            fail(line[len("SHIFT ERROR "):])
        match = re.fullmatch(r"SHIFT chain (\d+) length (\d+) (true|inverted) compared (\d+) "
                             r"wrong (\d+) unknown (\d+) first (-?\d+)", line)
        if match:
            index, length, polarity, compared, wrong, unknown, first = match.groups()
            results[int(index)] = (int(compared), int(wrong), int(unknown), int(first))
        elif line.startswith("SHIFT chain"):
            fail(f"cannot parse '{line}'")
        elif re.fullmatch(r"SHIFT done: \d+ of \d+ chains failed", line):
            done = True
    if not done:
        fail("the simulation ended without its summary")
    if sorted(results) != list(range(CHAINS)):
        fail(f"the simulation reported chains {sorted(results)}")
    faults = []
    for index, (compared, wrong, unknown, first) in sorted(results.items()):
        if compared < args.margin:
            faults.append(f"chain {index} compared only {compared} bits")
        elif wrong:
            faults.append(f"chain {index} returned {wrong} of {compared} bits wrong "
                          f"({unknown} unknown), first at bit {first}")
    for fault in faults:
        print(f"Scan shift: {fault}")
    if faults:
        fail(faults[0] + (f", and {len(faults) - 1} more chains" if len(faults) > 1 else ""))
    print(f"Scan shift: every chain returned at least {args.margin} bits, "
          f"{sum(result[0] for result in results.values())} in all")


if __name__ == "__main__":
    finish(NAME, main)
