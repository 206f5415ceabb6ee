#!/usr/bin/env python3
"""Placed instance count"""

import argparse
from pathlib import Path

from layout_cells import classify, read_components
from simulation import fail, finish

NAME = "size"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, type=Path)
    parser.add_argument("--planned", required=True, type=int)
    args = parser.parse_args()

    # Count standard cells and macros, leaving out fill, decap and taps
    components = read_components(args.layout)
    kinds, flavours = classify(components)
    placed = kinds["cell"] + kinds["macro"]
    if placed == 0:
        fail(f"{args.layout} holds no placed instance")
    print(f"Size: {args.layout}, {len(components)} components")
    print(f"Size: left out {kinds['tap']} taps, {kinds['fill']} fill and {kinds['decap']} decap cells")
    print(f"Size: {placed} placed instances ({kinds['cell']} standard cells, {kinds['macro']} macros), "
          f"{placed / args.planned:.3f} times the planned {args.planned}")


if __name__ == "__main__":
    finish(NAME, main)
