#!/usr/bin/env python3
# Control outputs after reset from an unknown state

import argparse
import re
from pathlib import Path

from simulation import fail, macro_models, rtl_files, simulate

CHECK = "reset_x"
OUTPUTS = {"spc_pixel": 7, "spc_top": 14}

parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=sorted(OUTPUTS), required=True)
parser.add_argument("--netlist", nargs="+", help="netlist files of the level, the level's own first; RTL if left out")
parser.add_argument("--root", default=".", help="folder that holds the RTL of the design file")
parser.add_argument("--reset-ns", type=float, default=160.0)
parser.add_argument("--cycles", type=int, default=48)
parser.add_argument("--timeout", type=int, default=900, help="seconds")
parser.add_argument("--out", type=Path, required=True)
options = parser.parse_args()

view = "netlist" if options.netlist else "rtl"
name = f"{options.level} {view}"
bench = f"tests/reset_x/{options.level}_reset_tb.sv"
if options.netlist:
    files = options.netlist + macro_models(options.level) + [bench]
else:
    files = rtl_files(options.level, options.root) + [bench]

# Simulate reset and the cycles after it
lines = simulate(CHECK, options.out, files, f"{options.level}_reset_tb",
                 plusargs=[f"+reset_ns={options.reset_ns}", f"+cycles={options.cycles}"], timeout=options.timeout)

# Read every line of the bench
unknown = []
summary = None
for line in lines:
    if not line.startswith(f"{CHECK}: "):
        continue
    if match := re.fullmatch(r"reset_x: unknown (\S+) ([01xzXZ]) in cycle (\d+)", line):
        unknown.append(match.groups())
    elif match := re.fullmatch(r"reset_x: checked (\d+) outputs in (\d+) cycles, (\d+) unknown", line):
        summary = [int(value) for value in match.groups()]
    elif re.fullmatch(r"reset_x: \S+( and \S+)? (low for|released at) [\d.]+ ns", line):
        print(line, flush=True)
    else:
        fail(CHECK, f"{name}: unparsed line from the bench: {line}")

# Judge the run
if summary is None:
    fail(CHECK, f"{name}: the bench gave no summary, see {options.out}")
outputs, cycles, count = summary
if outputs != OUTPUTS[options.level] or cycles != options.cycles or count != len(unknown):
    fail(CHECK, f"{name}: the summary ({outputs} outputs, {cycles} cycles, {count} unknown) "
                f"disagrees with the run ({OUTPUTS[options.level]}, {options.cycles}, {len(unknown)})")
figure = f"{count} unknown control output samples in {cycles} cycles after a {options.reset_ns:.0f} ns reset"
if unknown:
    port, value, cycle = unknown[0]
    ports = sorted({entry[0] for entry in unknown})
    fail(CHECK, f"{name}: {figure}, first {port} = {value} in cycle {cycle}, ports {' '.join(ports)}")
print(f"{CHECK}: PASS {name}: {figure}", flush=True)
