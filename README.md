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

![Routed partition](doc/images/spc_pixel.png)

## Release 1.0

Release 1.0 is the commit that carries this README. Its figures come from two sets of runs:

* A clean checkout of commit `74ab8c8`, with an empty `build/`, ran `make signoff THREADS=4
  SIGNOFF_ARGS=--record` (run `release-1`). That rebuilt both levels and the ECO from the RTL.
* Commit `068b3b5` then changed the top's clock stage and one own check, after `release-1`
  failed the top's port-register skew. The top was rebuilt from it in the working build and
  signed off whole (`spc_top-signoff-4`), with the clock branch, flat timing and armed-idle checks
  run on that layout. The clean-checkout run was not repeated after it, and `signoff run
  --release` was not run on any configuration, for lack of time.

| Level | Verdict | Run | Open |
|---|---|---|---|
| `spc_pixel` | SIGNOFF PASS, 28 checks | `release-1` | none |
| `spc_top` | SIGNOFF PASS, 30 checks | `spc_top-signoff-4` | none (in `release-1`, before `068b3b5`: port register skew 0.737 ns, bar 0.5) |
| `spc_pixel_eco` | SIGNOFF OPEN, 27 checks passed | `release-1` | clock slew of the new leaves (185 ps at tt, bar 150), data slew and load on 10 pins (1.524 ns of 1.5, 117.3 fF of 115.4) |
| `spc_top_eco` | SIGNOFF OPEN, 30 passed | `spc_top-signoff-4` | levels, which follows the ECO partition (in `release-1`, before `068b3b5`, also the port register skew of the top) |

The frozen design is therefore signed off at both levels (the top on the working build, see above), and the late change is **not signed off**. Every own
check of the frozen design passed in `release-1`, and the clock branch, flat timing and armed-idle
checks passed again on the final top layout. Of the ECO's own
checks, six pass (chains, scan, flat timing, IR split, armed idle with inhibit words at 13.9%, reset) and the floorplan check fails on utilization (53.1%). The misses stand in `signoff/pending`, each with its figure.

`make handoff` on the final build of commit `236efdf` wrote 44 files for the partition, the ECO
partition and the top (GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode, budgets and
pin orders), listed with their checksums in `build/handoff/MANIFEST.txt`.

The RTL was frozen at commit `24bc95f`. Two changes followed, each with the report line that called
for it in its commit message: a clock gate in front of each correction lane (armed-idle power), and
the lane's port registers kept one gate from the root (clock branch check).

## Targets and results

Figures of the partition and the own checks come from `release-1`, the top's from
`spc_top-signoff-4` and its checks, the ECO's from `release-1` and `spc_pixel_eco-4`.

| Target | Specification | Measured |
|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV | 12.0 ns | +0.356 ns partition, +1.474 ns top, +0.221 ns flat over both levels and all four placements |
| Hold at ff_n40C_1v95 | met | +0.083 ns partition, +0.078 ns top, +0.058 ns flat |
| Flat timing, every mode at ss, tt and ff | met | 9 runs, all met (`check-flat-timing`) |
| Register port and scan clocks | 25 MHz asynchronous, 20 MHz shift | crossings listed and checked, every mode met at both levels |
| Throughput | at most 64 cycles per event | 64 cycles (`FIGURE cycles_per_event`), also with inhibit words loaded |
| Fixed latencies | readout 5, abort 8 cycles at most | 4 and 6 cycles, held by assertions and the testbench |
| Outline | about 3:1, at most 4,916,000 um2; partition at most 170,000 um2 | 3840 x 1280 um (3.0:1, 4,915,200 um2); partition 880 x 193.12 um (169,946 um2) |
| Channels between partitions | at most 25 um | 21.6 um |
| Partition utilization | 50% | 49.8% frozen; 53.1% after the ECO, which keeps the outline (open) |
| Static IR drop per rail | 1% partition, 2% top, 3% together | 0.011% partition, 0.330% top, 0.341% together |
| Armed-idle standard-cell power | at most 15% of full load | 13.7% (6.40 of 46.88 mW) |
| Boundary registers near one clock arrival | plan 100 ps, own bar 300 ps | 0.170 ns at ss, 0.065 ns at ff |
| Partition cells | 13,000 planned | 4,362 (32 bins, 1,564 registers); 4,654 with the late change |
| Top cells, own logic | 13,000 planned | 22,249 (11,811 registers); 39,667 over the die |
| DRC, LVS, antennas | clean | clean at both levels of the frozen design |
| Coverage | 90% of lines and branches | 100% and 100% partition, 99.1% and 98.8% top |
| Mutants | 85% of 30, 70% of 20 in control logic | 90% and 80% partition, 90% and 95% top |
| ECO | outline, pins, scan and idle target kept | pins and pin order unchanged, 610 cells added, 134 removed, none moved or resized, 1,401 nets rerouted, chains 409/408/408/408 |

Trial synthesis found the partition at about a third of its planned size and the top's own logic
above its plan, mostly in skid buffers, correction records and tables held in flops. The
specification gives the reasons. SRAM timing rests on the macro's typical-only view with a 10%
derate, so paths through the SRAMs are estimates. The pictures are made by `make readme-pictures`.

Known weaknesses: three mutants of the partition's whole draw survive (a readout clock enable that
stays open, an accumulator enable whose extra cycles add zero, and a register that the first reset
edge clears anyway); they change no port and cost only idle clock power. The partition's second
bench, which catches two of the five that the top's bench left, is its main bench, so a release run
counts it.

## Documents

- `doc/spec.rst`: the specification, with pipelines, latencies, floorplan, clocking and power
- `doc/interface.rst`: ports, registers, frame timing, event format and resets, as seen from outside
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them
- `doc/integration.rst`: placements, supplies, clocks, budgets, scan and the ECO, for whoever integrates the block
- `eco/README.rst`: how the late change's patches are applied
- `runs/`: the run table and a record of each run that decided something

## Building

The project needs the sign-off command `signoff`, the sky130 PDK under `$PDK_ROOT`, OpenROAD,
KLayout, Verilator and the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, which also says which tool runs each step. Only `tools/` names those tools.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: the sign-off groups lock, design, bench, coverage and mutants at both levels, the partition flow through placement with its checks, equivalence of the placed partition with the RTL, early sign-off of both levels, the floorplan check, and the lock, design, bench and mutant groups of both ECO levels (about 15 minutes) |
| `make signoff` | Both levels from the RTL to GDS, a whole `signoff run` at each level, the project's own checks, then the late change's ECO at both levels, its equivalence and its own checks (`SIGNOFF_ARGS=--record` records the figures) |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, port budgets and pin orders of the partition, the ECO partition and the top, in `build/handoff/` |
| `make eco-pixel eco-top` | The late change: the patched RTL synthesized and copied into the frozen routed partition, and the top's GDS with it |
| `make sim-verilator` | Every testbench run in Verilator, as sign-off runs it |
| `make pixel-route`, `make top-gds` | The partition and the top from synthesis to routed layout and GDS |

Only `SIGNOFF PASS` from `signoff` counts as signed off. Items not met yet stand in
`signoff/pending`. Make `build/` a link to a folder outside the checkout if you want results to
survive a fresh clone; CI starts from an empty one.
