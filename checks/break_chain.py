#!/usr/bin/env python3
"""Netlist with two scan inputs swapped"""

import argparse
import re
import sys
from pathlib import Path


def chain_flops(path, chain):
    flops = []
    current = None
    for line in path.read_text().splitlines():
        header = re.match(r"chain (\d+) ", line)
        if header:
            current = int(header.group(1))
        elif current == chain:
            flops.append(line.strip())
    return flops


def scan_input(text, name):
    """Return the span of the net on the SI pin of one instance."""
    start = text.find(f" \\{name} ")
    if start < 0:
        sys.exit(f"Break chain: {name} is not in the netlist")
    end = text.find(";", start)
    match = re.compile(r"\.SI\(([^()]*)\)").search(text, start, end)
    if match is None:
        sys.exit(f"Break chain: {name} has no SI connection")
    return match.span(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--chain", required=True, type=int)
    parser.add_argument("--positions", required=True, type=int, nargs=2)
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    # Find both flops in the netlist
    flops = chain_flops(args.chains, args.chain)
    first, second = sorted(args.positions)
    if not 0 <= first < second < len(flops):
        sys.exit(f"Break chain: chain {args.chain} has {len(flops)} flops")
    names = [flops[first].replace("\\[", "[").replace("\\]", "]"),
             flops[second].replace("\\[", "[").replace("\\]", "]")]
    text = args.netlist.read_text()
    spans = [scan_input(text, name) for name in names]
    nets = [text[span[0]:span[1]] for span in spans]

    # Swap the nets, the later span first so the earlier one keeps its offsets
    order = sorted(range(2), key=lambda index: spans[index][0], reverse=True)
    for index in order:
        begin, end = spans[index]
        text = text[:begin] + nets[1 - index] + text[end:]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"Break chain: chain {args.chain}, SI of {names[0]} ({nets[0]}) and {names[1]} ({nets[1]}) "
          f"swapped in {args.output}")


if __name__ == "__main__":
    main()
