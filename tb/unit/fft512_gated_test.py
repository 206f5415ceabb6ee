#!/usr/bin/env python3
"""FFT unit test with gated banks: the segments of fft512_test.py through fft512_gated_tb."""

import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tb/unit"))

import fft512_test as base  # noqa: E402
import numpy as np  # noqa: E402

SOURCES = ["tb/unit/ring_cell_models.sv", "rtl/clock_gate.sv"] + \
    [source for source in base.SOURCES if source != "tb/unit/fft512_tb.sv"] + ["tb/unit/fft512_gated_tb.sv"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build/rtl_welch/fft512_gated"))
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bin; the bench must fail")
    args = parser.parse_args()
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    print("fft512_gated_test: writing vectors")
    rng = np.random.default_rng(512)
    stimulus = np.concatenate([base.segments(rng), base.saturating_segments(rng)])
    expected = base.model.fft512(stimulus, pipeline_order=True)
    if args.corrupt:
        expected[3, 200, 0] ^= 1
    flushed = np.concatenate([stimulus.reshape(-1, 2), np.zeros((512, 2), dtype=np.int64)])
    base.write_hex(build / "stimulus.hex", flushed)
    base.write_hex(build / "expected.hex", expected)

    print("fft512_gated_test: building with Verilator")
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "3",
               "--top-module", "fft512_gated_tb", "--Mdir", str(build / "obj")]
    command += [str(ROOT / source) for source in SOURCES]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)

    failures = 0
    for name, plusargs in base.RUNS:
        print(f"fft512_gated_test: run '{name}'")
        run = [str(build / "obj/Vfft512_gated_tb"), f"+vectors={build}", f"+segments={len(stimulus)}"]
        run += plusargs.split()
        result = subprocess.run(run, capture_output=True, text=True, timeout=120)
        lines = result.stdout.strip().splitlines()
        for line in lines:
            if line.startswith(("FAIL", "FIGURE", "fft512_gated_tb:")):
                print("  " + line)
        passed = "BENCH PASS" in lines and "BENCH FAIL" not in lines
        print(f"  {'PASS' if passed else 'FAIL'}")
        failures += not passed

    if args.corrupt:
        print("fft512_gated_test: corrupted reference " + ("rejected" if failures == len(base.RUNS) else "NOT rejected"))
        return 0 if failures == len(base.RUNS) else 1
    print(f"fft512_gated_test: {len(base.RUNS) - failures} of {len(base.RUNS)} runs passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
