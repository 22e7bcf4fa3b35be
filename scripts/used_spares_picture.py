#!/usr/bin/env python3
"""Picture of a routed level from its GDS, with the spare cells that a change took framed."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

MARK_LAYER = (999, 0)


def placed_components(path):
    """Each placed component's master and origin, in DEF units, and the units a micron."""
    units = 1000
    components = {}
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "COMPONENTS"
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", line)
                if match:
                    name, master, x, y = match.groups()
                    components[name] = (master, int(x), int(y))
    return units, components


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("taken", help="the change's list of taken spares, the instance in column 2")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--frame", type=float, default=2.0, help="frame margin around a cell, um")
    parser.add_argument("--layers", type=int, nargs="+", help="GDS layers to show, every one if left out")
    arguments = parser.parse_args()

    units, components = placed_components(arguments.def_file)
    sizes = macro_sizes(arguments.lef)
    taken = []
    with open(arguments.taken) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 2:
                taken.append(fields[1])
    missing = [name for name in taken if name not in components]
    if not taken or missing:
        raise SystemExit(f"taken spares not placed in {arguments.def_file}: {missing or 'none listed'}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(arguments.gds, True)
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    dbu = layout.dbu
    marks = layout.layer(*MARK_LAYER)
    margin = arguments.frame
    for name in taken:
        master, x, y = components[name]
        width, height = sizes[master]
        left = x / units - margin
        bottom = y / units - margin
        outer = db.DBox(left, bottom, left + width + 2 * margin, bottom + height + 2 * margin)
        inner = outer.enlarged(-0.6, -0.6)
        frame = db.Region(db.Box(outer.to_itype(dbu))) - db.Region(db.Box(inner.to_itype(dbu)))
        top.shapes(marks).insert(frame)

    view.add_missing_layers()
    properties = view.begin_layers()
    while not properties.at_end():
        node = properties.current()
        if arguments.layers and node.source_layer not in arguments.layers and (node.source_layer, node.source_datatype) != MARK_LAYER:
            node.visible = False
        if (node.source_layer, node.source_datatype) == MARK_LAYER:
            node.fill_color = 0xff0000
            node.frame_color = 0xff0000
            node.dither_pattern = 0
            node.width = 2
        properties.next()
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = int(round(arguments.width * box.height() / box.width()))
    view.save_image(arguments.png, arguments.width, height)
    print(f"{arguments.png}: {arguments.width} x {height}, {len(taken)} taken spares framed")


if __name__ == "__main__":
    main()
