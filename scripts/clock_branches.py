#!/usr/bin/env python3
# Clock insertion and skew per branch across both levels

import argparse
import concurrent.futures
import os
import shlex
import statistics
import sys
from pathlib import Path

import flat_timing

NAME = "clock_branches"
SIDES = ["top", "partition"]


def say(text):
    print(f"{NAME}: {text}", flush=True)


def read_result(path):
    if not path.exists():
        raise ValueError(f"{path} was not written")
    found = {"drivers": None, "unannotated": [], "sinks": [], "gates": {}, "boundary": [], "pins": [], "clock_pins": [],
             "balance": {}, "done": False}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        try:
            if words[0] == "drivers" and len(words) == 4:
                found["drivers"] = tuple(int(word) for word in words[1:])
            elif words[0] == "unannotated" and len(words) == 2:
                found["unannotated"].append(words[1])
            elif words[0] == "sink" and len(words) == 6:
                found["sinks"].append((words[1], words[2], words[3], float(words[4]), float(words[5])))
            elif words[0] == "gate" and len(words) == 4:
                found["gates"][words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "boundary" and len(words) == 7 and words[3] in SIDES and words[4] in ("launch", "capture"):
                found["boundary"].append(tuple(words[1:]))
            elif words[0] == "pin" and len(words) == 6:
                found["pins"].append((words[1], words[2], words[3], int(words[4]), int(words[5])))
            elif words[0] == "clock_pin" and len(words) == 5:
                found["clock_pins"].append((words[1], words[2], float(words[3]), float(words[4])))
            elif words[0] == "balance" and len(words) == 5:
                found["balance"][words[1]] = (int(words[2]), float(words[3]), float(words[4]))
            elif words == ["done"]:
                found["done"] = True
            else:
                raise ValueError
        except ValueError:
            raise ValueError(f"{path}:{number}: unparsed line: {line}") from None
    if not found["done"]:
        raise ValueError(f"{path} has no closing line, so the run stopped early")
    if found["drivers"] is None:
        raise ValueError(f"{path} has no annotation count")
    if not found["sinks"]:
        raise ValueError(f"{path} lists no clock pins")
    if not found["clock_pins"] or {pin[0] for pin in found["clock_pins"]} != set(found["balance"]):
        raise ValueError(f"{path} gives no partition clk pin arrival or balance for some copy")
    return found


def copy_of(name, instances):
    head = name.split("/", 1)[0]
    return head if "/" in name and head in instances else None


# Level and branch of a clock pin, from the gate or port that its clock net was traced to
def branch_of(sink, args):
    pin, ref, root, _, _ = sink
    if ref == args.macro_cell:
        return "spc_top", "SRAM clock pins"
    kind, _, where = root.partition(":")
    if not where:
        copy = copy_of(root, args.instances)
        gate = root.split("/", 1)[1] if copy else root
        gate = gate.removesuffix(f".{args.gate_leaf}")
        return (copy, gate) if copy else ("spc_top", gate.split(".")[0])
    copy = copy_of(pin, args.instances)
    if kind == "port" and not copy:
        return "spc_top", f"{pin.split('.')[0].split('/')[0]} (no gate)"
    if kind == "boundary" and copy:
        return copy, "no gate"
    raise ValueError(f"clock pin {pin} is fed from {root}, which is neither a clock gate nor the clock's own pin")


def middle(early, late):
    return (early + late) / 2


# Rows of level, branch, gates, clock pins, minimum, mean, maximum and skew
def branch_table(sinks, gates, args):
    problems = []
    groups, gate_counts = {}, {}
    for sink in sinks:
        try:
            key = branch_of(sink, args)
        except ValueError as error:
            problems.append(str(error))
            continue
        groups.setdefault(key, []).append(middle(sink[3], sink[4]))
    for gate in gates:
        copy = copy_of(gate, args.instances)
        leaf = gate.removesuffix(f".{args.gate_leaf}")
        key = (copy, leaf.split("/", 1)[1]) if copy else ("spc_top", leaf.split(".")[0])
        gate_counts[key] = gate_counts.get(key, 0) + 1
    expected = [(copy, gate) for copy in args.instances for gate in args.pixel_gates]
    expected += [("spc_top", unit) for unit in args.top_units] + [("spc_top", "SRAM clock pins")]
    for key in expected + sorted(set(gate_counts) - set(expected)):
        if key not in groups:
            problems.append(f"branch {key[0]} {key[1]} has no register")
    rows = []
    for key in expected + sorted(set(groups) - set(expected)):
        times = groups.get(key, [])
        if times:
            rows.append((*key, gate_counts.get(key, 0), len(times), min(times), statistics.fmean(times), max(times),
                         max(times) - min(times)))
        else:
            rows.append((*key, gate_counts.get(key, 0), 0, None, None, None, None))
    return rows, problems


# Register counts and mean arrival of each side, per copy and for all copies, and the farthest register
def boundary_table(found, arrivals, args):
    problems, notes = [], []
    sides = {copy: {side: set() for side in SIDES} for copy in args.instances}
    apart = {"gate": set(), "load": set()}
    for copy, pin, side, role, kind, name in found["boundary"]:
        if copy not in sides:
            problems.append(f"boundary line names {copy}, which is no partition copy")
        elif kind == "register":
            owner = copy_of(name, args.instances)
            if (side == "partition") != (owner == copy):
                problems.append(f"{copy} {pin}: {role} register {name} is not on the {side} side")
            else:
                sides[copy][side].add(name)
        elif kind in apart:
            apart[kind].add(name)
        else:
            problems.append(f"{copy} {pin}: {role} on the {side} side through {name}, which is no {args.clock} register")
    pins = found["pins"]
    unconnected = [f"{copy}/{pin}" for copy, pin, _, launch, capture in pins if not launch and not capture]
    for copy in args.instances:
        if not any(row[0] == copy for row in pins):
            problems.append(f"no boundary pins were found on {copy}")
    if unconnected:
        names = sorted({name.split("/", 1)[1].split("[")[0] for name in unconnected})
        notes.append(f"{len(unconnected)} boundary pins have no cell on either side ({', '.join(names)})")
    if apart["gate"]:
        notes.append(f"{len(apart['gate'])} clock gates take their enable from the boundary and are not counted: "
                     + ", ".join(sorted(apart["gate"])[:4]) + (" and more" if len(apart["gate"]) > 4 else ""))
    if apart["load"]:
        notes.append(f"{len(apart['load'])} cells without an output (antenna diodes) on boundary nets are not counted")

    def spread(groups):
        joint = set().union(*groups)
        if not joint or not all(groups):
            return None
        mean = statistics.fmean(arrivals[name] for name in joint)
        farthest = max(joint, key=lambda name: (abs(arrivals[name] - mean), name))
        means = [statistics.fmean(arrivals[name] for name in group) for group in groups]
        return [len(group) for group in groups], means, mean, abs(arrivals[farthest] - mean), farthest

    rows = []
    for copy in args.instances:
        result = spread([sides[copy]["top"], sides[copy]["partition"]])
        if result is None:
            problems.append(f"boundary of {copy} has no {args.clock} register on one side")
        rows.append((copy, result))
    everything = spread([set().union(*(sides[copy]["top"] for copy in args.instances)),
                         set().union(*(sides[copy]["partition"] for copy in args.instances))])
    rows.append(("all copies", everything))
    return rows, problems, notes


def number(value):
    return f"{'-':>8}" if value is None else f"{value:>8.3f}"


def corner_section(mode, corner, branches, boundary, notes, clock_pins, balance, args):
    lines = [f"{mode} at {corner}, clock {args.clock}", ""]
    header = f"{'partition':<12}{'clk arrival':>12}{'balance cells':>15}{'balance delay':>15}  first cell inside"
    lines += [header, "-" * len(header)]
    for copy, cell, early, late in clock_pins:
        count, start_early, start_late = balance[copy]
        added = middle(early, late) - middle(start_early, start_late)
        lines.append(f"{copy:<12}{middle(early, late):>12.3f}{count:>15}{added:>15.3f}  {cell}")
    lines.append("")
    header = f"{'level':<10}{'branch':<22}{'gates':>6}{'clock pins':>11}{'minimum':>9}{'mean':>9}{'maximum':>9}{'skew':>9}"
    lines += [header, "-" * len(header)]
    for level, branch, gates, count, low, mean, high, skew in branches:
        lines.append(f"{level:<10}{branch:<22}{gates:>6}{count:>11} {number(low)} {number(mean)} {number(high)} {number(skew)}")
    lines.append("")
    header = (f"{'boundary':<12}{'top regs':>9}{'top mean':>10}{'partition regs':>15}{'partition mean':>15}"
              f"{'joint mean':>11}{'farthest':>10}  register")
    lines += [header, "-" * len(header)]
    for copy, result in boundary:
        if result is None:
            lines.append(f"{copy:<12}{'a side has no register':>40}")
            continue
        counts, means, joint, distance, farthest = result
        lines.append(f"{copy:<12}{counts[0]:>9}{means[0]:>10.3f}{counts[1]:>15}{means[1]:>15.3f}"
                     f"{joint:>11.3f}{distance:>10.3f}  {farthest}")
    lines += [""] + notes + [""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True, help="timer command line, without the script")
    parser.add_argument("--script", default="scripts/clock_branches.tcl")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", action="append", default=[], help="CORNER=FILE")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--pixel-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="path with {corner}")
    parser.add_argument("--pixel-spef", required=True, help="path with {corner}")
    parser.add_argument("--instances", nargs="+", default=[f"u_pixel{index}" for index in range(4)])
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--gate-cell", required=True, help="pattern of the clock gate cells")
    parser.add_argument("--gate-output", required=True)
    parser.add_argument("--gate-leaf", default="u_cell", help="instance name of the cell inside the gate wrapper")
    parser.add_argument("--macro-cell", required=True, help="the SRAM cell, whose clock pins form a branch")
    parser.add_argument("--pixel-gates", nargs="+", required=True)
    parser.add_argument("--balance-cell", default="*_balance*", help="name pattern of the partition clk pins' balance buffers")
    parser.add_argument("--top-units", nargs="+", required=True)
    parser.add_argument("--boundary", nargs="+", required=True, help="prefixes of the boundary pin groups")
    parser.add_argument("--limit", type=float, default=0.300, help="farthest boundary register from the joint mean, ns")
    parser.add_argument("--plan", type=float, default=0.100, help="the plan's figure for the same, ns")
    parser.add_argument("--unmatched", default="", help="log pattern of a constraint that matched nothing")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Check the inputs
    if not shlex.split(args.pnr):
        say("FAIL no timer command was given")
        return 1
    libs = flat_timing.pairs(args.lib, "--lib")
    inputs = [args.script, Path(__file__).with_name("flat_session.tcl"), args.sdc, args.top_netlist,
              args.pixel_netlist, *args.lef]
    for corner in args.corners:
        inputs += [args.top_spef.format(corner=corner), args.pixel_spef.format(corner=corner), *libs.get(corner, [])]
    missing = sorted({str(path) for path in inputs if not Path(path).is_file()})
    unread = [corner for corner in args.corners if corner not in libs]
    if missing or unread:
        what = [f"missing {path}" for path in missing] + [f"no Liberty for {corner}" for corner in unread]
        say(f"FAIL {len(what)} inputs: {'; '.join(what)}")
        return 1

    # Trace the tree and the boundary at each corner in its own session
    os.environ.update(CLOCK_NAME=args.clock, CLOCK_GATE_CELL=args.gate_cell, CLOCK_GATE_OUTPUT=args.gate_output,
                      CLOCK_BALANCE_CELL=args.balance_cell,
                      CLOCK_BOUNDARY=" ".join(args.boundary))
    say(f"tracing {args.clock} in {args.mode} at {', '.join(args.corners)} from {args.sdc}")
    failures, sections, summaries = [], [], []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = {corner: pool.submit(flat_timing.run_one, args, args.mode, corner, libs[corner], args.sdc)
                   for corner in args.corners}
        for corner in args.corners:
            where = f"{args.mode} {corner}"
            folder, problem = futures[corner].result()
            if problem:
                failures.append(f"{where} did not run: {problem}")
                say(f"{where}: did not run: {problem}")
                continue
            try:
                found = read_result(folder / "result.tsv")
            except ValueError as error:
                failures.append(f"{where}: {error}")
                say(f"{where}: {error}")
                continue
            drivers = found["drivers"]
            if drivers[2]:
                failures.append(f"{where}: {drivers[2]} loaded nets without parasitics, first {found['unannotated'][0]}")

            # Group the clock pins by branch
            branches, problems = branch_table(found["sinks"], found["gates"], args)
            arrivals = {sink[0]: middle(sink[3], sink[4]) for sink in found["sinks"]}
            boundary, more, notes = boundary_table(found, arrivals, args)
            failures += [f"{where}: {problem}" for problem in problems + more]
            sections += corner_section(args.mode, corner, branches, boundary, notes, found["clock_pins"],
                                       found["balance"], args)
            measured = [row for row in branches if row[3]]
            if not measured:
                continue
            say(f"{where}: {len(found['sinks'])} clock pins in {len(measured)} branches, "
                f"{sum(1 for copy, result in boundary if result)} boundary sets")

            # Hold the boundary registers to the limit
            farthest = None
            for copy, result in boundary:
                if result is None:
                    continue
                distance, register = result[3], result[4]
                if farthest is None or distance > farthest[0]:
                    farthest = (distance, copy, register)
                if distance > args.limit:
                    failures.append(f"{where}: boundary of {copy}: {register} lies {distance:.3f} ns from the joint mean "
                                    f"{result[2]:.3f} ns, over {args.limit:.3f} ns")
            skew = max(measured, key=lambda row: row[7])
            low = min(row[4] for row in measured)
            high = max(row[6] for row in measured)
            summary = (f"{where}: insertion {low:.3f} to {high:.3f} ns, largest branch skew {skew[7]:.3f} ns "
                       f"({skew[0]} {skew[1]})")
            if farthest:
                plan = "within" if farthest[0] <= args.plan else "over"
                summary += (f", farthest boundary register {farthest[0]:.3f} ns from its joint mean ({farthest[1]}), "
                            f"limit {args.limit:.3f} ns, {plan} the plan's {args.plan:.3f} ns")
            summaries.append(summary)
            say(summary)

    # Write the report
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    lines = ["Clock branches of spc_top with every partition copy, extracted parasitics", "",
             f"top netlist {args.top_netlist}", f"partition netlist {args.pixel_netlist}",
             f"top SPEF {args.top_spef}", f"partition SPEF {args.pixel_spef}, read once per copy", f"SDC {args.sdc}",
             "Times in ns. An arrival is the rising clock edge at a register or SRAM clock pin, midway between",
             "its early and late value under the SDC's derates. Skew is the maximum less the minimum in a branch.",
             "A register belongs to the branch of the nearest clock gate on its clock net, and in the top to the",
             "unit that holds that gate. Boundary registers launch or capture on the "
             + ", ".join(f"{prefix}" for prefix in args.boundary) + " pins of a copy.",
             "The joint mean is taken over both sides of a copy, and for all copies over every boundary register.",
             "The SRAM clock arrivals take the typical view's pin load; the SDC's SRAM derates act on the SRAM's own arcs only.",
             ""]
    lines += sections + summaries
    lines += [f"failed: {failure}" for failure in failures]
    lines.append(f"{'FAIL' if failures else 'PASS'} {len(failures)} problems, {len(summaries)} of {len(args.corners)} corners measured")
    report.write_text("\n".join(lines) + "\n")
    say(f"report in {report}")

    if failures:
        for failure in failures:
            say(f"failed: {failure}")
        say(f"FAIL {len(failures)} problem{'s' if len(failures) != 1 else ''} over {len(args.corners)} corner{'s' if len(args.corners) != 1 else ''}")
        return 1
    say(f"PASS {len(args.corners)} corners, boundary registers within {args.limit:.3f} ns of their joint mean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
