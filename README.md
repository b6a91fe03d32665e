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

## Release 1.1

Release 1.1 is the commit that carries this README. Its figures come from run `release-4`: a
clean checkout of commit `7d90a0b`, with an empty `build/`, ran `make signoff THREADS=4
SIGNOFF_ARGS=--record`, which rebuilt both levels and the late change from the RTL, signed off
all four configurations and ran every own check. Then `signoff run --release` ran on each
configuration from the same clean build, and each ended SIGNOFF PASS (`spc_pixel` 29 checks,
`spc_top` 31, `spc_pixel_eco` 30, `spc_top_eco` 32). `make handoff` wrote its 44 files from the
same build. The commits after `7d90a0b` change only this README, `runs/` and the documents.

Release 1.0 is commit `a49e36a`. Its figures came from run `release-3`, a clean checkout of
commit `03d2e7a`, and stand in `runs/release-3.rst`.

| Level | Verdict in `release-4` | Setup / hold (ns) | Open |
|---|---|---|---|
| `spc_pixel` | SIGNOFF PASS, 28 checks | +0.356 / +0.083 | none |
| `spc_top` | SIGNOFF PASS, 30 checks | +0.863 / +0.105 | none |
| `spc_pixel_eco` | SIGNOFF PASS, 29 checks | +0.324 / +0.044 | none |
| `spc_top_eco` | SIGNOFF PASS, 31 checks | +0.863 / +0.105 | none |

Release 1.1 cuts armed-idle power at the top and keeps everything of release 1.0. The timestamp
sorter, whose 160 flops ran in every cycle, has a clock gate of its own, and in each unit of the
top the gate whose enable covers the others now feeds them, so that in armed idle the tree stops
at one gate per unit. The mask store's stage gate hangs on the spine root, the trees that still
run in armed idle are built of small clock buffers, and taps that reach no sink are left out.
Armed idle fell from 13.7% to 9.5% of the sustained workload. The clock gating rules of both
levels are in the specification as checkable statements, and bound assertions hold them in both
testbenches. The late change's plan no longer depends on Python's hash seed, so the ECO repeats
exactly from build to build: a second clean build on other cores and another seed
(`release-4b`) gave the same ECO partition and top, file for file.

Every own check of the frozen design passes (floorplan and scan targets, channels, flat timing
over the four placements in every mode at ss, tt and ff, IR split, four-state reset, scan shift
through all 24 chains, armed-idle power against both the specification's limit and this
release's target, clock branches). Of the late change's own checks, six pass and one fails as
in release 1.0: the partition's utilization is 53.0% against the 50% target with one point of
tolerance, because the change keeps the outline and its 69 new scan flops alone take more area
than the tolerance leaves. It stands in `signoff/pending`, and `make signoff` ends with 13 steps
passed and one failed.

## Power

Standard-cell power at tt_025C_1v80 from `make check-idle-power`, which measures every level on
its routed layout with extracted parasitics, in armed idle and over the sustained workload of the
testbench. `make power-breakdown` splits the same measurement by class
(`runs/spc_top-idle-2.rst`).

| Figure | Release 1.0 (`release-3`) | Release 1.1 (`release-4`) | Target of release 1.1 |
|---|---|---|---|
| Armed idle, die | 6.402 of 46.880 mW (13.7%) | 4.364 of 45.895 mW (9.5%) | at most 10% of a full load of at most 46.88 mW |
| Armed idle with the ECO and inhibit words | 6.574 of 47.310 mW (13.9%) | 4.536 of 46.322 mW (9.8%) | at most 10% of a full load of at most 47.31 mW |
| Top in armed idle / under load | 4.24 / 24.13 mW | 2.20 / 23.11 mW | |
| Top's clock buffers in armed idle | 3.05 mW | 1.64 mW | |
| Each partition in armed idle | 0.542 mW | 0.542 mW (unchanged) | |

The specification's limit stays at 15%. The partitions' always-on branches take 2.17 of the
die's armed-idle milliwatts and are unchanged in this release.

## Targets and results

Every figure comes from `release-4` unless it names another run.

| Target | Specification | Measured |
|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV | 12.0 ns | +0.356 ns partition, +0.863 ns top, +0.221 ns flat over both levels and all four placements; with the ECO +0.324, +0.863 and +0.206 ns |
| Hold at ff_n40C_1v95 | met | +0.083 ns partition, +0.105 ns top, +0.107 ns flat; with the ECO +0.044, +0.105 and +0.107 ns |
| Flat timing, every mode at ss, tt and ff | met | 9 runs, all met, for the frozen design and for the ECO |
| Register port and scan clocks | 25 MHz asynchronous, 20 MHz shift | crossings listed and checked, every mode met at both levels |
| Throughput | at most 64 cycles per event | 64 cycles (`FIGURE cycles_per_event`), also with inhibit words loaded |
| Fixed latencies | readout 5, abort 8 cycles at most | 4 and 6 cycles, held by assertions and the testbench |
| Outline | about 3:1, at most 4,916,000 um2; partition at most 170,000 um2 | 3840 x 1280 um (3.0:1, 4,915,200 um2); partition 880 x 193.12 um (169,946 um2) |
| Channels between partitions | at most 25 um | 21.6 um |
| Partition utilization | 50% | 49.8% frozen; 53.0% after the ECO, which keeps the outline (open) |
| Static IR drop per rail | 1% partition, 2% top, 3% together | 0.011% partition, 0.321% top, 0.332% together; 0.349% together with the ECO |
| Armed-idle standard-cell power | at most 15% of full load; 10% in this release | 9.5% (4.36 of 45.90 mW); 9.8% (4.54 of 46.32 mW) with the ECO and inhibit words loaded |
| Boundary registers near one clock arrival | plan 100 ps, own bar 300 ps | 0.287 ns at ss, 0.092 ns at ff |
| Clock slew at register pins, tt | at most 150 ps | 106 ps at the top |
| Partition cells | 13,000 planned | 4,362 (32 bins, 1,564 registers); 4,654 with the late change |
| Top cells, own logic | 13,000 planned | 22,258 (11,811 registers) |
| DRC, LVS, antennas | clean | clean at both levels, frozen and with the ECO |
| Coverage | 90% of lines and branches | 100% and 100% partition, 99.1% and 98.8% top |
| Mutants | 85% of 30, 70% of 20 in control logic | 93.3% and 90% partition, 90% and 95% top, the same for both ECO configurations; at a release, with the main bench alone, 86.7% and 80% partition, 90% and 95% top |
| ECO | outline, pins, scan and idle target kept; at most 646 cells added, none moved or resized, at most 1,615 nets rerouted | outline, pins and pin order unchanged, 556 cells added, 134 removed, none moved or resized, 1,264 nets rerouted, chains 409/408/408/408 with the frozen order kept; two clean builds gave the same DEF and netlist |

Trial synthesis found the partition at about a third of its planned size and the top's own logic
above its plan, mostly in skid buffers, correction records and tables held in flops. The
specification gives the reasons. SRAM timing rests on the macro's typical-only view with a 10%
derate, so paths through the SRAMs are estimates. The pictures are made by `make readme-pictures`.

Release 1.1 gives away setup and clock balance margin for its idle power. The top's setup at ss
fell from +1.474 to +0.863 ns, on the register port's read path, whose capture clock now arrives
0.75 ns before its launch clock, and the farthest boundary register lies 0.287 ns from its mean at
ss against 0.170 ns in release 1.0, inside the 0.300 ns bar by 13 ps. The stage gate on the spine
root spreads the mask store's branch over 1.38 ns at ss, between its early pin registers and the
capture registers that the balance delays. The partition pins are held 0.45 ns late, so balance
buffers add up to 1.48 ns in front of the outer two.

Known weaknesses: three mutants of the partition survive all of its benches, the gating
checkers included: an accumulator enable whose extra cycles add zero, and two registers that
lose their reset but are cleared by the first clock edge in reset (design review rows G1 to G3,
with what was tried). The gating checkers run in extra benches, because sign-off refuses a bind
in a design's main bench, and a release run counts the main bench alone. At a release the partition reads 26 of 30 (86.7%, bar 85%) and 16 of 20 (80%, bar 70%), and the readout enable left open and the readout gate's input clock inverted survive its main bench too, which only the extra benches and the top's bench catch.

## Documents

- `doc/spec.rst`: the specification, with pipelines, latencies, floorplan, clocking and power
- `doc/interface.rst`: ports, registers, frame timing, event format and resets, as seen from outside
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them
- `doc/integration.rst`: placements, supplies, clocks, budgets, scan and the ECO, for whoever integrates the block
- `doc/images/`: the routed top level and the routed partition, made by `make readme-pictures`
- `tests/gating/`: the checkers that hold the specification's clock gating rules, bound into both testbenches
- `eco/README.rst`: how the late change's patches are applied
- `runs/`: the run table and a record of each run that decided something

## Building

The project needs the sign-off command `signoff`, the sky130 PDK under `$PDK_ROOT`, OpenROAD,
KLayout, Verilator and the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, which also says which tool runs each step. Only `tools/` names those tools.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: the sign-off groups lock, design, bench, coverage and mutants at both levels, the partition flow through placement with its checks, equivalence of the placed partition with the RTL, early sign-off of both levels, the floorplan check, and the lock, design, bench and mutant groups of both ECO levels (about 20 minutes) |
| `make signoff` | Both levels from the RTL to GDS, a whole `signoff run` at each level, the project's own checks, then the late change's ECO at both levels, its equivalence and its own checks (`SIGNOFF_ARGS=--record` records the figures) |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, port budgets and pin orders of the partition, the ECO partition and the top, in `build/handoff/` |
| `make eco-pixel eco-top` | The late change: the patched RTL synthesized and copied into the frozen routed partition, and the top's GDS with it |
| `make sim-verilator` | Every testbench run in Verilator, as sign-off runs it, with the clock gating checkers bound in |
| `make power-breakdown` | After `make check-idle-power`, the same measurement by level, window and cell class, and the top's clock tree by origin |
| `make pixel-route`, `make top-gds` | The partition and the top from synthesis to routed layout and GDS |

Only `SIGNOFF PASS` from `signoff` counts as signed off. Items not met yet stand in
`signoff/pending`. Make `build/` a link to a folder outside the checkout if you want results to
survive a fresh clone; CI starts from an empty one.
