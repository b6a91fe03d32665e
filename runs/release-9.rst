release-9
=========

A clean checkout of commit ``e0adcdb``, with an empty ``build/``, ran ``make signoff THREADS=4
SIGNOFF_ARGS="--record -j 7"``, the product's lane on CPUs 0 to 7 and the grade's on 8 to 14, in
107 minutes. It is the first whole run of the frame's copies after the ECO stage's mends of
``release-8`` and ``spc_pixel_eco-8``.

Results
-------

=================  ======================================  ====================================
Level              Verdict                                 Setup / hold (ns)
=================  ======================================  ====================================
``spc_pixel``      SIGNOFF PASS, 28 checks                 +0.530 / +0.081
``spc_top``        SIGNOFF PASS, 30 checks                 +1.329 / +0.054
``spc_pixel_eco``  SIGNOFF OPEN, 28 checks passed          +0.458 / +0.091
``spc_top_eco``    SIGNOFF FAIL, 29 checks passed          +0.885 / -0.021 (-0.078 at ss)
``spc_top_metal``  SIGNOFF FAIL, 29 checks passed                       +0.885 / -0.021 (-0.078 at ss)
``spc_pixel_100``  SIGNOFF PASS, 28 checks                 +0.300 / +0.079
``spc_top_100``    SIGNOFF OPEN, 25 checks passed          +0.297 / +0.039
=================  ======================================  ====================================

The ECO partition is open on its own cell goal alone: "fail cells_added: 1099 (at most 1094)".
It passes structure, equivalence with the synthesized and the patched RTL, gate-level runs, the
sweep bench and every layout and timing group, with 2,518 nets rerouted (bound 2,735), 56.8%
utilization and a clock slew of 145 ps. The ECO's equivalence job found no difference.

The top with the ECO partitions
-------------------------------

::

    fail hold/func/ss_100C_1v60: -0.07809 ns (at least 0), px2_col[46] to u_pixel2/px_col[46]; 61 of 26376 endpoints miss
    fail hold/func/ff_n40C_1v95: -0.021317 ns (at least 0), px3_col[0] to u_pixel3/px_col[0]; 37 of 26376 endpoints miss

The partition's view asks 1.152 ns of hold at ``px_col[46]`` at ss, against 1.003 ns with the late
change alone and 0.888 ns frozen. The clock path to ``u_capture.col_sample[46]`` at ss reads 0.47
ns out of ``clkbuf_0_clk`` (0.10 pF, against 0.07 pF in ``spc_pixel_eco-8``'s last attempt and
0.05 pF frozen), 1.27 ns out of ``u_gate_always`` and 2.22 ns at the register. The root net keeps
its six sinks, so the added load is wire, and this run does not tell which of the ECO's new wires
add it. Flat timing over the four placements meets hold at +0.016 ns at ff
and setup at +0.319 ns, so the miss is of the top's run by the partition's view. It stands listed
for both tops.

Own checks
----------

=============================================  ==========================================
check                                          result
=============================================  ==========================================
frozen design                                  floorplan, channels, flat timing (+0.388 /
                                               +0.062 ns), IR 0.332%, reset, scan, idle
                                               11.0% ss / 9.4% tt, clock branches, spares
late change                                    chains, scan, flat timing (+0.319 / +0.016
                                               ns), IR 0.346%, idle 11.3% ss / 9.7% tt,
                                               reset pass; utilization 56.8% (listed)
metal-only change                              scan, flat timing (+0.319 / +0.016 ns), IR 0.346%, idle 11.3% ss / 9.8% tt, reset, clock branches (0.254 ns ss, 0.117 ns ff) pass
grade                                          floorplan 50.42%, channels, IR 0.393%,
                                               reset, scan, spares pass; flat setup -0.027
                                               ns, boundary 0.559 ns, idle 10.1% tt
                                               (11.4% ss) listed
=============================================  ==========================================

The metal-only change adds, removes, moves and resizes no cell, takes 20 spares, routes 52 nets
again and reroutes 74, and its equivalence jobs pass. ``make signoff`` ended with 17 steps passed
and 4 failed: ``signoff-top-eco`` and ``signoff-top-metal`` on the array-pin hold,
``eco-checks`` on the ECO partition's utilization, and ``grade-checks``.

Not run: ``signoff run --release``, which needs every configuration signed off, and ``make
handoff``.
