spc_pixel_eco-8
===============

A ``CONFIG`` write between a pixel's trigger and the end of its validation split one decision
between two words. ``trigger_tree`` took ``WINDOW`` in the trigger sample, but the group,
quadrant and pixel levels read ``T_GROUP``, ``T_QUAD`` and ``T_PIXEL`` live in the three cycles
after the window. With ``COINC`` 15, ``RECHARGE`` 60, old ``CONFIG`` 0x01A and new 0x029, the
pixel aborted in ``t + 17``, the old window with the new ``T_GROUP``. With old 0x117 and new 0x027,
which both reject two lit columns of one group, the pixel was read out and an event sent. A
reading of every field that a frame reads found the same fault in the late change's inhibit
words, which gated each window sample with the word of that sample. No other field of the top or
the partition is read twice by one frame, readout, bin or count.

Fix
---

The late change's patch now loads copies of both inhibit words and of the three thresholds in
the trigger sample, on the validation branch, and the later window samples and the levels read
only the copies. Holding an inhibit write back until the window ends instead (two flops) failed
the locked partition testbench: its driver does not keep ``cfg_addr`` and ``cfg_wdata`` after an
access, and the bound assertion ``held_write_kept`` stopped three runs. The copies pass the
locked testbench at both levels.

Layout attempts
---------------

Each attempt ran ``make eco-pixel eco-pixel-views THREADS=4`` on CPUs 8 to 11 from the frozen
partition built in this checkout, then sign-off's groups frozen, goals, slack, electrical,
clocks, routing and antenna (``--only``). Cells are sign-off's ``cells_added``.

===  ==============================================================  ======  =================================
#    copies placed and clocked                                       cells   result
===  ==============================================================  ======  =================================
1    by their inputs, beside the inhibit words; leaves on one        1185    428 router violations left in
     frozen inner net of the validation branch                               the configuration region
2    by inputs and loads; same leaves                                1185    routed; slew 1.74 ns on a hold
                                                                             multiplexer 225 um from its copy
3    each hold multiplexer at its copy; leaves on copies of the      1127    clocks: copies 0.44 ns before the
     gate and root buffer                                                    mean (port skew 0.443 ns)
4    leaves spread over seven frozen inner nets                      --      frozen ``u_tdc.coarse`` hold moved,
                                                                             repair undone, setup -1.367 ns
5    copies of the gate, root buffer and two inner buffers, four     985     the partition's groups pass but
     leaves on each; few new flops on leaves within the largest              goals; the top's hold misses
6    as 5, few new flops off the leaves of input port registers      --      the top's hold misses
7    as 6, the configuration gate's copy behind a copy of its        --      the top's hold passes, but the
     clock buffer                                                            plan had made a loop
8    as 7, re-driven nets out of the plan's matches, few new flops   1099    every group passes but goals;
     beside their leaf, a clkbuf_2 clock feed, scan enables of 9             the top's hold misses
===  ==============================================================  ======  =================================

In attempt 1 the copies crowded the 200 um of the configuration region beside the inhibit words:
"23 at (680.88 44.98) - (693.28 54.24): more nets than tracks", with 34 ``sdfxtp_1`` and 35
``a22o_1`` under the worst places. Placed by their loads, the copies sit beside the ``hit`` bits
that read them. Leaves on one frozen inner net made the ``u_tdc.snapshot`` port registers below
it 0.34 ns late, and leaves straight on a root copy made the copies 0.44 ns early. Attempt 5 gives
the copies the frozen branch's depth: farthest port register 0.215 ns at ss and 0.070 ns at ff,
bar 0.300 ns. In attempts 1 to 3 the 5 ``block_count`` flops joined an always-on leaf that then
carried 18 pins and a clock slew of 156 to 162 ps at tt. They now join the nearest leaves that
stay within the branch's largest.

The top's hold
--------------

The tops keep their cells, so the partition's view must not raise the hold requirement at the
array pins past what the top was closed with. With attempt 5, sign-off's slack group of
``spc_top_eco`` failed: "hold/func/ss_100C_1v60: -0.14347 ns, px2_col[46] to
u_pixel2/px_col[46]; 47 of 26372 endpoints miss" and -0.030 ns at ff. The clock path to
``u_capture.col_sample[46]`` at ss read:

==============================  ======  ============  =========  =========  =========
stage (ss, arrival in ns)       frozen  late change   attempt 5  attempt 6  attempt 7
                                        alone
==============================  ======  ============  =========  =========  =========
``clkbuf_leaf_0_clk`` output    0.73    0.78          0.87       0.85       --
``u_gate_always`` output        1.10    1.16          1.27       1.25       --
``col_sample[46]`` clock pin    1.94    2.06          2.27       2.18       --
hold requirement at the pin     0.888   1.003         1.213      1.123      1.072
==============================  ======  ============  =========  =========  =========

The configuration gate's copy sat on ``clknet_leaf_0_clk``, which also feeds the always-on gate,
and four ``block_count`` flops joined the leaf of ``px_col[45:49]``. Attempt 6 took the flops to
other leaves (-0.032 ns at ss, -0.010 ns at ff), and attempt 7 hung the gate copy behind a copy of
``clkbuf_leaf_0_clk`` on the root net: +0.015 ns at ss and +0.006 ns at ff, against +0.011 ns at
ff with the late change alone in ``release-7``.

Attempt 7 passed the layout and timing groups, but its plan had matched the new ``~trigger``
cone's inner net to the frozen ``~trigger`` net that the ECO re-drives, a loop that ``release-8``
found. Attempt 8, the stage as it stands, builds that cone anew, and the top's hold at the array
pins then misses again (``release-9``: -0.021 ns at ff, -0.078 ns at ss).

Figures of attempt 8
--------------------

==============================  =================  =================
figure                          late change        with the copies
                                (``release-7``)    (``release-9``)
==============================  =================  =================
setup / hold (ns)               +0.516 / +0.095    +0.458 / +0.091
cells added, moved, resized     607, 0, 0          1099, 0, 0
nets rerouted                   1301               2518
scan flops added                69                 139
utilization                     54.05%             56.8%
==============================  =================  =================

The specification's estimate of the change grows from 323 to 547 cells with the copies, their
clock branch and scan enables and the repeaters on the 64 inhibit bits that cross to them, and the
ECO's bounds stay twice that: 1,094 cells, which attempt 8 misses by 5 (listed). The attempts
before ``release-9`` ran the groups named above, not whole sign-off runs.
