#!/usr/bin/env python3
# ============================================================================
# def_splice.py
# Changed nets' wiring spliced into a patched DEF
# ============================================================================

import argparse
import re
import sys


def unescape(name):
    return name.replace("\\", "")


def read_nets(path):
    """Lines of the DEF, and each regular net's entry as (first, last) line index."""
    with open(path) as handle:
        lines = handle.readlines()
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        text = line.strip()
        if not inside:
            if re.match(r"NETS\s+\d+\s*;", text):
                inside = True
            continue
        if text.startswith("END NETS"):
            break
        if start is None:
            match = re.match(r"-\s+(\S+)", text)
            if not match:
                continue
            start = index
            name = unescape(match.group(1))
        if text.endswith(";"):
            entries[name] = (start, index)
            start = None
    if not inside:
        raise SystemExit(f"def_splice: {path} has no NETS section")
    if start is not None:
        raise SystemExit(f"def_splice: {path} ends inside the entry of net {name}")
    return lines, entries


def routed_layers(entry_lines):
    """Routing layers and vias named in a net's wiring."""
    layers = set()
    for line in entry_lines:
        for match in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", line):
            layers.add(match.group(1))
        for match in re.finditer(r"\)\s+([A-Za-z]\S*)", line):
            layers.add(match.group(1))
    return sorted(layer for layer in layers if layer != "RECT")


def branch_entry(patched_entry, routed_entry, name):
    """A branch net's patched entry, with the routed branch's wiring added to its own."""
    routed_text = "".join(routed_entry)
    start = routed_text.find("+ ROUTED")
    if start < 0:
        raise SystemExit(f"def_splice: branch net {name} has no routed branch")
    branch = routed_text[start:].rstrip().rstrip(";").rstrip()
    text = "".join(patched_entry).rstrip().rstrip(";").rstrip()
    if "+ ROUTED" in text:
        branch = "NEW" + branch[len("+ ROUTED"):]
    if re.search(r"\+ (?!ROUTED)[A-Z]+", branch):
        raise SystemExit(f"def_splice: the routed entry of branch net {name} holds more than wiring")
    lines = ["      " + line + "\n" for line in re.split(r"\s+(?=NEW\s)", branch)]
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return (text + "\n").splitlines(keepends=True) + lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF of the patched database, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed the changed nets")
    parser.add_argument("--start", required=True, help="routed DEF of the start, for the layers of the old wiring")
    parser.add_argument("--nets", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--layers", help="the routing layers that the changed nets may use, such as M2-M7")
    parser.add_argument("--branches", help="nets that keep their patched wiring and gain the routed wiring, "
                        "one a line with their new pins")
    arguments = parser.parse_args()
    allowed = None
    if arguments.layers:
        bounds = re.fullmatch(r"M(\d+)-M(\d+)", arguments.layers)
        if not bounds:
            raise SystemExit(f"def_splice: --layers {arguments.layers} is no range such as M2-M7")
        allowed = range(int(bounds.group(1)), int(bounds.group(2)) + 1)

    with open(arguments.nets) as handle:
        changed = [unescape(line.strip()) for line in handle if line.strip()]
    if not changed:
        raise SystemExit("def_splice: no changed nets")
    branches = set()
    if arguments.branches:
        with open(arguments.branches) as handle:
            branches = {unescape(line.split()[0]) for line in handle if line.strip()}
        if not branches <= set(changed):
            raise SystemExit(f"def_splice: branch nets {' '.join(sorted(branches - set(changed)))} are not changed")

    patched_lines, patched = read_nets(arguments.patched)
    routed_lines, routed = read_nets(arguments.routed)
    start_lines, start = read_nets(arguments.start)

    # Each changed net's entry comes from the routing session whole.
    replacement = {}
    report = []
    for name in changed:
        for label, entries in (("patched", patched), ("routed", routed)):
            if name not in entries:
                raise SystemExit(f"def_splice: net {name} is missing from the {label} DEF")
        first, last = routed[name]
        entry = routed_lines[first:last + 1]
        if not any("ROUTED" in line for line in entry) and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", "".join(entry))) > 1:
            raise SystemExit(f"def_splice: net {name} has pins but no wiring in the routed DEF")
        if allowed is not None:
            outside = [layer for layer in routed_layers(entry)
                       if re.fullmatch(r"M\d+", layer) and int(layer[1:]) not in allowed]
            if outside:
                raise SystemExit(f"def_splice: net {name} is routed on {' '.join(outside)}, "
                                 f"outside {arguments.layers}")
        if name in branches:
            entry = branch_entry(patched_lines[patched[name][0]:patched[name][1] + 1], entry, name)
        replacement[patched[name][0]] = (patched[name][1], entry)
        before = routed_layers(start_lines[start[name][0]:start[name][1] + 1]) if name in start else []
        report.append(f"{name:40s} before {' '.join(before) or '-':40s} after {' '.join(routed_layers(entry)) or '-'}")

    output = []
    index = 0
    while index < len(patched_lines):
        if index in replacement:
            last, entry = replacement[index]
            output.extend(entry)
            index = last + 1
        else:
            output.append(patched_lines[index])
            index += 1

    with open(arguments.output, "w") as handle:
        handle.writelines(output)
    with open(arguments.report, "w") as handle:
        handle.write("net                                      layers and vias of its wiring\n")
        handle.write("\n".join(report) + "\n")
    sys.stdout.write(open(arguments.report).read())


if __name__ == "__main__":
    main()
