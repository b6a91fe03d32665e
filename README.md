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

## Status

Release 1.3 is the sources of commit `f55c1b9`. Its figures come from run `release-10`: a clean
checkout of that commit, with an empty `build/`, ran `make signoff THREADS=4 SIGNOFF_ARGS="--record -j 7"`
with the product's lane on CPUs 0 to 7 and the grade's on CPUs 8 to 14, in 133 minutes
(`runs/release-10.rst`). It rebuilt both levels of the product and of the grade from the RTL, the
late change and the metal-only change, ran sign-off on all seven configurations and every own
check, and ended with 20 steps passed and one failed, `eco-checks` on the listed utilization
below. The commits after `f55c1b9` change only the README, its pictures and their make rule,
`runs/` and the documents.

| Level | Verdict in `release-10` | Setup / hold (ns) | Open |
|---|---|---|---|
| `spc_pixel` | SIGNOFF PASS, 28 checks | +0.530 / +0.081 | none |
| `spc_top` | SIGNOFF PASS, 30 checks | +1.329 / +0.054 | none |
| `spc_pixel_eco` | SIGNOFF PASS, 29 checks | +0.460 / +0.095 | none |
| `spc_top_eco` | SIGNOFF PASS, 31 checks | +0.363 / +0.007 | none |
| `spc_top_metal` | SIGNOFF PASS, 31 checks | +0.363 / +0.007 | none |
| `spc_pixel_100` | SIGNOFF PASS, 28 checks | +0.300 / +0.079 | none |
| `spc_top_100` | SIGNOFF OPEN, 26 checks passed | +0.225 / +0.104 | bench, coverage, mutants and gate-level runs on the locked testbench's `stall_bit` run (row T5) |

Then `signoff run --release` ran on six configurations from the same build, and each ended
SIGNOFF PASS: `spc_pixel` 29 checks, `spc_top` 31, `spc_pixel_eco` 30, `spc_top_eco` 32,
`spc_top_metal` 32 and `spc_pixel_100` 29. `spc_top_100` is not released, because its `stall_bit`
groups are open. `make handoff` then wrote 83 files of `spc_pixel`, `spc_pixel_eco`, `spc_top` and
`spc_top_metal`, and 29 of the grade's partition and top, from that build. CI's test command
(`.ci/run`) passed its 12 steps on a fresh clone of `f55c1b9` in 33 minutes, and on one of
`9e51483`, which adds the README picture's make rule, in 20 minutes.

Open, in `signoff/pending` with its figure:

- The late change's partition is at 56.7% utilization against the 50% target with one point,
  because the change keeps the outline. `make signoff` counts `eco-check-floorplan` as its one
  failed step.
- The locked testbench's `stall_bit` run counts two stall cycles at a 10 ns clock, so the
  100 MHz top's bench, coverage, mutant and gate-level groups stay open (design review T5), and
  `spc_top_100` is not released.

Release 1.3 holds, beside what release 1.2 held:

- A frame's validation words. The late change's partition loads copies of `T_GROUP`, `T_QUAD`,
  `T_PIXEL` and both inhibit words in a pixel's trigger sample, as it loads `WINDOW`, and the
  frame reads only the copies. A `CONFIG` or inhibit write during a frame therefore gives the
  outcome of the old word or of the new one, never a mix. The ECO partition, both tops on it and
  the grade carry the copies. The frozen `spc_pixel` keeps release 1.0's live reads. A bench
  sweeps such a write across the frame in every configuration that carries the copies, and
  `make check-config-window` shows it failing on a copy without them.
- The late change's ECO keeps the frozen clock tree's wires and load, so the array's input
  registers stay within what the top's frozen wires to `px_col` and `px_row` allow (the
  specification's *ECO routing*). It adds 1,070 cells against its bound of 1,094.
- Armed-idle power is measured at ss_100C_1v60, the requirement's corner, against its 15%, and at
  tt against this work's 10%.
- The mask SRAM's typical-only arcs take derates from the kit's own corners, read by
  `scripts/sram_derate.py` from the standard cells' Liberty (late 2.81 and early 0.58 on its
  delays, 2.08 on its setup checks, its hold check held on the clock pins' uncertainty), in every
  mode, at the top and in its timing views.
- The `STALL` flop of the metal-only change sits on a scan chain, and an assertion bound into
  `control_regs`, with a bench that sweeps a stall across the clearing write, shows that a stall
  in that cycle leaves `STALL` set (`make check-stall-clear`).
- The documents state the result path's depth, `reg_rst_n` against a mask write that waits, and
  the port and register timing at the interface.
- The 100 MHz grade, `spc_pixel_100` and `spc_top_100`: the same die and function at a 10.0 ns
  core clock, built from the RTL with the late change, the frame's copies and `STATUS.STALL` in it,
  and one RTL patch of its own, which adds the popcount's pair count as a balanced tree. Its
  partition is 880 x 212.16 um (74 rows). `make signoff` builds and signs it off in a lane of its
  own.

![Routed partition with the late change](doc/images/spc_pixel_eco.png)

## Earlier releases

| Release | Commit | Figures from | Configurations signed off |
|---|---|---|---|
| 1.2 | `30987f5` | `release-6`, clean checkout of `d04b6eb` | `spc_pixel`, `spc_top`, `spc_pixel_eco`, `spc_top_eco`, `spc_top_metal`, each SIGNOFF PASS in one run and in its release run |
| 1.1 | `3901060` | `release-4`, clean checkout of `7d90a0b` | `spc_pixel`, `spc_top`, `spc_pixel_eco`, `spc_top_eco` |
| 1.0 | `a49e36a` | `release-3` | `spc_pixel`, `spc_top` |

Release 1.2 added spare cells and decap fill to the base layers of both levels and the metal-only
change `STATUS.STALL`. Its frame decisions could mix two `CONFIG` words, and its figures through
the SRAMs rest on a 10% derate. `runs/release-6.rst` holds its figures.

## Spare cells and the metal-only change

The partition holds 11 groups of 13 cells (1,225 um2, 1.6% of its cell area) spread along the
trigger tree, TDC decoder, row mask, popcount tree, accumulators and result port. The top holds
108 groups (12,027 um2, 1.95% of its own cell area) beside the placed logic of every unit. Inputs
are tied, outputs open, gates dont_touch, and each group's scan flop sits on a chain with its data
tied, clocked from a branch that stops in armed idle (the configuration branch in the partition).
The late change uses none of them, and the metal-only change uses 20. Decap cells take every gap
of three sites or more. The specification derives the mix and the counts, and the integration
guide tables the groups.

The metal-only change. `STATUS` bit 3 is set by every pin cycle with `ev_valid` high and
`ev_ready` low and held until a write of `STATUS` with bit 3 set, and a stall in the cycle of
that write wins. The RTL and testbench changes are patches in `eco/metal/` on the late change's
copy. A stage on the routed top wires the spares by query and routes the changed nets again: no
cell is added, removed, moved or resized, fill included. The changed netlist equals the patched
RTL by sign-off's `rtl` and `equiv` groups and by the project's functional and test-mode
equivalence jobs.

## Power

Standard-cell power from `make check-idle-power`, which measures every level on its routed layout
with extracted parasitics, in armed idle and over the sustained workload of the testbench, at
ss_100C_1v60 against the specification's 15% and at tt_025C_1v80 against this work's 10%.
`make power-breakdown` splits the same measurement by class (`runs/spc_top-idle-2.rst`). The
releases measured at tt only.

| Figure | Release 1.0 (`release-3`), tt | Release 1.1 (`release-4`), tt | Release 1.2 (`release-6`), tt | 83.3 MHz in `release-10`, ss / tt | 100 MHz grade in `release-10`, ss / tt | Target |
|---|---|---|---|---|---|---|
| Armed idle, die | 6.402 of 46.880 mW (13.7%) | 4.364 of 45.895 mW (9.5%) | 4.278 of 45.633 mW (9.4%) | 4.113 of 37.486 mW (11.0%) / 4.252 of 45.253 mW (9.4%) | 5.210 of 46.662 mW (11.2%) / 5.530 of 56.456 mW (9.8%), with inhibit words loaded | ss at most 15%, tt at most 10% |
| Armed idle with the ECO and inhibit words | 6.574 of 47.310 mW (13.9%) | 4.536 of 46.322 mW (9.8%) | 4.480 of 46.105 mW (9.7%) | 4.396 of 38.847 mW (11.3%) / 4.544 of 46.765 mW (9.7%) | in the row above | the same |
| Armed idle with the metal-only change | | | 4.488 of 46.113 mW (9.7%) | 4.404 of 38.856 mW (11.3%) / 4.553 of 46.775 mW (9.7%) | in the first row | the same |
| Top in armed idle / under load | 4.24 / 24.13 mW | 2.20 / 23.11 mW | 2.13 / 22.62 mW | ss 2.19 / 18.75 mW, tt 2.11 / 22.24 mW | ss 2.69 / 23.84 mW, tt 2.69 / 28.39 mW | |
| Each partition in armed idle | 0.542 mW | 0.542 mW (unchanged) | 0.536 mW | ss 0.482, tt 0.536 mW; with the ECO 0.551 and 0.607 mW | ss 0.630, tt 0.710 mW | |

At ss the cells leak about 1,400 times as much as at tt while the dynamic power falls with the
supply, so the share is higher there: 11.0% for the product against 9.4% at tt. Every level holds
the specification's 15% at ss and this work's 10% at tt.

## Targets and results

The figures come from `release-10` unless they name another run, and release 1.2's stand in
`runs/release-6.rst`.

| Target | Specification | 83.3 MHz product | 100 MHz grade |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV | 12.0 ns, 10.0 ns for the grade | +0.530 ns partition, +1.329 ns top, +0.388 ns flat over both levels and all four placements; with the ECO +0.460, +0.363 and +0.050 ns; with the metal-only change +0.363 ns top and +0.050 ns flat | +0.300 ns partition, +0.225 ns top, +0.004 ns flat |
| Hold at ff_n40C_1v95 | met | +0.081 ns partition, +0.054 ns top, +0.062 ns flat; with the ECO +0.095 ns partition, +0.008 ns top by the partition's view (+0.007 ns at ss) and +0.039 ns flat; with the metal-only change +0.008 ns top by the partition's view and +0.039 ns flat | +0.079 ns partition, +0.104 ns top, +0.110 ns flat |
| Flat timing, every mode at ss, tt and ff | met | 9 runs, all met, for the frozen design and the ECO; all met with the metal-only change | 9 runs, all met |
| Register port and scan clocks | 25 MHz asynchronous, 20 MHz shift | crossings listed and checked, every mode met at both levels | the same |
| SRAM derates | from the kit's corners | late 2.81 and early 0.58 on delays, 2.08 on setup checks, 0.074 ns of hold uncertainty at the SRAM clock pins (release 1.2: 1.10 and 0.90) | the same |
| Throughput | at most 64 cycles per event | 64 cycles (`FIGURE cycles_per_event`), also with inhibit words loaded | 64 cycles, 1.56 million events per second |
| Fixed latencies | readout 5, abort 8 cycles at most | 4 and 6 cycles, held by assertions and the testbench | the same cycles |
| A frame's decision against register writes | the old or the new word, never a mix | the ECO partition keeps a frame's inhibit words and thresholds from its trigger sample; the sweep bench passes at 12 ns, and fails on a copy without the copies (`make check-config-window`); the frozen partition keeps release 1.0's live reads | the same, at 10 ns |
| Outline | about 3:1, at most 4,916,000 um2; partition at most 170,000 um2 (220,000 for the grade) | 3840 x 1280 um (3.0:1, 4,915,200 um2); partition 880 x 193.12 um (169,946 um2) | the same die; partition 880 x 212.16 um (186,701 um2) |
| Channels between partitions | at most 25 um | 21.6 um | 21.6 um |
| Partition utilization | 50% with one point | 50.69% with spares; 56.7% after the ECO, which keeps the outline (open) | 50.42% with the inhibit register, the frame's copies and spares |
| Spare cells | about 1.5% of the partition's cell area, about 2% of the top's | 1.6% (11 groups), 1.95% (108 groups); none used by the ECO, 20 used by the metal-only change | the same groups, all unused |
| Static IR drop per rail | 1% partition, 2% top, 3% together | 0.013% partition, 0.319% top, 0.332% together; 0.341% with the ECO; 0.341% with the metal-only change | 0.013% partition, 0.381% top, 0.394% together, with 6 mW per SRAM |
| Armed-idle standard-cell power | at most 15% of full load at ss; 10% at tt in this work | 11.0% at ss and 9.4% at tt; 11.3% and 9.7% with the ECO and inhibit words loaded | 11.2% at ss and 9.8% at tt |
| Boundary registers near one clock arrival | plan 100 ps, own bar 300 ps | within 0.300 ns at ss and ff for the frozen design (0.254 ns at ss); 0.243 ns at ss and 0.111 ns at ff under the metal-only change | 0.298 ns at ss on `u_pixel0`, 0.115 ns at ff |
| Clock slew at register pins, tt | at most 150 ps | 93 ps partition, 129 ps top, 141 ps ECO partition | 106 ps partition, 98 ps top |
| Partition cells | 13,000 planned; 26,000 at most for the grade | 4,362 synthesized (32 bins, 1,564 registers); 4,955 with the late change and the frame's copies | 5,030 synthesized |
| Top cells, own logic | 13,000 planned; 26,000 at most for the grade | 22,370 synthesized (11,811 registers) | 22,326 synthesized |
| DRC, LVS, antennas | clean | clean at both levels, frozen, with the ECO and with the metal-only change | clean at both levels |
| Coverage | 90% of lines and branches | 100% and 100% partition, 99.1% and 98.8% top; 100% and 100% ECO partition, 99.2% and 98.9% ECO top | 100% and 100% partition; top not measured, since the `stall_bit` run fails (open) |
| Mutants | 85% of 30, 70% of 20 in control logic | 93.3% and 90% partition, 90% and 95% top, the same at both ECO levels | 93.3% and 90% partition; top not measured (open) |
| ECO | outline, pins, scan and idle target kept; at most 1,094 cells added, none moved or resized, at most 2,735 nets rerouted (twice the specification's estimate) | outline, pins and pin order unchanged, 1,070 cells added, none moved or resized, 2,662 nets rerouted, every spare unused and in place | no ECO: the change is in the RTL |
| Metal-only change | base layers, pins, pin order and outline kept; no cell added, removed, moved or resized; at most 150 nets rerouted | all kept, 0 cells added, removed, moved or resized; 20 spares used, 52 nets routed again and 71 rerouted; the `STALL` flop on `scan_in[1]` | no change: `STALL` is in the RTL, its flop on a chain |

Trial synthesis found the partition at about a third of its planned size and the top's own logic
above its plan, mostly in skid buffers, correction records and tables held in flops. The
specification gives the reasons. SRAM timing rests on the macro's typical-only view. Release
1.2 derated it by 10%; release 1.3 derives the factors from the kit's corners, and paths
through the SRAMs remain estimates. The pictures are made by `make readme-pictures`.

Margin given away since release 1.2: with the ECO, the top's hold at the array pins is +0.007
ns at ss and +0.008 ns at ff by the partition's view (release 1.2: +0.056 ns at ff), the ECO
top's setup is +0.363 ns and flat setup +0.050 ns, on the path from the last flop of scan chain 3
into the top's `scan_out[7]` (release 1.2: +1.439 and +0.379 ns). The frame's copies and the
inhibit flops' drive cost those margins (`runs/spc_pixel_eco-9.rst`). The grade meets flat setup
by 0.004 ns and its boundary bar by 0.002 ns.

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
change, still reads the three thresholds live. In the grade's top, correction lane 2's input gate
still sits alone on its clock tap, and the routed timing stage also repairs hold where its setup
repair did not call for it (`runs/spc_top_100-3.rst`).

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
