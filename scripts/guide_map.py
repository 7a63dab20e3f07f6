#!/usr/bin/env python3
# ============================================================================
# guide_map.py
# Routing demand map and crossings from global route guides
# ============================================================================

import argparse
import re
import struct
import sys
import zlib

# Track pitch of each signal layer in um, and its direction
LAYERS = {
    "M2": (0.270 / 7, "h"),
    "M3": (0.036, "v"),
    "M4": (0.048, "h"),
    "M5": (0.048, "v"),
    "M6": (0.064, "h"),
    "M7": (0.064, "v"),
}


def read_guides(path):
    """Wire boxes of each net: boxes longer than one gcell on a signal layer."""
    nets = {}
    net = None
    sizes = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line in ("(", ""):
                continue
            if line == ")":
                net = None
                continue
            fields = line.split()
            if len(fields) == 1:
                net = fields[0]
                nets.setdefault(net, [])
                continue
            if net is None or len(fields) != 5:
                raise ValueError(f"guide line not read: {line[:80]}")
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            sizes.append(min(x1 - x0, y1 - y0))
            if fields[4] in LAYERS:
                nets[net].append((x0, y0, x1, y1, fields[4]))
    if not nets:
        raise ValueError(f"no guides in {path}")
    return nets, min(size for size in sizes if size > 0)


def read_die(path):
    with open(path) as handle:
        text = handle.read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise ValueError(f"no units or die area in {path}")
    return int(units.group(1)), [int(value) for value in die.groups()]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(ratio):
    """Black at no demand, through blue and green to red at full capacity, white over."""
    if ratio >= 1.0:
        return (255, 255, 255)
    stops = [(0.0, (0, 0, 0)), (0.25, (0, 0, 200)), (0.5, (0, 180, 0)), (0.75, (230, 200, 0)), (1.0, (230, 0, 0))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description="Demand map and crossing counts from global route guides.")
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF, for the units and the die")
    parser.add_argument("--png", help="demand map to write")
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    parser.add_argument("--cross", action="append", default=[], metavar="NAME:AXIS:AT:LOW:HIGH",
                        help="nets crossing the line AXIS=AT (x or y, um) between LOW and HIGH um")
    parser.add_argument("--region", action="append", default=[], metavar="NAME:X0:Y0:X1:Y1",
                        help="mean and peak demand over a box in um")
    arguments = parser.parse_args()

    try:
        nets, gcell = read_guides(arguments.guides)
        dbu, die = read_die(arguments.def_path)
    except (OSError, ValueError) as error:
        print(f"not run: {error}")
        return 1

    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell
    demand = [[0] * columns for _ in range(rows)]
    for boxes in nets.values():
        for x0, y0, x1, y1, layer in boxes:
            for row in range((y0 - die[1]) // gcell, min(rows, (y1 - die[1]) // gcell)):
                line = demand[row]
                for column in range((x0 - die[0]) // gcell, min(columns, (x1 - die[0]) // gcell)):
                    line[column] += 1
    capacity = sum(gcell / dbu / pitch for pitch, _ in LAYERS.values())
    print(f"gcell {gcell / dbu:.3f} um, {columns} x {rows}, {capacity:.1f} tracks a gcell on M2 to M7, "
          f"{len(nets)} nets")

    for text in arguments.region:
        name, *values = text.split(":")
        x0, y0, x1, y1 = (round(float(value) * dbu) for value in values)
        cells = [demand[row][column] / capacity
                 for row in range(max(0, (y0 - die[1]) // gcell), min(rows, (y1 - die[1]) // gcell))
                 for column in range(max(0, (x0 - die[0]) // gcell), min(columns, (x1 - die[0]) // gcell))]
        if not cells:
            print(f"region {name}: no gcell")
            return 1
        cells.sort()
        print(f"region {name}: mean {100 * sum(cells) / len(cells):.1f}%, "
              f"95th percentile {100 * cells[int(0.95 * (len(cells) - 1))]:.1f}%, peak {100 * cells[-1]:.1f}% "
              f"of the signal tracks, {len(cells)} gcells")

    for text in arguments.cross:
        name, axis, at, low, high = text.split(":")
        at, low, high = (round(float(value) * dbu) for value in (at, low, high))
        crossing = {}
        for net, boxes in nets.items():
            for x0, y0, x1, y1, layer in boxes:
                pitch, direction = LAYERS[layer]
                if axis == "y" and direction == "v" and y0 < at < y1 and x1 > low and x0 < high:
                    crossing.setdefault(layer, set()).add(net)
                elif axis == "x" and direction == "h" and x0 < at < x1 and y1 > low and y0 < high:
                    crossing.setdefault(layer, set()).add(net)
        tracks = {layer: (high - low) / dbu / pitch for layer, (pitch, direction) in LAYERS.items()
                  if direction == ("v" if axis == "y" else "h")}
        total = len(set().union(*crossing.values())) if crossing else 0
        detail = ", ".join(f"{layer} {len(crossing.get(layer, ()))} of {tracks[layer]:.0f}" for layer in sorted(tracks))
        print(f"crossing {name}: {total} nets ({detail} tracks)")

    if arguments.png:
        scale = arguments.scale
        image = []
        for row in reversed(range(rows)):
            line = []
            for column in range(columns):
                line.extend(colour(demand[row][column] / capacity) * scale)
            image.extend([line] * scale)
        write_png(arguments.png, columns * scale, rows * scale, image)
        print(f"wrote {arguments.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
