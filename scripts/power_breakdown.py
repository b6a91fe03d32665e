#!/usr/bin/env python3
# Armed-idle and workload power by level and cell class

import argparse
import os
import re
import shlex
import subprocess
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from simulation import fail

REPORT = "power_breakdown"
PARTITIONS = [f"u_pixel{index}" for index in range(4)]
CLASSES = ["clock buffers and inverters", "clock gates", "flops", "other logic"]
TREE_KINDS = ["trunk, spine and taps", "SRAM branch", "tree builder", "partition pin balance",
              "boundary and port balance"]

parser = argparse.ArgumentParser()
parser.add_argument("--check-out", type=Path, required=True, help="output folder of the armed-idle check")
parser.add_argument("--pixel-sdc", required=True)
parser.add_argument("--top-sdc", required=True)
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--macro-lefs", nargs="+", required=True)
parser.add_argument("--macro-libs", nargs="+", required=True)
parser.add_argument("--rc", required=True)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("--out", type=Path, required=True)
options = parser.parse_args()
options.out.mkdir(parents=True, exist_ok=True)


# Sort a cell into its class by its library cell and whether its output carries a clock
def cell_class(name, ref, clock):
    if re.search(r"__s?dlclkp_", ref):
        return "clock gates"
    if clock and re.search(r"__(clkbuf|clkinv|clkdlybuf|buf|inv)_", ref):
        return "clock buffers and inverters"
    if re.search(r"__(s?df|s?edf|dl[a-z]*_|dlx)", ref):
        return "flops"
    return "other logic"


def tree_kind(name):
    if re.match(r"clock_(trunk|spine|tap)", name):
        return "trunk, spine and taps"
    if name.startswith("clock_sram"):
        return "SRAM branch"
    if re.search(r"_balance\d*$", name):
        return "partition pin balance"
    if re.match(r"(boundary|port)_", name):
        return "boundary and port balance"
    return "tree builder"


# Measure one unit in one window, cell by cell
def measure(job):
    label, unit, level = job
    scope = "dut" if level == "top" else f"dut_{unit}"
    activity = options.check_out / "power" / f"{label}_{scope}" / "activity.tcl"
    inputs = options.check_out / "inputs"
    netlist, spef = inputs / f"{level}_netlist.v", inputs / f"{level}_spef.spef"
    for needed in (activity, netlist, spef):
        if not needed.is_file():
            fail(REPORT, f"missing {needed}; run the armed-idle check on an extracted layout first")
    work = options.out / f"{label}_{unit}"
    work.mkdir(parents=True, exist_ok=True)
    lefs = options.lefs + (options.macro_lefs if level == "top" else [])
    libs = options.libs + (options.macro_libs if level == "top" else [])
    environment = dict(os.environ, POWER_LEFS=" ".join(lefs), POWER_LIBS=" ".join(libs), POWER_NETLIST=str(netlist),
                       POWER_TOP=f"spc_{level}", POWER_SDC=options.top_sdc if level == "top" else options.pixel_sdc,
                       POWER_SPEF=str(spef), POWER_DEF="", POWER_RC=options.rc, POWER_ACTIVITY=str(activity),
                       POWER_JSON=str(work / "power.json"), POWER_INSTANCES=str(work / "cells.txt"))
    argv = shlex.split(os.environ.get("CHECK_OPENROAD", "")) + ["scripts/power_breakdown.tcl"]
    if len(argv) < 2:
        fail(REPORT, "CHECK_OPENROAD is not set; run the report through make")
    print(f"{REPORT}: measuring {unit} in the {label} window", flush=True)
    try:
        result = subprocess.run(argv, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=options.timeout)
    except subprocess.TimeoutExpired:
        fail(REPORT, f"{unit} in the {label} window ran past {options.timeout} s")
    (work / "power.log").write_text(result.stdout)
    written = re.search(r"^power_breakdown: wrote (\d+) cells", result.stdout, re.M)
    if result.returncode != 0 or not written:
        fail(REPORT, f"{unit} in the {label} window failed, see {work / 'power.log'}")
    return job, read_cells(work / "cells.txt", int(written.group(1)))


# Read name, library cell, internal, switching and leakage power and the clock flag of each cell
def read_cells(path, expected):
    cells = []
    pattern = re.compile(r"^(\{[^}]*\}|\S+) (\S+) (\S+) (\S+) (\S+) ([01])$")
    for line in path.read_text().splitlines():
        found = pattern.match(line)
        if not found:
            fail(REPORT, f"unread line in {path}: {line[:80]}")
        try:
            powers = [float(value) for value in found.group(3, 4, 5)]
        except ValueError:
            fail(REPORT, f"unread power in {path}: {line[:80]}")
        cells.append((found.group(1).strip("{}"), found.group(2), *powers, found.group(6) == "1"))
    if len(cells) != expected:
        fail(REPORT, f"{path} holds {len(cells)} cells, the session wrote {expected}")
    return cells


# Sum the classes of one unit, in mW
def summarize(cells):
    classes = defaultdict(lambda: [0, 0.0])
    tree = defaultdict(lambda: [0, 0.0])
    leakage = 0.0
    for name, ref, internal, switching, leak, clock in cells:
        if "sky130_fd_sc_hd" not in ref:
            continue
        found = cell_class(name, ref, clock)
        classes[found][0] += 1
        classes[found][1] += (internal + switching) * 1e3
        leakage += leak * 1e3
        if found == "clock buffers and inverters":
            tree[tree_kind(name)][0] += 1
            tree[tree_kind(name)][1] += (internal + switching) * 1e3
    return classes, tree, leakage


jobs = [(label, unit, "pixel") for label in ("idle", "load") for unit in PARTITIONS]
jobs += [(label, "top", "top") for label in ("idle", "load")]
with ThreadPoolExecutor(max_workers=options.jobs) as pool:
    results = dict(pool.map(measure, jobs))

# Write the tables
lines = ["Standard-cell power at tt_025C_1v80 in mW, dynamic power by class and leakage apart", ""]
header = f"{'unit':<10} {'window':<7}" + "".join(f" {name[:18]:>18}" for name in CLASSES) + f" {'leakage':>9} {'total':>8}"
lines += [header, "-" * len(header)]
totals = defaultdict(float)
for (label, unit, level), cells in results.items():
    classes, tree, leakage = summarize(cells)
    total = sum(value for _, value in classes.values()) + leakage
    totals[label] += total
    lines.append(f"{unit:<10} {label:<7}" + "".join(f" {classes[name][1]:18.3f}" for name in CLASSES)
                 + f" {leakage:9.4f} {total:8.3f}")
lines.append(f"{'die':<10} {'idle':<7} {totals['idle']:8.3f} of {totals['load']:.3f} mW under load "
             f"({totals['idle'] / totals['load']:.1%})")
lines += ["", "Clock buffers and inverters of the top by origin", ""]
header = f"{'origin':<28} {'cells':>6} {'idle mW':>9} {'load mW':>9}"
lines += [header, "-" * len(header)]
idle_tree = summarize(results[("idle", "top", "top")])[1]
load_tree = summarize(results[("load", "top", "top")])[1]
for kind in TREE_KINDS:
    lines.append(f"{kind:<28} {load_tree[kind][0]:6d} {idle_tree[kind][1]:9.3f} {load_tree[kind][1]:9.3f}")
lines += ["", "Cells of the top drawing the most power in armed idle", ""]
ranked = sorted(results[("idle", "top", "top")], key=lambda cell: -(cell[2] + cell[3]))
for name, ref, internal, switching, leak, clock in ranked[:15]:
    lines.append(f"{(internal + switching) * 1e3:8.4f} mW  {ref.replace('sky130_fd_sc_hd__', ''):<12} {name}")
(options.out / "breakdown.txt").write_text("\n".join(lines) + "\n")
for line in lines:
    print(f"{REPORT}: {line}")
print(f"{REPORT}: tables in {options.out / 'breakdown.txt'}")
