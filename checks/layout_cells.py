"""Placed cells of a DEF"""

import re
from collections import Counter
from pathlib import Path

from simulation import fail

MACROS = r"fakeram\w*|fakeregfile\w*"
CELL = r"\w+_ASAP7_75t_(R|L|SL)"
LEFT_OUT = {"fill": r"FILLER\w*_ASAP7_75t_(R|L|SL)", "decap": r"DECAP\w*_ASAP7_75t_(R|L|SL)", "tap": r"TAPCELL\w*_ASAP7_75t_(R|L|SL)"}


def read_components(path):
    """Return (name, master, status) for each component of a DEF."""
    if not Path(path).is_file():
        fail(f"no DEF {path}")
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        fail(f"{path} has no COMPONENTS section")
    declared = int(section.group(1))
    components = []
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.fullmatch(r"- (\S+) (\S+)(.*)", statement)
        status = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)\b", statement)
        if match is None or status is None:
            fail(f"{path}: cannot parse component '{statement[:80]}'")
        components.append((match.group(1), match.group(2), status.group(1)))
    if len(components) != declared:
        fail(f"{path} declares {declared} components and lists {len(components)}")
    return components


def classify(components):
    """Count the components by kind, and the standard cells by threshold flavour."""
    kinds = Counter()
    flavours = Counter()
    for name, master, status in components:
        if status == "UNPLACED":
            fail(f"{name} ({master}) is not placed")
        kind = next((kind for kind, pattern in LEFT_OUT.items() if re.fullmatch(pattern, master)), None)
        if kind is None and re.fullmatch(MACROS, master):
            kind = "macro"
        elif kind is None:
            cell = re.fullmatch(CELL, master)
            if cell is None:
                fail(f"{name} has an unknown master {master}")
            kind = "cell"
            flavours[cell.group(1)] += 1
        kinds[kind] += 1
    return kinds, flavours
