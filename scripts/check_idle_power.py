#!/usr/bin/env python3
# Armed-idle power against the sustained workload

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
from pathlib import Path

from simulation import design, fail, macro_models, simulate

CHECK = "idle_power"
PARTITIONS = [f"u_pixel{index}" for index in range(4)]
UNITS = {"ps": 1e-3, "ns": 1.0, "us": 1e3}

parser = argparse.ArgumentParser()
parser.add_argument("--pixel-netlist", required=True)
parser.add_argument("--pixel-spef", default="", help="empty: estimate the parasitics from --pixel-def")
parser.add_argument("--pixel-def", default="")
parser.add_argument("--pixel-sdc", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--top-spef", default="", help="empty: estimate the parasitics from --top-def")
parser.add_argument("--top-def", default="")
parser.add_argument("--top-sdc", required=True)
parser.add_argument("--lefs", nargs="+", required=True, help="technology and cell LEF")
parser.add_argument("--libs", nargs="+", required=True, help="cell Liberty at the power corner")
parser.add_argument("--macro-lefs", nargs="+", required=True)
parser.add_argument("--macro-libs", nargs="+", required=True)
parser.add_argument("--rc", required=True, help="layer RC for estimated parasitics")
parser.add_argument("--idle-activity", help="SAIF of the idle window; simulated if left out")
parser.add_argument("--load-activity", help="SAIF of the workload window; simulated if left out")
parser.add_argument("--idle-cycles", type=int, default=4000)
parser.add_argument("--period-ns", type=float, default=12.0)
parser.add_argument("--idle-bench", default="tests/idle_power/spc_idle_tb.sv", help="the armed-idle bench, top spc_idle_tb")
parser.add_argument("--limit", type=float, default=0.15, help="the specification's limit")
parser.add_argument("--target", type=float, default=0.10, help="the release's target, below the limit")
parser.add_argument("--coverage", type=float, default=0.95, help="least share of pins with simulated activity")
parser.add_argument("--timeout", type=int, default=3600)
parser.add_argument("--out", type=Path, required=True)
options = parser.parse_args()
options.out.mkdir(parents=True, exist_ok=True)

# Copy the layouts first, so that the simulations and the power analysis read one version of each
inputs = options.out / "inputs"
inputs.mkdir(exist_ok=True)
for key in ("pixel_netlist", "pixel_spef", "pixel_def", "top_netlist", "top_spef", "top_def"):
    source = getattr(options, key)
    if source and Path(source).is_file():
        copy = inputs / f"{key}{''.join(Path(source).suffixes[-1:])}"
        shutil.copyfile(source, copy)
        setattr(options, key, str(copy))


# Parse SAIF into nested lists of words
def read_saif(path):
    if not Path(path).is_file():
        fail(CHECK, f"missing activity file {path}")
    words = re.findall(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+', Path(path).read_text())
    stack = [[]]
    for word in words:
        if word == "(":
            stack.append([])
        elif word == ")":
            if len(stack) < 2:
                fail(CHECK, f"{path}: unbalanced parentheses")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(word)
    if len(stack) != 1 or len(stack[0]) != 1 or stack[0][0][:1] != ["SAIFILE"]:
        fail(CHECK, f"{path}: not a SAIF file")
    return stack[0][0]


def field(saif, key):
    for item in saif:
        if isinstance(item, list) and item and item[0] == key:
            return item[1:]
    fail(CHECK, f"the activity file has no {key}")


def duration_ns(saif):
    scale = "".join(field(saif, "TIMESCALE"))
    match = re.fullmatch(r"(1|10|100)(ps|ns|us)", scale)
    if not match:
        fail(CHECK, f"unread TIMESCALE {scale}")
    return float(field(saif, "DURATION")[0]) * int(match.group(1)) * UNITS[match.group(2)]


# Find an instance by its path below the bench
def instance(saif, path):
    benches = [item for item in saif if isinstance(item, list) and item[:1] == ["INSTANCE"]]
    if len(benches) != 1:
        fail(CHECK, f"the activity file has {len(benches)} top instances, not one")
    node = benches[0]
    for name in path.split("/"):
        found = [item for item in node if isinstance(item, list) and item[:1] == ["INSTANCE"] and item[1] == name]
        if not found:
            fail(CHECK, f"the activity file has no instance {path}")
        node = found[0]
    return node


def nets(node):
    found = {}
    for item in node:
        if isinstance(item, list) and item[:1] == ["NET"]:
            for net in item[1:]:
                counts = {entry[0]: int(entry[1]) for entry in net[1:]}
                if not {"T0", "T1", "TC"} <= counts.keys():
                    fail(CHECK, f"net {net[0]} has no T0, T1 or TC")
                found[net[0]] = counts
    return found


# Subtract the later window from the earlier one, net by net, to leave the time between their starts
def subtract(early, late):
    if not isinstance(early, list) or not isinstance(late, list):
        if early != late:
            fail(CHECK, f"the two workload runs name {early} and {late} in one place")
        return early
    if len(early) != len(late):
        fail(CHECK, "the two workload runs give activity files of different shape")
    if early[:1] == late[:1] and len(early) == 2 and early[0] in ("DURATION", "T0", "T1", "TX", "TZ", "TC", "IG"):
        value = int(early[1]) - int(late[1])
        if value < 0:
            fail(CHECK, f"{early[0]} falls between the two workload runs, so they did not repeat each other")
        return [early[0], str(value)]
    return [subtract(first, second) for first, second in zip(early, late)]


def write_saif(saif, path):
    def text(item):
        return "(" + " ".join(text(part) if isinstance(part, list) else part for part in item) + ")"
    Path(path).write_text(text(saif) + "\n")


# Simulate a bench on the netlists, the SRAM model and the package that the benches import
def netlist_files(bench_files):
    packages = [name for name in design("spc_top")["files"]
                if re.search(r"^\s*package\b", Path(name).read_text(), re.M)]
    return packages + [options.top_netlist, options.pixel_netlist] + macro_models("spc_top") + bench_files


def simulate_idle():
    window_ns = 4000.0
    target = options.out / "idle.saif"
    lines = simulate(CHECK, options.out / "idle", netlist_files([options.idle_bench]), "spc_idle_tb",
                     plusargs=[f"+window_start_ns={window_ns}", f"+cycles={options.idle_cycles}"],
                     activity={"activity": target.resolve(), "scope": "spc_idle_tb.dut", "start_ps": int(window_ns * 1000)},
                     timeout=options.timeout)
    for line in lines:
        if line.startswith("idle: "):
            print(line, flush=True)
    if not any(line.startswith("idle: window closes at") for line in lines):
        fail(CHECK, "the idle bench did not close its window")
    return target


def simulate_load():
    bench = design("spc_top")["bench"]
    files = netlist_files(bench["files"])

    # Run the workload once for its window, then twice more for the activity from each end of it
    figures = []
    for run, start in (("workload", None), ("from_start", "load_start_ns"), ("from_end", "load_end_ns")):
        activity = None
        if start:
            activity = {"activity": (options.out / f"{run}.saif").resolve(), "scope": f"{bench['top']}.dut",
                        "start_ps": round(figures[0][start] * 1000)}
        lines = simulate(CHECK, options.out / run, files, bench["top"], plusargs=["+test=workload"], activity=activity,
                         timeout=options.timeout)
        if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
            fail(CHECK, f"the workload did not pass in the {run} run, see {options.out / run}")
        found = {}
        for line in lines:
            if match := re.fullmatch(r"FIGURE (\w+) ([-\d.]+)", line):
                found[match.group(1)] = float(match.group(2))
        if not {"load_start_ns", "load_end_ns", "cycles_per_event"} <= found.keys():
            fail(CHECK, "the workload gave no load_start_ns, load_end_ns or cycles_per_event")
        if figures and found != figures[0]:
            fail(CHECK, f"the {run} run did not repeat the first one: {found} against {figures[0]}")
        figures.append(found)
    print(f"{CHECK}: workload window {figures[0]['load_start_ns']:.1f} to {figures[0]['load_end_ns']:.1f} ns, "
          f"{figures[0]['cycles_per_event']:.2f} cycles per event", flush=True)

    # Keep the activity between the two ends
    target = options.out / "load.saif"
    write_saif(subtract(read_saif(options.out / "from_start.saif"), read_saif(options.out / "from_end.saif")), target)
    return target


# Write one scope's activity as a Tcl list of plain net name, transitions per ns and duty
def write_activity(saif, scope, path):
    length = duration_ns(saif)
    lines = []
    for name, counts in sorted(nets(instance(saif, scope)).items()):
        plain = name.replace("\\", "")
        if "{" in plain or "}" in plain:
            fail(CHECK, f"net name {plain} cannot be passed to Tcl")
        known = counts["T0"] + counts["T1"]
        duty = counts["T1"] / known if known else 0.5
        lines.append(f"  {{{plain}}} {counts['TC'] / length:.6g} {duty:.6g}")
    Path(path).write_text("set activity {\n" + "\n".join(lines) + "\n}\n")


# Check that the window runs the core clock at the specified period
def check_clock(saif, label):
    length = duration_ns(saif)
    clock = nets(instance(saif, "dut")).get("clk")
    if clock is None:
        fail(CHECK, f"the {label} activity has no clk")
    period = 2 * length / clock["TC"] if clock["TC"] else float("inf")
    print(f"{CHECK}: {label} window {length:.0f} ns, clk period {period:.3f} ns", flush=True)
    if abs(period - options.period_ns) > 0.01 * options.period_ns:
        fail(CHECK, f"the {label} activity runs clk at {period:.3f} ns, not {options.period_ns} ns")


# Measure one unit in its own OpenROAD session
def measure(label, scope, level, saif):
    work = options.out / "power" / f"{label}_{scope.replace('/', '_')}"
    work.mkdir(parents=True, exist_ok=True)
    write_activity(saif, scope, work / "activity.tcl")
    if level == "pixel":
        netlist, spef, layout, sdc, top = options.pixel_netlist, options.pixel_spef, options.pixel_def, options.pixel_sdc, "spc_pixel"
        lefs, libs = options.lefs, options.libs
    else:
        netlist, spef, layout, sdc, top = options.top_netlist, options.top_spef, options.top_def, options.top_sdc, "spc_top"
        lefs, libs = options.lefs + options.macro_lefs, options.libs + options.macro_libs
    needed = [netlist, sdc, options.rc] + lefs + libs + ([spef] if spef else [layout])
    missing = [name for name in needed if not name or not Path(name).is_file()]
    if missing:
        fail(CHECK, f"missing input {missing[0] or 'layout for estimated parasitics'}")
    environment = dict(os.environ, POWER_LEFS=" ".join(lefs), POWER_LIBS=" ".join(libs), POWER_NETLIST=netlist,
                       POWER_TOP=top, POWER_SDC=sdc, POWER_SPEF=spef, POWER_DEF=layout, POWER_RC=options.rc,
                       POWER_ACTIVITY=str(work / "activity.tcl"), POWER_JSON=str(work / "power.json"))
    argv = shlex.split(os.environ.get("CHECK_OPENROAD", "")) + ["scripts/idle_power.tcl"]
    if len(argv) < 2:
        fail(CHECK, "CHECK_OPENROAD is not set; run the check through make")
    try:
        result = subprocess.run(argv, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=options.timeout)
    except subprocess.TimeoutExpired:
        fail(CHECK, f"power of {scope} in the {label} window ran past {options.timeout} s")
    (work / "power.log").write_text(result.stdout)
    if result.returncode != 0 or not (work / "power.json").is_file():
        fail(CHECK, f"power of {scope} in the {label} window failed, see {work / 'power.log'}")

    # Take standard-cell power as the total less macros and pads
    pins = re.search(r"^idle_power_pins (\d+) (\d+)$", result.stdout, re.M)
    if not pins:
        fail(CHECK, f"no pin count in {work / 'power.log'}")
    annotated, unannotated = int(pins.group(1)), int(pins.group(2))
    coverage = annotated / max(1, annotated + unannotated)
    if coverage < options.coverage:
        fail(CHECK, f"{scope} in the {label} window: simulated activity on {coverage:.1%} of the pins, "
                    f"below {options.coverage:.0%}, see {work / 'power.log'}")
    try:
        groups = json.loads((work / "power.json").read_text())
        watts = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
        clock = groups["Clock"]["total"]
    except (ValueError, KeyError, TypeError) as error:
        fail(CHECK, f"unread power report {work / 'power.json'}: {error}")
    return watts * 1e3, clock * 1e3, coverage


# Produce both windows' activity
idle_saif = Path(options.idle_activity) if options.idle_activity else simulate_idle()
load_saif = Path(options.load_activity) if options.load_activity else simulate_load()
print(f"{CHECK}: idle activity {idle_saif}, workload activity {load_saif}", flush=True)
idle = read_saif(idle_saif)
load = read_saif(load_saif)
check_clock(idle, "idle")
check_clock(load, "workload")

# Measure each partition instance and the top's own cells in both windows
units = [(name, f"dut/{name}", "pixel") for name in PARTITIONS] + [("top own cells", "dut", "top")]
totals = {"idle": 0.0, "load": 0.0}
print(f"{CHECK}: {'unit':<14} {'idle mW':>9} {'load mW':>9} {'idle clock':>10} {'load clock':>10} {'pins':>6}  parasitics",
      flush=True)
for name, scope, level in units:
    idle_mw, idle_clock, idle_cover = measure("idle", scope, level, idle)
    load_mw, load_clock, load_cover = measure("load", scope, level, load)
    totals["idle"] += idle_mw
    totals["load"] += load_mw
    spef = options.pixel_spef if level == "pixel" else options.top_spef
    print(f"{CHECK}: {name:<14} {idle_mw:9.3f} {load_mw:9.3f} {idle_clock:10.3f} {load_clock:10.3f} "
          f"{min(idle_cover, load_cover):6.1%}  {'extracted' if spef else 'estimated'}", flush=True)
print(f"{CHECK}: {'total':<14} {totals['idle']:9.3f} {totals['load']:9.3f}", flush=True)

# Judge the ratio
if totals["load"] <= 0:
    fail(CHECK, "the workload gives no standard-cell power")
ratio = totals["idle"] / totals["load"]
figure = (f"armed idle {ratio:.1%} of the sustained workload ({totals['idle']:.3f} of {totals['load']:.3f} mW "
          f"standard-cell power, limit {options.limit:.0%}, target {options.target:.0%})")
if ratio > options.limit:
    fail(CHECK, figure)
print(f"{CHECK}: within the limit of {options.limit:.0%}", flush=True)
if ratio > options.target:
    fail(CHECK, f"{figure}: over the target")
print(f"{CHECK}: PASS {figure}", flush=True)
