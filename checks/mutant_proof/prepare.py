#!/usr/bin/env python3
"""Mutant proof setup"""

import argparse
import pathlib
import shutil
import subprocess
import sys

RTL_COPIES = ["duc_tables_pkg.sv", "nco.sv", "carrier_path.sv"]
PROOF_FILES = ["carrier_nco.sby", "nco_miter.sv", "observation_stubs.sv"]


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutant proof: {what} found {count} times, expected once")
    return text.replace(old, new)


def read_rtl(args, name):
    if args.revision:
        return subprocess.run(["git", "show", f"{args.revision}:rtl/{name}"], check=True,
                              capture_output=True, text=True).stdout
    return (args.rtl / name).read_text()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, type=pathlib.Path)
    parser.add_argument("--revision", help="take the RTL from this commit instead of the working files")
    parser.add_argument("--mutant", required=True, type=pathlib.Path, help="mutant text path without .old or .new")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    here = pathlib.Path(__file__).resolve().parent

    # Copy the working sources and the proof files
    args.out.mkdir(parents=True, exist_ok=True)
    for name in RTL_COPIES:
        (args.out / name).write_text(read_rtl(args, name))
    for name in PROOF_FILES:
        shutil.copyfile(here / name, args.out / name)

    # Apply the mutant text to a renamed copy of the NCO
    old = args.mutant.with_suffix(".old").read_text()
    new = args.mutant.with_suffix(".new").read_text()
    nco = read_rtl(args, "nco.sv")
    nco = replace_once(nco, old, new, f"text of {args.mutant.name}.old in nco.sv")
    nco = replace_once(nco, "\nmodule nco\n", "\nmodule nco_mutant\n", "module nco")
    (args.out / "nco_mutant.sv").write_text(nco)

    # Point a renamed copy of the carrier path at the mutated NCO
    path = read_rtl(args, "carrier_path.sv")
    path = replace_once(path, "\nmodule carrier_path (", "\nmodule carrier_path_mutant (", "module carrier_path")
    path = replace_once(path, "\n  nco u_nco (", "\n  nco_mutant u_nco (", "instance u_nco")
    (args.out / "carrier_path_mutant.sv").write_text(path)
    source = f"commit {args.revision}" if args.revision else f"the working {args.rtl}"
    print(f"mutant proof: {args.mutant.name} applied to nco.sv of {source} in {args.out}")


if __name__ == "__main__":
    main()
