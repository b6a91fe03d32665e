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

## Release 1.0

Release 1.0 is the commit that carries this README. Its figures come from run `release-3`: a clean
checkout of commit `03d2e7a`, with an empty `build/`, ran `make signoff THREADS=4
SIGNOFF_ARGS=--record`, which rebuilt both levels and the late change from the RTL, signed off all
four configurations and ran every own check. Then `signoff run --release` ran on each
configuration from the same clean build, and each ended SIGNOFF PASS (`spc_pixel` 29 checks,
`spc_top` 31, `spc_pixel_eco` 30, `spc_top_eco` 32). The commits after `03d2e7a` change only this
README, `runs/` and the documents.

| Level | Verdict in `release-3` | Setup / hold (ns) | Open |
|---|---|---|---|
| `spc_pixel` | SIGNOFF PASS, 28 checks | +0.356 / +0.083 | none |
| `spc_top` | SIGNOFF PASS, 30 checks | +1.474 / +0.078 | none |
| `spc_pixel_eco` | SIGNOFF PASS, 29 checks | +0.324 / +0.044 | none |
| `spc_top_eco` | SIGNOFF PASS, 31 checks | +1.465 / +0.060 | none |

The frozen design is signed off at both levels, and every own check of it passes (floorplan and
scan targets, channels, flat timing over the four placements in every mode at ss, tt and ff, IR
split, four-state reset, scan shift through all 24 chains, armed-idle power, clock branches).

The late change passes sign-off at both levels. Of its own checks, six pass (chains, scan shift,
flat timing, IR split, armed idle with inhibit words at 13.9%, reset) and one fails: the
partition's utilization is 53.0% against the 50% target with one point of tolerance. The change
must keep the outline, and its 69 new scan flops alone take more area than the tolerance leaves,
so this miss stands in `signoff/pending` and the target is not relaxed. `make signoff` therefore
ends with 13 steps passed and one failed.

`make handoff` on the build of `release-3` wrote 44 files for the partition, the ECO
partition and the top (GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode, budgets and
pin orders), listed with their checksums in `build/handoff/MANIFEST.txt`.

The RTL was frozen at commit `24bc95f`. Two changes followed, each with the report line that called
for it in its commit message: a clock gate in front of each correction lane (armed-idle power), and
the lane's port registers kept one gate from the root (clock branch check). The late change's
ECO stage was changed once more after run `release-1` (run `spc_pixel_eco-5`), which
closed its clock slew and electrical misses.

## Targets and results

Every figure comes from `release-3`.

| Target | Specification | Measured |
|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV | 12.0 ns | +0.356 ns partition, +1.474 ns top, +0.221 ns flat over both levels and all four placements; with the ECO +0.324, +1.465 and +0.206 ns |
| Hold at ff_n40C_1v95 | met | +0.083 ns partition, +0.078 ns top, +0.058 ns flat; with the ECO +0.044, +0.060 and +0.058 ns |
| Flat timing, every mode at ss, tt and ff | met | 9 runs, all met, for the frozen design and for the ECO |
| Register port and scan clocks | 25 MHz asynchronous, 20 MHz shift | crossings listed and checked, every mode met at both levels |
| Throughput | at most 64 cycles per event | 64 cycles (`FIGURE cycles_per_event`), also with inhibit words loaded |
| Fixed latencies | readout 5, abort 8 cycles at most | 4 and 6 cycles, held by assertions and the testbench |
| Outline | about 3:1, at most 4,916,000 um2; partition at most 170,000 um2 | 3840 x 1280 um (3.0:1, 4,915,200 um2); partition 880 x 193.12 um (169,946 um2) |
| Channels between partitions | at most 25 um | 21.6 um |
| Partition utilization | 50% | 49.8% frozen; 53.0% after the ECO, which keeps the outline (open) |
| Static IR drop per rail | 1% partition, 2% top, 3% together | 0.011% partition, 0.330% top, 0.341% together; 0.356% together with the ECO |
| Armed-idle standard-cell power | at most 15% of full load | 13.7% (6.40 of 46.88 mW); 13.9% with the ECO and inhibit words loaded |
| Boundary registers near one clock arrival | plan 100 ps, own bar 300 ps | 0.170 ns at ss, 0.065 ns at ff |
| Partition cells | 13,000 planned | 4,362 (32 bins, 1,564 registers); 4,654 with the late change |
| Top cells, own logic | 13,000 planned | 22,249 (11,811 registers); 39,667 over the die |
| DRC, LVS, antennas | clean | clean at both levels, frozen and with the ECO |
| Coverage | 90% of lines and branches | 100% and 100% partition, 99.1% and 98.8% top |
| Mutants | 85% of 30, 70% of 20 in control logic | 90% and 80% partition, 90% and 90% top; 90% and 80% ECO partition, 90% and 95% ECO top |
| ECO | outline, pins, scan and idle target kept; at most 646 cells added, none moved or resized, at most 1,615 nets rerouted | outline, pins and pin order unchanged, 556 cells added, 134 removed, none moved or resized, 1,264 nets rerouted, chains 409/408/408/408 with the frozen order kept, new clock leaves at 127.6 ps (bar 150) |

Trial synthesis found the partition at about a third of its planned size and the top's own logic
above its plan, mostly in skid buffers, correction records and tables held in flops. The
specification gives the reasons. SRAM timing rests on the macro's typical-only view with a 10%
derate, so paths through the SRAMs are estimates. The pictures are made by `make readme-pictures`.

Known weaknesses: three mutants of the partition's whole draw survive both of its benches (a
readout clock enable that stays open, an accumulator enable whose extra cycles add zero, and a
register that the first reset edge clears anyway). They change no port and cost only idle clock
power. A release run counts the partition's main bench alone, and then a fourth survives, the
readout clock gate's input clock inverted, which only the top's bench catches: 26 of 30 (86.7%,
bar 85%) in `release-3`'s release run, and 16 of 20 (80%, bar 70%) in control logic.

## Documents

- `doc/spec.rst`: the specification, with pipelines, latencies, floorplan, clocking and power
- `doc/interface.rst`: ports, registers, frame timing, event format and resets, as seen from outside
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them
- `doc/integration.rst`: placements, supplies, clocks, budgets, scan and the ECO, for whoever integrates the block
- `doc/images/`: the routed top level and the routed partition, made by `make readme-pictures`
- `eco/README.rst`: how the late change's patches are applied
- `runs/`: the run table and a record of each run that decided something

## Building

The project needs the sign-off command `signoff`, the sky130 PDK under `$PDK_ROOT`, OpenROAD,
KLayout, Verilator and the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, which also says which tool runs each step. Only `tools/` names those tools.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: the sign-off groups lock, design, bench, coverage and mutants at both levels, the partition flow through placement with its checks, equivalence of the placed partition with the RTL, early sign-off of both levels, the floorplan check, and the lock, design, bench and mutant groups of both ECO levels (about 16 minutes) |
| `make signoff` | Both levels from the RTL to GDS, a whole `signoff run` at each level, the project's own checks, then the late change's ECO at both levels, its equivalence and its own checks (`SIGNOFF_ARGS=--record` records the figures) |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, port budgets and pin orders of the partition, the ECO partition and the top, in `build/handoff/` |
| `make eco-pixel eco-top` | The late change: the patched RTL synthesized and copied into the frozen routed partition, and the top's GDS with it |
| `make sim-verilator` | Every testbench run in Verilator, as sign-off runs it |
| `make pixel-route`, `make top-gds` | The partition and the top from synthesis to routed layout and GDS |

Only `SIGNOFF PASS` from `signoff` counts as signed off. Items not met yet stand in
`signoff/pending`. Make `build/` a link to a folder outside the checkout if you want results to
survive a fresh clone; CI starts from an empty one.
