#!/usr/bin/env python3
# ============================================================================
# crossing_paths.py
# Flop paths of the counter reset bench
# ============================================================================

import argparse
import re
import sys

SYNC_PATH = "u_ahb_registers.u_{}_sync.{}_stage"
BACKSLASH = "\\"

# Define name, synchroniser and stage of each flop that the bench reaches
FLOPS = [
    ("CORE_RUNNING_FIRST",  "core_running",    "first"),
    ("CORE_RUNNING_SECOND", "core_running",    "second"),
    ("COUNTER_REQUEST",     "counter_request", "second"),
]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.MULTILINE | re.DOTALL)
PIN      = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def not_run(message):
    print(f"not run: {message}")
    sys.exit(1)


def define(name, value):
    return f"`define {name:<28} {value}"


def reference(net):
    net = net.strip()
    return f"dut.{net} " if net.startswith("\\") else f"dut.{net}"


def netlist_defines(path):
    try:
        text = open(path).read()
    except OSError as error:
        not_run(f"netlist {path} not read ({error.strerror})")

    # Buffers that the layout names after a flop have no clock pin.
    found = {name: [] for name, _, _ in FLOPS}
    for match in INSTANCE.finditer(text):
        cell, instance, body = match.groups()
        pins = dict(PIN.findall(body))
        for name, sync, stage in FLOPS:
            if SYNC_PATH.format(sync, stage) in instance and "CLK" in pins:
                found[name].append((cell, instance.lstrip(BACKSLASH), pins))

    lines = []
    for name, sync, stage in FLOPS:
        if len(found[name]) != 1:
            not_run(f"{len(found[name])} flops named {SYNC_PATH.format(sync, stage)} in {path}, 1 needed")
        cell, instance, pins = found[name][0]
        output = "Q" if "Q" in pins else "QN" if "QN" in pins else None
        if output is None or "D" not in pins:
            not_run(f"{instance} ({cell}) has no D and no Q or QN pin")
        net = pins[output].strip()
        print(f"{name.lower()}: {instance} ({cell}), {output} on net {net}")
        lines.append(define(f"{name}_STAGE", reference(net)))
        lines.append(define(f"{name}_NAME", f'"{instance} ({cell}), {output} on net {net.lstrip(BACKSLASH)}"'))
        if name == "CORE_RUNNING_FIRST":
            lines.append(define("CORE_RUNNING_FIRST_INVERTED", int(output == "QN")))
            lines.append(define("CORE_RUNNING_INPUT", reference(pins["D"])))
    return lines


def rtl_defines(path):
    try:
        files = [line.split("//")[0].strip() for line in open(path)]
    except OSError as error:
        not_run(f"RTL list {path} not read ({error.strerror})")
    files = [name for name in files if name]

    def source(module):
        names = [name for name in files if name.endswith(f"/{module}.sv") or name == f"{module}.sv"]
        if len(names) != 1:
            not_run(f"{len(names)} files of {module} in {path}, 1 needed")
        try:
            return open(names[0]).read()
        except OSError as error:
            not_run(f"{names[0]} of {path} not read ({error.strerror})")

    top       = source("ifu")
    registers = source("ahb_registers")
    sync      = source("sync_cell")
    if not re.search(r"\bahb_registers\s+u_ahb_registers\b", top):
        not_run(f"no ahb_registers u_ahb_registers in the top of {path}")
    for _, name, _ in FLOPS:
        if not re.search(rf"\bsync_cell\s+u_{name}_sync\b", registers):
            not_run(f"no sync_cell u_{name}_sync in the ahb_registers of {path}")
    for stage in ("first", "second"):
        if not re.search(rf"\b{stage}_stage\s*<=", sync):
            not_run(f"no register {stage}_stage in the sync_cell of {path}")

    lines = []
    for name, sync_name, stage in FLOPS:
        instance = SYNC_PATH.format(sync_name, stage)
        print(f"{name.lower()}: dut.{instance}")
        lines.append(define(f"{name}_STAGE", f"dut.{instance}"))
        lines.append(define(f"{name}_NAME", f'"dut.{instance}"'))
    lines.append(define("CORE_RUNNING_FIRST_INVERTED", 0))
    lines.append(define("CORE_RUNNING_INPUT", "dut.u_ahb_registers.u_core_running_sync.data_in"))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Writes the flop paths of the counter reset bench.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", help="RTL list of the block")
    source.add_argument("--netlist", help="flat gate netlist of the block")
    parser.add_argument("--output", required=True, help="include file to write")
    arguments = parser.parse_args()

    lines = rtl_defines(arguments.rtl) if arguments.rtl else netlist_defines(arguments.netlist)
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
