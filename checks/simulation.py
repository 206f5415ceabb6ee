"""Simulation helpers for the checks"""

import re
import shlex
import subprocess
import sys
from pathlib import Path

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
FLAVOURS = ["R", "L", "SL"]
EMPTY_CELLS = ["TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]
CLOCK_TO_OUTPUT_NS = 0.1


class CheckFailure(Exception):
    pass


def fail(reason):
    raise CheckFailure(reason)


def finish(name, main):
    """Run a check and print its last line."""
    try:
        main()
    except CheckFailure as failure:
        print(f"CHECK FAIL {name}: {failure}", flush=True)
        sys.exit(1)
    except Exception as error:
        print(f"CHECK FAIL {name}: {type(error).__name__}: {error}", flush=True)
        sys.exit(1)
    print(f"CHECK PASS {name}", flush=True)


def require_files(paths):
    for path in paths:
        if not Path(path).is_file():
            fail(f"no file {path}")


def write_cell_library(kit, target):
    """Copy the kit's cell models once for each threshold flavour.

    The kit ships RVT models only, and repeats its primitives in every file.
    Flops get a clock-to-output delay, because in a simulation without
    delays a clock that passes more gates than its neighbour's would let the
    neighbour's new value through in the same edge.
    """
    primitives = {}
    modules = []
    for name in KIT_FILES:
        path = Path(kit) / name
        if not path.is_file():
            fail(f"no cell model file {path}")
        text = path.read_text()
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module (\w+).*?^endmodule", text, re.S | re.M):
            module = match.group(0)
            if re.match(r"module (DFF|SDF)", module):
                module, count = re.subn(r"^(\s*)buf \((QN?), ", rf"\1buf #{CLOCK_TO_OUTPUT_NS} (\2, ",
                                        module, flags=re.M)
                if count != 1:
                    fail(f"cannot find the output of {match.group(1)} in {name}")
            modules.append(module)
    if not modules or not primitives:
        fail(f"no cell models read from {kit}")
    lines = [f"// Kit cell models in every threshold flavour, written by {Path(sys.argv[0]).name}",
             "`timescale 1ns/10ps"]
    for flavour in FLAVOURS:
        for module in modules:
            lines += ["`celldefine", module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"), "`endcelldefine"]
    lines += list(primitives.values())
    for cell in EMPTY_CELLS:
        lines += [f"module {cell}_ASAP7_75t_R;", "endmodule"]
    Path(target).write_text("\n".join(lines) + "\n")
    return len(modules) * len(FLAVOURS)


def simulate(command, sources, plusargs, log, prefix, timeout):
    """Run the simulator, echo the lines that start with prefix, return the log's lines."""
    file_list = Path(log).with_suffix(".f")
    file_list.write_text("\n".join(str(path) for path in sources) + "\n")
    arguments = ["timeout", str(timeout)] + shlex.split(command) + ["-f", str(file_list)] + plusargs
    try:
        with open(log, "w") as output:
            process = subprocess.Popen(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                output.write(line)
                if line.startswith(prefix):
                    print(line.rstrip(), flush=True)
            process.wait()
    except OSError as error:
        fail(f"the simulator did not start: {error}")
    lines = Path(log).read_text().splitlines()
    if process.returncode == 124:
        fail(f"the simulation ran past {timeout} s")
    if process.returncode != 0:
        tail = [line.strip() for line in lines if line.strip()][-3:]
        fail(f"the simulator exited with {process.returncode}: {' / '.join(tail)}")
    return lines
