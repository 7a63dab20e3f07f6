#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py
# Manifest of the hand-off folder
# ============================================================================

import argparse
import hashlib
import json
import os
import subprocess
import sys
import tomllib


# Sign-off's timing files under timing/MODE/CORNER
TIMING_FILES = [
    ("setup.rpt", "worst setup paths of each path group, crossings' max_delay bounds included"),
    ("hold.rpt", "worst hold paths of each path group"),
    ("max_slew.rpt", "transition against the Liberty and SDC limits, worst pin"),
    ("max_capacitance.rpt", "capacitance against the Liberty limits, worst pin"),
    ("min_period.rpt", "minimum period at register and macro clock pins, worst pin"),
    ("effective.sdc", "constraints as timed, with each port budget and its reference register"),
    ("sta.tsv", "table of every endpoint's slack, the clock sinks and their latencies, "
                "the port buffers and each clock's reference register with its mean latency"),
]


# Chain report and grid feed points, each under its folder
OTHER_FILES = [
    ("scan/scan_chains.txt", "each scan chain's length and inversion, with its flops from scan-in to scan-out"),
    ("power/ifu.sources.toml", "feed points of the VDD and VSS grids on M9 (layer, x and y in um), as the sign-off reads them"),
    ("power/ifu.VDD.vsrc", "the same VDD feed points for analyze_power_grid -vsrc, the rail voltage last"),
    ("power/ifu.VSS.vsrc", "the same VSS feed points for analyze_power_grid -vsrc"),
    ("spares/spares.txt", "each spare cell and tie: instance, cell, lower-left x and y in um, orientation"),
]


class ManifestError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise ManifestError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


# ============================================================================
# Sign-off record
# ============================================================================

def read_report(signoff_dir):
    path = os.path.join(signoff_dir, "report.json")
    if not os.path.isfile(path):
        raise ManifestError(f"{path} is missing, so the sign-off verdict is unknown")
    with open(path) as stream:
        report = json.load(stream)
    for key in ("verdict", "inputs"):
        if key not in report:
            raise ManifestError(f"{path} has no '{key}'")
    return report


# The sign-off lists each file that it read with its sha256. Each layout
# file is found there by its path, or failing that by its sha256. A run of
# some checks only reads some of them, so the layout counts as the same when
# one file was read and every file read is equal. A file given with --require
# must have been read.
def compare_layout(report, layout_files):
    inputs = report["inputs"]
    states = []
    lines = []
    for label, source, handed in layout_files:
        digest = sha256(handed)
        if source in inputs:
            equal = inputs[source] == digest
            states.append("equal" if equal else "different")
            lines.append(f"{label}: the sign-off read {source} with sha256 {inputs[source]}, "
                         f"{'equal to' if equal else 'not'} the file handed off")
            continue
        matches = sorted(name for name, value in inputs.items() if value == digest)
        if matches:
            states.append("equal")
            lines.append(f"{label}: the sign-off read {matches[0]}, equal to the file handed off")
        else:
            states.append("unread")
            lines.append(f"{label}: not read by the sign-off, whose record lists neither {source} "
                         f"nor a file of its sha256")
    return states, lines


# ============================================================================
# Grid feed points
# ============================================================================

# The .vsrc files must hold exactly the feed points of the sources file.
def compare_feed_points(handoff_dir):
    path = os.path.join(handoff_dir, "power", "ifu.sources.toml")
    with open(path, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    lines = []
    for net in ("VDD", "VSS"):
        if net not in sources:
            raise ManifestError(f"{path} has no feed points of {net}")
        listed = sorted((round(x, 3), round(y, 3)) for _, x, y in sources[net])
        vsrc = os.path.join(handoff_dir, "power", f"ifu.{net}.vsrc")
        with open(vsrc) as stream:
            rows = [line.split(",") for line in stream if line.strip()]
        try:
            points = sorted((round(float(row[0]), 3), round(float(row[1]), 3)) for row in rows)
        except (IndexError, ValueError):
            raise ManifestError(f"{vsrc} has a line without x and y")
        if points != listed:
            raise ManifestError(f"{vsrc} holds {len(points)} points that differ from the {len(listed)} of {path}")
        lines.append(f"{net}: {len(points)} feed points, equal in the sources file and the .vsrc")
    return lines


# ============================================================================
# Previous release
# ============================================================================

# Each file from the build is compared by sha256 with its counterpart in the
# previous release's build. Files of the repository and the sign-off's
# timing reports are not compared.
def compare_previous(build, previous, pairs, handed, must_equal):
    lines = []
    compared = set()
    differing = []
    for source, name in pairs:
        relative = os.path.relpath(source, build)
        if relative.startswith(".."):
            continue
        counterpart = os.path.join(previous, relative)
        if not os.path.isfile(counterpart):
            raise ManifestError(f"{counterpart}, the previous release's {name}, is missing")
        state = "equal  " if sha256(counterpart) == sha256(source) else "changed"
        lines.append(f"    {state}  {name:26} {counterpart}")
        compared.add(name)
        if state == "changed" and name in must_equal:
            differing.append(name)
    others = [name for name in handed if name not in compared]
    lines.append(f"    not compared: {len(others)} files of the repository, of the sign-off and written at"
                 " hand-off (overlay/, timing/, netlist/ifu_physical.v, spares/ if any)")
    unknown = [name for name in must_equal if name not in compared]
    if unknown:
        raise ManifestError(f"--equal names a file that was not compared: {' '.join(unknown)}")
    for name in must_equal:
        lines.append(f"    must be equal: {name}, {'changed' if name in differing else 'equal'}")
    return lines, differing


# ============================================================================
# Manifest
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Writes the manifest of a hand-off folder.")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--layout", nargs=3, action="append", default=[],
                        metavar=("LABEL", "SOURCE", "HANDED"),
                        help="a layout file as the build names it and as handed off")
    parser.add_argument("--require", action="append", default=[], metavar="LABEL",
                        help="a layout file that the sign-off must have read as handed off")
    parser.add_argument("--output", default="MANIFEST.txt")
    parser.add_argument("--build", help="the build folder of the layout handed off")
    parser.add_argument("--previous", help="the build folder of the release that it changes")
    parser.add_argument("--equal", action="append", default=[], metavar="HANDED",
                        help="a file handed off that must equal the previous release's")
    parser.add_argument("--file", nargs=2, action="append", default=[], metavar=("SOURCE", "HANDED"),
                        help="a file as the build names it and as handed off, for the comparison")
    parser.add_argument("--masks", help="the mask comparison handed off, whose summary the manifest repeats")
    arguments = parser.parse_args()
    if bool(arguments.build) != bool(arguments.previous):
        raise ManifestError("--build and --previous go together")

    files = []
    for root, _, names in os.walk(arguments.handoff):
        for name in names:
            path = os.path.join(root, name)
            relative = os.path.relpath(path, arguments.handoff)
            if relative == arguments.output:
                continue
            files.append(relative)
    files.sort()
    if not files:
        raise ManifestError(f"{arguments.handoff} holds no file")
    empty = [name for name in files if os.path.getsize(os.path.join(arguments.handoff, name)) == 0]
    if empty:
        raise ManifestError(f"empty files in {arguments.handoff}: {' '.join(empty)}")

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line]
    tracked = [line for line in changes if not line.startswith("??")]
    untracked = [line for line in changes if line.startswith("??")]

    report = read_report(arguments.signoff)
    states, layout_lines = compare_layout(report, arguments.layout)
    same = False if "different" in states else True if "equal" in states else None
    labels = [label for label, _, _ in arguments.layout]
    unknown = [label for label in arguments.require if label not in labels]
    if unknown:
        raise ManifestError(f"--require names no --layout: {' '.join(unknown)}")
    unsigned = [label for label, state in zip(labels, states)
                if label in arguments.require and state != "equal"]
    feed_lines = compare_feed_points(arguments.handoff)
    if same is True:
        layout_verdict = "yes, each layout file that the sign-off read equals the one handed off"
    elif same is False:
        layout_verdict = "NO, the sign-off read another layout"
    else:
        layout_verdict = "not established, the sign-off record does not show which layout it read"
    not_run = report.get("not_run", [])

    lines = [
        "Hand-off of the fetch unit (ifu)",
        "",
        f"commit             {commit} (of the work tree at hand-off, since the build records none)",
        f"work tree          {'dirty' if tracked else 'clean'}"
        f" ({len(tracked)} changed tracked files, {len(untracked)} untracked)",
        f"sign-off folder    {arguments.signoff}",
        f"sign-off verdict   SIGNOFF {report['verdict']}"
        + (f" ({len(not_run)} checks not run: {' '.join(not_run)})" if not_run else ""),
        f"same layout        {layout_verdict}",
    ]
    lines += [f"    {line}" for line in layout_lines]
    for line in tracked:
        lines.append(f"    changed: {line[3:]}")
    lines += ["", "Timing files under timing/MODE/CORNER, from the sign-off:"]
    lines += [f"    {name:20} {meaning}" for name, meaning in TIMING_FILES]
    lines += ["", "Scan chains, grid feed points and spares, from the build:"]
    lines += [f"    {name:24} {meaning}" for name, meaning in OTHER_FILES if name in files]
    lines += [f"    {line}" for line in feed_lines]
    differing = []
    compared = []
    if arguments.equal and not arguments.previous:
        raise ManifestError("--equal needs --previous")
    if arguments.previous:
        lines += ["", f"Against the previous release, built in {arguments.previous}:"]
        compared, differing = compare_previous(arguments.build, arguments.previous, arguments.file, files,
                                               arguments.equal)
        lines += compared
    if arguments.masks:
        mask_path = os.path.join(arguments.handoff, arguments.masks)
        if not os.path.isfile(mask_path):
            raise ManifestError(f"no mask comparison {mask_path}")
        with open(mask_path) as stream:
            summary = [line[2:].rstrip() for line in stream
                       if line.startswith(("# Masks of", "# Metal masks changed", "# Base layers changed",
                                           "# The change adds", "# and not judged"))]
        if not any(line.startswith("Base layers changed") for line in summary):
            raise ManifestError(f"{mask_path} has no line of changed base layers")
        lines += ["", f"Masks, from {arguments.masks}:"]
        lines += [f"    {line}" for line in summary]
        compared += ["", f"Masks, from {arguments.masks}:"] + [f"    {line}" for line in summary]
    lines += ["", f"{'sha256':64}  {'bytes':>12}  file"]
    for name in files:
        path = os.path.join(arguments.handoff, name)
        lines.append(f"{sha256(path)}  {os.path.getsize(path):12d}  {name}")

    with open(os.path.join(arguments.handoff, arguments.output), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[:8 + len(layout_lines)] + compared))
    print(f"{len(files)} files listed in {os.path.join(arguments.handoff, arguments.output)}")
    if same is False:
        raise ManifestError("the sign-off folder belongs to another layout")
    if differing:
        raise ManifestError(f"changed against the previous release, but must be equal: {' '.join(differing)}")
    if unsigned:
        raise ManifestError(f"the sign-off record does not name the {' and '.join(label.upper() for label in unsigned)} handed off")


if __name__ == "__main__":
    try:
        main()
    except ManifestError as error:
        print(f"handoff: {error}", file=sys.stderr)
        sys.exit(1)
