#!/usr/bin/env python3
"""SLVT share of the placed instances"""

import argparse
from pathlib import Path

from layout_cells import classify, read_components
from simulation import fail, finish

NAME = "slvt"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, type=Path)
    parser.add_argument("--limit-pct", required=True, type=float)
    args = parser.parse_args()

    components = read_components(args.layout)
    kinds, flavours = classify(components)
    placed = kinds["cell"] + kinds["macro"]
    if placed == 0:
        fail(f"{args.layout} holds no placed instance")
    share = 100.0 * flavours["SL"] / placed
    print(f"SLVT: {args.layout}, {placed} placed instances ({kinds['cell']} standard cells, {kinds['macro']} macros)")
    print(f"SLVT: RVT {flavours['R']}, LVT {flavours['L']}, SLVT {flavours['SL']}")
    print(f"SLVT: {share:.2f}% of the placed instances, limit {args.limit_pct:g}%")
    if share > args.limit_pct:
        fail(f"SLVT share {share:.2f}% over {args.limit_pct:g}%")


if __name__ == "__main__":
    finish(NAME, main)
