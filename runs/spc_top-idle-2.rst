spc_top-idle-2
==============

Release 1.0 drew 6.402 of 46.880 mW in armed idle (13.7%, ``release-3``). The die sits armed
most of the time, so this release aims at 10% of an unchanged or lower full load, with the
specification's 15% kept as the limit. ``make power-breakdown`` splits the armed-idle check's
own measurement by level and cell class: it reads the layouts, parasitics and activity that the
check used, and sums each cell's internal, switching and leakage power at tt_025C_1v80.

Release 1.0
-----------

The breakdown of ``release-3``'s layout, in mW. It sums cells, where the check reads the power
report's group totals, so the totals differ from the check's in the third digit.

==========  =======  ===============  ===========  ======  ===========  =======  ======
unit        window   clock buffers    clock gates  flops   other logic  leakage  total
==========  =======  ===============  ===========  ======  ===========  =======  ======
partition   idle     0.255            0.014        0.269   0.003        0.0000   0.542
partition   load     1.623            0.020        3.53    0.49 - 0.57  0.0000   5.64 - 5.77
top         idle     3.051            0.157        0.756   0.272        0.0003   4.237
top         load     14.127           0.784        6.241   2.973        0.0003   24.126
die         idle                                                                 6.403
die         load                                                                 46.910
==========  =======  ===============  ===========  ======  ===========  =======  ======

The partitions' 2.168 mW is their always-on branch (77 flops and its tree) and is fixed for this
release, so the top had to come from 4.24 to about 2.3 mW. The top's clock tree in armed idle:

======================  =====  ========  ========
origin                  cells  idle mW   load mW
======================  =====  ========  ========
trunk, spine and taps   19     0.673     0.673
SRAM branch             21     0.000     0.363
tree builder            4,081  2.142     12.794
partition pin balance   21     0.081     0.081
boundary balance        76     0.154     0.216
======================  =====  ========  ========

An instance report of the idle window showed where the tree builder's 2.1 mW went. The timestamp
sorter's 160 flops had no gate at all: they drew 0.58 mW of the 0.76 mW of flop power, and their
own tree 0.33 mW more. The mask store's 16 capture gates and the FIFO's 15 entry gates sat on the
taps beside all eight SRAMs and along the event path, so the taps' trees reached them in every
cycle (0.31 mW for the mask store's own buffers, 0.32 mW more shared with the correction lanes).
The always-on gate's 38 registers lie across the middle band, and its tree took 21 buffers of up
to 16x (0.41 mW). The tree builder picks its buffers from the libraries unless it is given a list
of tree cells, and it had built the gated and always-on trees of 16x and 12x data buffers.

The tree inserts 3.81 ns at the SRAM pins and 5.45 to 6.54 ns at the top's registers at ss, 1.95
to 2.37 ns at ff. The partition ``clk`` pins are held 0.35 ns after the latest one, so balance
buffers add 0.40 to 1.25 ns at ss in front of them (2 to 7 cells each, 0.15 to 0.45 ns at ff),
and 76 boundary buffers delay the early top registers to the boundary's mean.

Changes
-------

The following attempts were each laid out and measured with the armed-idle check and the clock
branch check. The idle share is the check's. Before the check took six digits of the power
report, its figures for runs 1 to 3 came from three.

=====  ==================================================  =========  ===================  ==========
run    change                                              idle       boundary, ss / ff    setup,
                                                                                           flow (ns)
=====  ==================================================  =========  ===================  ==========
1      sorter gate; pin and capture gates behind the       10.1%      0.446 / 0.155 ns     +0.261
       stage gate, FIFO entry and output gates and the                (fails)
       builder's slot and data gates behind their
       control gates
2      1, and a region gate over each lane's gates, with   --         --                   --
       the partition pins held 0.75 ns late
3      1 with ``ev_data`` back on the root, and the stage  10.3%      0.268 / 0.109 ns     +1.047
       gate on the spine root
4      3, and the always-on tree in a pass of its own      10.1%      0.328 / 0.107 ns     +1.028
       with wider clusters                                            (fails)
5      4, taps without sinks left out, 8x taps, tree       9.9%       0.289 / 0.097 ns     +0.392
       cells held from the data repairs
6      4, taps as in 5, and the always-on and tap trees    9.2%       0.245 / 0.080 ns     +1.193
       built of 2x to 8x clock buffers
7      6 with a slew limit of 0.2 ns on the always-on      9.5%       0.259 / 0.089 ns     +1.531
       tree's registers
8      6 with the always-on tree in clusters of 12, of     9.5%       0.295 / 0.112 ns     +0.349
       4x and 8x cells
9      8, and the scan chains' end registers balanced      9.5%       0.318 / 0.106 ns     +0.613
       with the event port registers                                  (fails)
10     9 with the always-on tree in clusters of 24         --         --                   --
11     9 with the partition pins held 0.45 ns after the    9.5%       0.287 / 0.092 ns     +0.566
       latest, not 0.35
=====  ==================================================  =========  ===================  ==========

Run 1 moved the mask capture registers 0.45 ns after the boundary's mean, because the stage gate
hung on a tap and its tree spanned the die, and it put ``ev_data`` a gate deeper, which cut the
port's setup to +0.26 ns. Run 2 held the partitions later to meet the late registers instead.
The balance then delayed 726 of the 1,083 boundary registers in its first round, the pins still
spread over 0.4 ns after nine rounds, and hold repair faced -1.76 ns on scan inputs, so the run
was stopped in the clock stage. A region gate per lane hung one spine level above the taps, tried
in a copy of run 4, spread the lanes' insertion over 3.9 ns at ss and was dropped. The lanes keep
their lane gate of release 1.0.

Run 3 keeps the port registers one gate from the root and hangs the stage gate on the spine root,
beside the SRAM gate, so that its die-wide tree starts a whole spine earlier. The capture
registers then end early, and the boundary balance delays them with buffers below the gate,
which stop in armed idle. Holding the tree's cells from the repairs (run 5, and a copy of run 3)
changed no power, because the tree builder itself had chosen the 16x cells, and it cost setup.
Run 6 gives the tree builder a list of tree cells for the two trees that run in armed idle. Its
always-on registers then saw 159 ps of clock slew at tt, over sign-off's 150 ps, and run 7 sets a
slew limit on that tree alone. That limit is an option of the router's own tree builder and not
of OpenROAD's, which the layout scripts keep to, so run 8 reaches the same slew (110 ps at ss in
the tree builder's estimate) with smaller clusters of larger cells.

Sign-off's clocks group then failed on run 8's layout::

    port_skew/func/ss_100C_1v60/clk fail 0.79456 ns (at most 0.5),
      u_mask_store.write_data0[30]$_DFF_P_/CLK at 5.551, mean 6.346; 2 of 79 port registers over

The scan stitch had put the end of a chain among the SRAM pin registers, which sit below the
stage gate on the spine root and end early. The clock stage's port balance had taken only the
registers on ``ev_*``, and run 9 adds those on ``scan_in`` and ``scan_out``, 79 in all as
sign-off counts them. Its always-on registers, behind their tree of small cells, then ended
0.318 ns after the boundary's mean. Run 10 built that tree in wider clusters to make it earlier,
and the tree builder's own estimate of its clock slew rose to 180 ps (run 6 had 168 ps and failed
sign-off at 159 ps), so it was stopped. Run 11 holds the partition pins 0.45 ns after the latest
rather than 0.35 ns, so that the balance raises the boundary's mean toward those registers. A
copy with 0.55 ns overshot to 0.318 ns on ``u_pixel0``.

Run 11 is the release layout. Its setup at the flow's extraction is +0.566 ns against release
1.0's +1.181 ns, on the register port's read path (``u_control.window_step`` to
``u_register_port.read_hold``), whose capture clock arrives 0.75 ns before the launch clock, and
its farthest boundary register lies 0.287 ns from the mean at ss, inside the 0.300 ns bar by
13 ps. Both are given away for the idle power and are stated here. The layout repeats exactly at
a fixed thread count, so the release build gives the same figures.

Before and after
----------------

Sign-off and own-check figures of the two release builds, ``release-3`` (release 1.0) and
``release-4`` (release 1.1, on run 11's layout).

==============================================  =========================  =========================
figure                                          release-3                  release-4
==============================================  =========================  =========================
armed idle, die (check)                         6.402 of 46.880 mW, 13.7%  4.364 of 45.895 mW, 9.5%
top in armed idle / under load (mW)             4.237 / 24.126             2.197 / 23.111
top clock buffers in armed idle (mW)            3.051                      1.642
setup at ss, top sign-off (ns)                  +1.474                     +0.863
hold at ff, top sign-off (ns)                   +0.078                     +0.105
flat setup / hold over both levels (ns)         +0.221 / +0.058            +0.221 / +0.107
insertion at ss, top registers (ns)             5.45 to 6.54               5.26 to 6.73
insertion at ff, top registers (ns)             1.95 to 2.37               1.86 to 2.38
largest branch skew at ss (ns)                  0.829 (sorter, no gate)    1.377 (mask store)
farthest boundary register, ss / ff (ns)        0.170 / 0.065              0.287 / 0.092
port registers from their mean, ss (ns)         0.227                      0.416 (bar 0.5)
clock-pin slew at tt, sign-off (ps)             106                        106
partition pin balance, cells / at ss (ns)       21 / 0.40 to 1.25          21 / 0.42 to 1.48
clock tree cells of the top                     4,218                      4,313
==============================================  =========================  =========================

Setup at ss fell by 0.61 ns and the boundary's farthest register moved 0.117 ns further from its
mean, both inside their bars. They are the cost of the stage gate on the spine root and of the
small idle trees, and they are stated in the README. Hold rose by 27 ps.

Not checked here: the partition and the late change were not changed, and their figures are in
``release-4``. The power figures are the armed-idle check's, at tt with the testbench's
activity.
