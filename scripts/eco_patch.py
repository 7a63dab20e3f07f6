#!/usr/bin/env python3
# ============================================================================
# eco_patch.py
# Logic patch of a changed netlist onto the routed start
# ============================================================================

import argparse
import gzip
import hashlib
import math
import re
import sys
from collections import defaultdict

WIDTH = 2048 * 8
MASK = (1 << WIDTH) - 1

INVERTER = "INVx1_ASAP7_75t_R"
SCAN_ONLY_PINS = {"SE", "SI"}
RARE = 24
ATTEMPTS = 6
CORNER_FLIPS = 3
DEEP_FLIPS = 5

# Pattern budgets of the corner segment and the deep check. A wide support
# takes fewer flips, so that every word stays within memory.
CORNER_BUDGET = 1 << 16
DEEP_BUDGET = 1 << 22


class MismatchError(ValueError):
    pass


class DeepMismatch(MismatchError):
    def __init__(self, ends, matches):
        super().__init__(f"{len(ends)} endpoints differ in the deep check, {len(matches)} start matches are wrong")
        self.ends = ends
        self.matches = matches
SCAN_OUTPUTS = "scan_out"


# ============================================================================
# Liberty
# ============================================================================

def read_liberty(paths):
    cells = {}
    cell_start = re.compile(r"^\s*cell\s*\(\s*\"?([^)\"]+)\"?\s*\)\s*\{", re.M)
    pin_start = re.compile(r"^\s*pin\s*\(\s*\"?([^)\"]+)\"?\s*\)\s*\{", re.M)
    function = re.compile(r"(?<![_a-z])function\s*:\s*\"([^\"]*)\"")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = channel.read()
        starts = [(match.start(), match.group(1)) for match in cell_start.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            pins = {}
            pin_starts = [(match.start(), match.group(1)) for match in pin_start.finditer(body)]
            for pin_index, (pin_at, pin_name) in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1][0] if pin_index + 1 < len(pin_starts) else len(body)
                pin_body = body[pin_at:pin_end]
                found = function.search(pin_body)
                pins[pin_name] = {
                    "function": found.group(1) if found else None,
                    "clock": bool(re.search(r"\bclock\s*:\s*true", pin_body)),
                }
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!*&+|^()']|[01]", text)
    out = []
    for token in tokens:
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token in ("^", "(", ")"):
            out.append(token)
        elif token == "'":
            raise ValueError(f"postfix inversion in '{text}' is not read")
        elif token == "1":
            out.append("MASK")
        elif token == "0":
            out.append("0")
        else:
            if token not in inputs:
                raise ValueError(f"function '{text}' names {token}, which is no input")
            out.append(f"v[{inputs.index(token)}]")
    return eval("lambda v: (" + " ".join(out) + ") & MASK")


# ============================================================================
# Netlists
# ============================================================================

class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.pins = defaultdict(dict)
        with open(path) as channel:
            for line in channel:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "port":
                    self.ports[fields[1]] = (fields[2], fields[3])
                elif fields[0] == "cell":
                    self.cells[fields[1]] = fields[2]
                elif fields[0] == "pin":
                    self.pins[fields[1]][fields[2]] = [fields[3], None if fields[4] == "-" else fields[4]]
                else:
                    raise ValueError(f"{path}: unread line: {line.strip()}")
        self.port_nets = {net for _, net in self.ports.values()}

    def loads(self):
        result = defaultdict(list)
        for cell, pins in self.pins.items():
            for pin, (direction, net) in pins.items():
                if net is not None and direction != "OUTPUT":
                    result[net].append((cell, pin))
        return result

    def drivers(self):
        result = {}
        for cell, pins in self.pins.items():
            for pin, (direction, net) in pins.items():
                if net is not None and direction == "OUTPUT":
                    result[net] = (cell, pin)
        return result


# Words are drawn in segments of their own bias, so that a function true (or
# false) for few inputs, such as a wide comparison, is still told apart.
SEGMENT = 2048
BIASES = (1, 1, 2, -2, 3, -3, 4, -4)


def word_of_seed(key, seed):
    stream = hashlib.shake_256(f"{seed}:{key}".encode()).digest(SEGMENT // 8 * 4 * len(BIASES))
    chunk = SEGMENT // 8
    result = 0
    position = 0
    for index, bias in enumerate(BIASES):
        parts = []
        for part in range(abs(bias)):
            at = (index * 4 + part) * chunk
            parts.append(int.from_bytes(stream[at:at + chunk], "little"))
        value = parts[0]
        for part in parts[1:]:
            value = value & part if bias > 0 else value | part
        result |= value << position
        position += SEGMENT
    return result


# Random words miss a difference that shows only near the all-zero or all-one
# state, such as a count at 0 with every request low. The corner segment
# holds, over the support of the changed endpoints, every pattern of all
# zeros or all ones with up to three variables flipped, or fewer where the
# support is wide. Variables outside the support keep the pattern's base.
CORNER = {"keys": {}, "width": 0, "ones": 0, "support": [], "flips": 0}


def flips_within(count, most, budget):
    """The most flips, up to MOST, whose patterns of both bases fit BUDGET."""
    flips = 0
    total = 2
    while flips < most:
        total += 2 * math.comb(count, flips + 1)
        if total > budget:
            break
        flips += 1
    return flips


def flip_sets(count, flips, first=0, prefix=()):
    """Sets of up to FLIPS indexes, each followed by its extensions."""
    yield prefix
    if len(prefix) == flips:
        return
    for index in range(first, count):
        yield from flip_sets(count, flips, index + 1, prefix + (index,))


def set_corners(keys):
    keys = sorted(keys)
    flips = flips_within(len(keys), CORNER_FLIPS, CORNER_BUDGET)
    patterns = []
    for base in (0, 1):
        for flipped in flip_sets(len(keys), flips):
            patterns.append((base, flipped))
    words = {key: 0 for key in keys}
    ones = 0
    for position, (base, flipped) in enumerate(patterns):
        if base:
            ones |= 1 << position
            for key in keys:
                words[key] |= 1 << position
        for index in flipped:
            words[keys[index]] ^= 1 << position
    CORNER["keys"] = words
    CORNER["support"] = keys
    CORNER["width"] = len(patterns)
    CORNER["ones"] = ones
    CORNER["flips"] = flips


def word(key, seeds):
    result = 0
    for index, seed in enumerate(seeds):
        result |= word_of_seed(key, seed) << (index * SEGMENT * len(BIASES))
    if CORNER["width"]:
        corner = CORNER["keys"].get(key, CORNER["ones"])
        result |= corner << (SEGMENT * len(BIASES) * len(seeds))
    return result


def set_width(seeds):
    """Words of several seeds are laid side by side, and the corners last."""
    global WIDTH, MASK
    WIDTH = SEGMENT * len(BIASES) * len(seeds) + CORNER["width"]
    MASK = (1 << WIDTH) - 1


class Model:
    """Cell functions of a netlist, and its simulation."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.functions = {}

    def combinational(self, cell):
        master = self.netlist.cells[cell]
        entry = self.library.get(master)
        return entry is not None and not entry["sequential"] and any(
            pin["function"] is not None for pin in entry["pins"].values())

    def function(self, master):
        if master not in self.functions:
            entry = self.library[master]
            inputs = sorted(name for name, pin in entry["pins"].items() if pin["function"] is None)
            outputs = {name: compile_function(pin["function"], inputs)
                       for name, pin in entry["pins"].items() if pin["function"] is not None}
            self.functions[master] = (inputs, outputs)
        return self.functions[master]

    def is_clock_pin(self, cell, pin):
        entry = self.library.get(self.netlist.cells[cell])
        if entry is None:
            return pin.lower() in ("clk", "clock")
        return entry["pins"].get(pin, {}).get("clock", False)

    def simulate(self, seed, state_override=None):
        """Words of every net. Registers, macro outputs and ports are drawn."""
        set_width(seed)
        netlist = self.netlist
        values = {}
        for name, (direction, net) in netlist.ports.items():
            if direction == "INPUT":
                values[net] = word("port:" + name, seed)
        comb = []
        for cell, master in netlist.cells.items():
            if self.combinational(cell):
                comb.append(cell)
                continue
            for pin, (direction, net) in netlist.pins[cell].items():
                if direction != "OUTPUT" or net is None:
                    continue
                if state_override is not None and cell in state_override:
                    state = state_override[cell]
                else:
                    state = word("state:" + cell, seed)
                if pin == "QN":
                    values[net] = state ^ MASK
                elif pin == "Q" and master.split("_")[0].rstrip("x0123456789f") not in ("ICGx", "ICG"):
                    values[net] = state
                else:
                    values[net] = word(f"out:{cell}/{pin}", seed)
        # Topological order of the combinational cells
        drivers = {}
        for cell in comb:
            for pin, (direction, net) in netlist.pins[cell].items():
                if direction == "OUTPUT" and net is not None:
                    drivers[net] = cell
        order = []
        state = {}
        for root in comb:
            if root in state:
                continue
            stack = [(root, False)]
            while stack:
                cell, expanded = stack.pop()
                if expanded:
                    state[cell] = 2
                    order.append(cell)
                    continue
                if state.get(cell) == 2:
                    continue
                if state.get(cell) == 1:
                    continue
                state[cell] = 1
                stack.append((cell, True))
                for pin, (direction, net) in netlist.pins[cell].items():
                    if direction != "OUTPUT" and net in drivers:
                        source = drivers[net]
                        if state.get(source) == 1 and source != cell:
                            raise ValueError(f"combinational loop through {source}")
                        if source not in state:
                            stack.append((source, False))
        for cell in order:
            inputs, outputs = self.function(netlist.cells[cell])
            pins = netlist.pins[cell]
            words = []
            for name in inputs:
                net = pins.get(name, [None, None])[1]
                words.append(values.get(net, 0) if net is not None else 0)
            for name, evaluate in outputs.items():
                net = pins.get(name, [None, None])[1]
                if net is not None:
                    values[net] = evaluate(words)
        self.order = order
        return values

    def endpoints(self):
        """Inputs of registers, macros and clock gates, and output ports."""
        result = {}
        netlist = self.netlist
        for cell, master in netlist.cells.items():
            if self.combinational(cell):
                continue
            for pin, (direction, net) in netlist.pins[cell].items():
                if direction == "OUTPUT" or self.is_clock_pin(cell, pin):
                    continue
                result[f"{cell}/{pin}"] = net
        for name, (direction, net) in netlist.ports.items():
            if direction == "OUTPUT" and not name.startswith(SCAN_OUTPUTS):
                result["port:" + name] = net
        return result


def evaluate_cell(model, netlist, cell, values):
    inputs, outputs = model.function(netlist.cells[cell])
    pins = netlist.pins[cell]
    words = [values.get(pins[name][1], 0) if name in pins and pins[name][1] else 0 for name in inputs]
    return {pins[name][1]: evaluate(words) for name, evaluate in outputs.items()
            if name in pins and pins[name][1] is not None}


def order_nets(model):
    """Nets driven by combinational cells, in the order of the last simulation."""
    result = []
    for cell in model.order:
        for direction, net in model.netlist.pins[cell].values():
            if direction == "OUTPUT" and net is not None:
                result.append(net)
    return result


# ============================================================================
# Patch
# ============================================================================

def copy_netlist(netlist):
    result = Netlist.__new__(Netlist)
    result.ports = dict(netlist.ports)
    result.cells = dict(netlist.cells)
    result.pins = defaultdict(dict, {cell: {pin: list(entry) for pin, entry in pins.items()}
                                     for cell, pins in netlist.pins.items()})
    result.port_nets = set(netlist.port_nets)
    return result


# Both netlists are simulated with the same random words on every register,
# macro output and input port, which pair by name. A changed-netlist net whose
# words equal those of a start net is taken from the start. A load of a start
# net that carries a changed net's old function (new registers at 0) moves to
# the new function where no endpoint breaks, and the gates that this needs
# are copied from the changed netlist. Register inputs still wrong take a copy
# of their cone, and start cells left without loads go. The result must match
# at every endpoint with other words; words that told a wrong patch apart join
# the next attempt. The cones of the changed endpoints then take every pattern
# of all zeros or all ones with up to five inputs flipped, and a start net
# that differs there from the net it stands for is copied in the next attempt.
# Simulation is no proof: the equivalence checker gives that.
class Patch:
    def __init__(self, start, changed, library, seed, check_seed, log):
        self.start = start
        self.changed = changed
        self.library = library
        self.seed = seed
        self.check_seed = check_seed
        self.log = log
        self.changed_model = Model(changed, library)
        self.work = copy_netlist(start)
        self.work_model = Model(self.work, library)
        self.work_model.functions = self.changed_model.functions
        self.new_cells = set()
        self.exact = False
        self.forbidden = set()
        self.matches = {}
        self.copies = {}
        self.count = 0

    def fresh(self, kind):
        self.count += 1
        return f"eco_{kind}_{self.count}"

    def add_cell(self, name, master, connections):
        self.last_cell = name
        self.work.cells[name] = master
        for pin, (direction, net) in connections.items():
            self.work.pins[name][pin] = [direction, net]
            if direction != "OUTPUT" and net is not None and hasattr(self, "loads_of"):
                self.loads_of[net].append((name, pin))
        self.new_cells.add(name)

    # ------------------------------------------------------------------------
    # Words of the work netlist and their index
    # ------------------------------------------------------------------------

    def simulate_work(self, seed=None):
        self.work_words = self.work_model.simulate(self.seed if seed is None else seed)
        drivers = self.work.drivers()
        self.index = {}
        for net, value in self.work_words.items():
            if net in self.work.port_nets or net not in drivers:
                continue
            cell = drivers[net][0]
            master = self.work.cells[cell]
            if not self.work_model.combinational(cell) and master.startswith(("ICG", "DLL", "DHL")):
                continue
            buffered = master.startswith(("BUF", "HB"))
            held = self.index.get(value)
            # Nets that no buffer drives come first, so that hold buffers are passed by.
            if held is None or (held[1] and not buffered):
                self.index[value] = (net, buffered)

    def find(self, value):
        # A word with few ones, or few zeros, tells functions apart badly, so
        # it is matched to no start net and its gate is copied instead.
        ones = bin(value).count("1")
        if min(ones, WIDTH - ones) < RARE * WIDTH // (SEGMENT * len(BIASES)):
            return None, False
        if value in self.index:
            return self.index[value][0], False
        if value ^ MASK in self.index:
            return self.index[value ^ MASK][0], True
        return None, False

    def work_net(self, key, work_ends):
        """The net that an endpoint reads now, after any rewire."""
        if key.startswith("port:"):
            return work_ends[key]
        cell, pin = key.rsplit("/", 1)
        return self.work.pins[cell][pin][1]

    def mismatches(self, keys, work_ends, changed_ends):
        return [key for key in keys
                if self.work_words.get(self.work_net(key, work_ends), 0) != self.new_words.get(changed_ends[key], 0)]

    # ------------------------------------------------------------------------
    # Copies of changed logic
    # ------------------------------------------------------------------------

    def realize(self, net):
        """A work net that carries the changed netlist's net, copied where needed."""
        if net in self.copies:
            return self.copies[net]
        value = self.new_words.get(net, 0)
        found, inverted = self.find(value)
        driver = self.changed_drivers.get(net)
        inner = driver is not None and self.changed_model.combinational(driver[0])
        if inner and (self.exact or net in self.forbidden):
            found, inverted = None, False
        if found is not None and inner:
            self.matches[net] = (found, inverted)
        if found is not None and not inverted:
            return found
        driver = self.changed_drivers.get(net)
        if driver is None:
            raise ValueError(f"net {net} of the changed netlist has no driver and no start twin")
        cell, pin = driver
        if cell in self.flop_outputs:
            return self.flop_outputs[cell][pin]
        result = self.fresh("net")
        if found is not None:
            self.add_cell(self.fresh("cell"), INVERTER, {"A": ["INPUT", found], "Y": ["OUTPUT", result]})
        else:
            if not self.changed_model.combinational(cell):
                raise ValueError(f"net {net} comes from {cell}, which the start lacks")
            connections = {}
            for input_pin, (direction, input_net) in self.changed.pins[cell].items():
                if direction == "OUTPUT":
                    connections[input_pin] = [direction, result if input_net == net else None]
                else:
                    connections[input_pin] = [direction, self.realize(input_net) if input_net else None]
            self.add_cell(self.fresh("cell"), self.changed.cells[cell], connections)
        self.work_words[result] = value
        self.index[value] = (result, False)
        self.copies[net] = result
        return result

    # ------------------------------------------------------------------------
    # Steps
    # ------------------------------------------------------------------------

    def run(self, patch_points=True):
        log = self.log
        new_registers = sorted(cell for cell in self.changed.cells
                               if cell not in self.start.cells and not self.changed_model.combinational(cell))
        log(f"registers only in the changed netlist: {len(new_registers)}")
        for cell in new_registers:
            log(f"    {cell} ({self.changed.cells[cell]})")

        self.new_words = self.changed_model.simulate(self.seed)
        changed_order = order_nets(self.changed_model)
        old_words = self.changed_model.simulate(self.seed, {cell: 0 for cell in new_registers})
        self.changed_drivers = self.changed.drivers()

        # New registers join the work netlist with their outputs; inputs follow.
        self.flop_outputs = {}
        for cell in new_registers:
            outputs = {}
            connections = {}
            for pin, (direction, net) in self.changed.pins[cell].items():
                if direction == "OUTPUT" and net is not None:
                    outputs[pin] = self.fresh("net")
                    connections[pin] = [direction, outputs[pin]]
                else:
                    connections[pin] = [direction, None]
            self.flop_outputs[cell] = outputs
            self.add_cell(cell, self.changed.cells[cell], connections)
        self.simulate_work()

        start_ends = Model(self.start, self.library).endpoints()
        changed_ends = self.changed_model.endpoints()
        shared = sorted(set(start_ends) & set(changed_ends))
        only_changed = sorted(set(changed_ends) - set(start_ends))
        only_start = sorted(set(start_ends) - set(changed_ends))
        log(f"endpoints: {len(shared)} in both, {len(only_changed)} only changed, {len(only_start)} only start")
        unexpected = [key for key in only_changed if key.rsplit("/", 1)[0] not in new_registers]
        if unexpected:
            raise ValueError(f"changed endpoints with no start twin: {unexpected[:10]}")
        extra = [key for key in only_start
                 if key.rsplit("/", 1)[-1] not in SCAN_ONLY_PINS and not key.startswith("port:scan_out")]
        if extra:
            raise ValueError(f"start endpoints with no changed twin, scan aside: {extra[:10]}")

        old_mismatch = [key for key in shared
                        if self.work_words.get(start_ends[key], 0) != old_words.get(changed_ends[key], 0)]
        log(f"endpoints that differ with the new registers at 0: {len(old_mismatch)}")
        for key in old_mismatch[:20]:
            log(f"    {key}")

        work_ends = start_ends
        shared_set = set(shared)
        differing = self.mismatches(shared, work_ends, changed_ends)
        log(f"endpoints whose function changes: {len(differing)}")
        for key in differing:
            log(f"    {key}")

        # Patch points: a load of a start net that carries a changed net's old
        # function takes the new one, where the load's own output then carries
        # a function of the changed netlist and no endpoint breaks.
        if patch_points:
            known = set(self.new_words.values())
            known |= {value ^ MASK for value in known}
            self.prepare_updates()
            accepted = 0
            for net in changed_order:
                if self.new_words.get(net) == old_words.get(net):
                    continue
                ones = bin(old_words[net]).count("1")
                if min(ones, WIDTH - ones) < RARE * WIDTH // (SEGMENT * len(BIASES)):
                    continue
                if self.find(self.new_words[net])[0] is not None or net in self.forbidden:
                    continue
                targets = [(target, False) for target in self.holders.get(old_words[net], [])]
                targets += [(target, True) for target in self.holders.get(old_words[net] ^ MASK, [])]
                replacement = {}
                moves = 0
                for target, inverted in targets:
                    for cell, pin in list(self.loads_of.get(target, [])):
                        if cell in self.new_cells:
                            continue
                        if inverted not in replacement:
                            replacement[inverted] = self.replacement(net, inverted)
                        if self.try_move(cell, pin, target, replacement[inverted], known, shared_set,
                                         work_ends, changed_ends):
                            moves += 1
                if moves:
                    accepted += moves
                    self.rebuild_index()
                    left = len(self.mismatches(shared, work_ends, changed_ends))
                    log(f"patch point: {moves} loads of the start's {old_words and targets[0][0]} take changed net "
                        f"{net}; {left} endpoints left")
            incremental = len(self.mismatches(shared, work_ends, changed_ends))
            self.simulate_work()
            log(f"loads moved to patch points: {accepted}; endpoints left {incremental}, "
                f"{len(self.mismatches(shared, work_ends, changed_ends))} by a whole simulation")

        # Endpoints still wrong take a copy of their cone.
        for key in self.mismatches(shared, work_ends, changed_ends):
            if key.startswith("port:"):
                raise ValueError(f"output {key} changes, and no patch point covers it")
            cell, pin = key.rsplit("/", 1)
            replacement = self.realize(changed_ends[key])
            self.work.pins[cell][pin][1] = replacement
            log(f"endpoint {key} rebuilt from its cone")
            self.simulate_work()

        for cell in new_registers:
            for pin, entry in self.work.pins[cell].items():
                if entry[0] == "OUTPUT" or self.changed_model.is_clock_pin(cell, pin):
                    continue
                net = self.changed.pins[cell][pin][1]
                entry[1] = self.realize(net) if net is not None else None
                self.simulate_work()

        self.verify_with(self.seed, shared, only_changed, changed_ends)
        self.sweep()
        self.verify(shared, only_changed, start_ends, changed_ends)
        self.changed_prefixes = tuple(sorted({key.rsplit("/", 1)[0] for key in differing}))
        wrong_ends, wrong_matches = self.deep_check(CORNER["support"], DEEP_FLIPS, shared, only_changed,
                                                    changed_ends)
        if wrong_ends or wrong_matches:
            raise DeepMismatch(wrong_ends, wrong_matches)

    # ------------------------------------------------------------------------
    # Moves with event-driven updates of the words
    # ------------------------------------------------------------------------

    def prepare_updates(self):
        self.rank = {cell: position for position, cell in enumerate(self.work_model.order)}
        self.loads_of = defaultdict(list)
        for cell, pins in self.work.pins.items():
            for pin, (direction, net) in pins.items():
                if direction != "OUTPUT" and net is not None:
                    self.loads_of[net].append((cell, pin))
        self.rebuild_index()

    def rebuild_index(self):
        drivers = self.work.drivers()
        self.holders = defaultdict(list)
        for net, value in self.work_words.items():
            if net in self.work.port_nets or net not in drivers:
                continue
            cell = drivers[net][0]
            if cell in self.new_cells or not self.work_model.combinational(cell):
                continue
            self.holders[value].append(net)
        index = {}
        for net, value in self.work_words.items():
            if net in self.work.port_nets or net not in drivers:
                continue
            master = self.work.cells[drivers[net][0]]
            if not self.work_model.combinational(drivers[net][0]) and master.startswith(("ICG", "DLL", "DHL")):
                continue
            buffered = master.startswith(("BUF", "HB"))
            held = index.get(value)
            if held is None or (held[1] and not buffered):
                index[value] = (net, buffered)
        self.index = index

    def replacement(self, net, inverted):
        result = self.realize(net)
        if inverted:
            inverted_net = self.fresh("net")
            self.add_cell(self.fresh("cell"), INVERTER, {"A": ["INPUT", result], "Y": ["OUTPUT", inverted_net]})
            self.work_words[inverted_net] = self.work_words[result] ^ MASK
            result = inverted_net
        return result

    def evaluate(self, cell):
        inputs, outputs = self.work_model.function(self.work.cells[cell])
        pins = self.work.pins[cell]
        words = [self.work_words.get(pins[name][1], 0) if name in pins and pins[name][1] else 0
                 for name in inputs]
        return {pins[name][1]: evaluate(words) for name, evaluate in outputs.items()
                if name in pins and pins[name][1] is not None}

    def propagate(self, first):
        """Words again from the cell first on; returns the changed nets' old words and the cells reached."""
        import heapq
        undo = {}
        reached = set()
        heap = [(self.rank.get(first, -1), first)]
        while heap:
            _, cell = heapq.heappop(heap)
            if cell in reached:
                continue
            reached.add(cell)
            if not self.work_model.combinational(cell):
                continue
            for net, value in self.evaluate(cell).items():
                if self.work_words.get(net, 0) == value:
                    continue
                undo.setdefault(net, self.work_words.get(net, 0))
                self.work_words[net] = value
                for load, _ in self.loads_of.get(net, []):
                    if load not in reached:
                        heapq.heappush(heap, (self.rank.get(load, -1), load))
        return undo, reached

    def try_move(self, cell, pin, target, replacement, known, shared_set, work_ends, changed_ends):
        """Moves one load to the replacement. It stays when no endpoint breaks, no
        copy's input changes, and either the load's outputs carry functions of the
        changed netlist or more endpoints come right."""
        self.work.pins[cell][pin][1] = replacement
        self.loads_of[target].remove((cell, pin))
        self.loads_of[replacement].append((cell, pin))
        if self.work_model.combinational(cell):
            undo, reached = self.propagate(cell)
        else:
            undo, reached = {}, {cell}
        good = not any(net in self.copy_inputs() for net in undo)
        fixed = 0
        if good:
            for reached_cell in reached:
                if self.work_model.combinational(reached_cell):
                    continue
                for name in self.work.pins[reached_cell]:
                    key = f"{reached_cell}/{name}"
                    if key not in shared_set:
                        continue
                    now = self.work_net(key, work_ends)
                    was = target if (reached_cell, name) == (cell, pin) else now
                    before = undo.get(was, self.work_words.get(was, 0)) == self.new_words.get(changed_ends[key], 0)
                    after = self.work_words.get(now, 0) == self.new_words.get(changed_ends[key], 0)
                    if before and not after:
                        good = False
                    elif after and not before:
                        fixed += 1
        if good and fixed == 0:
            if self.work_model.combinational(cell):
                outputs = [net for direction, net in self.work.pins[cell].values() if direction == "OUTPUT" and net]
                good = all(self.work_words.get(net, 0) in known for net in outputs)
            else:
                good = False
        if good:
            return True
        self.work.pins[cell][pin][1] = target
        self.loads_of[replacement].remove((cell, pin))
        self.loads_of[target].append((cell, pin))
        for net, value in undo.items():
            self.work_words[net] = value
        return False

    def copy_inputs(self):
        return self.nets_read_by_new_cells()

    def nets_read_by_new_cells(self):
        nets = set()
        for cell in self.new_cells:
            for direction, net in self.work.pins[cell].values():
                if direction != "OUTPUT" and net is not None:
                    nets.add(net)
        return nets

    def changed_support(self):
        """Keys of the words that the changed endpoints and new registers read."""
        new_registers = [cell for cell in self.changed.cells
                         if cell not in self.start.cells and not self.changed_model.combinational(cell)]
        self.new_words = self.changed_model.simulate(self.seed)
        start_words = Model(self.start, self.library)
        start_words.functions = self.changed_model.functions
        start_values = start_words.simulate(self.seed)
        start_ends = start_words.endpoints()
        changed_ends = self.changed_model.endpoints()
        roots = [changed_ends[key] for key in changed_ends
                 if key not in start_ends
                 or start_values.get(start_ends[key], 0) != self.new_words.get(changed_ends[key], 0)]
        drivers = self.changed.drivers()
        port_of = {net: name for name, (direction, net) in self.changed.ports.items()}
        keys = set()
        seen = set()
        stack = [net for net in roots if net is not None]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in port_of:
                keys.add("port:" + port_of[net])
                continue
            driver = drivers.get(net)
            if driver is None:
                continue
            cell, pin = driver
            if not self.changed_model.combinational(cell):
                keys.add("state:" + cell if pin in ("Q", "QN") else f"out:{cell}/{pin}")
                continue
            for direction, input_net in self.changed.pins[cell].values():
                if direction != "OUTPUT" and input_net is not None:
                    stack.append(input_net)
        return sorted(keys), len(roots), len(new_registers)

    def new_nets(self):
        nets = set()
        for cell in self.new_cells:
            for direction, net in self.work.pins[cell].values():
                if direction == "OUTPUT" and net is not None:
                    nets.add(net)
        return nets

    def sweep(self):
        """Removes combinational cells whose outputs no longer reach a load."""
        start_loads = self.start.loads()
        removed = 0
        while True:
            loads = self.work.loads()
            dead = []
            for cell in self.work.cells:
                if not self.work_model.combinational(cell):
                    continue
                outputs = [net for direction, net in self.work.pins[cell].values()
                           if direction == "OUTPUT" and net is not None]
                if any(loads.get(net) or net in self.work.port_nets for net in outputs):
                    continue
                if cell in self.new_cells or any(start_loads.get(net) for net in outputs):
                    dead.append(cell)
            if not dead:
                break
            for cell in dead:
                del self.work.cells[cell]
                del self.work.pins[cell]
                self.new_cells.discard(cell)
                removed += 1
        self.log(f"cells swept: {removed}")

    # ------------------------------------------------------------------------
    # Deep check of the changed cones
    # ------------------------------------------------------------------------

    def cone_words(self, netlist, model, roots, deep):
        """Words of the cones of the root nets, with deep words at their inputs."""
        drivers = netlist.drivers()
        port_of = {net: name for name, (direction, net) in netlist.ports.items()}
        values = {}
        order = []
        done = set()
        for root in roots:
            stack = [(root, False)]
            while stack:
                net, expanded = stack.pop()
                if net is None or net in values or (net in done and not expanded):
                    continue
                if net in port_of:
                    values[net] = deep("port:" + port_of[net])
                    continue
                driver = drivers.get(net)
                if driver is None:
                    values[net] = 0
                    continue
                cell, pin = driver
                if not model.combinational(cell):
                    if pin == "QN":
                        values[net] = deep("state:" + cell) ^ MASK
                    elif pin == "Q":
                        values[net] = deep("state:" + cell)
                    else:
                        values[net] = deep(f"out:{cell}/{pin}")
                    continue
                if expanded:
                    order.append(cell)
                    for output in evaluate_cell(model, netlist, cell, values).items():
                        values[output[0]] = output[1]
                    continue
                done.add(net)
                stack.append((net, True))
                for direction, input_net in netlist.pins[cell].values():
                    if direction != "OUTPUT" and input_net is not None and input_net not in values:
                        stack.append((input_net, False))
        return values

    def deep_check(self, keys, flips, shared, only_changed, changed_ends):
        """Every pattern of all zeros or all ones, with up to FLIPS of the keys
        flipped, through the cones of the changed endpoints of both netlists.
        Returns the changed-netlist nets whose start match is wrong there."""
        global WIDTH, MASK
        saved = (WIDTH, MASK)
        keys = sorted(keys)
        flips = flips_within(len(keys), flips, DEEP_BUDGET)
        from itertools import combinations
        patterns = []
        for base in (0, 1):
            for count in range(flips + 1):
                for flipped in combinations(range(len(keys)), count):
                    patterns.append((base, flipped))
        WIDTH = len(patterns)
        MASK = (1 << WIDTH) - 1
        size = (WIDTH + 7) // 8
        maps = [bytearray(size) for _ in keys]
        base_map = bytearray(size)
        for position, (base, flipped) in enumerate(patterns):
            if base:
                base_map[position >> 3] |= 1 << (position & 7)
            for index in flipped:
                maps[index][position >> 3] |= 1 << (position & 7)
        ones = int.from_bytes(base_map, "little")
        words = {key: int.from_bytes(maps[index], "little") ^ ones for index, key in enumerate(keys)}

        def deep(key):
            return words.get(key, ones)

        work_model = Model(self.work, self.library)
        work_model.functions = self.changed_model.functions
        work_ends = work_model.endpoints()
        keys_to_check = [key for key in shared + only_changed
                         if key in work_ends and changed_ends.get(key) is not None
                         and (key in only_changed or key.rsplit("/", 1)[0].startswith(self.changed_prefixes))]
        changed_roots = [changed_ends[key] for key in keys_to_check]
        work_roots = [work_ends[key] for key in keys_to_check]
        changed_values = self.cone_words(self.changed, self.changed_model, changed_roots + list(self.matches), deep)
        work_values = self.cone_words(self.work, work_model, work_roots
                                      + [found for found, _ in self.matches.values()], deep)
        wrong_ends = [key for key in keys_to_check
                      if changed_values.get(changed_ends[key], 0) != work_values.get(work_ends[key], 0)]
        wrong_matches = []
        for net, (found, inverted) in self.matches.items():
            value = work_values.get(found, 0) ^ (MASK if inverted else 0)
            if changed_values.get(net, 0) != value:
                wrong_matches.append(net)
        WIDTH, MASK = saved
        self.log(f"deep check: {len(patterns)} patterns over {len(keys)} variables with up to {flips} flipped, "
                 f"{len(keys_to_check)} endpoints, {len(wrong_ends)} differ, "
                 f"{len(wrong_matches)} of {len(self.matches)} start matches wrong")
        for key in wrong_ends:
            self.log(f"    {key}")
        return wrong_ends, wrong_matches

    def verify(self, shared, only_changed, start_ends, changed_ends):
        self.verify_with(self.seed, shared, only_changed, changed_ends)
        self.verify_with(self.check_seed, shared, only_changed, changed_ends)

    def verify_with(self, seed, shared, only_changed, changed_ends):
        self.work_model = Model(self.work, self.library)
        self.work_model.functions = self.changed_model.functions
        work_words = self.work_model.simulate(seed)
        new_words = self.changed_model.simulate(seed)
        work_ends = self.work_model.endpoints()
        wrong = [key for key in shared + only_changed
                 if work_words.get(work_ends.get(key), 0) != new_words.get(changed_ends[key], 0)]
        set_width(self.seed)
        self.log(f"check with the words of seeds {' '.join(map(str, seed))}: {len(shared) + len(only_changed)} endpoints, "
                 f"{len(wrong)} differ")
        if wrong:
            for key in wrong[:20]:
                self.log(f"    {key}")
            raise MismatchError("the patched start does not match the changed netlist")

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------

    def write(self, path, flop_clock_references):
        removed = sorted(cell for cell in self.start.cells if cell not in self.work.cells)
        flops = sorted(cell for cell in self.new_cells if not self.work_model.combinational(cell))
        cells = sorted((cell for cell in self.new_cells if cell not in flops), key=lambda name: int(name.split("_")[-1]))
        nets = set()
        connections = []
        for cell in cells + flops:
            for pin, (direction, net) in sorted(self.work.pins[cell].items()):
                if net is None:
                    continue
                if cell in flops and (self.changed_model.is_clock_pin(cell, pin)):
                    continue
                connections.append((cell, pin, net))
                if net.startswith("eco_net_"):
                    nets.add(net)
        rewires = []
        for cell, pins in self.start.pins.items():
            if cell not in self.work.cells:
                continue
            for pin, (direction, net) in pins.items():
                now = self.work.pins[cell][pin][1]
                if now != net:
                    rewires.append((cell, pin, now))
        connections += rewires
        quote = lambda name: "{" + name + "}"
        with open(path, "w") as channel:
            channel.write("# Logic patch written by scripts/eco_patch.py; do not edit.\n")
            channel.write("set eco_new_instances {\n")
            for cell in cells:
                channel.write(f"    {{{quote(cell)} {self.work.cells[cell]}}}\n")
            channel.write("}\nset eco_new_flops {\n")
            for cell in flops:
                channel.write(f"    {{{quote(cell)} {quote(flop_clock_references[cell])}}}\n")
            channel.write("}\nset eco_new_nets {\n")
            for net in sorted(nets, key=lambda name: int(name.split("_")[-1])):
                channel.write(f"    {quote(net)}\n")
            channel.write("}\nset eco_connections {\n")
            for cell, pin, net in connections:
                channel.write(f"    {{{quote(cell)} {pin} {quote(net)}}}\n")
            channel.write("}\nset eco_removed_instances {\n")
            for cell in removed:
                channel.write(f"    {quote(cell)}\n")
            channel.write("}\n")
        return cells, flops, removed, rewires


def clock_references(changed, start, model, flops):
    """A start register on the same clock net as each new flop."""
    result = {}
    for flop in flops:
        clock_net = next(net for pin, (direction, net) in changed.pins[flop].items()
                         if model.is_clock_pin(flop, pin))
        candidates = sorted(cell for cell, pins in changed.pins.items()
                            if cell != flop and cell in start.cells
                            and any(model.is_clock_pin(cell, pin) and net == clock_net
                                    for pin, (direction, net) in pins.items()))
        if not candidates:
            raise ValueError(f"no start register shares the clock of {flop}")
        prefix = flop.rsplit(".", 1)[0]
        same_unit = [cell for cell in candidates if cell.startswith(prefix)]
        result[flop] = (same_unit or candidates)[0]
    return result


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="logic patch of a changed netlist onto a start netlist")
    parser.add_argument("--start", required=True, help="connectivity of the start (scripts/eco_netlist.tcl)")
    parser.add_argument("--changed", required=True, help="connectivity of the changed netlist")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of the cells")
    parser.add_argument("--patch", required=True, help="Tcl patch to write")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-patch-points", action="store_true", help="rebuild changed endpoints from their cones")
    parser.add_argument("--exact", action="store_true",
                        help="copy the whole cone of each changed endpoint, taking only registers, "
                             "macros and ports from the start")
    arguments = parser.parse_args()

    lines = []

    def log(text):
        print(text)
        lines.append(text)

    library = read_liberty(arguments.liberty)
    start = Netlist(arguments.start)
    changed = Netlist(arguments.changed)
    missing = sorted({master for master in list(start.cells.values()) + list(changed.cells.values())
                      if master not in library and not master.startswith(("fakeram", "TAPCELL", "FILLER", "DECAP"))})
    if missing:
        log(f"masters without Liberty, taken as black boxes: {' '.join(missing)}")
    log(f"start: {len(start.cells)} cells, changed: {len(changed.cells)} cells")
    probe = Patch(start, changed, library, (arguments.seed,), (arguments.seed,), log)
    keys, roots, registers = probe.changed_support()
    set_corners(keys)
    log(f"support of the {roots} changed endpoints: {len(keys)} variables, "
        f"{CORNER['width']} corner patterns with up to {CORNER['flips']} flipped")

    # Words that told a wrong patch apart join those of the next attempt.
    seeds = (arguments.seed,)
    forbidden = set()
    no_patch_points = arguments.no_patch_points
    for attempt in range(1, ATTEMPTS + 1):
        check_seed = (arguments.seed + 1000 * attempt,)
        log(f"attempt {attempt}: words of seeds {' '.join(map(str, seeds))}, checked with seed {check_seed[0]}")
        patch = Patch(start, changed, library, seeds, check_seed, log)
        patch.exact = arguments.exact
        patch.forbidden = set(forbidden)
        try:
            patch.run(patch_points=not no_patch_points and not arguments.exact)
            break
        except DeepMismatch as error:
            log(f"attempt {attempt} failed: {error}")
            if error.matches:
                forbidden |= set(error.matches)
                log(f"    {len(forbidden)} changed-netlist nets are copied from now on")
            else:
                no_patch_points = True
                log("    the patch points are left out from now on")
        except MismatchError as error:
            log(f"attempt {attempt} failed: {error}")
            seeds = seeds + check_seed
        except ValueError as error:
            log(f"ECO PATCH FAIL: {error}")
            open(arguments.report, "w").write("\n".join(lines) + "\n")
            return 1
    else:
        log(f"ECO PATCH FAIL: no patch matched the changed netlist in {ATTEMPTS} attempts")
        open(arguments.report, "w").write("\n".join(lines) + "\n")
        return 1
    flops = sorted(cell for cell in patch.new_cells if not patch.work_model.combinational(cell))
    references = clock_references(changed, start, patch.changed_model, flops)
    cells, flops, removed, rewires = patch.write(arguments.patch, references)
    log(f"cells added: {len(cells)}, flops added: {len(flops)}, cells removed: {len(removed)}, "
        f"start pins rewired: {len(rewires)}")
    for cell in cells:
        log(f"    added   {cell} {patch.work.cells[cell]}")
    for cell in flops:
        log(f"    flop    {cell} {patch.work.cells[cell]} clocked as {references[cell]}")
    for cell in removed:
        log(f"    removed {cell} {start.cells[cell]}")
    for cell, pin, net in rewires:
        log(f"    rewired {cell}/{pin} to {net}")
    log("ECO PATCH PASS")
    open(arguments.report, "w").write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
