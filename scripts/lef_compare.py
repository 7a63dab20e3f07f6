#!/usr/bin/env python3
# ============================================================================
# lef_compare.py
# Abstract of a block against a released one
# ============================================================================

# Compares what the core's floorplan and routing read from a block's LEF:
# the size, every signal pin, the obstructions and the supply pins on the
# layers that the core connects to. The supply pins on lower layers draw the
# block's own grid, which follows its macros, and are only counted.

import argparse
import hashlib
import re
import sys


class LefError(Exception):
    pass


def read_macro(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LefError(f"{path}: {error}")
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, expected one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE (.*?) ;", body, re.M)
    obstructions = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    pins = dict(re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M))
    if not size or not obstructions or not pins:
        raise LefError(f"{path}: no size, obstructions or pins in macro {name}")
    digest = hashlib.sha256(text.encode()).hexdigest()
    return name, size.group(1), obstructions.group(1), pins, digest


def shapes_by_layer(port_text):
    """Rectangles and vias of a pin, keyed by layer or via name."""
    shapes = {}
    layer = None
    for line in port_text.splitlines():
        line = line.strip()
        match = re.match(r"LAYER (\S+)", line)
        if match:
            layer = match.group(1)
            continue
        if line.startswith("RECT"):
            if layer is None:
                raise LefError(f"rectangle before any layer: {line}")
            shapes.setdefault(layer, set()).add(line)
        elif line.startswith("VIA "):
            fields = line.rstrip(" ;").split()
            cut = fields[-1].split("_")[1] if fields[-1].count("_") else fields[-1]
            shapes.setdefault(f"via {cut}", set()).add(line)
    return shapes


def main():
    parser = argparse.ArgumentParser(description="Compares a block's abstract with a released one.")
    parser.add_argument("--released", required=True, help="the released LEF")
    parser.add_argument("--lef", required=True, help="the LEF to hold to it")
    parser.add_argument("--supply", nargs="+", default=["VDD", "VSS"], help="supply pins")
    parser.add_argument("--supply-layers", nargs="+", required=True,
                        help="layers of the supply pins that the core connects to, which must be equal")
    arguments = parser.parse_args()

    faults = []
    try:
        released = read_macro(arguments.released)
        changed = read_macro(arguments.lef)
    except LefError as error:
        print(f"not run: {error}")
        print("CHECK lef_abstract FAIL - 0")
        return 1

    for label, index in (("macro name", 0), ("size", 1)):
        if released[index] != changed[index]:
            faults.append(f"{label} {changed[index]} is not the released {released[index]}")
    if released[2] != changed[2]:
        faults.append("obstructions differ")

    released_pins, changed_pins = released[3], changed[3]
    for name in sorted(set(released_pins) ^ set(changed_pins)):
        faults.append(f"pin {name} is in one LEF only")
    signal = [name for name in released_pins if name in changed_pins and name not in arguments.supply]
    for name in signal:
        if released_pins[name] != changed_pins[name]:
            faults.append(f"signal pin {name} differs")

    lower = []
    for name in arguments.supply:
        if name not in released_pins or name not in changed_pins:
            faults.append(f"supply pin {name} is missing")
            continue
        released_shapes = shapes_by_layer(released_pins[name])
        changed_shapes = shapes_by_layer(changed_pins[name])
        for layer in sorted(set(released_shapes) | set(changed_shapes)):
            same = released_shapes.get(layer) == changed_shapes.get(layer)
            top = layer in arguments.supply_layers or any(layer == f"via {cut}" for cut in arguments.supply_layers)
            if top and not same:
                faults.append(f"supply pin {name} differs on {layer}")
            elif not same:
                lower.append(f"{name} {layer}")
        for layer in arguments.supply_layers:
            if layer not in released_shapes and f"via {layer}" not in released_shapes:
                faults.append(f"supply pin {name} has no shape on {layer} in the released LEF")

    print(f"released sha256 {released[4]}")
    print(f"this     sha256 {changed[4]}")
    print(f"size, obstructions and {len(signal)} signal pins compared; supply pins compared on "
          f"{' '.join(arguments.supply_layers)}")
    print(f"supply shapes that differ below those layers: {len(lower)} layer groups"
          + (f" ({', '.join(lower[:6])}{', ...' if len(lower) > 6 else ''})" if lower else ""))
    for fault in faults:
        print(f"FAIL {fault}")
    verdict = "PASS" if not faults else "FAIL"
    equal = "equal" if released[4] == changed[4] else "not equal"
    print(f"CHECK lef_abstract {verdict} {len(faults)} 0 (files {equal} by sha256)")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
