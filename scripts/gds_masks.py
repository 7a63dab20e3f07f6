#!/usr/bin/env python3
# ============================================================================
# gds_masks.py
# Layer-by-layer mask comparison of two GDS files
# ============================================================================

import argparse
import inspect
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

import klayout.db as db

METAL = re.compile(r"M[1-9]|V[1-9]|Pad", re.IGNORECASE)
PURPOSES = ("drawing", "pin", "label", "net", "blockage")

EXIT_EQUAL = 0
EXIT_BASE_CHANGED = 1
EXIT_NOT_RUN = 2


class CompareError(Exception):
    pass


# ============================================================================
# Layer map
# ============================================================================

def kit_layer_maps():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CompareError("FLOW_HOME is not set, so the kit's layer map cannot be found")
    folder = os.path.join(flow_home, "platforms", "asap7", "KLayout")
    return [os.path.join(folder, "asap7.lyp"), os.path.join(folder, "asap7.lyt")]


def layer_name(text):
    words = text.split()
    purpose = "drawing"
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        purpose = words.pop().lower()
    name = "_".join(words)
    return name if purpose == "drawing" else f"{name}.{purpose}"


# The layer properties name each GDS layer as "19 / 251 M1 pin", and the
# technology's LEF/DEF layer map as 'M1.PIN : 19/251'. Only plain layer and
# datatype numbers are taken; ranges and wildcards name no single mask.
def read_layer_map(path):
    if not os.path.isfile(path):
        raise CompareError(f"layer map {path} does not exist")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CompareError(f"layer map {path} cannot be read: {error}")
    names = {}
    if root.tag == "layer-properties":
        for entry in root.iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)(@\d+)?\s*$", entry.findtext("source") or "")
            text = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "")
            if source and text.strip():
                names.setdefault((int(source.group(1)), int(source.group(2))), layer_name(text))
    elif root.tag == "technology":
        for entry in root.iter("layer-map"):
            for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", entry.text or ""):
                base, _, purpose = name.partition(".")
                names.setdefault((int(layer), int(datatype)), layer_name(f"{base} {purpose}"))
    else:
        raise CompareError(f"{path} is neither KLayout layer properties nor a technology file")
    if not names:
        raise CompareError(f"layer map {path} names no GDS layer")
    return names


def mask_class(name):
    if name is None:
        return "base"
    return "metal" if METAL.fullmatch(name.partition(".")[0]) else "base"


# Metal rows follow the stack (M1, V1, M2 and so on up to Pad), base rows
# the GDS layer numbers.
def row_order(key, name):
    layer, datatype = key
    if mask_class(name) == "base":
        return (0, layer, datatype)
    mask = name.partition(".")[0].upper()
    if mask == "PAD":
        return (1, 100, layer, datatype)
    level = int(mask[1]) * 2 + (1 if mask[0] == "V" else 0)
    return (1, level, layer, datatype)


# ============================================================================
# Layouts
# ============================================================================

def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CompareError(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{path} cannot be read: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CompareError(f"{path} has no cell {top_name}")
    return layout, top


def layer_indexes(layout):
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes[(info.layer, info.datatype)] = index
    return indexes


# Cell bounding boxes per layer include the cell's children, so a layer
# whose box is not empty is drawn somewhere in the cell once flattened.
class DrawnLayers:
    def __init__(self, layout):
        self.layout = layout
        self.indexes = layer_indexes(layout)
        self.cache = {}

    def of(self, cell_index):
        if cell_index not in self.cache:
            cell = self.layout.cell(cell_index)
            self.cache[cell_index] = {key for key, index in self.indexes.items() if not cell.bbox(index).empty()}
        return self.cache[cell_index]


# ============================================================================
# Comparison
# ============================================================================

# LayoutDiff compares the two hierarchies from the top cells, matching cells
# by name and layers by number. Boxes, polygons, paths and texts are sorted
# per type and layer and compared exactly, and instances likewise by cell
# name, transformation and array. An exception in a callback only prints a
# warning there, so each callback is wrapped and an error fails the run.
class Differences:
    def __init__(self, previous, changed, top_name):
        self.top_name = top_name
        self.sides = {"previous": DrawnLayers(previous), "changed": DrawnLayers(changed)}
        self.causes = defaultdict(set)
        self.empty_cells = set()
        self.dbu = None
        self.errors = []
        self.cell = None
        self.layer = None

    # The diff passes a callback as many arguments as it names, up to the
    # event's own, so the wrapper names three and hands on what it needs.
    def guard(self, function):
        count = len(inspect.signature(function).parameters)

        def call(first=None, second=None, third=None):
            try:
                function(*(first, second, third)[:count])
            except Exception:
                self.errors.append(traceback.format_exc())
        return call

    def mark_cell(self, side, cell_index, cause):
        layers = self.sides[side].of(cell_index)
        if not layers:
            self.empty_cells.add(self.sides[side].layout.cell(cell_index).name)
        for key in layers:
            self.causes[key].add(cause)

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def shapes_differ(self):
        self.causes[self.layer].add("top shapes" if self.cell == self.top_name else "cells")

    def layer_in_one(self, side, info):
        key = (info.layer, info.datatype)
        top = self.sides[side].layout.cell(self.top_name)
        if key in self.sides[side].of(top.cell_index()):
            self.causes[key].add("layer")

    def dbu_differs(self, dbu_a, dbu_b):
        self.dbu = (dbu_a, dbu_b)

    def run(self, previous_top, changed_top):
        diff = db.LayoutDiff()
        diff.on_dbu_differs(self.guard(self.dbu_differs))
        diff.on_begin_cell(self.guard(self.begin_cell))
        diff.on_begin_layer(self.guard(self.begin_layer))
        for event in (diff.on_begin_box_differences, diff.on_begin_polygon_differences,
                      diff.on_begin_path_differences, diff.on_begin_text_differences,
                      diff.on_begin_edge_differences, diff.on_begin_edge_pair_differences):
            event(self.guard(self.shapes_differ))
        diff.on_instance_in_a_only(self.guard(lambda array, _: self.mark_cell("previous", array.cell_index,
                                                                               "instances")))
        diff.on_instance_in_b_only(self.guard(lambda array, _: self.mark_cell("changed", array.cell_index,
                                                                               "instances")))
        diff.on_cell_in_a_only(self.guard(lambda cell: self.mark_cell("previous", cell.cell_index(), "cells")))
        diff.on_cell_in_b_only(self.guard(lambda cell: self.mark_cell("changed", cell.cell_index(), "cells")))
        diff.on_layer_in_a_only(self.guard(lambda info: self.layer_in_one("previous", info)))
        diff.on_layer_in_b_only(self.guard(lambda info: self.layer_in_one("changed", info)))

        # Properties (net names on wires) are no mask data.
        flags = db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties
        identical = diff.compare(previous_top, changed_top, flags, 0)

        if self.errors:
            raise CompareError("the comparison stopped on an error:\n" + "\n".join(self.errors))
        if self.dbu:
            for side in self.sides.values():
                for key in side.indexes:
                    self.causes[key].add("dbu")
        if not identical and not self.causes and not self.empty_cells:
            raise CompareError("the layouts differ, but no layer or cell was named as the cause")
        if identical and (self.causes or self.empty_cells):
            raise CompareError("the layouts compare as identical, but differences were reported")


# ============================================================================
# Report
# ============================================================================

def other_tops(layout, top_name):
    return sorted(cell.name for cell in layout.top_cells() if cell.name != top_name)


def report(arguments, maps, names, previous, changed, differences):
    previous_indexes = layer_indexes(previous)
    changed_indexes = layer_indexes(changed)
    previous_top = previous.cell(arguments.top)
    changed_top = changed.cell(arguments.top)
    keys = sorted(set(previous_indexes) | set(changed_indexes), key=lambda key: row_order(key, names.get(key)))

    lines = [
        f"# Masks of {arguments.top}, {arguments.changed} against {arguments.previous}",
        f"# Layer map: {', '.join(maps)}",
        "# Cells are matched by name and layers by number. Each child cell's shapes, each",
        "# cell's instances and the top cell's own boxes, polygons, paths and texts are",
        "# compared exactly as stored, so geometrically equal data of another structure",
        "# (a path against its outline, flat shapes against an instance, a cell under",
        "# another name) counts as changed. A changed instance changes every layer that",
        "# its cell draws. Shape properties, the library name and its dates are not",
        "# compared. Layers that the map does not name are counted as base layers.",
    ]
    if differences.dbu:
        lines.append(f"# Database units differ ({differences.dbu[0]} against {differences.dbu[1]}), "
                     "so every layer counts as changed.")
    for label, layout in (("previous", previous), ("changed", changed)):
        tops = other_tops(layout, arguments.top)
        if tops:
            lines.append(f"# Other top cells of the {label} file, not compared: {' '.join(tops)}")
    lines.append("# Before and after count the top cell's own shapes; the last column says where a")
    lines.append("# layer changed (top shapes, instances, cells, layer in one file only, dbu).")
    lines.append("")

    header = ("layer", "gds", "class", "before", "after", "result", "changed in")
    rows = []
    changed_metal = []
    changed_base = []
    unnamed = []
    for key in keys:
        name = names.get(key)
        kind = mask_class(name)
        if name is None:
            unnamed.append(key)
        before = previous_top.shapes(previous_indexes[key]).size() if key in previous_indexes else "-"
        after = changed_top.shapes(changed_indexes[key]).size() if key in changed_indexes else "-"
        causes = differences.causes.get(key)
        label = name or f"{key[0]}/{key[1]}"
        if causes:
            (changed_metal if kind == "metal" else changed_base).append(label)
        rows.append((label, f"{key[0]}/{key[1]}", kind, str(before), str(after),
                     "changed" if causes else "equal", ",".join(sorted(causes or [])) or "-"))

    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        cells = [row[0].ljust(widths[0]), row[1].ljust(widths[1]), row[2].ljust(widths[2]),
                 row[3].rjust(widths[3]), row[4].rjust(widths[4]), row[5].ljust(widths[5]), row[6]]
        lines.append("  ".join(cells).rstrip())

    if differences.empty_cells:
        changed_base.append("instances of cells without shapes")
    lines.append("")
    lines.append(f"# Metal masks changed: {' '.join(changed_metal) or 'none'}")
    lines.append(f"# Base layers changed: {' '.join(changed_base) or 'none'}")
    if arguments.base_may_change:
        lines.append("# The change adds and removes cells, so base layers may differ. They are listed here")
        lines.append("# and not judged, and every mask that differs must be made again.")
    if differences.empty_cells:
        lines.append("# Instances changed of cells that draw nothing in these files, counted as a base change:")
        lines.append(f"#     {' '.join(sorted(differences.empty_cells))}")
    if unnamed:
        lines.append(f"# Not in the layer map, counted as base: {' '.join(f'{k[0]}/{k[1]}' for k in unnamed)}")
    return lines, changed_metal, changed_base


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Compares the masks of two GDS files layer by layer.")
    parser.add_argument("--previous", required=True, help="GDS of the release that is changed")
    parser.add_argument("--changed", required=True, help="GDS of the new release")
    parser.add_argument("--top", default="ifu")
    parser.add_argument("--output", required=True, help="text table of the layers")
    parser.add_argument("--layer-map", action="append", default=[], metavar="FILE",
                        help="KLayout layer properties (.lyp) or technology (.lyt); the kit's own by default")
    parser.add_argument("--base-may-change", action="store_true",
                        help="list changed base layers without failing, for a change that adds cells")
    arguments = parser.parse_args()

    # A table left from an earlier run must not stand for this one.
    if os.path.exists(arguments.output):
        os.remove(arguments.output)

    start = time.monotonic()
    maps = arguments.layer_map or kit_layer_maps()
    names = {}
    for path in maps:
        for key, name in read_layer_map(path).items():
            names.setdefault(key, name)

    previous, previous_top = read_layout(arguments.previous, arguments.top)
    changed, changed_top = read_layout(arguments.changed, arguments.top)
    differences = Differences(previous, changed, arguments.top)
    differences.run(previous_top, changed_top)

    lines, changed_metal, changed_base = report(arguments, maps, names, previous, changed, differences)
    folder = os.path.dirname(arguments.output)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    print(f"{arguments.output}: compared in {time.monotonic() - start:.1f} s, "
          f"metal masks changed: {' '.join(changed_metal) or 'none'}")
    if changed_base and arguments.base_may_change:
        print(f"gds_masks: base layers changed, as a change that adds cells must: {' '.join(changed_base)}")
        return EXIT_EQUAL
    if changed_base:
        print(f"gds_masks: base layers changed: {' '.join(changed_base)}", file=sys.stderr)
        return EXIT_BASE_CHANGED
    print("gds_masks: no base layer changed")
    return EXIT_EQUAL


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CompareError as error:
        print(f"gds_masks: {error}", file=sys.stderr)
        sys.exit(EXIT_NOT_RUN)
    except Exception:
        traceback.print_exc()
        sys.exit(EXIT_NOT_RUN)
