#!/usr/bin/env python3
# ============================================================================
# spare_list.py
# Writes or compares the list of spare cells
# ============================================================================

import argparse
import os
import re
import sys

CHECK_NAME = "spares"


class ListError(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

def decimals(dbu):
    """Places after the point that show every database unit exactly."""
    for places in range(7):
        if 10 ** places % dbu == 0:
            return places
    return 6


OUTPUT_PINS = {"Y", "QN", "Q", "L", "H"}


def read_def(path):
    """Spare and tie rows of a DEF, each with its use, and whether its nets are routed."""
    if not os.path.isfile(path):
        raise ListError(f"{path} does not exist")
    database = os.path.splitext(path)[0] + ".odb"
    if os.path.isfile(database) and os.path.getmtime(database) > os.path.getmtime(path):
        raise ListError(f"{path} is older than {database}, write it again from the database")
    dbu = None
    rows = {}
    pins = {}
    routed = False
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(stripped.split()[3])
            elif re.match(r"(COMPONENTS|NETS) \d+ ;", stripped):
                section = stripped.split()[0]
                statement = ""
            elif section and stripped == f"END {section}":
                section = None
            elif section == "NETS":
                if "+ ROUTED" in stripped:
                    routed = True
                if stripped.startswith("- "):
                    statement = stripped
                elif statement and statement != "+":
                    statement = f"{statement} {stripped}"
                if statement and statement != "+" and ("+" in statement or statement.endswith(";")):
                    head = statement.split("+", 1)[0].rstrip(" ;")
                    net = head.split()[1]
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                        if inst.startswith("spare_"):
                            pins.setdefault(inst, {})[pin] = net
                    statement = "+"
            elif section == "COMPONENTS":
                statement = f"{statement} {stripped}".strip()
                if not statement.endswith(";"):
                    continue
                name = statement.split()[1]
                if name.startswith("spare_"):
                    match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+) ",
                                     statement)
                    if not match or dbu is None:
                        raise ListError(f"{path}: spare not read: {statement[:100]}")
                    rows[name] = [match.group(2), int(match.group(3)) / dbu, int(match.group(4)) / dbu,
                                  match.group(5)]
                statement = ""
    if dbu is None:
        raise ListError(f"{path} has no UNITS line")

    # A spare is free while every input is on a tie of its cluster and its
    # output is open; ties are free while they drive only free inputs.
    tie_nets = {pins.get(name, {}).get("L") for name in rows if name.endswith("_tie")}
    tie_nets.discard(None)
    loads = {}
    for inst, connections in pins.items():
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, set()).add(inst)
    for name, row in rows.items():
        connections = pins.get(name, {})
        if name.endswith("_tie"):
            free = True
        else:
            free = all(net in tie_nets for pin, net in connections.items() if pin not in OUTPUT_PINS) and \
                all(pin not in OUTPUT_PINS for pin in connections)
        row.append("free" if free else "used")
        row.append(tuple(sorted(connections.items())))
    return {name: tuple(row) for name, row in rows.items()}, routed, decimals(dbu)


def read_list(path):
    if not os.path.isfile(path):
        raise ListError(f"{path} does not exist")
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) not in (5, 6):
                raise ListError(f"{path}:{number}: line not read: {line.strip()}")
            use = fields[5] if len(fields) == 6 else None
            rows[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), fields[4], use, None)
    return rows


def read_spares(path):
    if path.endswith(".def"):
        rows, _, _ = read_def(path)
        return rows
    return read_list(path)


# ============================================================================
# List and comparison
# ============================================================================

def list_text(path, rows, routed, places):
    stage = "routed" if routed else "placed"
    lines = [f"# Generated by scripts/spare_list.py from the {stage} DEF {path}: "
             f"instance, master, x and y of the lower left in um, orientation, and free or used\n"]
    width = max(len(name) for name in rows)
    for name in sorted(rows):
        master, x, y, orient, use, _ = rows[name]
        lines.append(f"{name:<{width}}  {master:<22} {x:>10.{places}f} {y:>10.{places}f}  {orient:<3} {use}\n")
    return "".join(lines)


def same_place(first, second):
    return (first[0] == second[0] and abs(first[1] - second[1]) < 1e-6 and abs(first[2] - second[2]) < 1e-6
            and first[3] == second[3])


def compare(first_path, first, other_path, other, places, hold_free=False):
    def row_text(row):
        master, x, y, orient = row[:4]
        return f"{master} {x:.{places}f} {y:.{places}f} {orient}"

    differences = []
    for name in sorted(set(first) | set(other)):
        if name not in other:
            differences.append(f"only in {first_path}: {name} {row_text(first[name])}")
        elif name not in first:
            differences.append(f"only in {other_path}: {name} {row_text(other[name])}")
        elif not same_place(first[name], other[name]):
            differences.append(f"changed: {name} {row_text(other[name])} in {other_path}, "
                               f"{row_text(first[name])} in {first_path}")
        elif hold_free and first[name][4] == "free" and first[name][5] != other[name][5]:
            differences.append(f"rewired: {name} is free in {first_path}, but its pins are on other nets "
                               f"than in {other_path}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Writes the spare cells and ties of a DEF, or compares them.")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--output", help="list file, default standard output")
    parser.add_argument("--check", metavar="OTHER", help="DEF or list that must hold the same spares")
    parser.add_argument("--hold-free", action="store_true",
                        help="a spare that is still free must also keep the connections of OTHER, a DEF")
    arguments = parser.parse_args()

    try:
        rows, routed, places = read_def(arguments.def_path)
        if not rows:
            raise ListError(f"{arguments.def_path} holds no cell named spare_*")
        text = list_text(arguments.def_path, rows, routed, places)
        if arguments.output:
            with open(arguments.output, "w") as handle:
                handle.write(text)
        elif not arguments.check:
            sys.stdout.write(text)
        if not arguments.check:
            return 0
        print(f"database: {arguments.def_path}, compared with {arguments.check}")
        other = read_spares(arguments.check)
    except (ListError, OSError, ValueError) as error:
        if not arguments.check:
            sys.exit(f"spare_list: {error}")
        print(f"not run: {error}")
        print(f"CHECK {CHECK_NAME} FAIL - 0")
        return 1

    if arguments.hold_free and not arguments.check.endswith(".def"):
        print("not run: --hold-free needs a DEF to compare with")
        print(f"CHECK {CHECK_NAME} FAIL - 0")
        return 1
    differences = compare(arguments.def_path, rows, arguments.check, other, places, arguments.hold_free)
    for line in differences[:20]:
        print(line)
    if len(differences) > 20:
        print(f"and {len(differences) - 20} more")
    ties = sum(1 for name in rows if name.endswith("_tie"))
    used = sorted(name for name, row in rows.items() if row[4] == "used")
    print(f"{len(rows) - ties} spares and {ties} ties in {arguments.def_path}, {len(other)} cells in {arguments.check}")
    print(f"spares used: {len(used)} {' '.join(used)}")
    verdict = "FAIL" if differences else "PASS"
    print(f"CHECK {CHECK_NAME} {verdict} {len(differences)} 0")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
