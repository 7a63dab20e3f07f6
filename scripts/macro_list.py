#!/usr/bin/env python3
# ============================================================================
# macro_list.py
# Macro instances of a routed DEF
# ============================================================================

import argparse
import re
import sys

MACRO = re.compile(r"^\s*-\s+(\S+)\s+(fakeram\S*)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser(description="Lists the macros of a DEF with master, place and orientation.")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    units = None
    macros = []
    inside = False
    try:
        with open(arguments.def_path) as handle:
            for line in handle:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    match = MACRO.match(line)
                    if match:
                        macros.append(match.groups())
    except OSError as error:
        print(f"macro list: {error}")
        return 1
    if units is None or not macros:
        print(f"macro list: no units or no macro in {arguments.def_path}")
        return 1

    with open(arguments.output, "w") as output:
        output.write("# Macros of the routed layout, written by scripts/macro_list.py\n")
        output.write(f"# {'instance':58} {'master':18} {'x um':>9} {'y um':>9}  orientation\n")
        for name, master, x, y, orientation in sorted(macros):
            name = name.replace("\\", "")
            output.write(f"{name:60} {master:18} {int(x) / units:9.3f} {int(y) / units:9.3f}  {orientation}\n")
    print(f"macro list: {len(macros)} macros in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
