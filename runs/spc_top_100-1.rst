spc_top_100-1
=============

The first builds of the 100 MHz grade, both levels from the RTL to GDS at a 10.0 ns core clock in
``build/grade_100``, with the metal-only change's sources and the SRAM's old 10% derate. The run
decided the grade's one RTL patch, its scan pin budget and two settings of its top's clock tree.

Trial netlist
-------------

Synthesis at ss_100C_1v60 before any repair, with scan flops, clock gates, derates and uncertainty
in, gave the partition 4,721 cells (1,633 registers, 61,584 um2) and -0.372 ns on the row moment
accumulator, and the top's own logic 22,371 cells and -2.108 ns in the timestamp sorter. Both are
wire-load estimates. Placed and repaired, with ideal clocks, the worst path of each class at ss
kept more than 5% of the period (``make pixel-classes top-classes``):

=====================================  ========  =====================================  ========
partition class                        slack ns  top class                              slack ns
=====================================  ========  =====================================  ========
column capture from the array          3.042     SRAM read into the capture registers   1.980
trigger tree                           1.544     SRAM pins                              4.924
TDC decode                             1.111     mask bits into the partitions          5.979
row mask                               1.661     correction lanes                       0.616
popcount tree                          0.228     timestamp sorter                       1.855
accumulators                           0.588     event builder                          0.601
result port                            1.589     event FIFO                             1.080
configuration                          0.548     sequencer                              2.599
control                                1.470     die validation                         2.421
                                                 control registers                      1.533
                                                 register port                          0.967
                                                 partition outputs into the top         1.002
=====================================  ========  =====================================  ========

The partition at the product's 67 rows placed at 50.4% with the inhibit register, over the
placed range of 38 to 50%, so the grade's partition is 72 rows high (206.72 um).

First build
-----------

The partition passed sign-off's slack, clocks and electrical groups (+0.114 ns setup, +0.110 ns
hold), but its timing view gave a minimum period of 10.008 ns. The view is written from the
flow's extraction, where the path into ``u_popcount.pair_count[7]`` missed by 0.01 ns (arrival
11.15 ns against 11.14 ns required). The path is eight adders of block counts in a row, about
6 ns of ``fa_1`` carries at ss.

The top failed sign-off's slack and clocks groups::

    fail setup/func/ss_100C_1v60: -0.32957 ns (at least 0), scan_in[11] to u_pixel1/scan_in[3]; 5 of 26465 endpoints miss
    fail min_period/func/ss_100C_1v60: -0.007519 ns (at least 0), u_pixel0/clk; 4 of 4 endpoints miss
    fail port_skew/func/ss_100C_1v60/clk: 0.60946 ns (at most 0.5), u_mask_store.g_capture[5].g_port[1].capture_word[22]$_DFF_P_/CLK at 7.094, mean 6.484

- The scan chains into the partitions pass the top unregistered. The top's scan pins took 6.0 ns
  and the partitions 60% of 10 ns, also 6.0 ns, which left the top's buffers nothing.
- Three of the other four misses ran from ``ev_ready`` into the event FIFO's control registers,
  whose clock came 0.72 ns before the launch reference once extracted. The clock stage had
  balanced them to within 0.2 ns on its own estimate.
- The partition clk pins ended at 4.723, 5.153, 5.201 and 4.730 ns at ss. The tap tree put
  ``u_pixel2``'s pin 0.5 ns after ``u_pixel1``'s, and nine balance rounds left the outer pins
  0.43 ns short of the target. Boundary registers of ``u_pixel2`` then lay up to 0.74 ns early
  after the routed rounds.

Fixes
-----

- The grade's RTL patch adds the eight block counts as a balanced tree, three adders deep. The
  view's minimum period fell to 9.760 ns.
- The top's scan pins on ``clk`` take 4.8 ns in the grade's functional mode, which keeps the
  product's 1.2 ns for the top's buffers.
- The grade's top takes 12 pin balance rounds, and a routed stage that delays the event and scan
  port registers once more on the extracted wires, to within 0.1 ns of the mean. The product's
  settings keep no routed port round.

Second build
------------

========================================  ===============  ===============
figure                                    first build      second build
========================================  ===============  ===============
partition setup / hold, sign-off          +0.114 / +0.110  +0.177 / +0.110
partition view minimum period             10.008 ns        9.760 ns
top setup / hold, sign-off (views)        -0.330 / +0.059  +0.158 / +0.081
top port register skew at ss              0.609 ns         0.078 ns
partition clk pins at ss, routed          4.68 to 5.22 ns  4.87 to 5.01 ns
flat setup / hold, four placements        not run          +0.027 / +0.084
boundary registers at ss / ff             not run          0.279 / 0.103 ns
mean insertion at ss, top                 6.48 ns          6.49 ns
clock-pin slew at tt, partition / top     --               103 / 112 ps
partition cells, area, utilization        --               5,962, 81,635 um2, 49.6%
========================================  ===============  ===============

Flat timing passed all nine runs and the clock branch check passed at both corners. The
partition's whole sign-off run passed 26 checks. Its coverage and mutant groups could not build
the top's bench among its extra benches, which needs the metal-only change's stall and backlog
packages in its file list. With them, coverage passed. Its ``record`` check waits for a
``--record`` run.

The top's testbench fails one run at 10 ns, ``+test=stalls +then=stall_bit``::

    BENCH FAIL stall_bit after reset: bench made 2 stall cycles where one was meant

The run passes at 11 and 12 ns on the grade's sources and at 12 ns on the product's, and fails
at 9.5, 10 and 10.5 ns on both. The bench counts the stall cycles that it makes itself, and at
10 ns the event reaches the pins while the bench's own register write that set it up is still
under way, so the stall starts one cycle earlier than the bench planned. The testbench is locked
and is not changed here. The run stays in the grade's bench as a listed miss, and it also stops
the coverage and mutant groups, which need every run to pass.

Not run here: the SRAM factors derived from the kit (the grade's next build takes them), a
whole sign-off run of the top, the IR split, the four-state reset, scan shift, armed-idle power
and the spares check.
