Run table
=========

Each row is one run that decided something. Its record is the ``.rst`` file of the same name in
this folder. WNS and TNS are setup at ss_100C_1v60 and hold is at ff_n40C_1v95, both in the
functional mode. Overflow is global-route overflow against the real track capacity, and DRC counts
the router's and, where sign-off ran, the kit deck's markers. A dash means that the run did not
reach the stage that gives the figure.

.. list-table::
   :header-rows: 1
   :widths: 26 14 10 8 10 10 8 14

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - spc_pixel-floorplan-1
     - trial tree
     - +0.38
     - 0
     - met
     - --
     - --
     - 52,313 (16 bins)
   * - spc_pixel-place-1
     - detailed placement (failed, then fixed)
     - --
     - --
     - --
     - --
     - --
     - --
   * - spc_pixel-floorplan-2
     - routed
     - +0.95
     - 0
     - +0.07
     - 0
     - 0
     - 76,209
   * - spc_pixel-ci-1
     - placed (CI checks)
     - +0.94
     - 0
     - --
     - --
     - --
     - 74,142
   * - spc_pixel-equiv-1
     - placed (equivalence)
     - --
     - --
     - --
     - --
     - --
     - --
   * - spc_top-place-1
     - placed
     - -0.87, then +0.41 on top paths
     - --
     - --
     - --
     - --
     - --
   * - spc_top-cts-1
     - clock tree
     - +0.98
     - 0
     - +0.10
     - --
     - --
     - --
   * - spc_top-route-1
     - routed
     - +0.52
     - 0
     - +0.05
     - 0
     - 0
     - 587,367
   * - flat-1
     - flat timing of both levels
     - +0.68 (func), -0.63 (capture, shift)
     - -66.3 (test modes)
     - +0.077
     - --
     - --
     - --
   * - spc_pixel-signoff-1
     - whole sign-off
     - +0.356
     - 0
     - +0.083
     - 0
     - 0
     - 76,158
   * - flat-2
     - flat timing of both levels
     - +0.221
     - 0
     - +0.083
     - --
     - --
     - --
   * - spc_top-signoff-1
     - whole sign-off
     - +1.392
     - 0
     - +0.092
     - 0
     - 0
     - 582,894
   * - clocks-1
     - clock branches (failed)
     - --
     - --
     - --
     - --
     - --
     - --
   * - spc_top-eco-1
     - antenna ECO, routed
     - --
     - --
     - --
     - 0
     - 0
     - --
   * - spc_top-signoff-2
     - whole sign-off
     - +0.657
     - 0
     - +0.091
     - 0
     - 0
     - 586,668
   * - clocks-2
     - clock branches (failed)
     - --
     - --
     - --
     - --
     - --
     - --
   * - spc_top-setup-1
     - routed again from the placed top, at two commits
     - +1.170, then +0.365 (flow's extraction)
     - 0
     - +0.079, then +0.083
     - --
     - --
     - --
   * - flat-3
     - flat timing of both levels at ss, tt and ff
     - +0.221 (flow's parasitics), +0.355 (sign-off's)
     - 0
     - +0.083 (flow's), +0.091 (sign-off's)
     - --
     - --
     - --
   * - spc_pixel-signoff-2
     - whole sign-off, PASS (second bench)
     - +0.356
     - 0
     - +0.083
     - 0
     - 0
     - 76,158
   * - eco-checks-1
     - own checks of the ECO partition (idle power and utilization failed)
     - +0.194 (flat)
     - 0
     - +0.085 (flat)
     - --
     - --
     - about 83,970 (52.97% of rows)
   * - spc_top-cts-2
     - routed, sign-off timing and layout
     - +1.582
     - 0
     - +0.087
     - 0
     - 0
     - 583,861
   * - spc_top-cts-3
     - routed, clock branches (first run failed)
     - +1.432 (flow)
     - 0
     - +0.116 (flow)
     - 0
     - 0
     - --
   * - spc_top-cts-4
     - routed, sign-off timing and layout (first run failed)
     - +0.734
     - 0
     - +0.083
     - 0
     - 0
     - 583,973
   * - spc_top-signoff-3
     - whole sign-off, PASS
     - +0.734
     - 0
     - +0.083
     - 0
     - 0
     - 583,973
   * - spc_pixel_eco-1
     - whole sign-off of the ECO (failed)
     - +0.276
     - 0
     - +0.095
     - 0
     - 0
     - 81,255
   * - spc_pixel_eco-2
     - whole sign-off of the ECO (failed)
     - +0.318
     - 0
     - +0.048
     - 0
     - 0
     - 81,346
   * - spc_pixel_eco-3
     - whole sign-off of the ECO (failed)
     - +0.327
     - 0
     - +0.081
     - 0
     - 0
     - 81,611
   * - spc_top-idle-1
     - routed top, lane clock gates, seven flow runs
     - +1.181 (flow)
     - 0
     - +0.061 (flow)
     - 0
     - 0
     - --
   * - spc_pixel_eco-4
     - ECO sign-off, three attempts on the clock leaves
     - +0.259 (third)
     - 0
     - +0.069 (third)
     - 0
     - 0
     - 81,553 (third)
   * - spc_pixel_eco-5
     - ECO groups by --only: leaves, overloaded frozen nets, anchored gates
     - +0.324
     - 0
     - +0.044
     - 0
     - 0
     - 81,343
   * - release-1
     - clean checkout, make signoff (both levels and the ECO)
     - +0.356 partition, +1.269 top
     - 0
     - +0.083 partition, +0.058 top
     - 0
     - 0
     - 76,158 partition
   * - spc_top-signoff-4
     - whole sign-off, PASS
     - +1.474
     - 0
     - +0.078
     - 0
     - 0
     - 591,830
   * - release-2
     - clean checkout, make signoff (frozen design whole, ECO stopped)
     - +0.356 partition, +1.474 top
     - 0
     - +0.083 partition, +0.078 top
     - 0
     - 0
     - 76,158 partition
   * - release-3
     - clean checkout, make signoff (both levels and the ECO, all four SIGNOFF PASS)
     - +0.356 partition, +1.474 top, +0.324 ECO partition
     - 0
     - +0.083 partition, +0.078 top, +0.044 ECO partition
     - 0
     - 0
     - 76,158 partition, 81,343 ECO partition
   * - spc_pixel_eco-6
     - ECO stage twice from empty folders (plan ordered by net name), same DEF and netlist
     - +0.324 ECO partition
     - 0
     - +0.044 ECO partition
     - 0
     - 0
     - 81,343 ECO partition
   * - spc_top-idle-2
     - top armed-idle power: sorter gate, nested gates, idle trees of small clock buffers (9.5%)
     - +0.566 top (flow)
     - 0
     - +0.107 top (flow)
     - 0
     - 0
     - --
   * - release-4
     - clean checkout, make signoff (release 1.1: all four SIGNOFF PASS, armed idle 9.5%), and the release runs
     - +0.356 partition, +0.863 top, +0.324 ECO partition
     - 0
     - +0.083 partition, +0.105 top, +0.044 ECO partition
     - 0
     - 0
     - 76,158 partition, 81,343 ECO partition
   * - spc_top-trunk-1
     - top clock trunk on met4 and met5 under a 2W2S rule, 16x partition taps, routed and timed (not kept, since the router dropped the rule and a boundary register lay 0.404 ns off)
     - +0.639 top
     - 0
     - +0.067 top
     - 0
     - 0
     - --
   * - spc_top_metal-bench-1
     - RTL bench of the metal-only change: twelve runs, coverage and mutants PASS
     - --
     - --
     - --
     - --
     - --
     - --
   * - spc_pixel-spares-1
     - routed partition with 11 spare groups and decap fill, and the ECO on it (both SIGNOFF PASS)
     - +0.510 partition, +0.502 ECO partition
     - 0
     - +0.087 partition, +0.097 ECO partition
     - 0
     - 0
     - 77,596 partition, 83,230 ECO partition
   * - spc_top-spares-1
     - top with 108 spare groups and decap fill, partition pins and boundary balanced again once routed
     - +1.090 top
     - 0
     - +0.079 top
     - 0
     - 0
     - 615,889 top
   * - spc_top_metal-1
     - metal-only STATUS.STALL on the routed top: 19 spares, 50 nets routed again, off-chain STALL flop (SIGNOFF PASS in release-5m)
     - +1.103 top
     - 0
     - +0.056 top
     - 0
     - 0
     - 616,401 top
   * - release-5
     - clean checkout of 1dc12e0, make signoff (metal sign-off failed electrical), metal steps again at 23dc9fd (release-5m), release runs all PASS
     - +0.530 partition, +1.439 top, +0.297 ECO partition, +1.103 metal top
     - 0
     - +0.081 partition, +0.056 top, +0.082 ECO partition
     - 0
     - 0
     - 77,632 partition, 82,799 ECO partition, 616,401 top
   * - spc_pixel_eco-7
     - ECO partition's new flops on copies of the configuration gate and root buffer; whole ECO partition sign-off PASS; clock branches of the changed top 0.288 ns
     - +0.516 ECO partition
     - 0
     - +0.095 ECO partition
     - 0
     - 0
     - 82,967 ECO partition
   * - release-6
     - clean checkout of d04b6eb, make signoff: all five configurations SIGNOFF PASS in one run (release 1.2), and the release runs
     - +0.530 partition, +1.439 top, +0.516 ECO partition, +1.067 metal top
     - 0
     - +0.081 partition, +0.056 top, +0.095 ECO partition
     - 0
     - 0
     - 77,632 partition, 82,967 ECO partition, 616,401 top
   * - spc_top_metal-2
     - metal-only change with the STALL flop stitched behind ``ready_delay[3]`` of its always-on leaf: 51 nets routed again, 102 rerouted, every clk chain 3,943; slack, clocks, electrical, frozen, crossings, structure, antenna and routing PASS
     - +1.067 top
     - 0
     - +0.056 top
     - 0
     - 0
     - 616,401 top
   * - spc_top_metal-bench-3
     - STALL priority checker bound into control_regs, extra bench sweeping one stall across the clearing write, make check-stall-clear failing the swapped copy at stall_wins and passing the patched sources (cover hit 3 times a run), coverage and mutants PASS
     - --
     - --
     - --
     - --
     - --
     - --
   * - spc_top_100-1
     - 100 MHz grade, both levels routed twice at 10 ns: pair count as a balanced tree, top scan pins at 4.8 ns, 12 pin balance rounds and routed port rounds; partition and top slack, clocks and electrical PASS, flat timing and clock branches PASS; one locked bench run fails at 10 ns
     - +0.177 partition, +0.158 top, +0.027 flat
     - 0
     - +0.110 partition, +0.081 top, +0.084 flat
     - 0
     - 0
     - 81,635 partition
   * - spc_top-sram-derate-1
     - SRAM derates from the kit's corners (delay 2.81 late and 0.58 early, setup check 2.08, 0.024 ns more hold at the SRAM clock pins); release 1.2's top and a rebuilt top, slack, clocks and electrical PASS, every SRAM path class met
     - +1.439 top (same layout), +1.329 top (rebuilt)
     - 0
     - +0.056 top (same layout), +0.054 top (rebuilt)
     - --
     - 0 (router)
     - --
   * - spc_top_100-2
     - 100 MHz grade's top with the kit's SRAM factors: whole sign-off run (24 checks passed, the stall_bit run and the partition's record failing), every own check of the grade PASS
     - +0.032 flat
     - 0
     - +0.073 flat
     - 0
     - 0
     - 81,635 partition
   * - release-7
     - clean make signoff, product and grade lanes side by side: spc_pixel, spc_top, spc_pixel_eco, spc_top_eco, spc_pixel_100 PASS, spc_top_100 OPEN on the locked bench's stall_bit run, spc_top_metal FAIL (slack, electrical); 18 steps passed, 3 failed
     - +0.530 partition, +1.329 top, -0.627 metal top, +0.177 grade partition, +0.376 grade top
     - -2.096 metal top
     - +0.081 partition, +0.054 top, +0.011 ECO top, +0.071 grade top
     - 0
     - 0
     - 602,225 top, 608,535 grade top
   * - spc_top_metal-3
     - metal-only change on release-7's top: ev_ready and the core reset tapped nearest their spares, status_access buffered; structure, crossings, antenna, frozen, electrical, slack, routing and clocks PASS, flat timing, scan, clock branches and equivalence PASS
     - +1.035 top
     - 0
     - +0.011 top
     - 0
     - 0
     - 602,225 top
   * - spc_pixel_eco-8
     - the late change with the frame's copies on the frozen partition, seven layout attempts; the last routes clean and passes sign-off's layout and timing groups and the top's hold at the array pins
     - +0.409 partition (attempt 5)
     - 0
     - +0.066 partition, +0.006 ECO top
     - 0
     - 0
     - 87,125 partition
   * - release-8
     - clean make signoff of 12174e5, product and grade lanes: spc_pixel, spc_top, spc_pixel_100 PASS, spc_top_100 OPEN; spc_pixel_eco FAIL on a loop of the plan, product lane stopped there
     - +0.530 partition, +1.329 top, +0.485 ECO partition, +0.300 grade partition, +0.297 grade top
     - 0
     - +0.081 partition, +0.054 top, +0.091 ECO partition, +0.039 grade top
     - 0
     - 0
     - 602,225 top, 617,943 grade top
   * - release-9
     - clean make signoff of e0adcdb, product and grade lanes, 107 minutes: spc_pixel, spc_top, spc_pixel_100 PASS; spc_pixel_eco OPEN on its cell goal; spc_top_eco, spc_top_metal FAIL on hold at the array pins by the partition's view; spc_top_100 OPEN; 17 steps passed, 4 failed
     - +0.530 partition, +1.329 top, +0.458 ECO partition, +0.885 ECO and metal tops, +0.300 grade partition, +0.297 grade top
     - 0
     - +0.081 partition, +0.054 top, +0.091 ECO partition, -0.021 ECO and metal tops, +0.039 grade top
     - 0
     - 0
     - 602,225 top, 617,943 grade top
   * - spc_pixel_eco-9
     - the ECO stage keeps the frozen clock tree's wires: a root buffer copy at the clk pin, routing guards beside the clock wires, inner clock nets held, stronger new flops, a check on extracted wires; 13 layout attempts; the partition's groups and the top's slack, electrical and clocks groups pass
     - +0.460 partition, +0.363 ECO top, +0.050 flat
     - 0
     - +0.095 partition, +0.007 ECO and metal tops, +0.039 flat
     - 0
     - 0
     - 87,240 partition
   * - spc_top_100-3
     - 100 MHz grade's top balanced for the 74-row partition: boundary registers off the scan chain ends, a delay cell in the partition pin chains, boundary delays below the lane gates, 16 boundary rounds, setup repaired in the routed ECO stage; clocks and slack PASS but for the stale pending row, flat timing, clock branches, idle power, scan, spares and channels PASS
     - +0.225 top, +0.004 flat
     - 0
     - +0.104 top, +0.110 flat
     - 0
     - 0
     - --
   * - release-10
     - clean make signoff of f55c1b9, product and grade lanes, 133 minutes: spc_pixel, spc_top, spc_pixel_eco, spc_top_eco, spc_top_metal, spc_pixel_100 PASS, spc_top_100 OPEN on its stall_bit groups; 20 steps passed, eco-checks failed on the listed utilization; release runs of the six PASS, hand-off written
     - +0.530 partition, +1.329 top, +0.460 ECO partition, +0.363 ECO and metal tops, +0.050 ECO flat, +0.300 grade partition, +0.225 grade top, +0.004 grade flat
     - 0
     - +0.081 partition, +0.054 top, +0.095 ECO partition, +0.008 ECO and metal tops (+0.007 at ss), +0.079 grade partition, +0.104 grade top
     - 0
     - 0
     - 602,225 top, 623,761 grade top
