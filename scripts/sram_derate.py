#!/usr/bin/env python3
"""Derive the mask SRAM's timing derates from the kit's standard-cell Liberty corners.

The SRAM sky130_sram_1kbyte_1rw1r_32x256_8 ships a TT_1p8V_25C view only, and the top times it at
ss_100C_1v60 and ff_n40C_1v95 with that view. Its arcs are scaled by how much the kit's own cells
move between tt_025C_1v80 and those corners, read from the standard-cell Liberty files.

Delay arcs (cell_rise and cell_fall of a gate, a buffer and the flop's clock to output), at two
middle points of the 7 x 7 tables (row 4, column 4 of 7):
  same  the typical table's middle point (input slew and load), looked up in every corner: the
        corner's change alone, on one operating point
  own   each corner's own middle point: the kit widens its slow grid (slews to 5 ns, loads up to
        twice), so this point is a stage in the middle of that corner's range, with the slower
        input transition that the corner's own drivers give. The SRAM's table does not depend
        on its input slew, so the same point alone would leave that slowdown out.
Check arcs (the flop's D setup and hold against CLK) at the typical grid's middle point (0.5 ns on
both pins) in every corner: the slow grid's own middle is a 2.5 ns transition, far above the 0.75 ns
that the SDC allows at the SRAM pins.

Factors, each the pessimistic side of what the ratios give, with the SDC's 5% of on-chip
variation on top, because a derate on a cell replaces the design's 0.95 / 1.05 there:
  delay late   largest slow ratio x 1.05, rounded up
  delay early  smallest fast ratio x 0.95, rounded down
  check late   largest setup ratio of either corner x 1.05: OpenSTA scales the setup constraint by it
  check early  smallest hold ratio of either corner x 0.95: OpenSTA scales the hold constraint by it,
               sign and all, and the SRAM's hold constraint is negative (-0.056 ns), so a factor
               below 1 is the pessimistic one

OpenSTA's -cell_check -early is pessimistic here only below 1, which sign-off's sdc check takes for a
derate that helps, so the SDC puts the same amount on the hold uncertainty of the SRAM clock pins:
the clocks' hold uncertainty and (1 - check early) x the largest magnitude of the SRAM's (flat,
negative) hold constraint. With --sdc, the SDC's factors and pin uncertainties are compared with
these, and any difference fails.

It also prints what the kit's older macro of the same organization, sram_1rw1r_32_256_8_sky130,
shows between its views, which the factors do not use (see the specification).

Fails if a delay factor lies nearer to 1 than sign-off's 10% for an instance with a typical view only.
"""

import argparse
import math
import os
import re
from pathlib import Path

NAME = "sram_derate"
CELLS = [  # (cell, output pin, related pin): a gate, a buffer and the flop's clock to output
    ("sky130_fd_sc_hd__nand2_1", "Y", "A"),
    ("sky130_fd_sc_hd__buf_4", "X", "A"),
    ("sky130_fd_sc_hd__dfxtp_1", "Q", "CLK"),
]
FLOP = ("sky130_fd_sc_hd__dfxtp_1", "D", "CLK")  # setup_rising and hold_rising
TYPICAL, SLOW, FAST = "tt_025C_1v80", "ss_100C_1v60", "ff_n40C_1v95"
OCV = 0.05          # the SDC's set_timing_derate -early 0.95 / -late 1.05 on every cell
TYPICAL_BAR = 0.10  # sign-off: at least 10% each way on an instance with a typical view only
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
OLD_MACRO = "sram_1rw1r_32_256_8_sky130"
OLD_VIEWS = ["TT_1p8V_25C", "SS_1p8V_25C", "FF_1p8V_25C", "TT_1p7V_25C", "TT_1p9V_25C", "TT_1p8V_0C", "TT_1p8V_100C"]


def fail(text):
    raise SystemExit(f"{NAME}: FAIL {text}")


def closing(text, start):
    """The index just past the brace that closes the group opened before START."""
    depth, at = 1, start
    while depth:
        found = re.compile(r"[{}]").search(text, at)
        if found is None:
            fail("unbalanced braces")
        depth += 1 if found.group() == "{" else -1
        at = found.end()
    return at


def cell_text(path, cell):
    text = path.read_text()
    match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
    if not match:
        fail(f"no cell {cell} in {path}")
    return text[match.end():closing(text, match.end()) - 1]


def groups(text, kind):
    """Each (argument, body) of the groups KIND (argument) { body } at any depth of TEXT."""
    return [(match.group(1), text[match.end():closing(text, match.end()) - 1])
            for match in re.finditer(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % kind, text)]


def numbers(body, key):
    match = re.search(r'\b%s\s*\(\s*"([^)]*)"\s*\)' % key, body)
    return [float(word) for word in re.sub(r'[",\\\s]+', " ", match.group(1)).split()] if match else None


def table(body):
    values = re.search(r'\bvalues\s*\(([^;]*)\)\s*;', body, re.S).group(1)
    rows = [[float(word) for word in row.replace(",", " ").split()] for row in re.findall(r'"([^"]*)"', values)]
    return numbers(body, "index_1"), numbers(body, "index_2"), rows


def arcs(path, cell, pin, related):
    """{(timing_type, table): (index_1, index_2, rows)} of PIN against RELATED in CELL."""
    found = {}
    for name, body in groups(cell_text(path, cell), "pin"):
        if name != pin:
            continue
        for _, timing in groups(body, "timing"):
            if re.search(r'related_pin\s*:\s*"?%s"?\s*;' % re.escape(related), timing) is None:
                continue
            kind = re.search(r'timing_type\s*:\s*"?(\w+)"?\s*;', timing)
            kind = kind.group(1) if kind else "combinational"
            for table_name in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                for _, body_of_table in groups(timing, table_name):
                    found[kind, table_name] = table(body_of_table)
    if not found:
        fail(f"no arc {related} to {pin} in {cell} of {path}")
    return found


def middle(entry):
    """The input slew (or related-pin transition) and load (or constrained-pin transition) at the table's middle."""
    index_1, index_2, _ = entry
    return index_1[len(index_1) // 2], index_2[len(index_2) // 2]


def lookup(entry, point):
    """The table's value at POINT, by bilinear interpolation within the table, as the timer does."""
    index_1, index_2, rows = entry

    def bracket(index, value):
        at = min(len(index) - 2, max(0, sum(1 for x in index if x <= value) - 1))
        return at, (value - index[at]) / (index[at + 1] - index[at])

    (i, u), (j, v) = bracket(index_1, point[0]), bracket(index_2, point[1])
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def sram_checks(path):
    """Every setup_rising and hold_rising value in the SRAM's view, by kind."""
    found = {"setup_rising": set(), "hold_rising": set()}
    for name, body in groups(cell_text(path, SRAM), "pin"):
        for _, timing in groups(body, "timing"):
            kind = re.search(r'timing_type\s*:\s*"?(\w+)"?\s*;', timing)
            if kind and kind.group(1) in found:
                for table_name in ("rise_constraint", "fall_constraint"):
                    for _, body_of_table in groups(timing, table_name):
                        found[kind.group(1)] |= {value for row in table(body_of_table)[2] for value in row}
    if not all(found.values()):
        fail(f"no setup or hold constraint in {path}")
    return found


def sdc_numbers(path):
    """The SDC's clock uncertainties, and the SRAM derates and pin uncertainties, as written."""
    text = Path(path).read_text()
    found = {}
    patterns = {
        "clock setup": r"^set_clock_uncertainty -setup ([\d.]+) \[all_clocks\]",
        "clock hold": r"^set_clock_uncertainty -hold ([\d.]+) \[all_clocks\]",
        "delay early": r"^set_timing_derate -cell_delay -early ([\d.]+) \$sram_cells",
        "delay late": r"^set_timing_derate -cell_delay -late ([\d.]+) \$sram_cells",
        "check early": r"^set_timing_derate -cell_check -early ([\d.]+) \$sram_cells",
        "check late": r"^set_timing_derate -cell_check -late ([\d.]+) \$sram_cells",
        "pin setup": r"^\s*set_clock_uncertainty -setup ([\d.]+) \$sram_clock_pins",
        "pin hold": r"^\s*set_clock_uncertainty -hold ([\d.]+) \$sram_clock_pins",
    }
    for key, pattern in patterns.items():
        values = re.findall(pattern, text, re.M)
        if len(values) > 1:
            fail(f"{path} sets {key} {len(values)} times")
        if values:
            found[key] = float(values[0])
    return found


def up(value, places=2):
    return math.ceil(round(value * 10 ** places, 6)) / 10 ** places


def down(value):
    return math.floor(round(value * 100, 6)) / 100


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib-dir", default=os.path.expandvars("$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib"))
    parser.add_argument("--macro-dir", default=os.path.expandvars("$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib"))
    parser.add_argument("--sdc", help="an SDC whose SRAM derates and pin uncertainties must match")
    args = parser.parse_args()
    lib = {corner: Path(args.lib_dir) / f"sky130_fd_sc_hd__{corner}.lib" for corner in (TYPICAL, SLOW, FAST)}
    for corner, path in lib.items():
        if not path.is_file():
            fail(f"no Liberty for {corner}: {path}")
    short = lambda cell: cell.replace("sky130_fd_sc_hd__", "")

    print(f"{NAME}: standard-cell Liberty {', '.join(lib)} in {args.lib_dir}")
    print(f"{NAME}: delays, ns, at the middle of each 7 x 7 table (row 4, column 4)")
    print(f"{'cell':9} {'arc':9} {'table':9} {'point':5} {'slew ns tt/ss/ff':>17} {'load fF tt/ss/ff':>16} "
          f"{'tt':>7} {'ss':>7} {'ff':>7} {'ss/tt':>6} {'ff/tt':>6}")
    slow, fast = [], []
    for cell, pin, related in CELLS:
        entries = {corner: arcs(path, cell, pin, related) for corner, path in lib.items()}
        for key in sorted(entries[TYPICAL]):
            if not key[1].startswith("cell_"):
                continue
            tables = {corner: entry[key] for corner, entry in entries.items()}
            for point_name in ("same", "own"):
                if point_name == "same":
                    points = dict.fromkeys(tables, middle(tables[TYPICAL]))
                else:
                    points = {corner: middle(entry) for corner, entry in tables.items()}
                values = {corner: lookup(tables[corner], points[corner]) for corner in tables}
                ratio_slow, ratio_fast = values[SLOW] / values[TYPICAL], values[FAST] / values[TYPICAL]
                slow.append((ratio_slow, f"{short(cell)} {related}->{pin} {key[1]} at the {point_name} point"))
                fast.append((ratio_fast, f"{short(cell)} {related}->{pin} {key[1]} at the {point_name} point"))
                slews = "/".join(f"{points[c][0]:.3f}" for c in (TYPICAL, SLOW, FAST))
                loads = "/".join(f"{points[c][1] * 1000:.1f}" for c in (TYPICAL, SLOW, FAST))
                print(f"{short(cell):9} {related + '->' + pin:9} {key[1]:9} {point_name:5} {slews:>17} {loads:>16} "
                      f"{values[TYPICAL]:7.4f} {values[SLOW]:7.4f} {values[FAST]:7.4f} {ratio_slow:6.3f} {ratio_fast:6.3f}")

    print(f"{NAME}: flop checks, ns, at the typical grid's middle point in every corner (pin transitions in ns)")
    cell, pin, related = FLOP
    entries = {corner: arcs(path, cell, pin, related) for corner, path in lib.items()}
    setup, hold = [], []
    for kind, sink in (("setup_rising", setup), ("hold_rising", hold)):
        for table_name in ("rise_constraint", "fall_constraint"):
            tables = {corner: entry[kind, table_name] for corner, entry in entries.items()}
            point = middle(tables[TYPICAL])
            values = {corner: lookup(entry, point) for corner, entry in tables.items()}
            if len({math.copysign(1, value) for value in values.values()}) > 1:
                fail(f"{short(cell)} {kind} {table_name} changes sign between corners at {point}: no ratio")
            ratio_slow, ratio_fast = values[SLOW] / values[TYPICAL], values[FAST] / values[TYPICAL]
            sink += [(ratio_slow, f"{short(cell)} {pin} {kind} {table_name} ss/tt"),
                     (ratio_fast, f"{short(cell)} {pin} {kind} {table_name} ff/tt")]
            print(f"{short(cell):9} {pin + ' ' + kind.split('_')[0]:9} {table_name.split('_')[0]:9} {'same':5} "
                  f"{'related ' + format(point[0], '.3f'):>17} {'data ' + format(point[1], '.3f'):>16} {values[TYPICAL]:7.4f} {values[SLOW]:7.4f} {values[FAST]:7.4f} "
                  f"{ratio_slow:6.3f} {ratio_fast:6.3f}")

    most_slow, least_fast = max(slow), min(fast)
    most_setup, least_hold = max(setup), min(hold)
    late, early = up(most_slow[0] * (1 + OCV)), down(least_fast[0] * (1 - OCV))
    check_late, check_early = up(most_setup[0] * (1 + OCV)), down(least_hold[0] * (1 - OCV))
    print(f"{NAME}: delay ratios ss/tt {min(slow)[0]:.3f} to {most_slow[0]:.3f}, ff/tt {least_fast[0]:.3f} to {max(fast)[0]:.3f}")
    print(f"{NAME}: delay late   {most_slow[0]:.3f} ({most_slow[1]}) x {1 + OCV:.2f} = {most_slow[0] * (1 + OCV):.4f}, up to {late:.2f}")
    print(f"{NAME}: delay early  {least_fast[0]:.3f} ({least_fast[1]}) x {1 - OCV:.2f} = {least_fast[0] * (1 - OCV):.4f}, down to {early:.2f}")
    print(f"{NAME}: check late   {most_setup[0]:.3f} ({most_setup[1]}) x {1 + OCV:.2f} = {most_setup[0] * (1 + OCV):.4f}, up to {check_late:.2f}")
    print(f"{NAME}: check early  {least_hold[0]:.3f} ({least_hold[1]}) x {1 - OCV:.2f} = {least_hold[0] * (1 - OCV):.4f}, down to {check_early:.2f}")
    if late < 1 + TYPICAL_BAR or early > 1 - TYPICAL_BAR:
        fail(f"delay factors {early:.2f} / {late:.2f} lie within sign-off's {TYPICAL_BAR:.0%} of 1")
    view = Path(args.macro_dir) / f"{SRAM}_TT_1p8V_25C.lib"
    own = sram_checks(view)
    if max(own["hold_rising"]) >= 0:
        fail(f"{view.name} has a hold constraint of {max(own['hold_rising'])} ns; the hold margin below assumes negative ones")
    deepest = max(-value for value in own["hold_rising"])
    added = up(deepest * (1 - check_early), 3)
    print(f"{NAME}: {SRAM} TT view: setup {sorted(own['setup_rising'])} ns, hold {sorted(own['hold_rising'])} ns")
    print(f"{NAME}: hold at the SRAM clock pins: the clocks' uncertainty + (1 - {check_early:.2f}) x {deepest:.3f} "
          f"= {deepest * (1 - check_early):.4f}, up to {added:.3f} ns")

    print(f"{NAME}: the older macro {OLD_MACRO}, not used: clk0 to dout0 at its middle load, setup and hold of din0")
    old = {}
    for view in OLD_VIEWS:
        path = Path(args.macro_dir) / f"{OLD_MACRO}_{view}.lib"
        if not path.is_file():
            print(f"{NAME}:   {view}: no file")
            continue
        read = arcs(path, OLD_MACRO, "dout0[31:0]", "clk0")[("falling_edge", "cell_rise")]
        checks = arcs(path, OLD_MACRO, "din0[31:0]", "clk0")
        conditions = re.search(r"operating_conditions\s*\([^)]*\)\s*\{([^}]*)\}", path.read_text()).group(1)
        conditions = " ".join(re.sub(r"\s+", " ", conditions).replace(";", "").replace(" :", "").split())
        old[view] = read[2][1][1]
        print(f"{NAME}:   {view:13} {conditions:42} read {old[view]:6.3f} ns ({old[view] / old.get('TT_1p8V_25C', old[view]):6.3f} of TT 1.8 V 25 C)"
              f"  setup {checks[('setup_rising', 'rise_constraint')][2][1][1]:+.3f}  hold {checks[('hold_rising', 'rise_constraint')][2][1][1]:+.3f}")
    print(f"{NAME}: set_timing_derate -cell_delay -early {early:.2f} / -late {late:.2f}; -cell_check -late {check_late:.2f}; "
          f"hold uncertainty of the SRAM clock pins + {added:.3f} ns")
    if args.sdc:
        sdc = sdc_numbers(args.sdc)
        wanted = {"delay early": early, "delay late": late, "check late": check_late}
        if "clock setup" in sdc and "clock hold" in sdc:
            wanted |= {"pin setup": sdc["clock setup"], "pin hold": round(sdc["clock hold"] + added, 6)}
        wrong = [f"{key} {sdc.get(key, 'missing')} (wanted {value:g})" for key, value in wanted.items()
                 if sdc.get(key) is None or abs(sdc[key] - value) > 1e-9]
        if "check early" in sdc:
            wrong.append(f"check early {sdc['check early']:g} (sign-off takes it for a derate that helps; the pin hold uncertainty stands for it)")
        if wrong:
            fail(f"{args.sdc}: " + "; ".join(wrong))
        print(f"{NAME}: {args.sdc} carries these factors and pin uncertainties: " + ", ".join(f"{key} {value:g}" for key, value in wanted.items()))


if __name__ == "__main__":
    main()
