# Tidewater-SPC

Tidewater-SPC is the digital photon-counting controller of a PET sensor die, built in sky130
(`sky130_fd_sc_hd`) at 83.3 MHz. It sits south of a SPAD array of four pixels of 64 x 64
microcells. Each pixel feeds one hardened partition, `spc_pixel`, which detects the first-photon
trigger, validates it through a three-level OR tree, decodes the pixel's 128-tap TDC and counts the
fired map two rows a cycle into 32 bins, a total and two moments. The top, `spc_top`, holds the four
partitions, eight mask SRAMs with four hot-cell mask sets per pixel, the frame sequencer and die
validation, saturation correction, the timestamp sorter, a 16-entry event FIFO and a
request/acknowledge register port. Events leave as a 64-bit valid/ready stream, one frame every 64
cycles (1.3 million events per second).

![Routed top level](doc/images/spc_top.png)

## Status

The design is **not signed off**. The last whole sign-off ran the partition on commit `3fda82d`
(no partition file changed after it) and the top on commit `999cb09`, with the project's own
checks on the same layouts:

| Level | Verdict | Checks | Open |
|---|---|---|---|
| `spc_pixel` | SIGNOFF OPEN | 27 passed | mutants: 25 of 30 caught (83.3%, bar 85%) |
| `spc_top` | SIGNOFF OPEN | 29 passed | levels: waits for the partition |

Every own check passed except the clock branch report. The RTL is frozen at commit `24bc95f`: an
RTL change after it needs a reason from a report, a review or a failing test in its commit message.

Open items (`signoff/pending`):

- `spc_pixel:mutants:all`: the five surviving mutants are lost resets on registers that the gated
  branches clock during reset, and clock enables whose extra cycles load only zeros. No test at the
  ports was found that tells them apart from the design.
- `check-clock-branches`: at ss the mask capture registers beside the SRAMs of pixels 0 and 3 lie
  0.454 ns from the joint mean arrival of their partition boundary (bar 300 ps, plan 100 ps). The
  partition clock pins are balanced, the capture registers are not. Flat setup and hold meet.

Not built yet: the late change (the column-inhibit register and its ECO on the frozen partition).
Its rules stand in the specification.

## Targets and results

Figures come from the runs `spc_pixel-signoff-1`, `spc_top-signoff-2`, `flat-2` and `clocks-2` in
`runs/`, on the commits named above.

| Target | Specification | Measured |
|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV | 12.0 ns | +0.356 ns partition, +0.657 ns top, +0.221 ns flat over both levels |
| Hold at ff_n40C_1v95 | met | +0.083 ns partition, +0.091 ns top, +0.083 ns flat |
| Register port and scan clocks | 25 MHz asynchronous, 20 MHz shift | crossings listed and checked, every mode met at both levels |
| Throughput | at most 64 cycles per event | 64 cycles (`FIGURE cycles_per_event`) |
| Fixed latencies | readout 5, abort 8 cycles at most | 4 and 6 cycles, held by assertions and the testbench |
| Outline | about 3:1, partitions in a row on the north edge | 3840 x 1280 um (3.0:1), channels 21.6 um (at most 25) |
| Partition utilization | 50% | 49.8% routed (880 x 193.12 um) |
| Static IR drop per rail | 1% partition, 2% top, 3% together | 0.010% partition, 0.321% top, 0.331% together |
| Armed-idle standard-cell power | at most 15% of full load | 11.6% (3.84 of 33.18 mW) |
| Boundary registers near one clock arrival | plan 100 ps, own bar 300 ps | 0.454 ns at ss, 0.168 ns at ff (open) |
| Partition cells | 13,000 planned | 4,362 (32 bins, 1,564 registers) |
| Top cells, own logic | 13,000 planned | 22,249 (11,811 registers) |
| DRC, LVS, antennas | clean | clean at both levels |
| Coverage | 90% of lines and branches | 100% and 100% partition, 99.1% and 98.8% top |
| Mutants | 85% of 30, 70% of 20 in control logic | 83.3% and 80% partition (open), 90% and 95% top |

Trial synthesis found the partition at about a third of its planned size and the top's own logic
above its plan, mostly in skid buffers, correction records and tables held in flops. The
specification gives the reasons. SRAM timing rests on the macro's typical-only view with a 10%
derate, so paths through the SRAMs are estimates. The picture above is made by
`make readme-picture` from the routed top.

## Documents

- `doc/spec.rst`: the specification, with pipelines, latencies, floorplan, clocking and power
- `doc/interface.rst`: ports, registers, frame timing, event format and resets, as seen from outside
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them
- `runs/`: the run table and a record of each run that decided something

## Building

The project needs the sign-off command `signoff`, the sky130 PDK under `$PDK_ROOT`, OpenROAD,
KLayout, Verilator and the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, which also says which tool runs each step. Only `tools/` names those tools.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: the sign-off groups lock, design, bench, coverage and mutants at both levels, the partition flow through placement with its checks, equivalence of the placed partition with the RTL, early sign-off of both levels and the floorplan check |
| `make signoff` | Both levels from the RTL to GDS, a whole `signoff run` at each level, then the project's own checks |
| `make sim-verilator` | Every testbench run in Verilator, as sign-off runs it |
| `make pixel-route`, `make top-gds` | The partition and the top from synthesis to routed layout and GDS |

Only `SIGNOFF PASS` from `signoff` counts as signed off. Items not met yet stand in
`signoff/pending`. Make `build/` a link to a folder outside the checkout if you want results to
survive a fresh clone; CI starts from an empty one.
