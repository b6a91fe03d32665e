spc_top_100-3
=============

The 100 MHz grade's top balanced again for the 74-row partition that the frame's copies need.
The partition is unchanged: it was rebuilt once with the changed scan stitch script and gave the
same final DEF and views as in ``release-9``. Every build started from the release-9 build folder
with ``make grade-top THREADS=4 CPUS=8-14``. Sign-off ran as ``signoff run
signoff/spc_top_100.toml --only clocks,slack`` and the own checks as their ``grade-check-*``
targets, all on CPUs 8 to 14.

Causes
------

Sign-off holds the 80 port registers on ``clk`` within 0.5 ns of their mean. In ``release-9`` the
stitch began chain 0 at the lowest flop of the west band, a mask capture register beside SRAM 3::

    fail port_skew/func/ss_100C_1v60/clk: 0.59292 ns (at most 0.5), u_mask_store.g_capture[3].g_port[1].capture_word[11]$_DFF_P_/CLK at 6.937, mean 6.344

The capture registers launch into ``mask_bits``, so the clock stage holds them at the partitions'
mean arrival, which lies about 0.5 ns after the port registers' mean. No buffer can make such a
register earlier.

The boundary register of ``u_pixel2`` was correction lane 2's ``beat_valid``. The lane's input gate
was the only sink of ``clock_tap_5``, whose tree is one ``clkbuf_8``, so the gate's clock came at
3.16 ns at ss against 5.56 ns for lane 1's. Ten boundary rounds of one ``clkbuf_2`` each
left the register 1.04 ns early (``boundary round 10 ss u_pixel2: ... from -1.042``), and the
two routed rounds left it 0.559 ns from the joint mean.

Flat setup missed on ``ev_data[6]`` and ``ev_data[7]``. The router's hold repair had put a
``dlygate4sd3_1`` on each output (1.60 and 1.37 ns at ss), while the hold of ``ev_data[6]`` at ff
kept 0.737 ns. The flow's own timing read these paths at -0.002 ns, flat timing at -0.027 ns.

Armed idle at tt was 5.621 of 55.849 mW. ``make power-breakdown`` on the check's activity found
two grade-specific loads in the top that run in armed idle: the partition pin chains (25
``clkbuf_2``, 0.110 mW) and 28 boundary delays on branches that never stop (0.113 mW). Ten of
those delays formed one chain on ``clock_tap_6``'s branch and three sat in front of lane 1's input
gate.

Fixes
-----

All of them are settings of the grade's own file. The shared scripts take each behind a setting
whose default keeps the product as it was.

- The stitch keeps the partition boundary registers off both chain ends
  (``scan_ends_off_boundary``). Chain 0 now starts at ``u_mask_store.write_data0[11]``.
- A partition clk pin that is still 1.2 ns early takes one ``clkdlybuf4s50_1`` (1.08 to 1.13 ns
  at ss in front of a pin) instead of about six ``clkbuf_2`` (``clock_pin_delay_cell``). The
  first try with a step of 0.85 ns overshot ``u_pixel1``'s pin by 0.22 ns, and the four copies'
  targets then spread over 0.5 ns, which failed the check of all copies (0.305 ns).
- Boundary delays stay below the clock gate of their branch (``boundary_delay_below_gates``), and
  the grade takes 16 boundary rounds instead of 10.
- The ECO stage on the routed database repairs setup to 0.1 ns in the flow's own timing
  (``eco_setup_margin``), routes the touched nets again and fills the rows again.

Results
-------

============================================  ================  ================  ================
figure                                        release-9         spc_top_100-3a    spc_top_100-3d
============================================  ================  ================  ================
port register skew at ss, sign-off            0.593 ns          0.142 ns          0.146 ns
top setup / hold, sign-off (views)            +0.297 / +0.039   +0.213 / +0.095   +0.225 / +0.104
flat setup at ss / hold at ff                 -0.027 / +0.089   not run           +0.004 / +0.110
boundary register from joint mean, ss / ff    0.559 / 0.223 ns  0.305 ns at ss    0.298 / 0.115 ns
armed idle at tt                              10.1% (5.621 of   9.9% (5.579 of    9.8% (5.530 of
                                              55.849 mW)        56.595 mW)        56.456 mW)
armed idle at ss                              11.4%             11.2%             11.2%
partition pin balance cells                   10, 5, 2, 8       --                5, 5, 2, 4
============================================  ================  ================  ================

``spc_top_100-3a`` had the first step of 0.85 ns and no ECO repair. ``spc_top_100-3b`` took the
step of 1.2 ns and the ECO at 0.1 ns. ``spc_top_100-3d`` rebuilt the same settings after
``spc_top_100-3c`` and gave the same figures as ``spc_top_100-3b``, which stand in the last column.
The ECO's setup repair resized 14 cells::

        0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.123 |       -0.8 |      8 | ev_data[2]
    final |       0 |      14 |        0 |      0 |     0 |    -0.0% |    0.102 |        0.0 |      0 | ev_data[43]

Hold read +0.008 ns at ff on the extracted wires before it (``u_pixel1/px_row[57]``), under the
routed margin of 0.05 ns, so the ECO's hold repair ran as well. It inserted 923 buffers and resized
635 cells (hold +0.110 ns, area +0.1%), and the ECO routed 1,006 nets again with no DRC marker.
The step repairs hold whenever it lies under the margin. Repairing it only where the setup repair
took it lower, as the route stage does after its delays, would have left those cells out.

Armed idle fell by 0.091 mW in the top's own cells (2.688 against 2.779 mW) and rose 0.6 mW under
load, where the lane delays that moved below the gates, the extra boundary rounds and the ECO's
hold buffers run. The tt share passes with 0.2 points in hand, part of which comes from the larger
load.

What failed or was not kept
---------------------------

``spc_top_100-3c`` added a second routed round of partition pin balance and an ECO margin of
0.2 ns. The pins came within 0.13 ns of each other instead of 0.22 ns, but the event port paths
entered the ECO at -0.318 ns, the repair reached only +0.048 ns, and flat timing missed by
0.146 ns on 6 endpoints. It was not kept.

The cause of lane 2's early gate stays, since the taps still take each sink by its distance alone
and one gate can hang on a tap of its own. Hanging such a gate on the nearest tap that already
feeds others is the next try. It would shorten the chain of delays in front of lane 2's
``beat_valid``.

The margins are thin. Flat setup passes by 4 ps, on ``ev_ready`` into ``u_fifo.read_pointer[0]``,
and the farthest boundary register (``u_time_base.time_count[9]`` on ``u_pixel0``) lies 2 ps
inside the 0.300 ns bar. Sign-off's clocks group ends FAIL only because the pending row of
``port_skew/func/ss_100C_1v60/clk`` has nothing under it.

On ``spc_top_100-3d`` sign-off's electrical (28 items), routing (6) and antenna groups passed, and
so did the grade's own scan shift through all 24 chains, spares, channels (21.60 um), IR split
(worst rail 0.375% of both levels) and four-state reset checks. Not run here: a whole sign-off run
of the top and its other groups, DRC and LVS by the kit's decks, the floorplan check of the
unchanged partition, and the locked bench, whose ``stall_bit`` run stays open (design review T5).
