#!/usr/bin/env python3
# ============================================================================
# metal_cones.py
# Registers whose next state a changed RTL changes
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402


def patch_registers(path, variable="metal_registers", required=True):
    """Registers that the hand patch names in one of its lists."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^set " + variable + r" \{(.*?)^\}", text, re.S | re.M)
    if not match:
        if required:
            raise ValueError(f"{path} sets no {variable}")
        return []
    names = []
    for line in match.group(1).splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            names.extend(line.split())
    return sorted(names)


def cone(netlist, model, net):
    """Combinational cells behind a net, up to registers, macros and ports."""
    drivers = netlist.drivers()
    cells = set()
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        cell = driver[0]
        if not model.combinational(cell) or cell in cells:
            continue
        cells.add(cell)
        for direction, input_net in netlist.pins[cell].values():
            if direction != "OUTPUT":
                stack.append(input_net)
    return cells


def main():
    parser = argparse.ArgumentParser(description="registers whose next state a changed netlist changes")
    parser.add_argument("--start", required=True, help="connectivity of the start (scripts/eco_netlist.tcl)")
    parser.add_argument("--changed", required=True, help="connectivity of the changed synthesis")
    parser.add_argument("--liberty", required=True, nargs="+")
    expected_group = parser.add_mutually_exclusive_group(required=True)
    expected_group.add_argument("--patch", help="hand patch with its metal_registers list")
    expected_group.add_argument("--registers", nargs="+", help="the registers that must change")
    parser.add_argument("--new-registers", nargs="+", default=[],
                        help="registers of the changed synthesis that spare flops serve, with --registers")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, nargs="+", default=[1],
                        help="seeds of the random words; with several, every seed's words are simulated")
    arguments = parser.parse_args()

    lines = []

    def log(text):
        print(text)
        lines.append(text)

    def finish(verdict):
        log(f"METAL CONES {verdict}")
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return 0 if verdict == "PASS" else 1

    try:
        expected = patch_registers(arguments.patch) if arguments.patch else sorted(arguments.registers)
        expected_new = (patch_registers(arguments.patch, "metal_new_registers", required=False) if arguments.patch
                        else sorted(arguments.new_registers))
        library = eco_patch.read_liberty(arguments.liberty)
        start = eco_patch.Netlist(arguments.start)
        changed = eco_patch.Netlist(arguments.changed)
        seeds = tuple(arguments.seed)

        # Both netlists see the same words on ports and register outputs.
        changed_model = eco_patch.Model(changed, library)
        changed_words = changed_model.simulate(seeds)
        start_model = eco_patch.Model(start, library)
        start_model.functions = changed_model.functions
        start_words = start_model.simulate(seeds)
    except (OSError, ValueError, KeyError) as error:
        log(f"not run: {error}")
        return finish("FAIL")

    start_ends = start_model.endpoints()
    changed_ends = changed_model.endpoints()
    only_changed = sorted(set(changed_ends) - set(start_ends))
    log(f"start: {len(start.cells)} cells, changed synthesis: {len(changed.cells)} cells")
    log(f"endpoints: {len(set(start_ends) & set(changed_ends))} in both, {len(only_changed)} only in the change")
    differing = sorted(key for key in changed_ends if key in start_ends
                       and start_words.get(start_ends[key], 0) != changed_words.get(changed_ends[key], 0))
    log(f"endpoints whose function changes: {len(differing)}")
    for key in differing:
        cell, pin = key.rsplit("/", 1)
        start_cone = cone(start, start_model, start_ends[key])
        changed_cone = cone(changed, changed_model, changed_ends[key])
        log(f"    {key:50s} cone gates: base {len(start_cone)}, changed synthesis {len(changed_cone)}")

    registers = sorted({key.rsplit("/", 1)[0] for key in differing})
    new_registers = sorted({key.rsplit("/", 1)[0] for key in only_changed})
    log(f"registers that the patch names: {' '.join(expected)}" if arguments.patch
        else f"registers that must change: {' '.join(expected)}")
    log(f"new registers that the patch names: {' '.join(expected_new) or 'none'}")

    # A register that only the change has must be one that the patch builds
    # from a spare flop.
    if new_registers != expected_new:
        log(f"the new registers differ from the patch's: {' '.join(new_registers) or 'none'}")
        return finish("FAIL")
    if registers != expected:
        log(f"the changed registers differ from the patch's: {' '.join(registers)}" if arguments.patch
            else f"the changed registers differ from those that must change: {' '.join(registers)}")
        return finish("FAIL")
    return finish("PASS")


if __name__ == "__main__":
    sys.exit(main())
