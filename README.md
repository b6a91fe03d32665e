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
partition as an ECO on the frozen layout. A 100 MHz speed grade builds the same function, with the
late change and the metal-only change in its RTL, on the same die at a 10 ns core clock (1.56
million events per second).

![Routed top level](doc/images/spc_top.png)

## Release 1.3, in progress

Release 1.3 is not made yet, and release 1.2 below is the signed-off product. The work since
release 1.2 adds the 100 MHz grade and fixes four findings of a review of release 1.2 on the
83.3 MHz product:

- The mask SRAM's typical-only arcs took a late factor of 1.10 and an early factor of 0.90. The
  factors now come from the kit's own corners, read by `scripts/sram_derate.py` from the
  standard cells' Liberty (late 2.81 and early 0.58 on the SRAM's delays, 2.08 on its setup
  checks, and its hold check held on the clock pins' uncertainty), in every mode, at the top and
  in its timing views (`runs/spc_top-sram-derate-1.rst`). Release 1.2's figures through the
  SRAMs rested on the kinder 10% factor.
- The design review table has its rows back (S1 to S5, L1 to L6, G1 to G3), the spare cells have
  row P1, and the metal-only change has M1 to M3.
- The `STALL` flop is back on a scan chain, in metal only, behind a flop of its own always-on leaf
  (`runs/spc_top_metal-2.rst`).
- An assertion bound into `control_regs` shows that a stall in the cycle of the clearing write
  leaves `STALL` set, with a bench that sweeps a stall across that write, and
  `make check-stall-clear` shows it failing on a copy in which the clear wins
  (`runs/spc_top_metal-bench-3.rst`).

The grade is `spc_pixel_100` and `spc_top_100`: the same die and function at a 10.0 ns core
clock, built from the RTL with the late change's inhibit words and `STATUS.STALL` in it, and one
RTL patch of its own, which adds the popcount's pair count as a balanced tree. Its partition is
880 x 206.72 um (72 rows), its top's scan pins take 4.8 ns in the functional mode, and its top's
clock tree takes more balance rounds (`runs/spc_top_100-1.rst`, `runs/spc_top_100-2.rst`).
`make signoff` builds and signs it off in a lane of its own beside the product's.

Its figures come from run `release-7`, a clean checkout of commit `3964311` with an empty
`build/`, which ran `make signoff THREADS=4 SIGNOFF_ARGS="--record -j 7"` with the product's lane
on CPUs 0 to 7 and the grade's on CPUs 8 to 14 (`runs/release-7.rst`). The commits after
`3964311` change the metal-only change's stage (its fix below), the make target of the grade's
hand-off, this README, `runs/`, `tools/README.rst` and the documents.

| Level | Verdict in `release-7` | Setup / hold (ns) | Open |
|---|---|---|---|
| `spc_pixel` | SIGNOFF PASS, 28 checks | +0.530 / +0.081 | none |
| `spc_top` | SIGNOFF PASS, 30 checks | +1.329 / +0.054 | none |
| `spc_pixel_eco` | SIGNOFF PASS, 29 checks | +0.516 / +0.095 | none (its utilization, an own check, stays listed) |
| `spc_top_eco` | SIGNOFF PASS, 31 checks | +1.035 / +0.011 | none |
| `spc_top_metal` | SIGNOFF FAIL, 29 checks passed | -0.627 / +0.011 | slack and electrical on the rebuilt top, mended in the stage since (`spc_top_metal-3`: 31 checks passed, +1.035 / +0.011 ns) |
| `spc_pixel_100` | SIGNOFF PASS, 28 checks | +0.177 / +0.110 | none |
| `spc_top_100` | SIGNOFF OPEN, 26 checks passed | +0.376 / +0.071 | bench, coverage, mutants and gate-level runs, all on the locked testbench's `stall_bit` run at 10 ns (row T5) |

`make signoff` of `release-7` took 121 minutes (the grade's lane 61) and ended with 18 steps
passed and 3 failed: the ECO partition's utilization, listed as before, and the metal-only
change's sign-off and flat timing. On the top rebuilt with the new SRAM factors, repair had left a
`clkbuf_1` at the `ev_ready` pin, and the change's new load on that net broke its slew and the
event FIFO's setup. The stage now taps a signal at the net of its buffer tree nearest the spare
that it feeds, and buffers `status_access`; on `release-7`'s routed top the change then passed
31 checks of a whole sign-off run, failing only `record` against a run table that still held
release 1.2's top, and its own checks (`runs/spc_top_metal-3.rst`). A second clean build of the
grade gave the same final DEFs and top netlist. CI's test command (`.ci/run`) passed its 12 steps
on a fresh clone of `97f19a3` in 23 minutes.

Margin given away in `release-7`: the top's hold with the late change's partitions fell from
+0.056 to +0.011 ns at ff, on the array inputs of `u_pixel3`, and the top's clock-pin slew rose
from 113 to 129 ps.

Release 1.3 is not named on this run. `spc_top_100` cannot pass while the locked testbench's
`stall_bit` run fails at 10 ns, and the metal-only change's fix has not yet run in a whole clean
`make signoff`. The release runs (`signoff run --release`) and the product's `make handoff` were
not run on this build; the grade's hand-off was, and wrote its 29 files.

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

Standard-cell power at tt_025C_1v80 from `make check-idle-power`, which measures every level on
its routed layout with extracted parasitics, in armed idle and over the sustained workload of the
testbench. `make power-breakdown` splits the same measurement by class
(`runs/spc_top-idle-2.rst`).

| Figure | Release 1.0 (`release-3`) | Release 1.1 (`release-4`) | Release 1.2 (`release-6`) | 83.3 MHz in `release-7` | 100 MHz grade in `release-7` | Target |
|---|---|---|---|---|---|---|
| Armed idle, die | 6.402 of 46.880 mW (13.7%) | 4.364 of 45.895 mW (9.5%) | 4.278 of 45.633 mW (9.4%) | 4.252 of 45.253 mW (9.4%) | 5.297 of 54.306 mW (9.8%), with inhibit words loaded | at most 10% of the level's own full load |
| Armed idle with the ECO and inhibit words | 6.574 of 47.310 mW (13.9%) | 4.536 of 46.322 mW (9.8%) | 4.480 of 46.105 mW (9.7%) | 4.453 of 45.725 mW (9.7%) | in the row above | at most 10% |
| Armed idle with the metal-only change | | | 4.488 of 46.113 mW (9.7%) | 4.462 of 45.735 mW (9.8%) | in the first row | at most 10% |
| Top in armed idle / under load | 4.24 / 24.13 mW | 2.20 / 23.11 mW | 2.13 / 22.62 mW | 2.11 / 22.24 mW | 2.74 / 26.97 mW | |
| Top's clock buffers in armed idle | 3.05 mW | 1.64 mW | not measured | not measured | not measured | |
| Each partition in armed idle | 0.542 mW | 0.542 mW (unchanged) | 0.536 mW | 0.536 mW | 0.638 mW | |

The specification's limit stays at 15%. The partitions' always-on branches take 2.17 of the
die's armed-idle milliwatts at 83.3 MHz. The grade's full load is higher by about the ratio of the
clocks (1.2), and its idle share stays under 10%.

## Targets and results

The 83.3 MHz figures come from `release-7` unless they name another run, and release 1.2's stand
in `runs/release-6.rst`. The 100 MHz grade's come from `release-7`.

| Target | Specification | 83.3 MHz product | 100 MHz grade |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV | 12.0 ns, 10.0 ns for the grade | +0.530 ns partition, +1.329 ns top, +0.388 ns flat over both levels and all four placements; with the ECO +0.516, +1.035 and +0.379 ns; with the metal-only change -0.627 ns top in `release-7` and +1.035 ns after its fix (`spc_top_metal-3`), +0.379 ns flat | +0.177 ns partition, +0.376 ns top, +0.032 ns flat |
| Hold at ff_n40C_1v95 | met | +0.081 ns partition, +0.054 ns top, +0.062 ns flat; with the ECO +0.095, +0.011 and +0.030 ns; with the metal-only change +0.011 ns top and +0.030 ns flat | +0.110 ns partition, +0.071 ns top, +0.073 ns flat |
| Flat timing, every mode at ss, tt and ff | met | 9 runs, all met, for the frozen design, the ECO and the metal-only change | 9 runs, all met |
| Register port and scan clocks | 25 MHz asynchronous, 20 MHz shift | crossings listed and checked, every mode met at both levels | the same |
| SRAM derates | from the kit's corners | late 2.81 and early 0.58 on delays, 2.08 on setup checks, 0.074 ns of hold uncertainty at the SRAM clock pins (release 1.2: 1.10 and 0.90) | the same |
| Throughput | at most 64 cycles per event | 64 cycles (`FIGURE cycles_per_event`), also with inhibit words loaded | 64 cycles, 1.56 million events per second |
| Fixed latencies | readout 5, abort 8 cycles at most | 4 and 6 cycles, held by assertions and the testbench | the same cycles |
| Outline | about 3:1, at most 4,916,000 um2; partition at most 170,000 um2 (220,000 for the grade) | 3840 x 1280 um (3.0:1, 4,915,200 um2); partition 880 x 193.12 um (169,946 um2) | the same die; partition 880 x 206.72 um (181,914 um2) |
| Channels between partitions | at most 25 um | 21.6 um | 21.6 um |
| Partition utilization | 50% with one point | 50.69% with spares; 54.1% after the ECO, which keeps the outline (open) | 49.63% with the inhibit register and spares |
| Spare cells | about 1.5% of the partition's cell area, about 2% of the top's | 1.6% (11 groups), 1.95% (108 groups); none used by the ECO, 19 used by the metal-only change | the same groups, all unused |
| Static IR drop per rail | 1% partition, 2% top, 3% together | 0.013% partition, 0.319% top, 0.332% together; 0.346% with the ECO; 0.346% with the metal-only change | 0.009% partition, 0.379% top, 0.388% together, with 6 mW per SRAM |
| Armed-idle standard-cell power | at most 15% of full load; 10% in this work | 9.4% (4.25 of 45.25 mW); 9.7% (4.45 of 45.73 mW) with the ECO and inhibit words loaded | 9.8% (5.30 of 54.31 mW) with inhibit words loaded |
| Boundary registers near one clock arrival | plan 100 ps, own bar 300 ps | 0.254 ns at ss, 0.093 ns at ff; 0.220 ns at ss and 0.093 ns at ff with the late change's partitions under the metal-only change | 0.257 ns at ss, 0.091 ns at ff |
| Clock slew at register pins, tt | at most 150 ps | 93 ps partition, 129 ps top, 141 ps ECO partition | 103 ps partition, 106 ps top |
| Partition cells | 13,000 planned; 26,000 at most for the grade | 4,362 synthesized (32 bins, 1,564 registers); 4,654 with the late change | 4,713 synthesized (1,633 registers) |
| Top cells, own logic | 13,000 planned; 26,000 at most for the grade | 22,370 synthesized (11,811 registers) | 22,330 synthesized (11,812 registers) |
| DRC, LVS, antennas | clean | clean at both levels, frozen, with the ECO and with the metal-only change | clean at both levels |
| Coverage | 90% of lines and branches | 100% and 100% partition, 99.1% and 98.8% top | 100% and 100% partition; top not measured, since the `stall_bit` run fails (open) |
| Mutants | 85% of 30, 70% of 20 in control logic | 93.3% and 90% partition, 90% and 95% top | 93.3% and 90% partition; top not measured (open) |
| ECO | outline, pins, scan and idle target kept; at most 646 cells added, none moved or resized, at most 1,615 nets rerouted | outline, pins and pin order unchanged, 607 cells added, none moved or resized, 1,301 nets rerouted, every spare unused and in place | no ECO: the change is in the RTL |
| Metal-only change | base layers, pins, pin order and outline kept; no cell added, removed, moved or resized; at most 150 nets rerouted | all kept, 0 cells added, removed, moved or resized; after the fix 20 spares used, 52 nets routed again and 85 rerouted (`spc_top_metal-3`); the `STALL` flop on `scan_in[1]` | no change: `STALL` is in the RTL, its flop on a chain |

Trial synthesis found the partition at about a third of its planned size and the top's own logic
above its plan, mostly in skid buffers, correction records and tables held in flops. The
specification gives the reasons. SRAM timing rests on the macro's typical-only view. Release
1.2 derated it by 10%; the work toward release 1.3 derives the factors from the kit's corners, and
paths through the SRAMs remain estimates. The pictures are made by `make readme-pictures`.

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
coverage, mutant and gate-level groups open.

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
