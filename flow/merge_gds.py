"""GDS merge"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the design with the platform's layer map
    # The technology names its LEF files relative to the DEF's folder, so the
    # full list is given here; without the technology LEF the vias are lost.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"GDS merge: {top.name} read from {args.def_file}, {layout.cells()} cells")

    # Replace each cell's abstract by its layout
    merged = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for source in library.each_cell():
            target = layout.cell(source.name)
            if target is None or source.name in merged:
                continue
            target.clear()
            target.copy_tree(source)
            merged.add(source.name)
    print(f"GDS merge: {len(merged)} cell layouts copied")

    # Check that every placed master has its layout
    masters = set()
    with open(args.def_file) as def_text:
        in_components = False
        for line in def_text:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.add(match.group(1))
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = sorted(name for name in masters
                     if name not in merged and not (allowed and allowed.fullmatch(name)))
    if missing:
        print(f"GDS merge: FAIL {len(missing)} masters have no layout: {' '.join(missing[:20])}")
        return 1
    print(f"GDS merge: {len(masters)} masters placed, {len(masters - merged)} of them abstracts only")

    # Draw each port's pin shape in metal as well
    # The DEF's pins land on the pin datatype only, and a wire may end on the
    # pin shape rather than cross it.
    pin_layers = [info for info in layout.layer_infos() if info.datatype == 251]
    copied = 0
    for info in pin_layers:
        drawn = layout.layer(info.layer, 0)
        for shape in top.shapes(layout.layer(info)).each():
            if shape.is_box() or shape.is_polygon():
                top.shapes(drawn).insert(shape)
                copied += 1
    print(f"GDS merge: {copied} port pin shapes drawn in metal")

    layout.write(args.output)
    print(f"GDS merge: {args.output} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
