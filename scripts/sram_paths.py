#!/usr/bin/env python3
"""Worst slack of every path class through the mask SRAMs, from a sign-off run's layout and parasitics.

Runs scripts/sram_paths.tcl once for each mode and corner, on the final layout and the SPEF that a
sign-off run of the top wrote (OUT/layout/final.odb, OUT/parasitics/CORNER.spef), with the Liberty
that the run read (OUT/timing/MODE/CORNER/sta.tcl names them) and the mode's SDC from --root. With
--root set to another checkout, the same layout is timed with that checkout's constraints.
Prints one table, class by class, and the SRAM clock pins' pulse-width slack that sign-off itself
wrote (sta.tsv), since the timer's own pulse-width report leaves those pins out.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

NAME = "sram_paths"
CLASSES = ["read", "mask_to_partition", "address", "data", "write_mask", "control", "sram_clock_gate", "all"]
SCRIPT = Path(__file__).with_name("sram_paths.tcl")


def run(args, mode, corner):
    folder = Path(args.work) / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    run_tcl = (Path(args.signoff) / "timing" / mode / corner / "sta.tcl").read_text()
    libs = re.search(r'set ::so::libs \[list (.*)\]', run_tcl).group(1)
    sdc = (Path(args.root) / f"constraints/spc_top_{mode}.sdc").resolve()
    out = folder / "classes.tsv"
    env = dict(os.environ, SRAM_PATHS_ROOT=str(Path(args.root).resolve()), SRAM_PATHS_LIBS=libs.replace('"', ""),
               SRAM_PATHS_ODB=str((Path(args.signoff) / "layout" / "final.odb").resolve()),
               SRAM_PATHS_SPEF=str((Path(args.signoff) / "parasitics" / f"{corner}.spef").resolve()),
               SRAM_PATHS_SDC=str(sdc), SRAM_PATHS_MODE=mode, SRAM_PATHS_CORNER=corner,
               SRAM_PATHS_OUT=str(out.resolve()), SRAM_PATHS_THREADS=str(args.threads))
    with open(folder / "run.log", "w") as log:
        code = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", str(SCRIPT.resolve())],
                              env=env, stdout=log, stderr=subprocess.STDOUT, cwd=folder).returncode
    if code != 0 or not out.is_file():
        raise SystemExit(f"{NAME}: FAIL {mode} {corner}: the session failed, see {folder / 'run.log'}")
    rows = [line.rstrip("\n").split("\t") for line in out.read_text().splitlines()]
    widths = []
    tsv = Path(args.signoff) / "timing" / mode / corner / "sta.tsv"
    for line in tsv.read_text().splitlines():
        word = line.split("\t")
        if word[0] == "width" and re.match(r"u_mask_store\.u_mask\d\.u_sram/clk", word[2]):
            widths.append((float(word[1]), word[2]))
    return mode, corner, rows, min(widths) if widths else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="a sign-off run's output folder of spc_top")
    parser.add_argument("--root", default=".", help="the checkout whose constraints are read")
    parser.add_argument("--work", required=True)
    parser.add_argument("--modes", nargs="+", default=["func"])
    parser.add_argument("--corners", nargs="+", default=["ss_100C_1v60", "ff_n40C_1v95"])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()
    jobs = [(mode, corner) for mode in args.modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda job: run(args, *job), jobs))
    print(f"{NAME}: layout {args.signoff}, constraints of {Path(args.root).resolve()}")
    print(f"{'mode':8} {'corner':13} {'class':18} {'side':6} {'slack ns':>9} {'ends':>6}  endpoint <- startpoint")
    for mode, corner, rows, width in results:
        for row in rows:
            if row[0] == "sram_clock_cells":
                print(f"{mode:8} {corner:13} {'sram_clock_cells':18} {'':6} {'':>9} {row[3]:>6}  cells other than clock buffers on the SRAM clock paths: {row[4] or 'none'}")
                continue
            name, side, slack, count, end, start = row
            print(f"{mode:8} {corner:13} {name:18} {side:6} {slack:>9} {count:>6}  {end} <- {start}")
        if width:
            print(f"{mode:8} {corner:13} {'sram_clock_width':18} {'width':6} {width[0]:9.4f} {'':>6}  {width[1]} (sign-off's sta.tsv)")
    sys.stdout.flush()


if __name__ == "__main__":
    main()
