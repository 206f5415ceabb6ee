#!/usr/bin/env python3
# Bad copies of the hand-off views
import argparse
import re
import sys
from pathlib import Path


def drop_checks(text, pin):
    # Remove every setup and hold group of one pin
    start = text.find('pin("%s") {' % pin)
    if start < 0:
        sys.exit(f"break_view: no pin {pin} in the view")
    end = text.index("\n    }", start)
    body = text[start:end]
    groups = re.findall(r"\n      timing\(\) \{.*?\n      \}", body, re.S)
    checks = [group for group in groups if re.search(r"timing_type : (setup|hold)_", group)]
    if not checks:
        sys.exit(f"break_view: pin {pin} has no setup or hold group")
    for group in checks:
        body = body.replace(group, "", 1)
    print(f"break_view: removed {len(checks)} setup and hold groups of {pin}")
    return text[:start] + body + text[end:]


def move_pin(text, pin, edge):
    # Move every shape of one pin to another edge of the abstract, keeping its size
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
    start = text.find(f"  PIN {pin}\n")
    if start < 0:
        sys.exit(f"break_view: no pin {pin} in the abstract")
    end = text.index(f"  END {pin}\n", start)
    body = text[start:end]

    def moved(match):
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        if edge == "west":
            x1, x2 = 0.0, x2 - x1
        elif edge == "east":
            x1, x2 = width - (x2 - x1), width
        elif edge == "south":
            y1, y2 = 0.0, y2 - y1
        else:
            y1, y2 = height - (y2 - y1), height
        return f"RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;"

    body, count = re.subn(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", moved, body)
    if count == 0:
        sys.exit(f"break_view: pin {pin} has no shape")
    print(f"break_view: moved {count} shapes of {pin} to the {edge} edge")
    return text[:start] + body + text[end:]


def shift_insertion(text, clock, delay):
    # Add a delay to every table of the clock pin's clock tree paths
    start = text.find('pin("%s") {' % clock)
    if start < 0:
        sys.exit(f"break_view: no pin {clock} in the view")
    end = text.index("\n    }", start)
    body = text[start:end]

    def shifted(match):
        values = ",".join(f"{float(value) + delay:g}" for value in match.group(1).split(","))
        return f'values("{values}")'

    groups = re.findall(r"\n      timing\(\) \{.*?\n      \}", body, re.S)
    trees = [group for group in groups if re.search(r"timing_type : (min|max)_clock_tree_path;", group)]
    if not trees:
        sys.exit(f"break_view: pin {clock} has no clock tree path")
    tables = 0
    for group in trees:
        new_group, count = re.subn(r'values\("([^"]*)"\)', shifted, group)
        body = body.replace(group, new_group, 1)
        tables += count
    print(f"break_view: shifted {tables} clock tree tables of {clock} by {delay:g} ps")
    return text[:start] + body + text[end:]


def rename(text, name):
    # Give the master of an abstract or the cell of a timing view another name
    found = re.search(r"^MACRO (\S+)$", text, re.M) or re.search(r'^\s*cell \("([^"]+)"\)', text, re.M)
    if not found:
        sys.exit("break_view: the view names no master")
    old = found.group(1)
    text, count = re.subn(r"(?<![\w.])%s(?![\w.])" % re.escape(old), name, text)
    print(f"break_view: renamed {old} to {name}, {count} time{'s' if count != 1 else ''}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--drop-checks", metavar="PIN", help="Liberty view: remove the pin's setup and hold")
    parser.add_argument("--move-pin", metavar="PIN", help="abstract: move the pin to --edge")
    parser.add_argument("--edge", choices=["west", "east", "south", "north"])
    parser.add_argument("--shift-insertion", metavar="CLOCK", help="Liberty view: delay the clock's tree paths by --by")
    parser.add_argument("--by", type=float, metavar="PS")
    parser.add_argument("--rename", metavar="NAME", help="abstract or Liberty view: give the master this name")
    args = parser.parse_args()

    text = Path(args.input).read_text()
    if args.drop_checks:
        text = drop_checks(text, args.drop_checks)
    elif args.move_pin and args.edge:
        text = move_pin(text, args.move_pin, args.edge)
    elif args.shift_insertion and args.by is not None:
        text = shift_insertion(text, args.shift_insertion, args.by)
    elif args.rename:
        text = rename(text, args.rename)
    else:
        sys.exit("break_view: give --drop-checks PIN, --move-pin PIN with --edge, --shift-insertion CLOCK with --by, "
                 "or --rename NAME")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
