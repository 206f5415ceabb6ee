#!/usr/bin/env python3
# Hand-off view tables
import argparse
import re
import sys
from pathlib import Path


def read_pins(def_path):
    # Read every pin's layer and placement from the DEF
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)
    pins = []
    for entry in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = entry.split()[0]
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not layer or not place:
            sys.exit(f"views_report: pin {name} has no layer or placement")
        pins.append((name, layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units))
    return pins, [value / units for value in die]


def table_value(group, template_index, slew):
    # Take the table entry at the given slew on both axes
    values = re.search(r'values\(([^;]*)\);', group, re.S).group(1)
    rows = [[float(number) for number in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
    index_1, index_2 = template_index
    return rows[index_1.index(slew)][index_2.index(slew)]


def read_arcs(lib_path, pins, slew):
    # Collect setup and hold of each lane input against its own clock
    text = Path(lib_path).read_text()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\) \{(.*?)\n  \}", text, re.S):
        axes = [[float(number) for number in axis.split(",")] for axis in re.findall(r'index_\d\("([^"]*)"\)', body)]
        templates[name] = axes
    arcs = {}
    for pin in pins:
        match = re.search(r'pin\("%s"\) \{(.*?)\n    \}' % re.escape(pin), text, re.S)
        if not match:
            sys.exit(f"views_report: no pin {pin} in {lib_path}")
        clock = pin.split("_")[0] + "_clk"
        for timing in re.findall(r"timing\(\) \{(.*?)\n      \}", match.group(1), re.S):
            related = re.search(r'related_pin : "([^"]*)"', timing)
            kind = re.search(r"timing_type : (\w+)", timing).group(1)
            if not related or related.group(1) != clock or kind not in ("setup_rising", "hold_rising"):
                continue
            for edge, template, group in re.findall(r"(rise|fall)_constraint\((\w+)\) \{(.*?)\}", timing, re.S):
                value = table_value(group, templates[template], slew)
                pin_class = "data" if "_data[" in pin else pin.split("_", 1)[1]
                arcs.setdefault((pin.split("_")[0], pin_class, kind, edge), []).append(value)
    return arcs


def read_clock_arcs(lib_path, slew):
    # Collect the earliest and latest clock tree path and the least period of every clock pin
    text = Path(lib_path).read_text()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\) \{(.*?)\n  \}", text, re.S):
        templates[name] = [float(number) for number in re.search(r'index_1\("([^"]*)"\)', body).group(1).split(",")]
    arcs = {}
    for pin, body in re.findall(r'pin\("(\w+)"\) \{(.*?)\n    \}', text, re.S):
        if "clock : true;" not in body:
            continue
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            match = re.search(r"timing_type : %s;\s*cell_rise\((\w+)\) \{\s*values\(\"([^\"]*)\"" % kind, body)
            if not match:
                sys.exit(f"views_report: clock pin {pin} has no {kind} in {lib_path}")
            values = [float(number) for number in match.group(2).split(",")]
            arcs.setdefault(pin, {})[kind] = values[templates[match.group(1)].index(slew)]
        period = re.search(r'timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([^"]*)"\)', body)
        if not period:
            sys.exit(f"views_report: clock pin {pin} has no minimum_period in {lib_path}")
        arcs[pin]["minimum_period"] = float(period.group(1))
    if not arcs:
        sys.exit(f"views_report: no clock pin in {lib_path}")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="functional views")
    parser.add_argument("--shift-libs", nargs="+", required=True)
    parser.add_argument("--slew", type=float, default=20.0)
    parser.add_argument("--pins-out", required=True)
    parser.add_argument("--pins-rst", required=True)
    parser.add_argument("--arcs-out", required=True)
    parser.add_argument("--clocks-out", required=True)
    args = parser.parse_args()

    # Write the south edge in order, west to east
    pins, die = read_pins(args.def_path)
    south = sorted((pin for pin in pins if abs(pin[3] - die[1]) < 1.0), key=lambda pin: pin[2])
    lines = [f"{'Pin':<20} {'Layer':<6} {'x (um)':>9}"]
    lines += [f"{name:<20} {layer:<6} {x:9.3f}" for name, layer, x, _ in south]
    Path(args.pins_out).write_text("\n".join(lines) + "\n")
    lanes = [pin for pin in south if pin[0].startswith("lane")]
    print(f"Lane pins: {len(south)} pins on the south edge, {len(lanes)} of the lanes, written to {args.pins_out}")
    columns = []
    for lane in range(4):
        own = [pin for pin in lanes if pin[0].startswith(f"lane{lane}_")]
        if len(own) != 42:
            sys.exit(f"views_report: lane {lane} has {len(own)} pins on the south edge, not 42")
        columns.append(own)
        print(f"Lane pins: lane{lane} from x = {own[0][2]:.3f} to {own[-1][2]:.3f} um, "
              f"{own[0][0]} first, {own[-1][0]} last, layers {sorted(set(pin[1] for pin in own))}")

    # Write the same order as a table, one column pair a lane
    widths = [5] + [20, 7] * 4
    rule = "  ".join("=" * width for width in widths)
    headings = ["Order"] + [heading for lane in range(4) for heading in (f"Lane {lane} pin", "x (um)")]
    lines = [f".. Generated by flow/views_report.py from {Path(args.def_path).name}.", "", rule,
             "  ".join(f"{text:<{width}}" for text, width in zip(headings, widths)).rstrip(), rule]
    for order in range(42):
        cells = [str(order + 1)]
        for lane in range(4):
            name, _, x, _ = columns[lane][order]
            cells += [f"``{name}``", f"{x:.3f}"]
        lines.append("  ".join(f"{text:<{width}}" for text, width in zip(cells, widths)).rstrip())
    lines.append(rule)
    Path(args.pins_rst).write_text("\n".join(lines) + "\n")

    # Write the worst setup and hold of each lane's data and reset in every view
    # A reset release is timed on its rising edge only, so its fall columns stay empty.
    lane_pins = [f"lane{lane}_{name}" for lane in range(4) for name in [f"data[{bit}]" for bit in range(40)] + ["rst_n"]]
    lines = [f"{'View':<24} {'Lane':<6} {'Pins':<6} {'Check':<13} {'Rise (ps)':>10} {'Fall (ps)':>10}   "
             f"at {args.slew:g} ps slew, worst pin"]
    for lib in args.libs:
        arcs = read_arcs(lib, lane_pins, args.slew)
        for lane in range(4):
            for pin_class, count in (("data", 40), ("rst_n", 1)):
                for kind in ("setup_rising", "hold_rising"):
                    values = [arcs.get((f"lane{lane}", pin_class, kind, edge), []) for edge in ("rise", "fall")]
                    if len(values[0]) != count or len(values[1]) not in (0, count):
                        sys.exit(f"views_report: {lib} lacks {kind} on some {pin_class} pins of lane {lane}")
                    cells = [f"{max(value):10.2f}" if value else f"{'-':>10}" for value in values]
                    lines.append(f"{Path(lib).stem:<24} lane{lane:<2} {pin_class:<6} {kind:<13} {cells[0]} {cells[1]}")
    Path(args.arcs_out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"Lane arcs: written to {args.arcs_out}")

    # Write the clock insertion that every view gives, rising edge
    lines = [f"{'View':<24} {'Clock':<10} {'Min (ps)':>9} {'Max (ps)':>9} {'Period (ps)':>12}   "
             f"insertion at {args.slew:g} ps slew"]
    for lib in args.libs + args.shift_libs:
        for pin, arcs in sorted(read_clock_arcs(lib, args.slew).items()):
            lines.append(f"{Path(lib).stem:<24} {pin:<10} {arcs['min_clock_tree_path']:9.1f} "
                         f"{arcs['max_clock_tree_path']:9.1f} {arcs['minimum_period']:12.1f}")
    Path(args.clocks_out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"Clock arcs: written to {args.clocks_out}")


if __name__ == "__main__":
    main()
