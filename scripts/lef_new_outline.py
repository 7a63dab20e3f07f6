#!/usr/bin/env python3
# ============================================================================
# lef_new_outline.py
# Abstract on a new outline against a released one
# ============================================================================

import argparse
import re
import sys
from types import SimpleNamespace

from lef_compare import LefError

EDGES = ("west", "east", "south", "north")
RECT = re.compile(r"RECT (?:MASK \d+ )?(\S+) (\S+) (\S+) (\S+) ;")


def units(text):
    return round(float(text) * 10000)


def microns(value):
    return f"{value / 10000:g}"


def read_pin(label, text):
    statements, shapes, vias = [], [], 0
    layer = None
    inside = False
    for line in text.splitlines():
        line = " ".join(line.split())
        match = RECT.fullmatch(line)
        if line == "PORT":
            inside = True
        elif line == "END":
            inside = False
        elif not inside:
            statements.append(line)
        elif line.startswith("LAYER "):
            layer = line.split()[1]
        elif match and layer:
            shapes.append((layer, *(units(value) for value in match.groups())))
        elif line.startswith("VIA "):
            vias += 1
        else:
            raise LefError(f"{label}: line not read: {line}")
    return SimpleNamespace(statements=statements, shapes=shapes, vias=vias)


def read_obstructions(text, size):
    layers = {}
    layer = None
    for line in text.splitlines():
        line = " ".join(line.split())
        match = RECT.fullmatch(line)
        if line.startswith("LAYER "):
            layer = line.split()[1]
            layers.setdefault(layer, [])
        elif match and (0, 0, *size) == tuple(units(value) for value in match.groups()):
            layers.setdefault(layer, []).append("the outline")
        else:
            layers.setdefault(layer, []).append(line)
    return {layer: sorted(items) for layer, items in layers.items()}


def read_lef(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LefError(f"{path}: {error}")
    header = re.split(r"^(?:VIA|SITE|MACRO) ", text, maxsplit=1, flags=re.M)[0]
    header = [line.strip() for line in header.splitlines() if line.strip() and not line.lstrip().startswith("#")]
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\n", text, re.S | re.M)
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, expected one")
    name, body = macros[0]
    obstructions = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M)
    rest = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n|^  OBS\n.*?^  END\n", "", body, flags=re.S | re.M)
    statements = [" ".join(line.split()) for line in rest.splitlines() if line.strip()]
    size = [re.fullmatch(r"SIZE (\S+) BY (\S+) ;", line) for line in statements if line.startswith("SIZE ")]
    if len(size) != 1 or not size[0] or not obstructions or not pins:
        raise LefError(f"{path}: no size, obstructions or pins in macro {name}")
    size = tuple(units(value) for value in size[0].groups())
    if min(size) <= 0:
        raise LefError(f"{path}: macro {name} has no area")
    return SimpleNamespace(
        header=header, name=name, size=size,
        statements=[line for line in statements if not line.startswith("SIZE ")],
        obstructions=read_obstructions(obstructions.group(1), size),
        pins={pin: read_pin(f"{path}: pin {pin}", text) for pin, text in pins})


def statement(pin, keyword):
    values = [line.split()[1] for line in pin.statements if line.startswith(keyword + " ")]
    return values[0] if len(values) == 1 else "none"


def outline(shapes):
    return tuple(function(shape[index] for shape in shapes) for function, index in ((min, 1), (min, 2), (max, 3), (max, 4)))


def place(shapes, size):
    """Edge of the outline that a pin touches, and its place along it."""
    if not shapes:
        return None
    x1, y1, x2, y2 = outline(shapes)
    width, height = size
    if x1 < 0 or y1 < 0 or x2 > width or y2 > height:
        return None
    edges = [edge for edge, touches in zip(EDGES, (x1 == 0, x2 == width, y1 == 0, y2 == height)) if touches]
    if len(edges) != 1:
        return None
    return edges[0], (y1 + y2 if edges[0] in ("west", "east") else x1 + x2)


def sizes(shapes):
    return sorted((layer, x2 - x1, y2 - y1) for layer, x1, y1, x2, y2 in shapes)


def describe(shapes):
    return ", ".join(f"{layer} {microns(x2 - x1)} x {microns(y2 - y1)}" for layer, x1, y1, x2, y2 in sorted(shapes))


def main():
    parser = argparse.ArgumentParser(description="Compares an abstract on a new outline with a released one.")
    parser.add_argument("--released", required=True, help="the released LEF")
    parser.add_argument("--lef", required=True, help="the LEF on the new outline")
    parser.add_argument("--supply-layers", nargs="+", required=True,
                        help="layers on which the core connects to the supply pins")
    arguments = parser.parse_args()

    try:
        released = read_lef(arguments.released)
        changed = read_lef(arguments.lef)
    except LefError as error:
        print(f"not run: {error}")
        print("CHECK lef_new_outline FAIL - 0")
        return 1

    # File and macro statements
    faults = []
    if changed.header != released.header:
        faults.append("the file header (version, bus bit characters, divider, units) differs")
    if changed.name != released.name:
        faults.append(f"macro name {changed.name} is not the released {released.name}")
    for line in released.statements:
        if line not in changed.statements:
            faults.append(f"macro statement '{line}' is missing")
    for line in changed.statements:
        if line not in released.statements:
            faults.append(f"macro statement '{line}' is not in the released LEF")

    # Size
    size = " BY ".join(microns(value) for value in changed.size)
    released_size = " BY ".join(microns(value) for value in released.size)
    if changed.size == released.size:
        faults.append(f"size {size} equals the released size")

    # Every released obstruction covers the whole outline, from the threshold
    # voltage layers to M9, so each layer must be covered by exactly the new
    # outline. Any obstruction that is not the outline must be equal.
    for layer in sorted(set(released.obstructions) | set(changed.obstructions)):
        if layer not in changed.obstructions or layer not in released.obstructions:
            faults.append(f"obstruction layer {layer} is in one LEF only")
        elif changed.obstructions[layer] != released.obstructions[layer]:
            faults.append(f"obstructions on {layer} are not the released ones on the new outline")

    # Pins, directions and uses
    for name in sorted(set(released.pins) ^ set(changed.pins)):
        faults.append(f"pin {name} is in one LEF only")
    common = [name for name in released.pins if name in changed.pins]
    for name in common:
        old, new = released.pins[name], changed.pins[name]
        for keyword in ("DIRECTION", "USE"):
            if statement(new, keyword) != statement(old, keyword):
                faults.append(f"pin {name} {keyword.lower()} {statement(new, keyword)}, "
                              f"released {statement(old, keyword)}")
        others = [sorted(line for line in pin.statements if not line.startswith(("DIRECTION ", "USE ")))
                  for pin in (old, new)]
        if others[0] != others[1]:
            faults.append(f"pin {name} has other statements than the released ones")

    # Supply shapes follow the new grid and are not compared, but the core
    # connects on the given layers, which must hold shapes.
    supply = [name for name in common if statement(released.pins[name], "USE") in ("POWER", "GROUND")]
    for name in supply:
        for lef, where in ((changed, ""), (released, " in the released LEF")):
            layers = {shape[0] for shape in lef.pins[name].shapes}
            for layer in arguments.supply_layers:
                if layer not in layers:
                    faults.append(f"supply pin {name} has no shape on {layer}{where}")

    # Signal pins, edges and order
    signal = [name for name in common if name not in supply]
    along = {edge: [] for edge in EDGES}
    unmoved = 0
    for name in signal:
        old, new = released.pins[name], changed.pins[name]
        if old.vias or new.vias:
            faults.append(f"signal pin {name} has vias, which are not compared")
        if sizes(new.shapes) != sizes(old.shapes):
            faults.append(f"pin {name} has {describe(new.shapes) or 'no shape'}, released {describe(old.shapes)}")
        released_place = place(old.shapes, released.size)
        new_place = place(new.shapes, changed.size)
        if not released_place:
            faults.append(f"released pin {name} is not on one edge of its outline")
        elif not new_place:
            faults.append(f"pin {name} is not on one edge of the outline")
        elif new_place[0] != released_place[0]:
            faults.append(f"pin {name} is on the {new_place[0]} edge, released on the {released_place[0]} edge")
        else:
            along[new_place[0]].append((new_place[1], released_place[1], name))
            unmoved += outline(new.shapes) == outline(old.shapes)
    for edge in EDGES:
        pins = sorted(along[edge])
        for (new_a, old_a, a), (new_b, old_b, b) in zip(pins, pins[1:]):
            if new_a == new_b:
                faults.append(f"{edge} edge: pins {a} and {b} share one place")
            elif old_a > old_b:
                faults.append(f"{edge} edge: pin {a} now comes before pin {b}")

    # Results
    aspect = changed.size[1] / changed.size[0]
    print(f"size {size}, released {released_size}, aspect ratio (height over width) {aspect:.3f}")
    print(f"{len(signal)} signal pins compared, " + ", ".join(f"{len(along[edge])} {edge}" for edge in EDGES)
          + f" on their released edges, {unmoved} at their released place")
    print(f"supply pins {' '.join(supply)} held on {' '.join(arguments.supply_layers)}; "
          f"obstructions on {len(changed.obstructions)} layers")
    for fault in faults:
        print(f"FAIL {fault}")
    verdict = "PASS" if not faults else "FAIL"
    print(f"CHECK lef_new_outline {verdict} {len(faults)} 0 (aspect ratio {aspect:.3f})")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
