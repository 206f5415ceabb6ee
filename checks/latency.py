#!/usr/bin/env python3
"""Observation latency over ten resets, RTL and netlists"""

import argparse
import hashlib
import json
import re
import subprocess
import time
from pathlib import Path

from simulation import CheckFailure, fail, finish, require_files, simulate, write_cell_library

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


def inside_repository(path):
    return path.resolve().is_relative_to(Path.cwd().resolve())


def run_simulation(args):
    """Simulate the latency run on the RTL or a netlist and keep its log."""
    args.work.mkdir(parents=True, exist_ok=True)
    log = args.work / "simulation.log"
    record_file = log.with_suffix(".json")
    log.unlink(missing_ok=True)
    record_file.unlink(missing_ok=True)

    # Check the inputs
    sources = args.sources
    require_files([*sources, args.testbench, *args.macro_models])
    if not args.data.is_dir():
        fail(f"no folder {args.data}")
    if args.design == "netlist" and len(sources) != 1:
        fail(f"a netlist run takes one netlist, not {len(sources)} files")

    # Write the cell models
    cells = args.work / "cells.v"
    count = write_cell_library(args.kit_models, cells)
    print(f"Latency: {args.name}, {len(sources)} design file{'s' if len(sources) > 1 else ''}, "
          f"{count} cell models in {cells}", flush=True)

    # Run the testbench
    # A failed simulation still leaves its record, so that the judge reports
    # the run beside the others.
    print(f"Latency: simulating {args.name} ({args.start}), log in {log}", flush=True)
    start = time.monotonic()
    failure = None
    try:
        simulate(args.simulator, [cells, *args.macro_models, *sources, args.testbench],
                 PLUSARGS, log, ("[", "FIGURE", "BENCH"), args.timeout)
    except CheckFailure as error:
        failure = str(error)
    seconds = time.monotonic() - start

    # Record what ran beside the log
    inputs = [args.testbench, *args.macro_models, args.data] + (sources if args.design == "rtl" else [])
    inside = [path for path in inputs if inside_repository(path)]
    changed = git("status", "--porcelain", "--", *[str(path) for path in inside]).splitlines()
    files = [path for path in inputs if path.is_file()]
    known = {Path(name).resolve() for name in git("ls-files", "--", *[str(path) for path in inside]).splitlines()}
    record = {"name": args.name, "design": args.design, "sources": [str(path) for path in sources],
              "start": args.start, "plusargs": PLUSARGS, "seconds": round(seconds, 1),
              "commit": git("rev-parse", "--short", "HEAD").strip(),
              "changed": [line[3:] for line in changed],
              "untracked": [describe(path) for path in files if path.resolve() not in known],
              "netlist": describe(sources[0]) if args.design == "netlist" else None,
              "failure": failure}
    record_file.write_text(json.dumps(record, indent=1) + "\n")
    if failure:
        fail(failure)
    print(f"Latency: {args.name} simulated in {seconds:.1f} s", flush=True)


def read_run(name, log):
    """Return the run's record, its readings in reset order, its spread figure and its faults."""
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
                fail(f"{name} log line {number}: cannot parse '{line[:80]}'")
            spread.append(int(match.group(1)))

        # The spread figure closes the ten resets, and the rest of the run is not counted.
        elif spread:
            continue
        elif "first released multiframe" in line:
            match = READING.fullmatch(line)
            if not match:
                fail(f"{name} log line {number}: cannot parse '{line[:80]}'")
            if not segments:
                fail(f"{name} log line {number}: a release before the first reset")
            frame, release_time, latency, from_lmfc, *skews = (int(value) for value in match.groups())
            if latency != from_lmfc:
                fail(f"{name} reset {len(segments)}: latency {latency} cycles, "
                     f"{from_lmfc} from the LMFC count")
            segments[-1].append({"frame": frame, "release_time": release_time, "latency": latency, "skews": skews})
        elif RESET.fullmatch(line):
            segments.append([])

    # Check how the run ended
    faults = []
    if record.get("failure"):
        faults.append(f"{name} simulation failed: {record['failure']}")
    if verdicts != ["BENCH PASS"]:
        faults.append(f"{name} run ended with {' / '.join(verdicts) or 'no verdict'}")

    # Take the last ten resets before the spread figure
    # The latency run starts with the two bring-ups of the release window
    # test, which set other release delays, so only its last ten resets are
    # the latency test.
    last = segments[-RESETS:]
    readings = [segment[0] for segment in last if len(segment) == 1]
    if not faults:
        if len(segments) < RESETS:
            faults.append(f"{name} run reset every domain {len(segments)} times, expected at least {RESETS}")
        for index, segment in enumerate(last, 1):
            if len(segment) != 1:
                faults.append(f"{name} reset {index} gave {len(segment)} latency readings, expected 1")
        if len(spread) != 1:
            faults.append(f"{name} run printed the spread figure {len(spread)} times")
        print(f"Latency: {name} run has {max(len(segments) - RESETS, 0)} bring-ups before the ten resets", flush=True)
    return record, readings, spread[0] if len(spread) == 1 else None, faults


def named_log(text):
    name, separator, path = text.partition("=")
    if not separator or not name or not path:
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=LOG")
    return name, Path(path)


def describe_sources(record):
    if record["netlist"]:
        return record["netlist"]
    folders = sorted({str(Path(source).parent) for source in record["sources"]})
    return f"{len(record['sources'])} RTL files in {', '.join(folders)}"


def judge(args):
    """Compare the netlist runs with the RTL run and write the report."""
    args.report.unlink(missing_ok=True)
    logs = [("rtl", args.rtl_log), *args.netlist_log]
    names = [name for name, log in logs]
    if len(set(names)) != len(names):
        fail(f"two runs share a name: {' '.join(names)}")

    # Read every run
    runs = {}
    faults = []
    for name, log in logs:
        record, readings, figure, run_faults = read_run(name, log)
        latencies = [reading["latency"] for reading in readings]
        spread = max(latencies) - min(latencies) if latencies else None
        runs[name] = {"record": record, "readings": readings, "figure": figure, "spread": spread,
                      "complete": not run_faults}
        faults += run_faults
        print(f"Latency: {name} latencies {' '.join(str(value) for value in latencies) or 'none'}, "
              f"spread {'-' if spread is None else spread}, bench figure {'-' if figure is None else figure}",
              flush=True)

    # Compare each netlist run with the RTL
    rtl = runs["rtl"]
    for name, run in runs.items():
        if name == "rtl" or not (run["complete"] and rtl["complete"]):
            continue
        for index, (reference, reading) in enumerate(zip(rtl["readings"], run["readings"]), 1):
            if reference["latency"] != reading["latency"]:
                faults.append(f"{name} reset {index} latency {reading['latency']} cycles, "
                              f"{reference['latency']} in the RTL")
    for name, run in runs.items():
        if run["record"]["commit"] != rtl["record"]["commit"]:
            faults.append(f"the RTL ran at commit {rtl['record']['commit']}, {name} at {run['record']['commit']}")

    # Check each run's spread and skews
    for name, run in runs.items():
        if not run["complete"]:
            continue
        if run["figure"] != run["spread"]:
            faults.append(f"{name} bench figure {run['figure']} but its readings spread {run['spread']} cycles")
        if run["spread"] != 0:
            faults.append(f"{name} latency spread {run['spread']} cycles over {RESETS} resets")
        skews = [skew for reading in run["readings"] for skew in reading["skews"]]
        if max(skews) > SKEW_LIMIT:
            faults.append(f"{name} lane skew {max(skews)} words, over {SKEW_LIMIT}")
        if max(skews) == 0:
            faults.append(f"{name} run applied no lane skew")

    # Write the report
    width = max(len(name) for name in runs) + 1
    lines = [f"Observation latency over {RESETS} resets, {' '.join(PLUSARGS)}", ""]
    lines += [f"{'run':<{width}} {'commit':<8} {'start':<24} {'seconds':>8} {'readings':>9} {'spread':>7}  source"]
    for name, run in runs.items():
        record = run["record"]
        spread = "-" if run["spread"] is None else run["spread"]
        lines.append(f"{name:<{width}} {record['commit']:<8} {record['start']:<24} {record['seconds']:>8.1f} "
                     f"{len(run['readings']):>9} {spread:>7}  {describe_sources(record)}")
    changed = sorted({name for run in runs.values() for name in run["record"]["changed"]})
    lines.append(f"changed from the commit: {', '.join(changed) if changed else 'none'}")
    untracked = sorted({entry.split()[0] for run in runs.values() for entry in run["record"].get("untracked", [])})
    folders = {}
    for path in untracked:
        folders[str(Path(path).parent)] = folders.get(str(Path(path).parent), 0) + 1
    lines.append("not in the repository: " + (", ".join(f"{count} in {folder}" for folder, count in folders.items())
                                              if folders else "none"))
    header = f"{'reset':>5} " + " ".join(f"{name:>{len(name)}}" for name in runs) + f" {'multiframe':>10}  lane skews ({' / '.join(runs)})"
    lines += ["", header]
    for index in range(RESETS):
        cells = []
        for name, run in runs.items():
            reading = run["readings"][index] if run["complete"] else None
            cells.append(f"{reading['latency'] if reading else '-':>{len(name)}}")
        reference = rtl["readings"][index] if rtl["complete"] else None
        skews = [" ".join(str(skew) for skew in run["readings"][index]["skews"]) if run["complete"] else "-"
                 for run in runs.values()]
        lines.append(f"{index + 1:>5} " + " ".join(cells) + f" {reference['frame'] if reference else '-':>10}  "
                     + " / ".join(skews))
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
    run.add_argument("--name", required=True, help="the run's name in the report")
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

    compare = commands.add_parser("judge", help="compare the netlist runs with the RTL run and write the report")
    compare.add_argument("--rtl-log", required=True, type=Path)
    compare.add_argument("--netlist-log", required=True, nargs="+", type=named_log, help="NAME=LOG, one a run")
    compare.add_argument("--report", required=True, type=Path)

    return parser.parse_args()


if __name__ == "__main__":
    arguments = parse_arguments()
    if arguments.command == "simulate":
        finish(f"{NAME}-simulation", lambda: run_simulation(arguments))
    else:
        finish(NAME, lambda: judge(arguments))
