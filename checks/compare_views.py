#!/usr/bin/env python3
# Hand-off views against a released set
import argparse
import collections
import re
import sys
import traceback
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")


class Unparsed(Exception):
    pass


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


# Abstract

LEF_TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
# Compare coordinates on a grid finer than any database unit of the kit
GRID = 10000
BLOCK_KEYWORDS = ("MACRO", "PIN", "PORT", "OBS", "UNITS", "END", "PROPERTYDEFINITIONS")


def lef_statements(path):
    # Split the abstract into statements of (line, words)
    statements = []
    words = []
    start = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        for token in LEF_TOKEN.findall(line.split("#", 1)[0]):
            if not words:
                start = number
            if token == ";":
                statements.append((start, words))
                words = []
            else:
                words.append(token)

        # Block keywords stand alone on their line without a semicolon
        if words and words[0] in BLOCK_KEYWORDS:
            statements.append((start, words))
            words = []
    if words:
        raise Unparsed(f"{path}:{start}: statement without its end: {' '.join(words)}")
    return statements


def read_shape(path, line, words, layer):
    # Turn one RECT, POLYGON or VIA statement into a comparable tuple
    kind = words[0]
    rest = words[1:]
    mask = ""
    if rest[:1] == ["MASK"]:
        mask, rest = rest[1], rest[2:]
    if kind == "VIA":
        if len(rest) != 3:
            raise Unparsed(f"{path}:{line}: VIA needs a point and a name")
        coordinates, extra = rest[:2], rest[2]
    else:
        coordinates, extra = rest, ""
    if "ITERATE" in coordinates:
        raise Unparsed(f"{path}:{line}: {kind} ITERATE is not read by this check")
    try:
        points = tuple(round(float(value) * GRID) for value in coordinates if value not in ("(", ")"))
    except ValueError:
        raise Unparsed(f"{path}:{line}: {kind} has a value that is not a number")
    if kind == "RECT" and len(points) != 4 or kind == "POLYGON" and (len(points) < 6 or len(points) % 2):
        raise Unparsed(f"{path}:{line}: {kind} has {len(points)} coordinates")
    if kind == "RECT":
        points = (min(points[0], points[2]), min(points[1], points[3]), max(points[0], points[2]), max(points[1], points[3]))
    return (layer if kind != "VIA" else "", kind, mask, points, extra)


def read_geometry(path, statements, index, end):
    # Read LAYER, RECT, POLYGON and VIA statements up to the END of a PORT or OBS
    shapes = []
    port_class = ""
    layer = None
    while index < len(statements):
        line, words = statements[index]
        index += 1
        if words == ["END"]:
            return index, shapes, port_class
        if words[0] == "LAYER":
            layer = " ".join(words[1:])
        elif words[0] == "CLASS":
            port_class = " ".join(words[1:])
        elif words[0] == "WIDTH":
            layer = f"{layer} WIDTH {words[1]}"
        elif words[0] in ("RECT", "POLYGON", "VIA"):
            if layer is None and words[0] != "VIA":
                raise Unparsed(f"{path}:{line}: {words[0]} before any LAYER in {end}")
            shapes.append(read_shape(path, line, words, layer))
        else:
            raise Unparsed(f"{path}:{line}: unknown statement {words[0]} in {end}")
    raise Unparsed(f"{path}: {end} has no END")


def read_abstract(path, top):
    # Read the macro of the abstract into header, pins and obstruction
    statements = lef_statements(path)
    units = "none"
    macro = None
    index = 0
    while index < len(statements):
        line, words = statements[index]
        index += 1
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            continue
        if keyword == "UNITS":
            while index < len(statements) and statements[index][1] != ["END", "UNITS"]:
                unit_words = statements[index][1]
                if unit_words[:2] == ["DATABASE", "MICRONS"] and len(unit_words) == 3:
                    units = unit_words[2]
                index += 1
            if index == len(statements):
                raise Unparsed(f"{path}:{line}: UNITS has no END")
            index += 1
        elif keyword == "MACRO":
            if words[1] != top:
                raise Unparsed(f"{path}:{line}: macro {words[1]} is not {top}")
            if macro is not None:
                raise Unparsed(f"{path}:{line}: second macro {top}")
            macro, index = read_macro(path, statements, index, top)
        elif words == ["END", "LIBRARY"]:
            break
        else:
            raise Unparsed(f"{path}:{line}: unknown statement {keyword}")
    if macro is None:
        raise Unparsed(f"{path}: no macro {top}")
    macro["header"]["UNITS"] = [f"DATABASE MICRONS {units}"]
    return macro


def on_grid(word):
    # Write a number on the comparison grid, so that 214.0020 equals 214.002
    try:
        return f"{round(float(word) * GRID) / GRID:g}"
    except ValueError:
        return word


def read_macro(path, statements, index, top):
    # Read one MACRO up to END name
    macro = {"header": {}, "pins": {}, "order": [], "obs": []}
    while index < len(statements):
        line, words = statements[index]
        index += 1
        keyword = words[0]
        if words == ["END", top]:
            return macro, index
        if keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "EEQ", "LEQ", "SOURCE", "FIXEDMASK"):
            macro["header"].setdefault(keyword, []).append(" ".join(on_grid(word) for word in words[1:]))
        elif keyword == "PROPERTY":
            macro["header"].setdefault("PROPERTY " + words[1], []).append(" ".join(words[2:]))
        elif keyword == "PIN":
            name = words[1]
            if name in macro["pins"]:
                raise Unparsed(f"{path}:{line}: pin {name} given twice")
            pin, index = read_pin(path, statements, index, name)
            macro["pins"][name] = pin
            macro["order"].append(name)
        elif keyword == "OBS" and len(words) == 1:
            index, shapes, _ = read_geometry(path, statements, index, "OBS")
            macro["obs"].extend(shapes)
        else:
            raise Unparsed(f"{path}:{line}: unknown statement {keyword} in macro {top}")
    raise Unparsed(f"{path}: macro {top} has no END")


def read_pin(path, statements, index, name):
    # Read one PIN up to END name
    pin = {"DIRECTION": "", "USE": "", "SHAPE": "", "ports": [], "other": {}}
    while index < len(statements):
        line, words = statements[index]
        index += 1
        keyword = words[0]
        if words == ["END", name]:
            pin["ports"].sort()
            return pin, index
        if keyword in ("DIRECTION", "USE", "SHAPE"):
            pin[keyword] = " ".join(words[1:])
        elif keyword == "PORT" and len(words) == 1:
            index, shapes, port_class = read_geometry(path, statements, index, f"pin {name}")
            pin["ports"].append((port_class, tuple(sorted(shapes))))
        elif keyword.startswith("ANTENNA") or keyword in ("TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                                                            "GROUNDSENSITIVITY", "PROPERTY"):
            pin["other"].setdefault(keyword, []).append(" ".join(words[1:]))
        else:
            raise Unparsed(f"{path}:{line}: unknown statement {keyword} in pin {name}")
    raise Unparsed(f"{path}: pin {name} has no END")


def shape_text(shape):
    # Write a shape back in microns
    layer, kind, mask, points, extra = shape
    coordinates = " ".join(f"{value / GRID:g}" for value in points)
    return " ".join(part for part in (layer, kind, mask and f"MASK {mask}", coordinates, extra) if part)


def compare_abstracts(base_path, new_path, top, failures):
    # Compare the macro header and every pin, and count obstruction changes
    base = read_abstract(base_path, top)
    new = read_abstract(new_path, top)
    print(f"Abstract {top}.lef: database units, macro CLASS, FOREIGN, ORIGIN, SIZE, SYMMETRY and SITE, and every pin's "
          "direction, use, shape, ports and layer rectangles must be equal. OBS changes are counted only.")
    differences = []
    for keyword in sorted(set(base["header"]) | set(new["header"])):
        old_value = " / ".join(base["header"].get(keyword, [])) or "none"
        new_value = " / ".join(new["header"].get(keyword, [])) or "none"
        if old_value != new_value:
            differences.append(f"abstract {keyword} {old_value} became {new_value}")
        else:
            print(f"  {keyword:<10} {old_value}")
    for keyword in ("ORIGIN", "SYMMETRY", "SITE"):
        if keyword not in base["header"] and keyword not in new["header"]:
            print(f"  {keyword:<10} not given in either abstract")

    base_pins = set(base["pins"])
    new_pins = set(new["pins"])
    for name in sorted(base_pins - new_pins):
        differences.append(f"abstract lost pin {name}")
    for name in sorted(new_pins - base_pins):
        differences.append(f"abstract gained pin {name}")
    shapes = 0
    for name in sorted(base_pins & new_pins):
        old_pin = base["pins"][name]
        new_pin = new["pins"][name]
        shapes += sum(len(port[1]) for port in old_pin["ports"])
        for keyword in ("DIRECTION", "USE", "SHAPE"):
            if old_pin[keyword] != new_pin[keyword]:
                differences.append(f"abstract pin {name} {keyword} {old_pin[keyword] or 'none'} became "
                                   f"{new_pin[keyword] or 'none'}")
        if old_pin["ports"] != new_pin["ports"]:
            old_shapes = [shape for port in old_pin["ports"] for shape in port[1]]
            new_shapes = [shape for port in new_pin["ports"] for shape in port[1]]
            lost = [shape_text(shape) for shape in old_shapes if shape not in new_shapes]
            gained = [shape_text(shape) for shape in new_shapes if shape not in old_shapes]
            detail = f"base {'; '.join(lost) or 'same shapes'}, new {'; '.join(gained) or 'same shapes'}"
            if not lost and not gained:
                detail = "same shapes in other ports"
            differences.append(f"abstract pin {name} shapes differ: {detail}")
        if old_pin["other"] != new_pin["other"]:
            print(f"  information: pin {name} antenna or other attributes changed")
    order = "same" if base["order"] == new["order"] else "different"
    print(f"  pins       {len(base_pins)} in the base, {len(new_pins)} in the new abstract, "
          f"{shapes} pin shapes compared, declaration order {order}")

    old_obs = collections.Counter(base["obs"])
    new_obs = collections.Counter(new["obs"])
    lost = sum((old_obs - new_obs).values())
    gained = sum((new_obs - old_obs).values())
    print(f"  OBS        {len(base['obs'])} shapes in the base, {len(new['obs'])} in the new, {lost} lost and "
          f"{gained} gained (information)")
    for difference in differences:
        print(f"  DIFFERENCE {difference}")
    print(f"  abstract: {plural(len(differences), 'difference')}")
    failures.extend(differences)


# Liberty

LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def lib_tokens(path):
    # Tokenize a Liberty file, keeping each token's line
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    tokens = []
    for number, line in enumerate(text.split("\n"), 1):
        for token in LIB_TOKEN.findall(line):
            tokens.append((token, number))
    return tokens


def read_library(path):
    # Parse the Liberty file into nested groups
    tokens = lib_tokens(path)
    root = Group("file", [], 0)
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token, line = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise Unparsed(f"{path}:{line}: closing brace without a group")
            stack.pop()
            index += 1
            if index < count and tokens[index][0] == ";":
                index += 1
            continue
        if index + 1 >= count:
            raise Unparsed(f"{path}:{line}: file ends in a statement")
        following = tokens[index + 1][0]
        if following == ":":
            end = index + 2
            while end < count and tokens[end][0] not in (";", "}"):
                end += 1
            if end >= count or tokens[end][0] != ";" or end == index + 2:
                raise Unparsed(f"{path}:{line}: attribute {token} has no value or no semicolon")
            stack[-1].attributes[token] = " ".join(unquote(item[0]) for item in tokens[index + 2:end])
            index = end + 1
        elif following == "(":
            end = index + 2
            arguments = []
            while end < count and tokens[end][0] != ")":
                if tokens[end][0] != ",":
                    arguments.append(unquote(tokens[end][0]))
                end += 1
            if end + 1 >= count:
                raise Unparsed(f"{path}:{line}: {token} has no closing parenthesis")
            after = tokens[end + 1][0]
            if after == "{":
                group = Group(token, arguments, line)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            elif after == ";":
                stack[-1].complex.setdefault(token, []).append(arguments)
                index = end + 2
            else:
                raise Unparsed(f"{path}:{line}: {token}(...) is followed by {after}")
        else:
            raise Unparsed(f"{path}:{line}: cannot read {token} {following}")
    if len(stack) != 1:
        raise Unparsed(f"{path}: group {stack[-1].kind} at line {stack[-1].line} is not closed")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Unparsed(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text, path, line):
    try:
        return [float(value) for value in text.split(",") if value.strip()]
    except ValueError:
        raise Unparsed(f"{path}:{line}: table value that is not a number: {text[:40]}")


def read_table(group, templates, path):
    # Return the table's axes and values as rows
    template = templates.get(group.name())
    if group.name() != "scalar" and template is None:
        raise Unparsed(f"{path}:{group.line}: table template {group.name()} is not defined")
    variables = template["variables"] if template else []
    axes = []
    for axis in (1, 2):
        given = group.complex.get(f"index_{axis}")
        if given:
            axes.append(numbers(given[0][0], path, group.line))
        elif template and template["axes"][axis - 1] is not None:
            axes.append(template["axes"][axis - 1])
    axes = axes[:len(variables)]
    rows = [numbers(row, path, group.line) for argument in group.complex.get("values", []) for row in argument]
    if not rows:
        raise Unparsed(f"{path}:{group.line}: table {group.kind} has no values")
    if len(axes) == 2:
        if len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows):
            raise Unparsed(f"{path}:{group.line}: table {group.kind} does not match its axes")
    elif len(axes) == 1:
        if len(rows) != 1 or len(rows[0]) != len(axes[0]):
            raise Unparsed(f"{path}:{group.line}: table {group.kind} does not match its axis")
    elif len(rows) != 1 or len(rows[0]) != 1:
        raise Unparsed(f"{path}:{group.line}: scalar table {group.kind} has more than one value")
    return {"variables": variables, "axes": axes, "rows": rows}


def interpolate(axis, values, point):
    # Interpolate linearly, extending the end segments as a timer does
    if len(axis) == 1:
        return values[0]
    segment = 0
    while segment < len(axis) - 2 and point > axis[segment + 1]:
        segment += 1
    low, high = axis[segment], axis[segment + 1]
    fraction = (point - low) / (high - low)
    return values[segment] + fraction * (values[segment + 1] - values[segment])


def table_at(table, point):
    # Evaluate a table at a point of its own axes' kind
    if not table["axes"]:
        return table["rows"][0][0]
    if len(table["axes"]) == 1:
        return interpolate(table["axes"][0], table["rows"][0], point[0])
    column = [interpolate(table["axes"][1], row, point[1]) for row in table["rows"]]
    return interpolate(table["axes"][0], column, point[0])


def table_change(base, new):
    # Largest change of the new table at the base table's points
    if base["variables"] != new["variables"]:
        return None
    largest = 0.0
    if not base["axes"]:
        points = [()]
    elif len(base["axes"]) == 1:
        points = [(x,) for x in base["axes"][0]]
    else:
        points = [(x, y) for x in base["axes"][0] for y in base["axes"][1]]
    for point in points:
        old_value = table_at(base, point)
        change = table_at(new, point) - old_value
        if abs(change) > abs(largest):
            largest = change
    return largest


def read_view(path, top):
    # Collect the cell's pins with their arcs and capacitances
    library = read_library(path)
    templates = {}
    for group in library.children("lu_table_template"):
        variables = [group.attributes[key] for key in ("variable_1", "variable_2", "variable_3") if key in group.attributes]
        axes = [numbers(group.complex[f"index_{axis}"][0][0], path, group.line) if f"index_{axis}" in group.complex else None
                for axis in (1, 2)]
        templates[group.name()] = {"variables": variables, "axes": axes}
    cells = [cell for cell in library.children("cell") if cell.name() == top]
    if len(cells) != 1:
        raise Unparsed(f"{path}: {len(cells)} cells named {top}")
    cell = cells[0]
    units = {key: library.attributes.get(key, "") for key in ("time_unit", "leakage_power_unit", "nom_process",
                                                              "nom_temperature", "nom_voltage")}
    units["capacitive_load_unit"] = ",".join(library.complex.get("capacitive_load_unit", [[""]])[0])
    leakage = cell.attributes.get("cell_leakage_power")
    leakage_groups = cell.children("leakage_power")
    if leakage is None and leakage_groups:
        leakage = f"{len(leakage_groups)} leakage_power groups"
    view = {"units": units, "area": cell.attributes.get("area"), "leakage": leakage, "pins": {}, "buses": {},
            "pg_pins": {group.name(): group.attributes.get("pg_type", "") for group in cell.children("pg_pin")}}
    pin_groups = [(group, "") for group in cell.children("pin")]
    for bus in cell.children("bus"):
        view["buses"][bus.name()] = (bus.attributes.get("bus_type", ""), bus.attributes.get("direction", ""))
        pin_groups.extend((group, bus.name()) for group in bus.children("pin"))
    for group, bus in pin_groups:
        for name in group.arguments:
            if name in view["pins"]:
                raise Unparsed(f"{path}:{group.line}: pin {name} given twice")
            arcs = {}
            for timing in group.children("timing"):
                key = (timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"),
                       timing.attributes.get("timing_sense", ""), timing.attributes.get("sdf_cond", ""))
                occurrence = 0
                while key + (occurrence,) in arcs:
                    occurrence += 1
                tables = {}
                for table in timing.groups:
                    if table.kind in TABLES:
                        tables[table.kind] = read_table(table, templates, path)
                arcs[key + (occurrence,)] = tables
            view["pins"][name] = {
                "direction": group.attributes.get("direction", ""),
                "clock": group.attributes.get("clock", "false"),
                "same_signal": group.attributes.get("same_signal", ""),
                "bus": bus,
                "capacitance": {key: float(group.attributes[key]) for key in CAPACITANCES if key in group.attributes},
                "arcs": arcs,
            }
    if not view["pins"]:
        raise Unparsed(f"{path}: cell {top} has no pins")
    return view


def arc_text(pin, key):
    related, kind, sense, condition, occurrence = key
    text = f"{pin} {kind}"
    if related:
        text += f" from {related}"
    if sense:
        text += f" {sense}"
    if condition:
        text += " (early)"
    if occurrence:
        text += f" #{occurrence + 1}"
    return text


def compare_view(name, base_path, new_path, top, tolerance, cap_tolerance, failures, summary):
    # Compare one pair of Liberty views
    base = read_view(base_path, top)
    new = read_view(new_path, top)
    differences = []
    for key in base["units"]:
        if base["units"][key] != new["units"][key]:
            differences.append(f"{name}: library {key} {base['units'][key]} became {new['units'][key]}")
    if base["pg_pins"] != new["pg_pins"]:
        differences.append(f"{name}: supply pins {sorted(base['pg_pins'].items())} became {sorted(new['pg_pins'].items())}")
    for bus in sorted(set(base["buses"]) | set(new["buses"])):
        if base["buses"].get(bus) != new["buses"].get(bus):
            differences.append(f"{name}: bus {bus} {base['buses'].get(bus)} became {new['buses'].get(bus)}")

    base_pins = set(base["pins"])
    new_pins = set(new["pins"])
    for pin in sorted(base_pins - new_pins):
        differences.append(f"{name}: lost pin {pin}")
    for pin in sorted(new_pins - base_pins):
        differences.append(f"{name}: gained pin {pin}")

    largest = {group: (0.0, "", 0) for group in ("delay", "transition", "constraint", "capacitance")}
    compared = lost = gained = over = 0
    notes = []
    for pin in sorted(base_pins & new_pins):
        old_pin = base["pins"][pin]
        new_pin = new["pins"][pin]
        for key in ("direction", "clock", "bus"):
            if old_pin[key] != new_pin[key]:
                differences.append(f"{name}: pin {pin} {key} {old_pin[key] or 'none'} became {new_pin[key] or 'none'}")
        if old_pin["same_signal"] != new_pin["same_signal"]:
            notes.append(f"pin {pin} same_signal {old_pin['same_signal'] or 'none'} became "
                         f"{new_pin['same_signal'] or 'none'}")
        for key in CAPACITANCES:
            if (key in old_pin["capacitance"]) != (key in new_pin["capacitance"]):
                differences.append(f"{name}: pin {pin} {key} given in one view only")
                continue
            if key not in old_pin["capacitance"]:
                continue
            change = new_pin["capacitance"][key] - old_pin["capacitance"][key]
            count = largest["capacitance"][2] + 1
            if abs(change) > abs(largest["capacitance"][0]):
                largest["capacitance"] = (change, f"{pin} {key}", count)
            else:
                largest["capacitance"] = largest["capacitance"][:2] + (count,)
            if cap_tolerance is not None and abs(change) > cap_tolerance:
                over += 1
                differences.append(f"{name}: pin {pin} {key} changed {change:+.4f} fF, over {cap_tolerance} fF")

        for key in sorted(set(old_pin["arcs"]) - set(new_pin["arcs"])):
            lost += 1
            differences.append(f"{name}: {pin} lost arc {arc_text(pin, key)[len(pin) + 1:]}")
        for key in sorted(set(new_pin["arcs"]) - set(old_pin["arcs"])):
            gained += 1
            differences.append(f"{name}: {pin} gained arc {arc_text(pin, key)[len(pin) + 1:]}")
        for key in sorted(set(old_pin["arcs"]) & set(new_pin["arcs"])):
            compared += 1
            old_tables = old_pin["arcs"][key]
            new_tables = new_pin["arcs"][key]
            if set(old_tables) != set(new_tables):
                differences.append(f"{name}: {arc_text(pin, key)} tables {sorted(old_tables)} became {sorted(new_tables)}")
            arc_largest = 0.0
            for table in sorted(set(old_tables) & set(new_tables)):
                change = table_change(old_tables[table], new_tables[table])
                if change is None:
                    differences.append(f"{name}: {arc_text(pin, key)} {table} has other axis variables")
                    continue
                group = "delay" if table.startswith("cell_") else table.split("_")[1]
                count = largest[group][2] + 1
                if abs(change) > abs(largest[group][0]):
                    largest[group] = (change, f"{arc_text(pin, key)} {table}", count)
                else:
                    largest[group] = largest[group][:2] + (count,)
                arc_largest = max(arc_largest, abs(change))
            if tolerance is not None and arc_largest > tolerance:
                over += 1
                differences.append(f"{name}: {arc_text(pin, key)} changed {arc_largest:.2f} ps, over {tolerance} ps")

    print(f"View {name}: {len(base_pins)} pins in the base, {len(new_pins)} in the new view, {compared} arcs compared, "
          f"{lost} lost, {gained} gained")
    print(f"  {'values':<12} {'compared':>8} {'largest change':>15}  where")
    for group, (change, where, count) in largest.items():
        unit = "fF" if group == "capacitance" else "ps"
        print(f"  {group:<12} {count:>8} {change:>+12.3f} {unit}  {where or 'none'}")
    print(f"  {'':<12} {'base':>12} {'new':>12}")
    print(f"  {'area':<12} {base['area'] or 'not given':>12} {new['area'] or 'not given':>12}")
    print(f"  {'leakage':<12} {base['leakage'] or 'not given':>12} {new['leakage'] or 'not given':>12}")
    for note in notes:
        print(f"  information: {note}")
    for difference in differences:
        print(f"  DIFFERENCE {difference}")
    failures.extend(differences)
    summary.append((name, compared, lost, gained, largest))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="folder of the released views")
    parser.add_argument("--new", required=True, help="folder of the new views")
    parser.add_argument("--top", default="batis_duc")
    parser.add_argument("--tolerance", type=float, help="fail an arc whose tables change by more ps")
    parser.add_argument("--cap-tolerance", type=float, help="fail a pin capacitance that changes by more fF")
    args = parser.parse_args()

    # Check that every file is there
    names = [f"{args.top}.lef"] + [f"{args.top}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    missing = [str(Path(folder) / name) for folder in (args.base, args.new) for name in names
               if not (Path(folder) / name).is_file()]
    if missing:
        for path in missing:
            print(f"views-against: {path} is missing")
        print(f"CHECK FAIL views-against: {plural(len(missing), 'view file')} missing (first: {missing[0]})")
        return 1
    print(f"views-against: base {args.base}, new {args.new}")
    tolerance = f"{args.tolerance} ps" if args.tolerance is not None else "none, changes are reported"
    print(f"views-against: value tolerance {tolerance}")

    failures = []
    summary = []
    try:
        compare_abstracts(Path(args.base) / names[0], Path(args.new) / names[0], args.top, failures)
        for mode in MODES:
            for corner in CORNERS:
                name = f"{mode}_{corner}"
                file_name = f"{args.top}_{name}.lib"
                compare_view(name, Path(args.base) / file_name, Path(args.new) / file_name, args.top,
                             args.tolerance, args.cap_tolerance, failures, summary)
    except Unparsed as error:
        print(f"CHECK FAIL views-against: cannot read {error}")
        return 1

    # Print the trace first, so that the failure stays the last line
    except Exception as error:
        traceback.print_exc(file=sys.stdout)
        print(f"CHECK FAIL views-against: crashed on {type(error).__name__}: {error}")
        return 1

    # Summarize every view
    print("Summary")
    print(f"  {'view':<9} {'arcs':>6} {'lost':>5} {'gained':>6} {'delay ps':>9} {'transition ps':>14} "
          f"{'constraint ps':>14} {'capacitance fF':>15}")
    for name, compared, lost, gained, largest in summary:
        print(f"  {name:<9} {compared:>6} {lost:>5} {gained:>6} {largest['delay'][0]:>+9.2f} "
              f"{largest['transition'][0]:>+14.2f} {largest['constraint'][0]:>+14.2f} {largest['capacitance'][0]:>+15.4f}")
    print("views-against: the netlist, parasitics, layout and constraints are not compared here")
    if failures:
        print(f"CHECK FAIL views-against: {plural(len(failures), 'difference')} (first: {failures[0]})")
        return 1
    worst = max(summary, key=lambda row: max(abs(row[4][group][0]) for group in ("delay", "transition", "constraint")))
    worst_change = max((worst[4][group] for group in ("delay", "transition", "constraint")), key=lambda item: abs(item[0]))
    largest = f"largest change {worst_change[0]:+.2f} ps ({worst[0]} {worst_change[1]})" if worst_change[1] \
        else "no value changed"
    print(f"views-against: abstract and {len(summary)} Liberty views agree on pins and arcs, {largest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
