#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed layout against floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import glob
import math
import os
import re
import sys
from collections import Counter

PIN_SIDES = [
    ("dec_", "west"),
    ("rfl_", "east"),
    ("itlb_", "east"),
    ("bru_", "south"),
    ("ahb_", "north"),
    ("scan_", "north"),
]
NORTH_PORTS = {"clk", "rst_n", "hclk", "hresetn"}
LEGAL_ORIENTATIONS = {"N": "R0", "FN": "MY"}
UTILIZATION_TOLERANCE = 1.0
LOOP_REACH_UM = 150.0
HOLD_BUFFERS_PER_INPUT = 5
HOLD_BUFFER = "BUFx2_ASAP7_75t_R"
SIGNAL_LAYER_LIMIT = 7
SUPPLY_NETS = {"VDD", "VSS"}
SPARE_SHARE_MIN = 1.5
SPARE_REACH_UM = 25.0
SPARE_NAME = re.compile(r"spare_(\d+)_(\d+|tie)$")


class CheckError(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

def read_settings(path, base):
    settings = {}
    with open(path) as handle:
        lines = handle.readlines()
    for line in lines:
        match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").split()
    settings.update(read_base_settings(lines, base))
    return settings


def read_base_settings(lines, base):
    """Settings set directly in the block of one base, values over several lines included."""
    opening = re.compile(r'^(?:\}\s*elseif|if)\s+\{\$base (?:eq "([^"]+)"|in \{([^}]*)\})\}\s+\{$')
    settings = {}
    depth = None
    statement = None
    for line in lines:
        stripped = line.strip()
        if depth is None:
            match = opening.match(stripped)
            if match and base in ([match.group(1)] if match.group(1) else match.group(2).split()):
                depth = 0
            continue
        if depth == 0 and statement is None:
            if stripped.startswith("}"):
                depth = None
                continue
            if stripped.startswith("set "):
                statement = []
        if statement is not None:
            statement.append(stripped)
        depth += stripped.count("{") - stripped.count("}")
        if statement is not None and depth == 0:
            match = re.match(r"set\s+(\w+)\s+(.*)$", " ".join(statement))
            if not match:
                raise CheckError(f"setting not read in the block of base {base}: {' '.join(statement)[:80]}")
            settings[match.group(1)] = match.group(2).strip().strip("{}").split()
            statement = None
    return settings


def setting(settings, name, kind=str):
    if name not in settings:
        raise CheckError(f"setting {name} is missing from the flow settings")
    values = settings[name]
    return kind(values[0]) if len(values) == 1 else [kind(value) for value in values]


def read_lefs(lef_dir):
    masters = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            master = {
                "class": re.search(r"CLASS (\w+)", body).group(1),
                "subclass": re.search(r"CLASS \w+ ?(\w*)", body).group(1),
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "pins": {},
            }
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                rect = re.search(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))
                master["pins"][pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INOUT",
                    "rect": tuple(float(value) for value in rect.groups()) if rect else None,
                }
            masters[name] = master
    if not masters:
        raise CheckError(f"no LEF macros found in {lef_dir}")
    return masters


def def_statements(lines, section):
    """Yields the statements of a DEF section, each joined onto one line."""
    inside = False
    statement = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith(section + " "):
            inside = True
            continue
        if inside and stripped.startswith("END " + section):
            return
        if not inside:
            continue
        statement.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(statement)
            statement = []


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    with open(path) as handle:
        lines = handle.readlines()
    layout = {"components": {}, "pins": {}, "nets": {}, "special": [], "rows": [], "wires": []}
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            layout["dbu"] = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            layout["die"] = numbers[:4]
        elif line.startswith("ROW "):
            fields = line.split()
            x, y, count = float(fields[3]), float(fields[4]), int(fields[7])
            step = float(fields[11])
            layout["rows"].append((x, y, x + count * step))
    dbu = layout["dbu"]
    layout["die"] = [value / dbu for value in layout["die"]]

    for statement in def_statements(lines, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if match:
            name, master, status, x, y, orient = match.groups()
            layout["components"][name] = {
                "master": master, "status": status,
                "x": float(x) / dbu, "y": float(y) / dbu, "orient": orient,
            }
        else:
            name, master = statement.split()[1:3]
            layout["components"][name] = {"master": master, "status": "UNPLACED"}

    for statement in def_statements(lines, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        layout["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(1)) / dbu if place else None,
            "y": float(place.group(2)) / dbu if place else None,
        }

    for statement in def_statements(lines, "NETS"):
        name = statement.split()[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        layout["nets"][name] = connections
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", statement):
            layout["wires"].append((name, layer))

    for statement in def_statements(lines, "SPECIALNETS"):
        name = statement.split()[1]
        for layer in set(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement)):
            layout["special"].append((name, layer))
    return layout


# ============================================================================
# Geometry
# ============================================================================

def footprint(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_centre(component, masters, pin):
    """Centre of a macro pin after R0 or MY placement."""
    master = masters[component["master"]]
    x0, y0, x1, y1 = master["pins"][pin]["rect"]
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    if component["orient"] == "FN":
        x = master["width"] - x
    return component["x"] + x, component["y"] + y


def overlaps(a, b, tolerance=1e-4):
    return (a[0] < b[2] - tolerance and b[0] < a[2] - tolerance
            and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance)


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def core_box(layout):
    dbu = layout["dbu"]
    rows = layout["rows"]
    if not rows:
        raise CheckError("the layout has no rows")
    row_height = min(abs(a[1] - b[1]) for a, b in zip(rows, rows[1:]) if a[1] != b[1])
    return (min(row[0] for row in rows) / dbu, min(row[1] for row in rows) / dbu,
            max(row[2] for row in rows) / dbu, (max(row[1] for row in rows) + row_height) / dbu)


def area(component, masters):
    master = masters[component["master"]]
    return master["width"] * master["height"]


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, faults, detail):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {detail}")
            for fault in faults[:10]:
                print(f"     {fault}")
            if len(faults) > 10:
                print(f"     and {len(faults) - 10} more")
        else:
            self.passed += 1
            print(f"PASS {name}: {detail}")


def macros_of(layout, masters):
    return {name: component for name, component in layout["components"].items()
            if masters[component["master"]]["class"] == "BLOCK"}


def check_utilization(report, floorplan, masters, settings, released_side=None, square=True):
    target = 100 * setting(settings, "core_utilization", float)
    box = core_box(floorplan)
    core = (box[2] - box[0]) * (box[3] - box[1])
    used = sum(area(component, masters) for component in floorplan["components"].values())
    utilization = 100 * used / core
    faults = []
    if released_side is not None:
        # A grade in the released block's place keeps its core, so utilization
        # is only reported.
        for side in (box[2] - box[0], box[3] - box[1]):
            if abs(side - released_side) > 0.0005:
                faults.append(f"core side {side:.3f} um is not the released {released_side:.3f} um")
    elif abs(utilization - target) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {utilization:.2f}% is not within {UTILIZATION_TOLERANCE} of {target:.0f}%")
    width, height = box[2] - box[0], box[3] - box[1]
    if square and abs(width / height - 1) > 0.05:
        faults.append(f"core {width:.1f} x {height:.1f} um is not near square")
    report.result("utilization", faults,
                  f"{utilization:.2f}% at floorplan, core {width:.2f} x {height:.2f} um")


def check_macros(report, layout, masters, settings, expected):
    halo = setting(settings, "macro_halo", float)
    macros = macros_of(layout, masters)
    box = core_box(layout)
    faults = []
    if len(macros) != expected:
        faults.append(f"{len(macros)} macros, expected {expected}")
    boxes = {}
    for name, component in macros.items():
        if component["status"] != "FIXED":
            faults.append(f"{name} is {component['status']}, not FIXED")
            continue
        orientation = LEGAL_ORIENTATIONS.get(component["orient"])
        if orientation is None:
            faults.append(f"{name} is oriented {component['orient']}, only R0 (N) and MY (FN) are allowed")
        boxes[name] = footprint(component, masters)
        if not (boxes[name][0] >= box[0] - 1e-6 and boxes[name][1] >= box[1] - 1e-6
                and boxes[name][2] <= box[2] + 1e-6 and boxes[name][3] <= box[3] + 1e-6):
            faults.append(f"{name} lies outside the core")
    names = sorted(boxes)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            if overlaps(boxes[name], boxes[other]):
                faults.append(f"{name} overlaps {other}")

    # The pin edge of each macro must face free space, not another macro.
    for name, component in macros.items():
        if name not in boxes or component["orient"] not in LEGAL_ORIENTATIONS:
            continue
        x0, y0, x1, y1 = boxes[name]
        edge = x0 if component["orient"] == "N" else x1
        strip = (edge - 2 * halo, y0, edge, y1) if component["orient"] == "N" else (edge, y0, edge + 2 * halo, y1)
        for other in names:
            if other != name and overlaps(strip, boxes[other]):
                faults.append(f"pins of {name} face {other}")
    report.result("macros", faults, f"{len(boxes)} placed R0 or MY with pins facing channels")

    # Keep-out
    crowded = []
    halos = [grow(boxes[name], halo - 1e-3) for name in names]
    for name, component in layout["components"].items():
        if name in macros or component["status"] == "UNPLACED":
            continue
        cell = footprint(component, masters)
        for keepout, macro in zip(halos, names):
            if overlaps(cell, keepout):
                crowded.append(f"{name} within {halo} um of {macro}")
                break
    unplaced = [name for name, component in layout["components"].items() if component["status"] == "UNPLACED"]
    report.result("keep-out", crowded + [f"{name} is not placed" for name in unplaced],
                  f"no cell within {halo} um of a macro, every cell placed")
    return boxes


def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def check_hold_room(report, layout, masters, settings, boxes):
    """Free row area in front of each macro's pin edge against its hold buffers."""
    halo = setting(settings, "macro_halo", float)
    depth = setting(settings, "data_channel_width", float) / 2 - halo
    buffer = masters[HOLD_BUFFER]
    buffer_area = buffer["width"] * buffer["height"]
    dbu = layout["dbu"]
    row_height = buffer["height"]
    rows = [(x / dbu, y / dbu, end / dbu, y / dbu + row_height) for x, y, end in layout["rows"]]
    cells = [footprint(component, masters) for name, component in layout["components"].items()
             if name not in boxes and component["status"] != "UNPLACED"]
    faults = []
    tightest = None
    for name, box in sorted(boxes.items()):
        component = layout["components"][name]
        # A macro facing across the channel takes the far half of it.
        reach = depth
        for other, other_box in boxes.items():
            if other == name or other_box[1] >= box[3] or other_box[3] <= box[1]:
                continue
            gap = box[0] - other_box[2] if component["orient"] == "N" else other_box[0] - box[2]
            if gap > 0:
                reach = min(reach, gap / 2 - halo)
        if component["orient"] == "N":
            strip = (box[0] - halo - reach, box[1], box[0] - halo, box[3])
        else:
            strip = (box[2] + halo, box[1], box[2] + halo + reach, box[3])
        free = sum(overlap_area(row, strip) for row in rows) - sum(overlap_area(cell, strip) for cell in cells)
        inputs = sum(1 for pin, data in masters[component["master"]]["pins"].items()
                     if data["direction"] == "INPUT" and pin != "clk")
        needed = inputs * HOLD_BUFFERS_PER_INPUT * buffer_area
        ratio = free / needed
        if tightest is None or ratio < tightest[0]:
            tightest = (ratio, name)
        if free < needed:
            faults.append(f"{name} has {free:.1f} um2 free before its pins, {needed:.1f} um2 needed")
    report.result("hold room", faults,
                  f"{HOLD_BUFFERS_PER_INPUT} buffers a macro input fit within {depth:.2f} um of the pins "
                  f"or half the channel, "
                  f"tightest {tightest[0]:.1f} times over at {tightest[1]}")


def check_loop_reach(report, layout, masters, settings, boxes, expected):
    """Distance from each loop macro address pin to the gate that selects it."""
    loop_patterns = [setting(settings, name) for name in ("data_macros", "tag_macros", "nlp_macros")]
    drivers, loads, _ = connectivity(layout, masters)
    components = layout["components"]
    pin_nets = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            pin_nets[(instance, pin)] = net

    def select_gate(net):
        for _ in range(40):
            if net not in drivers:
                return None
            instance, _pin = drivers[net]
            if not re.match(r"(BUF|HB|INV|CKINV)", components[instance]["master"]):
                return instance
            net = loads.get(instance, {}).get("A")
        return None

    loop_macros = [name for name in boxes if any(fnmatch.fnmatchcase(name, pattern) for pattern in loop_patterns)]
    faults = [] if len(loop_macros) == expected else [f"{len(loop_macros)} loop macros, expected {expected}"]
    worst = (0.0, None)
    for name in loop_macros:
        component = components[name]
        for pin in masters[component["master"]]["pins"]:
            if not pin.startswith("addr_in"):
                continue
            gate = select_gate(pin_nets.get((name, pin)))
            if gate is None:
                faults.append(f"{name}/{pin} has no select gate")
                continue
            x, y = pin_centre(component, masters, pin)
            box = footprint(components[gate], masters)
            distance = abs(x - (box[0] + box[2]) / 2) + abs(y - (box[1] + box[3]) / 2)
            worst = max(worst, (distance, f"{name}/{pin}"))
            if distance > LOOP_REACH_UM:
                faults.append(f"{name}/{pin} is {distance:.1f} um from its select gate {gate}")
    report.result("loop reach", faults,
                  f"farthest address pin {worst[0]:.1f} um from its select gate ({worst[1]})")


def check_outline(report, layout, aspect, die_area_max):
    """Height over width of the die within 2% of the target, and its area."""
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0
    faults = []
    if abs(height / width - aspect) > 0.02 * aspect:
        faults.append(f"height over width {height / width:.4f} is not within 2% of {aspect}")
    if die_area_max is not None and width * height > die_area_max:
        faults.append(f"die area {width * height:.1f} um2 is over {die_area_max:.0f} um2")
    report.result("outline", faults,
                  f"die {width:.3f} x {height:.3f} um, height over width {height / width:.4f}, {width * height:.1f} um2")


def released_edges(path):
    """Each released pin's edge and layer, and the names along each edge in order."""
    pins = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 6:
                raise CheckError(f"{path} line {number} not read: {line.strip()}")
            pins.append((fields[0], fields[1], *[int(value) for value in fields[2:]]))
    if not pins:
        raise CheckError(f"{path} holds no pins")
    width = max(pin[4] for pin in pins)
    height = max(pin[5] for pin in pins)
    edges, layers, order = {}, {}, {"west": [], "east": [], "south": [], "north": []}
    for name, layer, x_low, y_low, x_high, y_high in pins:
        if x_low == 0:
            edge, along = "west", y_low + y_high
        elif x_high == width:
            edge, along = "east", y_low + y_high
        elif y_low == 0:
            edge, along = "south", x_low + x_high
        elif y_high == height:
            edge, along = "north", x_low + x_high
        else:
            raise CheckError(f"{path}: {name} does not touch the released outline")
        edges[name] = edge
        layers[name] = layer
        order[edge].append((along, name))
    return edges, layers, {edge: [name for _along, name in sorted(names)] for edge, names in order.items()}


def check_pin_order(report, layout, path):
    """Each port on its released edge and layer, in the released order along the edge."""
    edges, layers, order = released_edges(path)
    x0, y0, x1, y1 = layout["die"]
    faults = []
    placed = {"west": [], "east": [], "south": [], "north": []}
    for name, pin in layout["pins"].items():
        if pin["x"] is None:
            faults.append(f"{name} is not placed")
            continue
        if name not in edges:
            faults.append(f"{name} is not a released port")
            continue
        distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
        edge = min(distances, key=distances.get)
        if edge != edges[name]:
            faults.append(f"{name} is on the {edge} edge, released on the {edges[name]} edge")
        if pin["layer"] != layers[name]:
            faults.append(f"{name} is on {pin['layer']}, released on {layers[name]}")
        placed[edge].append((pin["y"] if edge in ("west", "east") else pin["x"], name))
    for name in sorted(set(edges) - set(layout["pins"])):
        faults.append(f"released port {name} is missing")
    for edge, names in order.items():
        now = [name for _along, name in sorted(placed[edge])]
        if now != names:
            for index, (released, present) in enumerate(zip(names, now)):
                if released != present:
                    faults.append(f"{edge} edge: place {index + 1} holds {present}, released {released}")
                    break
            else:
                faults.append(f"{edge} edge: {len(now)} ports, released {len(names)}")
    counts = ", ".join(f"{len(names)} {edge}" for edge, names in order.items())
    report.result("pin order", faults, f"every port on its released edge and layer in the released order ({counts})")


def check_pins(report, layout, masters, settings, boxes):
    x0, y0, x1, y1 = layout["die"]
    nlp = [boxes[name] for name in boxes if fnmatch.fnmatchcase(name, setting(settings, "nlp_macros"))]
    faults = []
    for name, pin in sorted(layout["pins"].items()):
        if pin["x"] is None:
            faults.append(f"{name} is not placed")
            continue
        distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
        side = min(distances, key=distances.get)
        wanted = "north" if name in NORTH_PORTS else None
        for prefix, edge in PIN_SIDES:
            if name.startswith(prefix):
                wanted = edge
        if wanted is None:
            faults.append(f"{name} has no edge in the floorplan")
        elif side != wanted or distances[side] > 1.0:
            faults.append(f"{name} is on the {side} edge, wanted {wanted}")
    if "clk" in layout["pins"] and len(nlp) == 4:
        west = max(box[2] for box in nlp if box[0] < sum(b[0] for b in nlp) / 4)
        east = min(box[0] for box in nlp if box[0] > sum(b[0] for b in nlp) / 4)
        if not west <= layout["pins"]["clk"]["x"] <= east:
            faults.append(f"clk at x {layout['pins']['clk']['x']:.2f} is not above the loop channel {west:.2f}-{east:.2f}")
    report.result("pin sides", faults, f"{len(layout['pins'])} ports on the edges of their neighbours, clk above the loop centre")


def connectivity(layout, masters):
    """Driver of each net, nets of each instance's inputs and its output nets."""
    drivers = {}
    loads = {}
    outputs = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = masters[layout["components"][instance]["master"]]
            direction = master["pins"].get(pin, {}).get("direction")
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
                outputs.setdefault(instance, []).append(net)
            else:
                loads.setdefault(instance, {})[pin] = net
    return drivers, loads, outputs


def clock_root_finder(layout, drivers, loads):
    """Maps a net to the port that clocks it, through buffers and clock gates."""
    roots = {}

    def root(net, depth=0):
        if net in roots:
            return roots[net]
        result = None
        if net in layout["pins"] and net not in drivers:
            result = net
        elif net in drivers and depth < 40:
            instance, pin = drivers[net]
            master = layout["components"][instance]["master"]
            inputs = loads.get(instance, {})
            if master.startswith("ICG") and "CLK" in inputs:
                result = root(inputs["CLK"], depth + 1)
            elif re.match(r"(BUF|INV|HB|CKINV)", master) and "A" in inputs:
                result = root(inputs["A"], depth + 1)
        roots[net] = result
        return result

    return root


def check_scan(report, layout, masters, settings):
    core_clock = setting(settings, "scan_core_clock")
    fabric_clock = setting(settings, "scan_fabric_clock")
    core_chains = setting(settings, "scan_clock_chains", int)
    drivers, loads, outputs = connectivity(layout, masters)
    root = clock_root_finder(layout, drivers, loads)
    components = layout["components"]

    port_net = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net

    def through_buffers(net):
        """Scan inputs and ports reached from a net over buffers and inverters."""
        reached = []
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in layout["nets"].get(current, []):
                if instance == "PIN":
                    reached.append(("PIN", pin))
                    continue
                master = components[instance]["master"]
                if master.startswith("SDFH") and pin == "SI":
                    reached.append((instance, pin))
                elif re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A":
                    frontier.extend(outputs.get(instance, []))
        return reached

    qn_net = {instance: net for net, (instance, pin) in drivers.items() if pin == "QN"}

    def data_source(instance):
        net = loads.get(instance, {}).get("D")
        for _ in range(40):
            if net is None or net not in drivers:
                return None
            driver, pin = drivers[net]
            master = components[driver]["master"]
            if not re.match(r"(BUF|INV|HB|CKINV)", master):
                return driver
            net = loads.get(driver, {}).get("A")
        return None

    def clock_of(instance):
        net = loads.get(instance, {}).get("CLK")
        return root(net) if net else None

    faults = []
    chained = set()
    summary = []
    expected = core_chains + 1
    for index in range(expected):
        start = port_net.get(f"scan_in[{index}]")
        if start is None:
            faults.append(f"scan_in[{index}] drives nothing")
            continue
        wanted = fabric_clock if index == core_chains else core_clock
        chain = []
        current = start
        ended = False
        while True:
            reached = through_buffers(current)
            flops = [instance for instance, pin in reached if instance != "PIN"]
            ports = [pin for instance, pin in reached if instance == "PIN" and pin.startswith("scan_out")]
            if ports and not flops:
                if ports != [f"scan_out[{index}]"]:
                    faults.append(f"chain {index} ends at {ports}")
                ended = True
                break
            if len(flops) != 1:
                faults.append(f"chain {index} forks or stops after {len(chain)} flops: {flops[:3]}")
                break
            flop = flops[0]
            if flop in chained:
                faults.append(f"chain {index} reaches {flop} a second time")
                break
            chain.append(flop)
            chained.add(flop)
            current = qn_net.get(flop)
            if current is None:
                faults.append(f"{flop} has no QN net")
                break
        clocks = {clock_of(flop) for flop in chain}
        if chain and clocks != {wanted}:
            faults.append(f"chain {index} holds clocks {sorted(map(str, clocks))}, wanted {wanted}")
        if ended and chain:
            source = data_source(chain[-1])
            if source is not None and clock_of(source) not in (None, clock_of(chain[-1])):
                faults.append(f"chain {index} ends on {chain[-1]}, the first stage of a synchronizer")
        summary.append(str(len(chain)))

    extra = [pin for pin in layout["pins"] if re.match(r"scan_in\[(\d+)\]", pin)
             and int(re.match(r"scan_in\[(\d+)\]", pin).group(1)) >= expected]
    if extra:
        faults.append(f"ports beyond {expected} chains: {extra}")
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    # Spare flops stand in no chain and keep the plain flop.
    plain_flops = [name for name, component in components.items()
                   if re.match(r"DFF(?!ASR)", component["master"]) and not name.startswith("spare_")]
    loose = sorted(scan_flops - chained)
    if loose:
        faults.append(f"{len(loose)} scan flops are in no chain, such as {loose[0]}")
    if plain_flops:
        faults.append(f"{len(plain_flops)} plain flops were not swapped, such as {plain_flops[0]}")
    report.result("scan chains", faults,
                  f"{expected} chains of {', '.join(summary)} flops, 0-{core_chains - 1} on {core_clock}, "
                  f"{core_chains} on {fabric_clock}")


def check_layers(report, layout, settings):
    faults = []
    for name in ("signal_layers", "clock_layers"):
        top = int(setting(settings, name).split("-")[1].lstrip("M"))
        if top > SIGNAL_LAYER_LIMIT:
            faults.append(f"{name} reaches M{top}")
    for name, pin in layout["pins"].items():
        if pin["layer"] is None or int(pin["layer"].lstrip("M")) > SIGNAL_LAYER_LIMIT:
            faults.append(f"port {name} is on {pin['layer']}")
    for net, layer in layout["wires"]:
        if int(layer.lstrip("M")) > SIGNAL_LAYER_LIMIT:
            faults.append(f"signal net {net} is routed on {layer}")
    for net, layer in layout["special"]:
        if int(layer.lstrip("M")) > SIGNAL_LAYER_LIMIT and net not in SUPPLY_NETS:
            faults.append(f"special net {net} uses {layer}")
    for net in sorted(SUPPLY_NETS):
        for layer in ("M8", "M9"):
            if (net, layer) not in layout["special"]:
                faults.append(f"{net} has no mesh on {layer}")
    report.result("layers", faults, f"signals on M1 to M{SIGNAL_LAYER_LIMIT}, M8 and M9 carry VDD and VSS only")


# ============================================================================
# Spare cells
# ============================================================================

def read_spare_mix(settings):
    values = settings.get("spare_mix", [])
    if len(values) % 2:
        raise CheckError(f"spare_mix is not a list of masters and counts: {' '.join(values)}")
    mix = Counter()
    for master, count in zip(values[::2], values[1::2]):
        mix[master] += int(count)
    return mix


def is_logic(name, component, masters):
    master = masters[component["master"]]
    return (master["class"] == "CORE" and master["subclass"] == "" and component["status"] != "UNPLACED"
            and not name.startswith("spare_"))


def centre(component, masters):
    box = footprint(component, masters)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def describe_mix(counts):
    return ", ".join(f"{count} {master}" for master, count in sorted(counts.items()))


def check_spares(report, layout, masters, settings, base, required):
    mix = read_spare_mix(settings)
    components = layout["components"]
    spares = {name: component for name, component in components.items() if name.startswith("spare_")}
    if not mix:
        if required or spares:
            faults = [f"the settings of base {base} hold no spare_mix, the DEF holds {len(spares)} spares"]
            report.result("spares", faults, "spare cells against their mix")
        else:
            print(f"SKIP spares: the settings of base {base} hold no spare mix")
        return
    if not spares:
        report.result("spares", [f"base {base} has a spare mix, but the DEF holds no cell named spare_*"],
                      "spare cells against their mix")
        return
    tie_master = setting(settings, "spare_tie")

    # Share of the logic
    logic = [name for name, component in components.items() if is_logic(name, component, masters)]
    spare_cells = [name for name in spares if not name.endswith("_tie")]
    share = 100 * len(spare_cells) / len(logic) if logic else 0.0
    faults = [] if share >= SPARE_SHARE_MIN else [f"{share:.2f}% is below {SPARE_SHARE_MIN}%"]
    report.result("spare share", faults,
                  f"{len(spare_cells)} spares for {len(logic)} logic cells, {share:.2f}% (at least {SPARE_SHARE_MIN}%)")

    # Mix and wiring of each cluster
    faults = []
    clusters = {}
    for name, component in sorted(spares.items()):
        match = SPARE_NAME.match(name)
        if not match:
            faults.append(f"{name} is not named spare_<cluster>_<index> or spare_<cluster>_tie")
        elif component["status"] == "UNPLACED":
            faults.append(f"{name} is not placed")
        else:
            cluster = clusters.setdefault(int(match.group(1)), {"cells": [], "tie": None})
            if match.group(2) == "tie":
                cluster["tie"] = name
            else:
                cluster["cells"].append(name)
    pin_net = {(instance, pin): net for net, connections in layout["nets"].items() for instance, pin in connections}
    complete = []
    for index, cluster in sorted(clusters.items()):
        held = Counter(components[name]["master"] for name in cluster["cells"])
        missing, extra = mix - held, held - mix
        if missing or extra:
            faults.append(f"cluster {index} lacks {describe_mix(missing) or 'nothing'} "
                          f"and holds {describe_mix(extra) or 'nothing'} beyond the mix")
        tie = cluster["tie"]
        if tie is None:
            faults.append(f"cluster {index} has no tie")
            continue
        if components[tie]["master"] != tie_master:
            faults.append(f"{tie} is {components[tie]['master']}, not {tie_master}")
            continue
        if not missing and not extra:
            complete.append(index)

        tie_nets = {pin_net.get((tie, pin)) for pin, data in masters[tie_master]["pins"].items()
                    if data["direction"] == "OUTPUT"}
        tie_net = tie_nets.pop() if len(tie_nets) == 1 else None
        if tie_net is None:
            faults.append(f"{tie} drives no net")
            continue
        members = set(cluster["cells"]) | {tie}
        outsiders = [instance for instance, _pin in layout["nets"][tie_net] if instance not in members]
        if outsiders:
            faults.append(f"tie net {tie_net} of cluster {index} also reaches {', '.join(sorted(outsiders)[:3])}")
        for name in cluster["cells"]:
            for pin, data in masters[components[name]["master"]]["pins"].items():
                net = pin_net.get((name, pin))
                if data["direction"] == "INPUT" and net != tie_net:
                    faults.append(f"{name}/{pin} is on {net}, not on the tie net {tie_net}")
                elif data["direction"] == "OUTPUT" and net is not None and len(layout["nets"][net]) > 1:
                    faults.append(f"{name}/{pin} drives {net}, which must stay open")
    report.result("spare clusters", faults,
                  f"{len(clusters)} clusters, {len(complete)} complete, each of {describe_mix(mix)} "
                  f"and a {tie_master} on every input, clock pins too, outputs open")

    # Reach of the logic, to the farthest cell of the nearest complete cluster
    geometry = []
    for index in complete:
        points = [centre(components[name], masters) for name in clusters[index]["cells"] + [clusters[index]["tie"]]]
        middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        geometry.append((middle, points))
    faults = [] if geometry else ["no complete cluster"]
    worst = (0.0, "-")
    for name in logic if geometry else []:
        x, y = centre(components[name], masters)
        nearest = None
        # A cluster's farthest cell is never closer than its mean point.
        for lower, points in sorted(((math.hypot(x - mx, y - my), points) for (mx, my), points in geometry),
                                    key=lambda entry: entry[0]):
            if nearest is not None and lower >= nearest:
                break
            reach = max(math.hypot(x - px, y - py) for px, py in points)
            nearest = reach if nearest is None else min(nearest, reach)
        worst = max(worst, (nearest, name))
        if nearest > SPARE_REACH_UM:
            faults.append(f"{name} is {nearest:.1f} um from the farthest cell of its nearest complete cluster")
    worst_text = f"worst {worst[0]:.1f} um at {worst[1]}" if geometry else "nothing to measure from"
    report.result("spare reach", faults,
                  f"every logic cell within {SPARE_REACH_UM} um of a complete cluster, {worst_text}")

    slvt = [f"{name} is {component['master']}" for name, component in sorted(spares.items())
            if component["master"].endswith("_SL")]
    report.result("spare thresholds", slvt, f"{len(spares)} spares and ties, none of them SLVT")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Holds the placed layout to the floorplan and scan targets.")
    parser.add_argument("--build", default="build/ifu", help="folder of the stage databases")
    parser.add_argument("--floorplan", help="floorplan DEF, default BUILD/1_floorplan.def")
    parser.add_argument("--placed", help="placed DEF, default BUILD/3_place.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--base", help="base whose settings apply, default spare with --spares, else IFU_BASE "
                                       "or released, as the flow settings take it")
    parser.add_argument("--spares", action="store_true",
                        help="require spare cells: a base without a mix or a DEF without spares fails")
    parser.add_argument("--released-core-side", type=float,
                        help="core side of the released block in um, which a grade keeps; utilization is then reported")
    parser.add_argument("--macros", type=int, default=20, help="macros in the layout")
    parser.add_argument("--loop-macros", type=int, default=14,
                        help="data, tag and NLP macros whose address pins the NLP loop drives")
    parser.add_argument("--aspect", type=float, help="die height over width, held within 2%%")
    parser.add_argument("--die-area-max", type=float, help="largest die area in um2")
    parser.add_argument("--pin-order", help="released pins (name layer box) whose edge, layer and order each port keeps")
    arguments = parser.parse_args()

    report = Report()
    try:
        if "FLOW_HOME" not in os.environ:
            raise CheckError("FLOW_HOME is not set, so the kit's LEFs cannot be read")
        masters = read_lefs(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef"))
        base = arguments.base or ("spare" if arguments.spares else os.environ.get("IFU_BASE") or "released")
        settings = read_settings(arguments.settings, base)
        floorplan = read_def(arguments.floorplan or os.path.join(arguments.build, "1_floorplan.def"))
        placed = read_def(arguments.placed or os.path.join(arguments.build, "3_place.def"))
        unknown = {component["master"] for component in placed["components"].values()} - set(masters)
        if unknown:
            raise CheckError(f"masters without LEF: {sorted(unknown)[:5]}")

        check_utilization(report, floorplan, masters, settings, arguments.released_core_side,
                          square=arguments.aspect is None)
        if arguments.aspect is not None:
            check_outline(report, floorplan, arguments.aspect, arguments.die_area_max)
        boxes = check_macros(report, placed, masters, settings, arguments.macros)
        check_hold_room(report, placed, masters, settings, boxes)
        check_loop_reach(report, placed, masters, settings, boxes, arguments.loop_macros)
        check_pins(report, placed, masters, settings, boxes)
        if arguments.pin_order:
            check_pin_order(report, placed, arguments.pin_order)
        check_scan(report, placed, masters, settings)
        check_layers(report, placed, settings)
        check_spares(report, placed, masters, settings, base, arguments.spares)
    except (CheckError, OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        report.result("run", [f"{type(error).__name__}: {error}"], "the check could not run")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
