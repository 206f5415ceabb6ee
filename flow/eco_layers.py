#!/usr/bin/env python3
"""Layers of a metal-only change"""

import argparse
import collections
import re
import sys


def cut_layer(via):
    """Cut layer of a via: VIA12 is cut by V1 between M1 and M2."""
    found = re.match(r"^VIA(\d)(\d)$", via)
    return f"V{found.group(1)}" if found else via


def read_def(path):
    """Return the components, and each net's wiring by layer."""
    components = {}
    wiring = {}
    section = None
    net = None
    layer_shapes = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if re.match(r"^(COMPONENTS|NETS|SPECIALNETS) \d+", text):
                section = text.split()[0]
                continue
            if text.startswith("END ") and text.split()[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                fields = body.split()
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
                components[fields[1]] = (fields[2], place.groups() if place else None)
            else:
                fields = body.split()
                net = ("special " if section == "SPECIALNETS" else "") + fields[1]
                layer_shapes = collections.defaultdict(list)
                for part in re.split(r"\s(?=\+ ROUTED|\+ FIXED|\+ COVER|\+ SHIELD|NEW )", body):
                    found = re.match(r"^(?:\+ (?:ROUTED|FIXED|COVER|SHIELD)|NEW) (\S+) (.*)$", part)
                    if not found:
                        continue
                    layer, shape = found.groups()
                    shape = shape.rstrip(" ;")
                    points = re.findall(r"\( ([^)]*) \)", shape)
                    via = re.search(r"\)\s+([A-Za-z]\w*)\s*$", shape)
                    if "RECT" in shape or not via:
                        layer_shapes[layer].append(shape)
                    else:
                        if len(points) > 1:
                            layer_shapes[layer].append(" ".join(points))
                        layer_shapes["via " + cut_layer(via.group(1))].append(points[-1])
                wiring[net] = {layer: sorted(shapes) for layer, shapes in layer_shapes.items()}
    return components, wiring


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the released design")
    parser.add_argument("--new", required=True, help="DEF of the change")
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets-out", required=True, help="list of the nets whose wiring changed")
    args = parser.parse_args()

    # Read both designs
    print(f"Layers: reading {args.base} and {args.new}")
    base_components, base_wiring = read_def(args.base)
    new_components, new_wiring = read_def(args.new)
    if not base_components or not base_wiring or not new_components or not new_wiring:
        print("Layers: FAIL, a DEF has no components or no nets")
        return 1

    # Compare the cells
    changed_cells = sorted(name for name in set(base_components) | set(new_components)
                           if base_components.get(name) != new_components.get(name))

    # Compare the wiring of every net by layer
    layers = collections.Counter()
    nets = []
    for net in sorted(set(base_wiring) | set(new_wiring)):
        before = base_wiring.get(net, {})
        after = new_wiring.get(net, {})
        if before == after:
            continue
        changed = sorted(layer for layer in set(before) | set(after) if before.get(layer) != after.get(layer))
        nets.append((net, changed))
        for layer in changed:
            layers[layer] += 1

    # Write the report
    lines = [f"Cells placed differently or of another master: {len(changed_cells)}"]
    lines += [f"  {name}" for name in changed_cells[:20]]
    lines.append(f"Nets with changed wiring: {len(nets)}")
    lines += [f"  {net}: {', '.join(changed)}" for net, changed in nets]
    metal = sorted((layer for layer in layers if not layer.startswith("via ")), key=lambda name: (len(name), name))
    vias = sorted(layer[4:] for layer in layers if layer.startswith("via "))
    lines.append(f"Routing layers changed: {', '.join(metal) or 'none'}")
    lines.append(f"Via layers changed: {', '.join(vias) or 'none'}")
    for layer in metal:
        lines.append(f"  {layer}: {layers[layer]} nets")
    for via in vias:
        lines.append(f"  {via}: {layers['via ' + via]} nets")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.nets_out, "w") as handle:
        handle.write("".join(f"{net}\n" for net, _ in nets if not net.startswith("special ")))
    for line in lines:
        if not line.startswith("  "):
            print(f"Layers: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
