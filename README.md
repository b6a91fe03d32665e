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
partition as an ECO on the frozen layout.

![Routed top level](doc/images/spc_top.png)

## Release 1.2

Release 1.2 is the commit that carries this README. It adds spare cells and decap fill to the base
layers of both levels, and proves the spares with one metal-only functional change at the top,
`STATUS.STALL`, signed off as `spc_top_metal`. Its figures come from run `release-6`: a clean
checkout of commit `d04b6eb`, with an empty `build/`, ran `make signoff THREADS=4
SIGNOFF_ARGS="--record -j 8"` in 126 minutes, which rebuilt both levels, the late change and the
metal-only change from the RTL, signed off all five configurations and ran every own check. All
five ended SIGNOFF PASS in that one run. Then `signoff run --release` ran on each configuration
from that build, and `make handoff` wrote its 54 files there. The commits after
`d04b6eb` change only this README, `runs/`, `signoff/pending` and the documents.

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

| Figure | Release 1.0 (`release-3`) | Release 1.1 (`release-4`) | Release 1.2 (`release-6`) | Target of release 1.2 |
|---|---|---|---|---|
| Armed idle, die | 6.402 of 46.880 mW (13.7%) | 4.364 of 45.895 mW (9.5%) | 4.278 of 45.633 mW (9.4%) | at most 10% of a full load of at most 45.895 mW |
| Armed idle with the ECO and inhibit words | 6.574 of 47.310 mW (13.9%) | 4.536 of 46.322 mW (9.8%) | 4.480 of 46.105 mW (9.7%) | at most 10% of a full load of at most 46.322 mW |
| Armed idle with the metal-only change | | | 4.488 of 46.113 mW (9.7%) | the same as with the ECO |
| Top in armed idle / under load | 4.24 / 24.13 mW | 2.20 / 23.11 mW | 2.13 / 22.62 mW | |
| Top's clock buffers in armed idle | 3.05 mW | 1.64 mW | not measured | |
| Each partition in armed idle | 0.542 mW | 0.542 mW (unchanged) | 0.536 mW | |

The specification's limit stays at 15%. The partitions' always-on branches take 2.17 of the
die's armed-idle milliwatts and are unchanged in this release.

## Targets and results

Every figure comes from `release-6` unless it names another run.

| Target | Specification | Measured |
|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV | 12.0 ns | +0.530 ns partition, +1.439 ns top, +0.388 ns flat over both levels and all four placements; with the ECO +0.516, +1.439 and +0.379 ns; with the metal-only change +1.067 ns top and +0.379 ns flat |
| Hold at ff_n40C_1v95 | met | +0.081 ns partition, +0.056 ns top, +0.059 ns flat; with the ECO +0.095, +0.056 and +0.059 ns; with the metal-only change +0.056 ns top and +0.059 ns flat |
| Flat timing, every mode at ss, tt and ff | met | 9 runs, all met, for the frozen design, the ECO and the metal-only change |
| Register port and scan clocks | 25 MHz asynchronous, 20 MHz shift | crossings listed and checked, every mode met at both levels |
| Throughput | at most 64 cycles per event | 64 cycles (`FIGURE cycles_per_event`), also with inhibit words loaded |
| Fixed latencies | readout 5, abort 8 cycles at most | 4 and 6 cycles, held by assertions and the testbench |
| Outline | about 3:1, at most 4,916,000 um2; partition at most 170,000 um2 | 3840 x 1280 um (3.0:1, 4,915,200 um2); partition 880 x 193.12 um (169,946 um2) |
| Channels between partitions | at most 25 um | 21.6 um |
| Partition utilization | 50% with one point | 50.69% with spares; 54.05% after the ECO, which keeps the outline (open) |
| Spare cells | about 1.5% of the partition's cell area, about 2% of the top's | 1.6% (11 groups), 1.95% (108 groups); none used by the ECO, 19 used by the metal-only change |
| Static IR drop per rail | 1% partition, 2% top, 3% together | 0.013% partition, 0.320% top, 0.333% together; 0.347% with the ECO; 0.347% with the metal-only change |
| Armed-idle standard-cell power | at most 15% of full load; 10% in this release | 9.4% (4.28 of 45.63 mW); 9.7% (4.48 of 46.11 mW) with the ECO and inhibit words loaded |
| Boundary registers near one clock arrival | plan 100 ps, own bar 300 ps | 0.257 ns at ss, 0.087 ns at ff; 0.288 ns at ss and 0.099 ns at ff with the late change's partitions under the metal-only change |
| Clock slew at register pins, tt | at most 150 ps | 93 ps partition, 113 ps top, 141 ps ECO partition |
| Partition cells | 13,000 planned | 4,362 synthesized (32 bins, 1,564 registers); 4,654 with the late change |
| Top cells, own logic | 13,000 planned | 22,370 synthesized (11,811 registers) |
| DRC, LVS, antennas | clean | clean at both levels, frozen, with the ECO and with the metal-only change |
| Coverage | 90% of lines and branches | 100% and 100% partition, 99.1% and 98.8% top, 99.4% and 99.2% with the metal-only change |
| Mutants | 85% of 30, 70% of 20 in control logic | 93.3% and 90% partition, 90% and 95% top and with the ECO, 90% and 95% with the metal-only change; at a release, with the main bench alone, 86.7% and 80% partition as in release 1.1, and 90% and 95% for the metal-only change |
| ECO | outline, pins, scan and idle target kept; at most 646 cells added, none moved or resized, at most 1,615 nets rerouted | outline, pins and pin order unchanged, 607 cells added, none moved or resized, 1,301 nets rerouted, every spare unused and in place, chains of 411 with the frozen order kept; three builds gave the same DEF and netlist |
| Metal-only change | base layers, pins, pin order and outline kept; no cell added, removed, moved or resized; at most 150 nets rerouted | all kept, 0 cells added, removed, moved or resized, 110 nets rerouted, 19 spares used; equal to the patched RTL; three builds gave the same DEF |

Trial synthesis found the partition at about a third of its planned size and the top's own logic
above its plan, mostly in skid buffers, correction records and tables held in flops. The
specification gives the reasons. SRAM timing rests on the macro's typical-only view with a 10%
derate, so paths through the SRAMs are estimates. The pictures are made by `make readme-pictures`.

Release 1.2 gives away hold margin for its clock balance: the top's hold at ff fell from
+0.105 to +0.056 ns and flat hold from +0.107 to +0.059 ns, on a scan shift path into a boundary
register that the routed balance delays, and the top's clock-pin slew rose from 106 to 113 ps.
Setup at the top recovered to +1.439 ns, and the metal-only change takes it to +1.067 ns on the
read of bit 3. The late change's new clock branch costs cells: 607 added (553 in `release-5`,
goal 646) and 1,301 nets rerouted (1,193, goal 1,615), because the inhibit flops now capture
earlier and repair buffered their inputs. `runs/release-6.rst` has the whole before-and-after
table.

Known weaknesses: three mutants of the partition survive all of its benches, the gating
checkers included (design review rows G1 to G3). Three mutants of `spc_top_metal` survive its own
bench (the FIFO's `full`, pixel 3's result ready, a lane bin gate's clock), with the reasons in
row M3. The `STALL` flop is outside every scan chain, and no port test can show that a stall in
the cycle of the clearing write wins, which rests on the equivalence with the RTL (rows M1 and M2).
The gating checkers run in extra benches, because sign-off refuses a bind in a design's main bench,
and a release run counts the main bench alone.

## Documents

- `doc/spec.rst`: the specification, with pipelines, latencies, floorplan, clocking and power
- `doc/interface.rst`: ports, registers, frame timing, event format and resets, as seen from outside
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them
- `doc/integration.rst`: placements, supplies, clocks, budgets, scan and the ECO, for whoever integrates the block
- `doc/images/`: the routed top level and the routed partition, made by `make readme-pictures`
- `tests/gating/`: the checkers that hold the specification's clock gating rules, bound into both testbenches
- `eco/README.rst`: how the late change's and the metal-only change's patches are applied
- `runs/`: the run table and a record of each run that decided something

## Building

The project needs the sign-off command `signoff`, the sky130 PDK under `$PDK_ROOT`, OpenROAD,
KLayout, Verilator and the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, which also says which tool runs each step. Only `tools/` names those tools.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: the sign-off groups lock, design, bench, coverage and mutants at both levels, the partition flow through placement with its checks, equivalence of the placed partition with the RTL, early sign-off of both levels, the floorplan check and its failing cases, the lock, design, bench and mutant groups of both ECO levels, and the lock, design and bench groups of the metal-only change (about 20 minutes) |
| `make signoff` | Both levels from the RTL to GDS, a whole `signoff run` at each level, the project's own checks, then the late change's ECO at both levels with its equivalence and own checks, then the metal-only change with its sign-off, equivalence and own checks (`SIGNOFF_ARGS=--record` records the figures) |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, port budgets and pin orders of the partition, the ECO partition and the top, and the GDS, netlists, SPEF and SDC of the top with the metal-only change, in `build/handoff/` |
| `make eco-pixel eco-top` | The late change: the patched RTL synthesized and copied into the frozen routed partition, and the top's GDS with it |
| `make metal-top` | The metal-only change: spares of the routed top wired up by query and the changed nets routed again, with the top's GDS and the late change's partitions |
| `make check-spares` | Every spare of the routed top as it was made: master, tied inputs, open outputs, clock and chain |
| `make sim-verilator` | Every testbench run in Verilator, as sign-off runs it, with the clock gating checkers bound in |
| `make power-breakdown` | After `make check-idle-power`, the same measurement by level, window and cell class, and the top's clock tree by origin |
| `make pixel-route`, `make top-gds` | The partition and the top from synthesis to routed layout and GDS |

Only `SIGNOFF PASS` from `signoff` counts as signed off. Items not met yet stand in
`signoff/pending`. Make `build/` a link to a folder outside the checkout if you want results to
survive a fresh clone; CI starts from an empty one.
