# Tidewater-SPC

Tidewater-SPC is the digital photon-counting controller of a PET sensor die, built in sky130
(`sky130_fd_sc_hd`) at 83.3 MHz. It sits south of a SPAD array of four pixels of 64 x 64
microcells. Each pixel feeds one hardened partition, `spc_pixel`, which detects the first-photon
trigger, validates it through a three-level OR tree, decodes the pixel's 128-tap TDC and counts the
fired map two rows a cycle into 32 bins, a total and two moments. The top, `spc_top`, holds the four
partitions, eight mask SRAMs with four hot-cell mask sets per pixel, the frame sequencer and die
validation, saturation correction, the timestamp sorter, a 16-entry event FIFO and a
request/acknowledge register port. Events leave as a 64-bit valid/ready stream, one frame every 64
cycles (1.3 million events per second). A late change adds a 64-bit column-inhibit register to each
partition, and keeps each frame's validation words from its trigger sample, as an ECO on the frozen
layout. A 100 MHz speed grade builds the same function, with the
late change and the metal-only change in its RTL, on the same die at a 10 ns core clock (1.56
million events per second).

![Routed top level](doc/images/spc_top.png)

## Work since release 1.2

Release 1.2 below is the signed-off release. The work since then mends two faults of the product
and four findings of a review of release 1.2, and adds the 100 MHz grade. It is not released: the
two tops built on the late change's partition miss hold at the array pins by 0.021 ns at ff in
sign-off's run, the partition misses its own cell goal by 5 cells, and the grade's top stays
open. Each miss stands in `signoff/pending` with its figure.

The faults:

- A frame's validation words. A partition `CONFIG` write between a pixel's trigger and the end of
  its validation split one decision between two words: `WINDOW` came from the trigger sample,
  while `T_GROUP`, `T_QUAD` and `T_PIXEL` were read live in the three level cycles. The late
  change's inhibit words gated each window sample with the word standing at that sample. An event
  could come out that neither word gives. The late change's patch now loads copies of both
  inhibit words and of the three thresholds in the trigger sample, so the ECO partition, the tops
  built on it and the grade carry the mend, and the frozen partition keeps release 1.0's logic.
  A bench sweeps a `CONFIG` or inhibit write across the frame in every configuration that carries
  the mend, and `make check-config-window` shows it failing without the copies. The ECO stage
  places the 70 copies beside the `hit` bits that read them and gives them a clock branch of the
  frozen branch's depth (`runs/spc_pixel_eco-8.rst`, design review W1 and W2).
- Armed-idle power was measured at tt only. `make check-idle-power` and the checks of the late
  change, the metal-only change and the grade now measure at ss_100C_1v60, the requirement's
  corner, against its 15%, and at tt against this work's 10% (row W3).

The documents also state the result path's depth, `reg_rst_n` against a mask write that waits,
and the port and register timing that the interface had left open.

The findings of the review of release 1.2, on the 83.3 MHz product:

- The mask SRAM's typical-only arcs took a late factor of 1.10 and an early factor of 0.90. The
  factors now come from the kit's own corners, read by `scripts/sram_derate.py` from the
  standard cells' Liberty (late 2.81 and early 0.58 on the SRAM's delays, 2.08 on its setup
  checks, and its hold check held on the clock pins' uncertainty), in every mode, at the top and
  in its timing views (`runs/spc_top-sram-derate-1.rst`). Release 1.2's figures through the
  SRAMs rested on the kinder 10% factor.
- The design review table has its rows back (S1 to S5, L1 to L6, G1 to G3), the spare cells have
  row P1, and the metal-only change has M1 to M4.
- The `STALL` flop is back on a scan chain, in metal only, behind a flop of its own always-on leaf
  (`runs/spc_top_metal-2.rst`).
- An assertion bound into `control_regs` shows that a stall in the cycle of the clearing write
  leaves `STALL` set, with a bench that sweeps a stall across that write, and
  `make check-stall-clear` shows it failing on a copy in which the clear wins
  (`runs/spc_top_metal-bench-3.rst`).

The grade is `spc_pixel_100` and `spc_top_100`: the same die and function at a 10.0 ns core
clock, built from the RTL with the late change's inhibit words, the frame's copies and
`STATUS.STALL` in it, and one RTL patch of its own, which adds the popcount's pair count as a
balanced tree. Its partition is 880 x 212.16 um (74 rows), its top's scan pins take 4.8 ns in the
functional mode, and its top's clock tree takes more balance rounds (`runs/spc_top_100-1.rst`,
`runs/spc_top_100-2.rst`). `make signoff` builds and signs it off in a lane of its own beside the
product's.

Its figures come from run `release-9`: a clean checkout of commit `e0adcdb`, with an empty
`build/`, ran `make signoff THREADS=4 SIGNOFF_ARGS="--record -j 7"` with the product's lane on
CPUs 0 to 7 and the grade's on CPUs 8 to 14, in 107 minutes (`runs/release-9.rst`). The
commits after `e0adcdb` change only `signoff/pending`, the documents, this README and `runs/`.

| Level | Verdict in `release-9` | Setup / hold (ns) | Open |
|---|---|---|---|
| `spc_pixel` | SIGNOFF PASS, 28 checks | +0.530 / +0.081 | none |
| `spc_top` | SIGNOFF PASS, 30 checks | +1.329 / +0.054 | none |
| `spc_pixel_eco` | SIGNOFF OPEN, 28 checks passed | +0.458 / +0.091 | its own cell goal: 1,099 cells added against 1,094, listed in `signoff/pending` |
| `spc_top_eco` | SIGNOFF FAIL, 29 checks passed | +0.885 / -0.021 | hold at the array pins, -0.078 ns at ss and -0.021 ns at ff (row W4), and the partition's open goal |
| `spc_top_metal` | SIGNOFF FAIL, 29 checks passed | +0.885 / -0.021 | the same array-pin hold and open partition goal |
| `spc_pixel_100` | SIGNOFF PASS, 28 checks | +0.300 / +0.079 | none |
| `spc_top_100` | SIGNOFF OPEN, 25 checks passed | +0.297 / +0.039 | bench, coverage, mutants and gate-level runs on the locked testbench's `stall_bit` run (row T5), and the clocks group on a late scan chain head, 0.593 ns from the mean (row T6) |

The top's hold at the array pins is the one timing miss. The tops keep their cells, and the
frame's copies and their wires load the always-on clock branch behind the partition's array
registers, so the hold requirement of the ECO partition's view at `px_col` rises: 1.152 ns at ss
for `px_col[46]`, against 1.003 ns with the late change alone and 0.888 ns frozen. Flat timing over
the four placements, which times the partitions' own wires, meets it at +0.016 ns at ff, and
sign-off's top-level run, which times the partitions by their views, misses by 0.021 ns at ff and
0.078 ns at ss. `signoff/pending` lists it for both tops since that run. The earlier run of this
work, `release-8` of commit `12174e5`, found a loop in the ECO's plan, which the stage has mended
since (`runs/release-8.rst`).

The product's own checks pass on the frozen design, the ECO and the metal-only change except the
ECO partition's utilization, 56.8% against 50% with one point, because the late change keeps the
outline. The grade's own checks miss flat setup by 0.027 ns at ss, a boundary register of
`u_pixel2` lies 0.559 ns from the mean (bar 0.300 ns), and its armed idle is 10.1% at tt against
the 10% of this work (11.4% at ss, within 15%), all with the 74-row partition that the copies need
(row T6). `make signoff` ended with 17 steps passed and 4 failed: the two tops' sign-off on that
hold, the ECO partition's utilization and the grade's own checks. CI's test command (`.ci/run`)
ran its 12 steps on a fresh clone of `e0adcdb` in 19 minutes. Ten passed, and the late change's
and the metal-only change's steps failed only on their lock groups, which judged nothing because
that clone had no lock folder beside it. With one, the lock group of each of the five changed
configurations passes.

Not run on this build: the release runs (`signoff run --release`), which need every
configuration signed off, and `make handoff`. Margin given away: the late change's partition's
setup at ss fell from +0.516 to +0.458 ns, and the grade's top setup from +0.376 to +0.297 ns.

## Release 1.2

Release 1.2 is commit `30987f5`. It adds spare cells and decap fill to the base
layers of both levels, and proves the spares with one metal-only functional change at the top,
`STATUS.STALL`, signed off as `spc_top_metal`. Its figures come from run `release-6`: a clean
checkout of commit `d04b6eb`, with an empty `build/`, ran `make signoff THREADS=4
SIGNOFF_ARGS="--record -j 8"` in 126 minutes, which rebuilt both levels, the late change and the
metal-only change from the RTL, signed off all five configurations and ran every own check. All
five ended SIGNOFF PASS in that one run. Then `signoff run --release` ran on each configuration
from that build, and `make handoff` wrote its 54 files there. The commits after
`d04b6eb` up to `30987f5` change only the README, `runs/`, `signoff/pending` and the documents.

Release 1.1 is commit `3901060`. Its figures came from run `release-4`, a clean checkout of
commit `7d90a0b`, and stand in `runs/release-4.rst`. Release 1.0 is commit `a49e36a`, with its
figures from `release-3`.

| Level | Verdict in `release-6` | Setup / hold (ns) | Open |
|---|---|---|---|
| `spc_pixel` | SIGNOFF PASS, 28 checks | +0.530 / +0.081 | none |
| `spc_top` | SIGNOFF PASS, 30 checks | +1.439 / +0.056 | none |
| `spc_pixel_eco` | SIGNOFF PASS, 29 checks | +0.516 / +0.095 | none |
| `spc_top_eco` | SIGNOFF PASS, 31 checks | +1.439 / +0.056 | none |
| `spc_top_metal` | SIGNOFF PASS, 31 checks | +1.067 / +0.056 | none |

The release runs all ended SIGNOFF PASS: `spc_pixel` 29 checks, `spc_top` 31, `spc_pixel_eco` 30,
`spc_top_eco` 32 and `spc_top_metal` 32, in 88 minutes (`runs/release-6.rst`). CI's test command
(`.ci/run`) passed its 10 steps on a fresh clone of `d04b6eb` in 22 minutes.

Spare cells. The partition holds 11 groups of 13 cells (1,225 um2, 1.6% of its cell area) spread
along the trigger tree, TDC decoder, row mask, popcount tree, accumulators and result port, and
stays at 50.69% utilization. The top holds 108 groups (12,027 um2, 1.95% of its own cell area)
beside the placed logic of every unit. Inputs are tied, outputs open, gates dont_touch, and each
group's scan flop sits on a chain with its data tied, clocked from a branch that stops in armed
idle (the configuration branch in the partition). A stage of its own places them after global
placement. Decap cells take every gap of three sites or more: 7,062 cells (74,013 um2) in each
partition and 156,117 (1,840,304 um2) at the top, adding about 23 nW and 0.5 uW of leakage at tt.
The specification derives the mix and the counts, and the integration guide tables the groups.

The metal-only change. `STATUS` bit 3 is set by every pin cycle with `ev_valid` high and
`ev_ready` low and held until a write of `STATUS` with bit 3 set, and a stall in the cycle of
that write wins. The RTL and testbench changes are patches in `eco/metal/` on the late change's
copy. A stage on the routed top wires 19 spares by query (the `0x0008` decode is built from spares
too), moves their pins off the tie-offs and routes the 50 changed nets again: no cell is added,
removed, moved or resized, fill included, and 110 nets are rerouted against the specification's
bound of 150. The flop that holds `STALL` moves to an always-on clock leaf, which broke the hold of
its scan input, so it is taken off its chain and listed as the one top flop outside every chain.
The changed netlist equals the patched RTL by sign-off's `rtl` and `equiv` groups and by the
project's functional and test-mode equivalence jobs.

Review findings. The shorter clock trunk to the partition pins was tried once on upper metal
with a non-default rule and not kept, because the router dropped the rule along the spine and a
boundary register moved to 0.404 ns (`runs/spc_top-trunk-1.rst`). The partition's utilization
tolerance is kept in one place, the flow settings, which both the floorplan and the channel check
read (routed range 49 to 51%). The partition and the top were built the same three times from
clean folders (`release-5`, `release-5b`, `release-6`), and the late change and the metal-only
change three times (`release-6` and two builds on other CPUs, one with another hash seed), each
time with the same final DEF (`runs/release-6.rst`).

The late change now clocks its 64 inhibit flops from copies of the configuration branch's clock
gate and root buffer, so that the frozen branch keeps its load (`runs/spc_pixel_eco-7.rst`).
Before, the changed top's clock branch check failed with the late change's partitions (a
`column_inhibit` register 0.336 ns from the boundary's mean at ss, bar 0.300 ns); now it reads
0.288 ns, and the ECO partition's setup rose from +0.297 to +0.516 ns.

Open, in `signoff/pending` with its figure: the ECO partition's utilization, 54.05% against 50%
with one point, because the late change keeps the outline (53.0% in release 1.1). `make signoff`
of `release-6` ended with 17 steps passed and this one failed.

## Power

Standard-cell power from `make check-idle-power`, which measures every level on its routed layout
with extracted parasitics, in armed idle and over the sustained workload of the testbench, at
ss_100C_1v60 against the specification's 15% and at tt_025C_1v80 against this work's 10%.
`make power-breakdown` splits the same measurement by class (`runs/spc_top-idle-2.rst`). The
releases measured at tt only.

| Figure | Release 1.0 (`release-3`), tt | Release 1.1 (`release-4`), tt | Release 1.2 (`release-6`), tt | 83.3 MHz in `release-9`, ss / tt | 100 MHz grade in `release-9`, ss / tt | Target |
|---|---|---|---|---|---|---|
| Armed idle, die | 6.402 of 46.880 mW (13.7%) | 4.364 of 45.895 mW (9.5%) | 4.278 of 45.633 mW (9.4%) | 4.113 of 37.486 mW (11.0%) / 4.252 of 45.253 mW (9.4%) | 5.277 of 46.159 mW (11.4%) / 5.621 of 55.849 mW (10.1%), with inhibit words loaded | ss at most 15%, tt at most 10% |
| Armed idle with the ECO and inhibit words | 6.574 of 47.310 mW (13.9%) | 4.536 of 46.322 mW (9.8%) | 4.480 of 46.105 mW (9.7%) | 4.403 of 38.860 mW (11.3%) / 4.559 of 46.797 mW (9.7%) | in the row above | the same |
| Armed idle with the metal-only change | | | 4.488 of 46.113 mW (9.7%) | 4.411 of 38.869 mW (11.3%) / 4.568 of 46.807 mW (9.8%) | in the first row | the same |
| Top in armed idle / under load | 4.24 / 24.13 mW | 2.20 / 23.11 mW | 2.13 / 22.62 mW | ss 2.19 / 18.75 mW, tt 2.11 / 22.24 mW | ss 2.76 / 23.33 mW, tt 2.78 / 27.79 mW | |
| Each partition in armed idle | 0.542 mW | 0.542 mW (unchanged) | 0.536 mW | ss 0.482, tt 0.536 mW; with the ECO 0.553 and 0.612 mW | ss 0.630, tt 0.710 mW | |

At ss the cells leak about 1,400 times as much as at tt while the dynamic power falls with the
supply, so the share is higher there: 11.0% for the product against 9.4% at tt. Every level holds
the specification's 15% at ss. The grade's tt share, 10.1%, misses this work's 10% (listed).

## Targets and results

The figures come from `release-9` unless they name another run, and release 1.2's stand in
`runs/release-6.rst`.

| Target | Specification | 83.3 MHz product | 100 MHz grade |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV | 12.0 ns, 10.0 ns for the grade | +0.530 ns partition, +1.329 ns top, +0.388 ns flat over both levels and all four placements; with the ECO +0.458, +0.885 and +0.319 ns; with the metal-only change +0.885 ns top and +0.319 ns flat | +0.300 ns partition, +0.297 ns top, -0.027 ns flat (open) |
| Hold at ff_n40C_1v95 | met | +0.081 ns partition, +0.054 ns top, +0.062 ns flat; with the ECO +0.091 ns partition, -0.021 ns top by the partition's view (-0.078 ns at ss, open) and +0.016 ns flat; with the metal-only change -0.021 ns top by the partition's view (open) and +0.016 ns flat | +0.079 ns partition, +0.039 ns top |
| Flat timing, every mode at ss, tt and ff | met | 9 runs, all met, for the frozen design and the ECO; all met with the metal-only change | 9 runs, setup missed by 0.027 ns at ss on 2 endpoints (open) |
| Register port and scan clocks | 25 MHz asynchronous, 20 MHz shift | crossings listed and checked, every mode met at both levels | the same |
| SRAM derates | from the kit's corners | late 2.81 and early 0.58 on delays, 2.08 on setup checks, 0.074 ns of hold uncertainty at the SRAM clock pins (release 1.2: 1.10 and 0.90) | the same |
| Throughput | at most 64 cycles per event | 64 cycles (`FIGURE cycles_per_event`), also with inhibit words loaded | 64 cycles, 1.56 million events per second |
| Fixed latencies | readout 5, abort 8 cycles at most | 4 and 6 cycles, held by assertions and the testbench | the same cycles |
| A frame's decision against register writes | the old or the new word, never a mix | the ECO partition keeps a frame's inhibit words and thresholds from its trigger sample; the sweep bench passes at 12 ns, and fails on a copy without the copies (`make check-config-window`); the frozen partition keeps release 1.0's live reads | the same, at 10 ns |
| Outline | about 3:1, at most 4,916,000 um2; partition at most 170,000 um2 (220,000 for the grade) | 3840 x 1280 um (3.0:1, 4,915,200 um2); partition 880 x 193.12 um (169,946 um2) | the same die; partition 880 x 212.16 um (186,701 um2) |
| Channels between partitions | at most 25 um | 21.6 um | 21.6 um |
| Partition utilization | 50% with one point | 50.69% with spares; 56.8% after the ECO, which keeps the outline (open) | 50.42% with the inhibit register, the frame's copies and spares |
| Spare cells | about 1.5% of the partition's cell area, about 2% of the top's | 1.6% (11 groups), 1.95% (108 groups); none used by the ECO, 20 used by the metal-only change | the same groups, all unused |
| Static IR drop per rail | 1% partition, 2% top, 3% together | 0.013% partition, 0.319% top, 0.332% together; 0.346% with the ECO; 0.346% with the metal-only change | 0.013% partition, 0.380% top, 0.393% together, with 6 mW per SRAM |
| Armed-idle standard-cell power | at most 15% of full load at ss; 10% at tt in this work | 11.0% at ss and 9.4% at tt; 11.3% and 9.7% with the ECO and inhibit words loaded | 11.4% at ss; 10.1% at tt (open) |
| Boundary registers near one clock arrival | plan 100 ps, own bar 300 ps | within 0.300 ns at ss and ff for the frozen design; 0.254 ns at ss and 0.117 ns at ff under the metal-only change | 0.559 ns at ss on `u_pixel2` (open) |
| Clock slew at register pins, tt | at most 150 ps | 93 ps partition, 129 ps top, 145 ps ECO partition | 106 ps partition, 107 ps top |
| Partition cells | 13,000 planned; 26,000 at most for the grade | 4,362 synthesized (32 bins, 1,564 registers); 4,955 with the late change and the frame's copies | 5,030 synthesized |
| Top cells, own logic | 13,000 planned; 26,000 at most for the grade | 22,370 synthesized (11,811 registers) | 22,326 synthesized |
| DRC, LVS, antennas | clean | clean at both levels, frozen, with the ECO and with the metal-only change | clean at both levels |
| Coverage | 90% of lines and branches | 100% and 100% partition, 99.1% and 98.8% top; 100% and 100% ECO partition, 99.2% and 98.9% ECO top | 100% and 100% partition; top not measured, since the `stall_bit` run fails (open) |
| Mutants | 85% of 30, 70% of 20 in control logic | 93.3% and 90% partition, 90% and 95% top, the same at both ECO levels | 93.3% and 90% partition; top not measured (open) |
| ECO | outline, pins, scan and idle target kept; at most 1,094 cells added, none moved or resized, at most 2,735 nets rerouted (twice the specification's estimate) | outline, pins and pin order unchanged, 1,099 cells added (open), none moved or resized, 2,518 nets rerouted, every spare unused and in place | no ECO: the change is in the RTL |
| Metal-only change | base layers, pins, pin order and outline kept; no cell added, removed, moved or resized; at most 150 nets rerouted | all kept, 0 cells added, removed, moved or resized; 20 spares used, 52 nets routed again and 74 rerouted; the `STALL` flop on `scan_in[1]` | no change: `STALL` is in the RTL, its flop on a chain |

Trial synthesis found the partition at about a third of its planned size and the top's own logic
above its plan, mostly in skid buffers, correction records and tables held in flops. The
specification gives the reasons. SRAM timing rests on the macro's typical-only view. Release
1.2 derated it by 10%; the work since derives the factors from the kit's corners, and paths
through the SRAMs remain estimates. The pictures are made by `make readme-pictures`.

Release 1.2 gives away hold margin for its clock balance: the top's hold at ff fell from
+0.105 to +0.056 ns and flat hold from +0.107 to +0.059 ns, on a scan shift path into a boundary
register that the routed balance delays, and the top's clock-pin slew rose from 106 to 113 ps.
Setup at the top recovered to +1.439 ns, and the metal-only change takes it to +1.067 ns on the
read of bit 3. The late change's new clock branch costs cells: 607 added (553 in `release-5`,
goal 646) and 1,301 nets rerouted (1,193, goal 1,615), because the inhibit flops now capture
earlier and repair buffered their inputs. `runs/release-6.rst` has the whole before-and-after
table.

Known weaknesses: three mutants of the partition survive all of its benches, the gating
checkers included (design review rows G1 to G3). Mutants 9, 10 and 12 of `spc_top_metal` (pixel 3's
result ready, the FIFO's `full`, a lane bin gate's clock) survive every bench, and mutant 14 is
caught only by the gating checkers, with the reasons in row M3. The `STALL` priority assertion
cannot be bound in sign-off's mutant runs, which build the top flat, so there the sweep bench
checks the pins alone (row M2). The gating checkers run in extra benches, because sign-off refuses
a bind in a design's main bench, and a release run counts the main bench alone. The locked
testbench's `stall_bit` run fails at 10 ns (row T5), which leaves the 100 MHz top's bench,
coverage, mutant and gate-level groups open. The sweep bench of the frame's words checks each
outcome against the documents' cycles, but where the old and the new word give the same outcome
(cases B and C) it cannot tell which word a frame took. The frozen partition, without the late
change, still reads the three thresholds live.

## Documents

- `doc/spec.rst`: the specification, with pipelines, latencies, floorplan, clocking and power
- `doc/interface.rst`: ports, registers, frame timing, event format and resets, as seen from outside
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them
- `doc/integration.rst`: placements, supplies, clocks, budgets, scan and the ECO, for whoever integrates the block
- `doc/images/`: the routed top level and the routed partition, made by `make readme-pictures`
- `tests/gating/`: the checkers that hold the specification's clock gating rules, bound into both testbenches
- `eco/README.rst`: how the late change's and the metal-only change's patches are applied
- `grade_100/rtl.patch`: the 100 MHz grade's own RTL change, applied after both changes' patches
- `tests/metal/`: the `STALL` priority checker and its sweep bench
- `tests/config_window/`: the bench that sweeps a `CONFIG` or inhibit write across a frame
- `runs/`: the run table and a record of each run that decided something

## Building

The project needs the sign-off command `signoff`, the sky130 PDK under `$PDK_ROOT`, OpenROAD,
KLayout, Verilator and the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, which also says which tool runs each step. Only `tools/` names those tools.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: the sign-off groups lock, design, bench, coverage and mutants at both levels, the partition flow through placement with its checks, equivalence of the placed partition with the RTL, early sign-off of both levels, the floorplan check and its failing cases, the lock, design, bench and mutant groups of both ECO levels, the lock, design and bench groups of the metal-only change, and the lock, design and early groups of the 100 MHz grade (about 25 minutes) |
| `make signoff` | Two lanes side by side, each pinned to its own cores (`SIGNOFF_PRODUCT_CPUS`, `SIGNOFF_GRADE_CPUS`). The product's: both levels from the RTL to GDS, a whole `signoff run` at each level, the project's own checks, then the late change's ECO at both levels with its equivalence and own checks, then the metal-only change with its sign-off, equivalence and own checks. The grade's: both levels of the 100 MHz grade, their sign-off and their own checks (`make grade-checks`). `SIGNOFF_ARGS=--record` records the figures |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, port budgets and pin orders of the partition, the ECO partition and the top, the GDS, netlists, SPEF and SDC of the top with the metal-only change, and the partition and top of the 100 MHz grade in `grade_100/`, all in `build/handoff/` |
| `make grade-pixel grade-top` | The 100 MHz grade's partition and top from the RTL to GDS, in `build/grade_100`; `make grade-make GRADE_TARGET=...` runs any other target of the product's flows for the grade |
| `make check-stall-clear` | The `STALL` priority assertion, failing on a copy in which the clearing write wins and passing on the metal-only change's sources |
| `make check-config-window` | The sweep of a `CONFIG` or inhibit write across a frame, failing on a copy without the frame's copies of the words and passing on the metal-only change's sources |
| `make check-sram-derate` | The SRAM derates in the top's SDC against those that `scripts/sram_derate.py` derives from the kit's Liberty |
| `make eco-pixel eco-top` | The late change: the patched RTL synthesized and copied into the frozen routed partition, and the top's GDS with it |
| `make metal-top` | The metal-only change: spares of the routed top wired up by query and the changed nets routed again, with the top's GDS and the late change's partitions |
| `make check-spares` | Every spare of the routed top as it was made: master, tied inputs, open outputs, clock and chain |
| `make sim-verilator` | Every testbench run in Verilator, as sign-off runs it, with the clock gating checkers bound in |
| `make power-breakdown` | After `make check-idle-power`, the same measurement by level, window and cell class, and the top's clock tree by origin |
| `make pixel-route`, `make top-gds` | The partition and the top from synthesis to routed layout and GDS |

Only `SIGNOFF PASS` from `signoff` counts as signed off. Items not met yet stand in
`signoff/pending`. Make `build/` a link to a folder outside the checkout if you want results to
survive a fresh clone; CI starts from an empty one.
