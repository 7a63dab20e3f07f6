#!/usr/bin/env python3
# ============================================================================
# hand_patch.py
# Check of a hand-written logic patch on a routed start
# ============================================================================

import argparse
import copy
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402


class PatchError(ValueError):
    pass


# New flops are the layout's scan flop, whose scan pins the layout joins to
# a chain, and take the clock net of their reference register.
FLOP_MASTER = "SDFHx1_ASAP7_75t_L"
FLOP_PINS = {"D", "QN"}
SCAN_PINS = {"SE", "SI"}


def read_edits(path):
    """The patch's lists as scripts/patch_dump.tcl writes them."""
    edits = {"instance": [], "flop": [], "net": [], "connection": [], "removed": [], "site": []}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] not in edits:
                raise PatchError(f"{path}: unread line: {line.strip()}")
            edits[fields[0]].append(fields[1:])
    return edits


def signal_pins(library, master):
    entry = library.get(master)
    if entry is None:
        raise PatchError(f"no Liberty cell {master}")
    return {name: "OUTPUT" if pin["function"] is not None else "INPUT" for name, pin in entry["pins"].items()}


def apply(start, library, edits):
    """The start with the patch applied, and the rewired start pins."""
    work = copy.deepcopy(start)
    new_cells = {}
    for name, master in edits["instance"]:
        if name in work.cells:
            raise PatchError(f"the name {name} is taken")
        work.cells[name] = master
        work.pins[name] = {pin: [direction, None] for pin, direction in signal_pins(library, master).items()}
        new_cells[name] = master
    flops = {}
    for name, reference in edits["flop"]:
        if name in work.cells:
            raise PatchError(f"the name {name} is taken")
        clock = start.pins.get(reference, {}).get("CLK")
        if reference not in start.cells or clock is None or clock[1] is None:
            raise PatchError(f"reference register {reference} is no clocked start cell")
        work.cells[name] = FLOP_MASTER
        work.pins[name] = {pin: [direction, None] for pin, direction in signal_pins(library, FLOP_MASTER).items()}
        work.pins[name]["CLK"][1] = clock[1]
        new_cells[name] = FLOP_MASTER
        flops[name] = reference
    nets = {net for pins in start.pins.values() for _, net in pins.values() if net is not None}
    nets |= start.port_nets
    for (name,) in edits["net"]:
        if name in nets:
            raise PatchError(f"net {name} exists already")
        if name in work.cells:
            raise PatchError(f"net {name} takes a cell's name")
        nets.add(name)
    rewired = []
    for cell, pin, net in edits["connection"]:
        if cell not in work.cells:
            raise PatchError(f"no cell {cell}")
        if pin not in work.pins[cell]:
            raise PatchError(f"{cell} has no pin {pin}")
        if net not in nets:
            raise PatchError(f"no net {net}")
        if cell in flops and pin not in FLOP_PINS:
            raise PatchError(f"new flop {cell} may only take D and QN, not {pin}")
        direction, old = work.pins[cell][pin]
        if cell in new_cells:
            if old is not None:
                raise PatchError(f"{cell}/{pin} is connected twice")
        else:
            if direction != "INPUT":
                raise PatchError(f"{cell}/{pin} is no input pin, so it cannot be rewired")
            rewired.append((cell, pin, old, net))
        work.pins[cell][pin][1] = net
    removed = []
    for (name,) in edits["removed"]:
        if name not in start.cells or name in new_cells:
            raise PatchError(f"{name} is no start cell")
        removed.append((name, work.cells.pop(name)))
        del work.pins[name]
    removed_names = {name for name, _ in removed}
    for name, start_cell in edits["site"]:
        if name not in new_cells or start_cell not in removed_names:
            raise PatchError(f"{name} cannot take the site of {start_cell}, which the patch does not remove")
    return work, new_cells, flops, rewired, removed


def structure_faults(start, work, new_cells, flops, removed):
    faults = []
    drivers = {}
    for cell, pins in work.pins.items():
        for pin, (direction, net) in pins.items():
            if direction == "OUTPUT" and net is not None:
                if net in drivers:
                    faults.append(f"net {net} has two drivers, {drivers[net]} and {cell}/{pin}")
                drivers[net] = f"{cell}/{pin}"
    inputs = {net for name, (direction, net) in work.ports.items() if direction == "INPUT"}
    loads = work.loads()
    for cell in new_cells:
        for pin, (direction, net) in work.pins[cell].items():
            if net is None and cell in flops and pin in SCAN_PINS:
                continue
            if net is None:
                faults.append(f"new pin {cell}/{pin} is not connected")
            elif direction == "INPUT" and net not in drivers and net not in inputs:
                faults.append(f"new pin {cell}/{pin} is on {net}, which has no driver")
            elif direction == "OUTPUT" and not loads.get(net) and net not in work.port_nets:
                faults.append(f"new cell {cell} drives no load")

    # A start cell whose outputs lose their last load must be removed, and a
    # removed cell must have lost every load.
    start_loads = start.loads()
    removed_names = {name for name, _ in removed}
    for cell, pins in start.pins.items():
        outputs = [net for direction, net in pins.values() if direction == "OUTPUT" and net is not None]
        if not outputs or not any(start_loads.get(net) or net in start.port_nets for net in outputs):
            continue
        open_now = not any(loads.get(net) or net in work.port_nets for net in outputs)
        if cell in removed_names and not open_now:
            faults.append(f"removed cell {cell} still has loads")
        elif cell not in removed_names and open_now:
            faults.append(f"start cell {cell} is left without a load and is not removed")
    return faults


def main():
    parser = argparse.ArgumentParser(description="checks a hand-written logic patch against a changed netlist")
    parser.add_argument("--start", required=True, help="connectivity of the start (scripts/eco_netlist.tcl)")
    parser.add_argument("--changed", required=True, help="connectivity of the changed synthesis")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--edits", required=True, help="the patch's lists (scripts/patch_dump.tcl)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2])
    arguments = parser.parse_args()

    lines = []

    def log(text):
        print(text)
        lines.append(text)

    def finish(verdict):
        log(f"ECO PATCH {verdict}")
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return 0 if verdict == "PASS" else 1

    try:
        library = eco_patch.read_liberty(arguments.liberty)
        start = eco_patch.Netlist(arguments.start)
        changed = eco_patch.Netlist(arguments.changed)
        edits = read_edits(arguments.edits)
        work, new_cells, flops, rewired, removed = apply(start, library, edits)
    except (OSError, ValueError, KeyError) as error:
        log(f"not run: {error}")
        return finish("FAIL")

    log(f"start: {len(start.cells)} cells, changed synthesis: {len(changed.cells)} cells")
    log(f"cells added: {len(new_cells) - len(flops)}, flops added: {len(flops)}, cells removed: {len(removed)}, "
        f"start pins rewired: {len(rewired)}")
    for cell, master in new_cells.items():
        if cell not in flops:
            log(f"    added   {cell} {master}")
    for cell, reference in flops.items():
        log(f"    flop    {cell} {FLOP_MASTER} on the clock of {reference}")
    for cell, master in removed:
        log(f"    removed {cell} {master}")
    for cell, pin, old, net in rewired:
        log(f"    rewired {cell}/{pin} from {old} to {net}")
    for name, start_cell in edits["site"]:
        log(f"    site    {name} in the place of {start_cell}")

    faults = structure_faults(start, work, new_cells, flops, removed)
    for fault in faults:
        log(f"structure: {fault}")
    if faults:
        return finish("FAIL")

    # Random words select the patch; the equivalence proof judges it.
    changed_model = eco_patch.Model(changed, library)
    work_model = eco_patch.Model(work, library)
    work_model.functions = changed_model.functions
    changed_ends = changed_model.endpoints()
    work_ends = work_model.endpoints()
    shared = sorted(key for key in changed_ends if key in work_ends)
    only_changed = sorted(key for key in changed_ends if key not in work_ends)
    if only_changed:
        log(f"endpoints only in the changed synthesis: {' '.join(only_changed[:10])}")
        return finish("FAIL")
    wrong_total = 0
    for seed in arguments.seeds:
        changed_words = changed_model.simulate((seed,))
        work_words = work_model.simulate((seed,))
        wrong = [key for key in shared
                 if work_words.get(work_ends[key], 0) != changed_words.get(changed_ends[key], 0)]
        log(f"check with the words of seed {seed}: {len(shared)} endpoints, {len(wrong)} differ")
        for key in wrong[:20]:
            log(f"    {key}")
        wrong_total += len(wrong)
    return finish("PASS" if wrong_total == 0 else "FAIL")


if __name__ == "__main__":
    sys.exit(main())
