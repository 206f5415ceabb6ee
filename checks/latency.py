#!/usr/bin/env python3
"""Observation latency over ten resets, RTL and netlist"""

import argparse
import hashlib
import json
import re
import subprocess
import time
from pathlib import Path

from simulation import fail, finish, require_files, simulate, write_cell_library

NAME = "latency"
RESETS = 10
SKEW_LIMIT = 3
PLUSARGS = ["+test=latency", "+period_ns=0.9042"]

READING = re.compile(r"\[ *[\d.]+ us\] latency: first released multiframe (\d+), RELEASE_TIME (\d+), "
                     r"latency (-?\d+) cycles \((-?\d+) from the LMFC count\), lane skews (\d+) (\d+) (\d+) (\d+)")
RESET = re.compile(r"\[ *[\d.]+ us\] latency: resetting every domain")
SPREAD = re.compile(r"FIGURE obs_latency_spread_cycles (-?\d+)")


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {arguments[0]} failed: {result.stderr.strip()[:80]}")
    return result.stdout


def describe(path):
    """Name a file that git does not track by its checksum and time."""
    digest = hashlib.sha256(path.read_bytes()).hexdigest()[:12]
    written = time.strftime("%Y-%m-%d %H:%M", time.localtime(path.stat().st_mtime))
    return f"{path} sha256 {digest}, written {written}"


def run_simulation(args):
    """Simulate the latency run on the RTL or a netlist and keep its log."""
    sources = args.sources
    require_files([*sources, args.testbench, *args.macro_models])
    if not args.data.is_dir():
        fail(f"no folder {args.data}")
    if args.design == "netlist" and len(sources) != 1:
        fail(f"a netlist run takes one netlist, not {len(sources)} files")
    args.work.mkdir(parents=True, exist_ok=True)
    log = args.work / "simulation.log"
    log.with_suffix(".json").unlink(missing_ok=True)

    # Write the cell models
    cells = args.work / "cells.v"
    count = write_cell_library(args.kit_models, cells)
    print(f"Latency: {args.design}, {len(sources)} design file{'s' if len(sources) > 1 else ''}, "
          f"{count} cell models in {cells}", flush=True)

    # Run the testbench
    print(f"Latency: simulating {args.design} ({args.start}), log in {log}", flush=True)
    start = time.monotonic()
    simulate(args.simulator, [cells, *args.macro_models, *sources, args.testbench],
             PLUSARGS, log, ("[", "FIGURE", "BENCH"), args.timeout)
    seconds = time.monotonic() - start

    # Record what ran beside the log
    tracked = [args.testbench, *args.macro_models, args.data] + (sources if args.design == "rtl" else [])
    changed = git("status", "--porcelain", "--", *[str(path) for path in tracked]).splitlines()
    record = {"design": args.design, "sources": [str(path) for path in sources], "start": args.start,
              "plusargs": PLUSARGS, "seconds": round(seconds, 1),
              "commit": git("rev-parse", "--short", "HEAD").strip(),
              "changed": [line[3:] for line in changed],
              "netlist": describe(sources[0]) if args.design == "netlist" else None}
    log.with_suffix(".json").write_text(json.dumps(record, indent=1) + "\n")
    print(f"Latency: {args.design} simulated in {seconds:.1f} s", flush=True)


def read_run(design, log):
    """Return the run's record and its readings, in reset order."""
    require_files([log, log.with_suffix(".json")])
    record = json.loads(log.with_suffix(".json").read_text())
    segments = []
    spread = []
    verdicts = []
    for number, line in enumerate(log.read_text().splitlines(), 1):
        line = line.strip()
        if re.match(r"(\[ *[\d.]+ us\] )?BENCH", line):
            verdicts.append(line)
        elif "obs_latency_spread_cycles" in line:
            match = SPREAD.fullmatch(line)
            if not match:
                fail(f"{design} log line {number}: cannot parse '{line[:80]}'")
            spread.append(int(match.group(1)))

        # The spread figure closes the ten resets, and the rest of the run is not counted.
        elif spread:
            continue
        elif "first released multiframe" in line:
            match = READING.fullmatch(line)
            if not match:
                fail(f"{design} log line {number}: cannot parse '{line[:80]}'")
            if not segments:
                fail(f"{design} log line {number}: a release before the first reset")
            frame, release_time, latency, from_lmfc, *skews = (int(value) for value in match.groups())
            if latency != from_lmfc:
                fail(f"{design} reset {len(segments)}: latency {latency} cycles, "
                     f"{from_lmfc} from the LMFC count")
            segments[-1].append({"frame": frame, "release_time": release_time, "latency": latency, "skews": skews})
        elif RESET.fullmatch(line):
            segments.append([])
    if verdicts != ["BENCH PASS"]:
        fail(f"{design} run ended with {' / '.join(verdicts) or 'no verdict'}")

    # Take the last ten resets before the spread figure
    # The latency run starts with the two bring-ups of the release window
    # test, which set other release delays, so only its last ten resets are
    # the latency test.
    if len(segments) < RESETS:
        fail(f"{design} run reset every domain {len(segments)} times, expected at least {RESETS}")
    readings = []
    for index, segment in enumerate(segments[-RESETS:], 1):
        if len(segment) != 1:
            fail(f"{design} reset {index} gave {len(segment)} latency readings, expected 1")
        readings.append(segment[0])
    print(f"Latency: {design} run has {len(segments) - RESETS} bring-ups before the ten resets", flush=True)
    if len(spread) != 1:
        fail(f"{design} run printed the spread figure {len(spread)} times")
    return record, readings, spread[0]


def judge(args):
    """Compare the two runs and write the report."""
    args.report.unlink(missing_ok=True)
    runs = {}
    for design, log in (("rtl", args.rtl_log), ("netlist", args.netlist_log)):
        record, readings, figure = read_run(design, log)
        latencies = [reading["latency"] for reading in readings]
        runs[design] = (record, readings, figure, max(latencies) - min(latencies))
        print(f"Latency: {design} latencies {' '.join(str(value) for value in latencies)}, "
              f"spread {runs[design][3]}, bench figure {figure}", flush=True)

    # Collect the faults
    faults = []
    for index, (rtl, netlist) in enumerate(zip(runs["rtl"][1], runs["netlist"][1]), 1):
        if rtl["latency"] != netlist["latency"]:
            faults.append(f"reset {index} latency {netlist['latency']} cycles in the netlist, {rtl['latency']} in the RTL")
    if runs["rtl"][0]["commit"] != runs["netlist"][0]["commit"]:
        faults.append(f"the RTL ran at commit {runs['rtl'][0]['commit']}, the netlist at {runs['netlist'][0]['commit']}")
    for design, (record, readings, figure, spread) in runs.items():
        if figure != spread:
            faults.append(f"{design} bench figure {figure} but its readings spread {spread} cycles")
        if spread != 0:
            faults.append(f"{design} latency spread {spread} cycles over {RESETS} resets")
        skews = [skew for reading in readings for skew in reading["skews"]]
        if max(skews) > SKEW_LIMIT:
            faults.append(f"{design} lane skew {max(skews)} words, over {SKEW_LIMIT}")
        if max(skews) == 0:
            faults.append(f"{design} run applied no lane skew")

    # Write the report
    lines = [f"Observation latency over {RESETS} resets, {' '.join(PLUSARGS)}", ""]
    lines += [f"{'run':<8} {'commit':<8} {'start':<24} {'seconds':>8} {'readings':>9} {'spread':>7}  source"]
    for design, (record, readings, figure, spread) in runs.items():
        source = record["netlist"] or f"{len(record['sources'])} RTL files"
        lines.append(f"{design:<8} {record['commit']:<8} {record['start']:<24} {record['seconds']:>8.1f} "
                     f"{len(readings):>9} {spread:>7}  {source}")
    changed = sorted({name for record, *_ in runs.values() for name in record["changed"]})
    lines.append(f"changed from the commit: {', '.join(changed) if changed else 'none'}")
    lines += ["", f"{'reset':>5} {'rtl_cycles':>11} {'netlist_cycles':>15} {'multiframe':>11} "
                  f"{'rtl_skews':>10} {'netlist_skews':>14}"]
    for index, (rtl, netlist) in enumerate(zip(runs["rtl"][1], runs["netlist"][1]), 1):
        lines.append(f"{index:>5} {rtl['latency']:>11} {netlist['latency']:>15} {rtl['frame']:>11} "
                     f"{' '.join(str(skew) for skew in rtl['skews']):>10} "
                     f"{' '.join(str(skew) for skew in netlist['skews']):>14}")
    lines += ["", f"result: {'FAIL, ' + faults[0] if faults else 'pass'}"]
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(f"Latency: {line}" if line else "Latency:" for line in lines), flush=True)

    for fault in faults:
        print(f"Latency: {fault}", flush=True)
    if faults:
        fail(faults[0] + (f", and {len(faults) - 1} more" if len(faults) > 1 else ""))


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("simulate", help="run the latency test on the RTL or a netlist")
    run.add_argument("--design", required=True, choices=["rtl", "netlist"])
    run.add_argument("--sources", required=True, nargs="+", type=Path)
    run.add_argument("--start", required=True, help="the start state, as the report names it")
    run.add_argument("--kit-models", required=True, type=Path)
    run.add_argument("--macro-models", required=True, nargs="+", type=Path)
    run.add_argument("--testbench", required=True, type=Path)
    run.add_argument("--data", required=True, type=Path, help="the testbench's data folder")
    run.add_argument("--work", required=True, type=Path)
    run.add_argument("--simulator", required=True, help="command that compiles and runs, without sources")
    run.add_argument("--timeout", type=int, default=1800)

    compare = commands.add_parser("judge", help="compare the two runs and write the report")
    compare.add_argument("--rtl-log", required=True, type=Path)
    compare.add_argument("--netlist-log", required=True, type=Path)
    compare.add_argument("--report", required=True, type=Path)

    return parser.parse_args()


if __name__ == "__main__":
    arguments = parse_arguments()
    if arguments.command == "simulate":
        finish(f"{NAME}-simulation", lambda: run_simulation(arguments))
    else:
        finish(NAME, lambda: judge(arguments))
