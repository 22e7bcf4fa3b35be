#!/usr/bin/env python3
"""GDS layers whose shapes differ between two layouts of one cell, named from the kit's KLayout
technology. Exits 1 when a layer other than a metal or via layer differs, or when it cannot run."""
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_OR_VIA = re.compile(r"^([MV])(\d+)\b")


class CannotRun(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"FAIL: cannot run, {message}")
        sys.exit(1)


def layer_names(technology_file):
    """(layer, datatype) to name: the LEF/DEF reader's layer map of the technology, else the
    description in its layer properties."""
    if not os.path.isfile(technology_file):
        raise CannotRun(f"{technology_file} is missing")
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    layer_map = config.layer_map
    names = {}
    properties = os.path.join(os.path.dirname(technology_file), technology.layer_properties_file)
    if os.path.isfile(properties):
        for entry in ElementTree.parse(properties).getroot().iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            name = re.match(r"\s*\d+\s*/\s*\d+\s+(.+)", entry.findtext("name") or "")
            if source and name:
                names[(int(source.group(1)), int(source.group(2)))] = name.group(1).strip()
    for line in layer_map.to_string().splitlines():
        match = re.match(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*$", line)
        if match:
            names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
    if not any(METAL_OR_VIA.match(name) for name in names.values()):
        raise CannotRun(f"{technology_file} names no metal or via layer")
    return names


def read_cell(path, cell_name, without):
    """The layout and the cell to compare, with the contents of the cells in `without` removed."""
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    cell = layout.cell(cell_name)
    if cell is None:
        raise CannotRun(f"{path} has no cell {cell_name}")
    for name in without:
        skipped = layout.cell(name)
        if skipped is None:
            raise CannotRun(f"{path} has no cell {name}")
        if skipped.cell_index() == cell.cell_index():
            raise CannotRun(f"{name} is the cell compared")
        skipped.clear()
    return layout, cell


class Suspects:
    """Where the flattened layers of two cell trees can differ: the shapes and instances of each
    cell that have no equal in the other cell of the same name, down the hierarchy. Everything
    outside them is the same in both, so the XOR runs inside them only."""

    # past this many instances without an equal, a cell is taken as different all over
    MANY = 50000

    def __init__(self, cell_a, cell_b):
        self.layouts = (cell_a.layout(), cell_b.layout())
        self.shapes = {}
        self.placed = {}
        self.found = {}
        where = {}

        def begin_cell(a, b):
            where["cell"] = (a or b).name
            self.placed.setdefault(where["cell"], ([], []))

        def begin_layer(info, index_a, index_b):
            where["layer"] = (info.layer, info.datatype)

        def shape(polygon, properties):
            self.shapes.setdefault((where["cell"], where["layer"]), db.Region()).insert(polygon)

        diff = db.LayoutDiff()
        diff.on_begin_cell += begin_cell
        diff.on_begin_layer += begin_layer
        diff.on_polygon_in_a_only += shape
        diff.on_polygon_in_b_only += shape
        diff.on_instance_in_a_only += lambda array, properties: self.placed[where["cell"]][0].append(array.dup())
        diff.on_instance_in_b_only += lambda array, properties: self.placed[where["cell"]][1].append(array.dup())
        diff.compare(cell_a, cell_b, db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties
                     | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
                     | db.LayoutDiff.DontSummarizeMissingLayers)

    def region(self, name, layer):
        """The area, in the cell's own coordinates, where the two cells named `name` can differ
        on `layer`."""
        key = (name, layer)
        if key in self.found:
            return self.found[key]
        found = db.Region()
        if (name, layer) in self.shapes:
            found += self.shapes[(name, layer)]
        for side, arrays in enumerate(self.placed.get(name, ([], []))):
            layout = self.layouts[side]
            index = layout.find_layer(db.LayerInfo(*layer))
            if index is None or not arrays:
                continue
            if len(arrays) > self.MANY:
                found.insert(layout.cell(name).bbox(index))
                continue
            for array in arrays:
                if not layout.cell(array.cell_index).bbox(index).empty():
                    found.insert(array.bbox_per_layer(layout, index))

        # differences inside children placed alike on both sides
        layout = self.layouts[0]
        cell = layout.cell(name)
        for child_index in cell.each_child_cell():
            child = layout.cell(child_index)
            inside = self.region(child.name, layer)
            if inside.is_empty():
                continue
            for parent in child.each_parent_inst():
                if parent.parent_cell_index() != cell.cell_index():
                    continue
                for transformation in parent.child_inst().cell_inst.each_cplx_trans():
                    found += inside.transformed(transformation)
        found.merge()
        self.found[key] = found
        return found


class Differences(db.TileOutputReceiver):
    """Pieces, area and extent of one layer's XOR, cut at the tile edges."""

    def __init__(self):
        self.pieces = 0
        self.area = 0
        self.box = db.Box()

    def put(self, ix, iy, tile, region, dbu, clip):
        if clip:
            region = region & db.Region(tile)
        if region.is_empty():
            return
        self.pieces += region.count()
        self.area += region.area()
        self.box += region.bbox()


def compare(before, after, tile_size, threads):
    """XOR of every layer of either layout, inside the area where the two can differ. Texts are
    not mask data and are left out."""
    layout_a, cell_a = before
    layout_b, cell_b = after
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise CannotRun(f"database units differ, {layout_a.dbu} and {layout_b.dbu} um")
    layers = sorted({(info.layer, info.datatype) for layout in (layout_a, layout_b)
                     for info in layout.layer_infos()})
    suspects = Suspects(cell_a, cell_b)
    processor = db.TilingProcessor()
    processor.dbu = layout_a.dbu
    processor.threads = threads
    processor.tile_size(tile_size, tile_size)
    processor.frame = cell_a.dbbox() + cell_b.dbbox()
    receivers = {}
    script = []

    # the processor only refers to its inputs, which must outlive it
    inputs = []
    for index, layer in enumerate(layers):
        receivers[layer] = Differences()
        region = suspects.region(cell_a.name, layer)
        if region.is_empty():
            continue
        inputs.append(region)
        for side, (layout, cell) in (("a", before), ("b", after)):
            layer_index = layout.layer(db.LayerInfo(*layer))
            inputs.append(db.RecursiveShapeIterator(layout, cell, layer_index, region, False))
            processor.input(f"{side}{index}", inputs[-1])
        processor.input(f"s{index}", region)
        processor.output(f"o{index}", receivers[layer])
        script.append(f"_output(o{index}, (a{index} ^ b{index}) & s{index})")
    if script:
        processor.queue("; ".join(script))
        processor.execute("mask layers")
    return receivers


def main():
    parser = Parser(description=__doc__)
    parser.add_argument("before", help="GDS of the base")
    parser.add_argument("after", help="GDS of the change")
    parser.add_argument("--cell", required=True, help="cell compared, flat")
    parser.add_argument("--without", action="append", default=[],
                        help="cell whose contents are left out, in both files")
    parser.add_argument("--name", default="", help="name of the comparison in the result line")
    parser.add_argument("--technology", default=os.path.join(os.environ.get("FLOW_PLATFORM_DIR", ""),
                                                          "KLayout", "asap7.lyt"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=25.0, help="tile edge in um")
    arguments = parser.parse_args()
    name = arguments.name or arguments.cell

    start = time.time()
    try:
        names = layer_names(arguments.technology)
        before = read_cell(arguments.before, arguments.cell, arguments.without)
        after = read_cell(arguments.after, arguments.cell, arguments.without)
        receivers = compare(before, after, arguments.tile, arguments.threads)
    except (CannotRun, RuntimeError) as error:
        print(f"FAIL {name}: cannot run, {error}")
        return 1

    dbu = before[0].dbu
    scope = f"{arguments.cell}, flat" + "".join(f", without the contents of {cell}"
                                                for cell in arguments.without)
    print(f"{name}: {scope}")
    print(f"  before {arguments.before}")
    print(f"  after  {arguments.after}")
    print(f"  {len(receivers)} layers compared in {time.time() - start:.0f} s")
    differing = [layer for layer, found in receivers.items() if found.pieces]
    if differing:
        print(f"  {'layer':<9} {'name':<18} {'kind':<6} {'pieces':>9} {'area um2':>12}  extent um")
    metals = []
    base = []
    for layer in differing:
        found = receivers[layer]
        label = names.get(layer, "unnamed")
        kind = METAL_OR_VIA.match(label)
        if kind:
            metals.append((int(kind.group(2)), kind.group(1) == "M", label, layer))
        else:
            base.append(f"{layer[0]}/{layer[1]} {label}")
        kind_name = "base" if not kind else "metal" if kind.group(1) == "M" else "via"
        box = found.box.to_dtype(dbu)
        print(f"  {layer[0]:>4}/{layer[1]:<4} {label:<18} {kind_name:<6} {found.pieces:>9}"
              f" {found.area * dbu * dbu:>12.3f}  ({box.left:.2f} {box.bottom:.2f}) to ({box.right:.2f} {box.top:.2f})")

    lowest = [entry for entry in sorted(metals) if entry[1]]
    lowest_text = f"lowest metal {lowest[0][2]}" if lowest else "no metal"
    print(f"  lowest metal layer that differs: {lowest[0][2] if lowest else 'none'}")
    if base:
        print(f"FAIL {name}: base layers differ: {', '.join(base)}; {lowest_text}")
        return 1
    if not metals:
        print(f"PASS {name}: no layer differs")
    else:
        listed = ", ".join(sorted({entry[2] for entry in metals},
                                  key=lambda label: (int(METAL_OR_VIA.match(label).group(2)), label)))
        print(f"PASS {name}: {len(differing)} layers differ, all metal or via ({listed}), {lowest_text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
