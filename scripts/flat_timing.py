#!/usr/bin/env python3
# Flat timing across both levels

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

NAME = "flat_timing"
SIDES = ["setup", "hold"]


def say(text):
    print(f"{NAME}: {text}", flush=True)


def pairs(values, what):
    found = {}
    for value in values:
        key, _, item = value.partition("=")
        if not key or not item:
            raise SystemExit(f"{NAME}: FAIL {what} '{value}' is not KEY=FILE")
        found.setdefault(key, []).append(item)
    return found


def scopes(instances):
    names = ["all"]
    for instance in instances:
        names += [f"{instance}/in", f"{instance}/out", f"{instance}/inside"]
    return names


def run_one(args, mode, corner, libs, sdc):
    folder = Path(args.out) / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    result = folder / "result.tsv"
    result.unlink(missing_ok=True)
    environment = dict(os.environ,
                       FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_SDC=sdc, FLAT_RESULT=str(result),
                       FLAT_THREADS=str(args.threads), FLAT_LEFS=" ".join(args.lef), FLAT_LIBS=" ".join(libs),
                       FLAT_TOP_NETLIST=args.top_netlist, FLAT_PIXEL_NETLIST=args.pixel_netlist,
                       FLAT_TOP_SPEF=args.top_spef.format(corner=corner),
                       FLAT_PIXEL_SPEF=args.pixel_spef.format(corner=corner),
                       FLAT_INSTANCES=" ".join(args.instances))
    command = shlex.split(args.pnr) + [args.script]
    log = folder / "run.log"
    with open(log, "w") as stream:
        try:
            code = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return folder, f"timed out after {args.timeout} s"
        except OSError as error:
            return folder, f"the timer did not start: {error}"
    if code != 0:
        return folder, f"the timer ended with exit code {code}, see {log}"
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.search(r"\[ERROR ", line)]
    if errors:
        return folder, f"the log has errors, the first: {errors[0]}"
    if args.unmatched:
        unmatched = [line for line in text.splitlines() if re.search(args.unmatched, line)]
        if unmatched:
            return folder, f"a constraint matched nothing: {unmatched[0]}"
    return folder, None


def read_result(folder, instances):
    path = folder / "result.tsv"
    if not path.exists():
        raise ValueError(f"{path} was not written")
    drivers, unannotated, slacks, done = None, [], {}, False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        if words[0] == "drivers" and len(words) == 4:
            drivers = tuple(int(word) for word in words[1:])
        elif words[0] == "unannotated" and len(words) == 2:
            unannotated.append(words[1])
        elif words[0] == "slack" and len(words) == 6 and words[1] in SIDES:
            if words[3] == "none":
                slacks[(words[1], words[2])] = None
            else:
                slacks[(words[1], words[2])] = (float(words[3]), float(words[4]), int(words[5]))
        elif words == ["done"]:
            done = True
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    if not done:
        raise ValueError(f"{path} has no closing line, so the run stopped early")
    if drivers is None:
        raise ValueError(f"{path} has no annotation count")
    missing = [f"{side} {scope}" for side in SIDES for scope in scopes(instances) if (side, scope) not in slacks]
    if missing:
        raise ValueError(f"{path} lacks {', '.join(missing[:4])}")
    return drivers, unannotated, slacks


def table(mode, corner, drivers, slacks, instances):
    lines = [f"{mode} at {corner}", ""]
    header = f"{'paths':<20}{'setup WNS':>11}{'setup TNS':>11}{'failing':>9}{'hold WNS':>11}{'hold TNS':>11}{'failing':>9}"
    lines += [header, "-" * len(header)]
    for scope in scopes(instances):
        cells = []
        for side in SIDES:
            value = slacks[(side, scope)]
            cells += ["no path", "", ""] if value is None else [f"{value[0]:.3f}", f"{value[1]:.3f}", str(value[2])]
        lines.append(f"{scope:<20}{cells[0]:>11}{cells[1]:>11}{cells[2]:>9}{cells[3]:>11}{cells[4]:>11}{cells[5]:>9}")
    lines += ["", f"nets without parasitics {drivers[0]}, in part {drivers[1]}, of them with loads {drivers[2]}", ""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True, help="timer command line, without the script")
    parser.add_argument("--script", default="scripts/flat_timing.tcl")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--sdc", default="constraints/spc_top_{mode}.sdc")
    parser.add_argument("--sdc-file", action="append", default=[], help="MODE=FILE, in place of the mode's own SDC")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", action="append", default=[], help="CORNER=FILE")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--pixel-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="path with {corner}")
    parser.add_argument("--pixel-spef", required=True, help="path with {corner}")
    parser.add_argument("--instances", nargs="+", default=[f"u_pixel{index}" for index in range(4)])
    parser.add_argument("--unmatched", default="", help="log pattern of a constraint that matched nothing")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Check the inputs
    if not shlex.split(args.pnr):
        say("FAIL no timer command was given")
        return 1
    libs = pairs(args.lib, "--lib")
    sdcs = {mode: files[-1] for mode, files in pairs(args.sdc_file, "--sdc-file").items()}
    runs = [(mode, corner) for mode in args.modes for corner in args.corners]
    inputs = [args.script, args.top_netlist, args.pixel_netlist, *args.lef]
    for mode, corner in runs:
        inputs += [sdcs.get(mode, args.sdc.format(mode=mode)), args.top_spef.format(corner=corner),
                   args.pixel_spef.format(corner=corner), *libs.get(corner, [])]
    missing = sorted({path for path in inputs if not Path(path).is_file()})
    unread = [corner for corner in args.corners if corner not in libs]
    if missing or unread:
        what = [f"missing {path}" for path in missing] + [f"no Liberty for {corner}" for corner in unread]
        say(f"FAIL {len(what)} inputs: {'; '.join(what)}")
        return 1

    # Time each mode and corner in its own session
    say(f"timing {len(runs)} runs of {len(args.instances)} partition copies, {args.jobs} at a time")
    failures, sections = [], []
    worst = {side: None for side in SIDES}
    loaded_total = 0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = {(mode, corner): pool.submit(run_one, args, mode, corner, libs[corner],
                                               sdcs.get(mode, args.sdc.format(mode=mode)))
                   for mode, corner in runs}
        for mode, corner in runs:
            folder, problem = futures[(mode, corner)].result()
            if problem:
                failures.append(f"{mode} {corner} did not run: {problem}")
                say(f"{mode} {corner}: did not run: {problem}")
                continue
            try:
                drivers, unannotated, slacks = read_result(folder, args.instances)
            except ValueError as error:
                failures.append(f"{mode} {corner}: {error}")
                say(f"{mode} {corner}: {error}")
                continue
            sections += table(mode, corner, drivers, slacks, args.instances)
            loaded_total += drivers[2]
            if drivers[2]:
                failures.append(f"{mode} {corner}: {drivers[2]} loaded nets without parasitics, first {unannotated[:1]}")
            for (side, scope), value in slacks.items():
                if value is None:
                    failures.append(f"{mode} {corner}: no {side} path for {scope}")
                    continue
                if worst[side] is None or value[0] < worst[side][0]:
                    worst[side] = (value[0], f"{mode} {corner} {scope}")
                if value[0] < 0:
                    failures.append(f"{mode} {corner}: {side} {scope} WNS {value[0]:.3f} ns, TNS {value[1]:.3f} ns, "
                                    f"{value[2]} endpoints")
            setup, hold = (slacks[(side, "all")] or ("none",) for side in SIDES)
            say(f"{mode} {corner}: setup WNS {setup[0]} ns, hold WNS {hold[0]} ns, "
                f"{drivers[0]} nets without parasitics, {drivers[2]} of them with loads")

    # Write the report
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    lines = ["Flat timing of spc_top with every partition copy, extracted parasitics", ""]
    lines += [f"top netlist {args.top_netlist}", f"partition netlist {args.pixel_netlist}",
              f"top SPEF {args.top_spef}", f"partition SPEF {args.pixel_spef}, read once per copy",
              "Slacks in ns. Setup includes recovery checks and hold includes removal checks.",
              "A path crosses into a copy through one of its input pins and out through an output pin.",
              "SRAM arcs come from the typical view with the SDC's SRAM derates (the kit's corner ratios), so SRAM paths are estimates.", ""]
    lines += sections
    figures = ", ".join(f"worst {side} {value[0]:.3f} ns ({value[1]})" for side, value in worst.items() if value)
    lines += [f"failed: {failure}" for failure in failures]
    lines.append(f"{'FAIL' if failures else 'PASS'} {figures or 'no slack measured'}")
    report.write_text("\n".join(lines) + "\n")
    say(f"report in {report}")

    if failures:
        for failure in failures:
            say(f"failed: {failure}")
        say(f"FAIL {len(failures)} problem{'s' if len(failures) != 1 else ''} over {len(runs)} runs; {figures or 'no slack measured'}")
        return 1
    say(f"PASS {len(runs)} runs; {figures}; {loaded_total} loaded nets without parasitics")
    return 0


if __name__ == "__main__":
    sys.exit(main())
