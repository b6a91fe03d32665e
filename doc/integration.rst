Tidewater-SPC integration guide
===============================

Tidewater-SPC is a 3840 x 1280 um sky130 block (``sky130_fd_sc_hd``, met1 to met5) that you place
south of the SPAD array. Inside it, one hardened partition, ``spc_pixel``, is placed four times
along the north edge, one copy under each pixel, and the top, ``spc_top``, holds the partitions,
eight mask SRAMs and the die logic. You receive both levels, and the partition of the late change,
as layout, abstract, timing views, netlists, parasitics, constraints, port budgets and pin orders
from ``make handoff``. This guide gives what you need to place, connect, time and test them.

Figures name the run that produced them. Runs are recorded under ``runs/``. Most figures of the
layout in this guide come from the release build of release 1.1, run ``release-4``: a clean
checkout that built both levels and the late change from the RTL and signed them off. The top's
spare cells, decap fill and clock balance come from the working build ``spc_top-spares-1``.

Partition placements
--------------------

The partition is 880 x 193.12 um. The four copies sit in a row under the 30-um north band of top
rows, all in the same orientation, so one pin order, one abstract and one set of budgets serves
every copy. The pitch is 20 of the top's met4 strap pitches of 45.08 um, and each channel holds
one met4 supply pair of the top. The positions below are the lower left corners that
``make check-channels`` read from the final layout of ``release-4``.

.. list-table::
   :header-rows: 1
   :widths: 18 14 16 16 36

   * - Instance
     - Orientation
     - x (um)
     - y (um)
     - Channel to the east
   * - ``u_pixel0``
     - R0
     - 127.88
     - 1044.48
     - 21.6 um
   * - ``u_pixel1``
     - R0
     - 1029.48
     - 1044.48
     - 21.6 um
   * - ``u_pixel2``
     - R0
     - 1931.08
     - 1044.48
     - 21.6 um
   * - ``u_pixel3``
     - R0
     - 2832.68
     - 1044.48
     - none (the north band and core margin)

The pitch is 901.6 um and every channel is 21.6 um wide, within the limit of 25 um. The
partition's pins are all on met2. Its 324 array pins (``px_*``) lie on the north edge in column
order, from x = 6.21 to 873.77 um. The other 326 signal pins lie on the south edge, with the mask
bits, controls and test inputs west of ``clk`` (x = 439.99 um) and the scan outputs, status,
results and configuration east of it. The top's ``px{p}_*`` ports lie on the die's north edge
exactly above the matching pins of copy ``p``.

Supplies
--------

The partition routes on met1 to met4. Its supply pins are its own met4 straps, which run across
the core from y = 5.2 to 187.92 um.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 14 46

   * - Pin
     - Straps
     - Width (um)
     - Pitch (um)
     - Strap centres, x in the partition (um)
   * - ``VGND``
     - 16
     - 1.6
     - 55.2
     - 32.66 to 860.66
   * - ``VPWR``
     - 15
     - 1.6
     - 55.2
     - 60.26 to 833.06

The top's met5 grid runs east to west in pairs of 6-um straps at a pitch of 54.4 um. Over each
copy it crosses the partition's straps with three ``VPWR`` straps (centres at y = 1094.28,
1148.68 and 1203.08 um) and four ``VGND`` straps (y = 1067.08, 1121.48, 1175.88 and 1230.28 um),
and a via stack joins met5 to met4 at every crossing of the same net. The final DEF of the
``release-4`` layout holds 45 ``VPWR`` and 64 ``VGND`` of these stacks over every copy.
The top also adds a met4 pair in each channel and its own met4 straps and met1 rails in its
rows. Each met5 strap is fed at both ends, on the west and east die edges, where the top has 34
``VPWR`` and 32 ``VGND`` supply pins (listed with their positions in ``spc_top_pins.csv``). The
SRAMs join the grid through four 10-um met5 straps laid on their ring sides.

The static drop of 3% per rail is shared as 1% in the partition and 2% at the top, because the
drops of the two levels add. Each SRAM counts as 5 mW. The figures below come from the sign-off
reports of both levels in ``release-4``, read by ``make check-ir-split``.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 20 24

   * - Rail
     - Partition (1%)
     - Top (2%)
     - Sum (3%)
     - Power in the drop analysis
   * - ``VGND``
     - 0.011%
     - 0.321%
     - 0.332%
     - 4.96 mW a partition
   * - ``VPWR``
     - 0.008%
     - 0.321%
     - 0.329%
     - 74.7 mW the top with its macros

The SRAM power is the 5 mW allowance, not a measurement, so the top's drop is an estimate.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 12.0 ns
     - Core, partitions and SRAMs, in the functional mode
   * - ``reg_clk``
     - 40.0 ns
     - Register port only, asynchronous to ``clk``
   * - ``clk``, ``reg_clk``
     - 50.0 ns
     - Scan capture and shift

Setup uncertainty is 0.36 ns and hold uncertainty 0.05 ns, with 5% on-chip variation, at
ss_100C_1v60 for setup and at ff_n40C_1v95 for hold.

The partition's ``clk`` pin feeds four gated branches behind one gate each, so every register
sits the same gate delay from the pin. Its timing views carry the latency from ``clk`` to its
registers as clock tree paths. The table gives them at an input slew of 0 ns, and the mean
arrival that sign-off measured with its own pin slew (``spc_pixel-signoff-1``; ``release-4``
measured 1.856 ns at ss on the same partition).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - View, minimum (ns)
     - View, maximum (ns)
     - Sign-off mean (ns)
   * - ss_100C_1v60
     - 1.659
     - 1.781
     - 1.856
   * - tt_025C_1v80
     - 0.911
     - 0.966
     - 1.020
   * - ff_n40C_1v95
     - 0.606
     - 0.642
     - 0.679

The top's ``clk`` climbs from its pin through a trunk of two buffers to a spine root between the
SRAM row and the partitions, and a spine of three levels carries it to the taps, from which the
tree builder reaches the gates and the partition pins. The SRAM gate and the mask store's stage
gate hang on the spine root. The top holds the four partition ``clk`` pins 0.45 ns after the
latest of them as the tree built them, with balance buffers in front of the earlier ones, and
delays its early boundary registers to each copy's mean register arrival. Once the layout is
routed and extracted, a pin that lies earlier than the latest by over 0.08 ns at ss gets one more
buffer, and the early boundary registers are delayed again in up to two rounds. The tables give
the clock arrival at each partition ``clk`` pin (at the first cell inside it) and the balance
buffers in front of it, and the boundary balance, from the clock branch check of run
``spc_top-spares-1`` on extracted parasitics of both levels. Arrivals lie midway between their
early and late values under the 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Copy
     - ``clk`` arrival, ss (ns)
     - Balance, ss
     - ``clk`` arrival, ff (ns)
     - Balance, ff
   * - ``u_pixel0``
     - 4.771
     - 9 buffers, 1.598 ns
     - 1.702
     - 0.565 ns
   * - ``u_pixel1``
     - 4.865
     - 3 buffers, 0.660 ns
     - 1.724
     - 0.230 ns
   * - ``u_pixel2``
     - 4.863
     - 3 buffers, 0.618 ns
     - 1.699
     - 0.218 ns
   * - ``u_pixel3``
     - 4.871
     - 9 buffers, 1.642 ns
     - 1.731
     - 0.578 ns

Each copy's registers then lie at the pin's arrival plus the partition's own tree. Boundary
registers are the top's registers that launch or capture on a copy's ``ctl_``, ``sts_``,
``mask_``, ``res_`` and ``cfg_`` pins, and the joint mean is taken over both sides.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Copy
     - Joint mean, ss (ns)
     - Farthest, ss (ns)
     - Joint mean, ff (ns)
     - Farthest, ff (ns)
   * - ``u_pixel0``
     - 6.557
     - 0.192
     - 2.334
     - 0.057
   * - ``u_pixel1``
     - 6.681
     - 0.108
     - 2.370
     - 0.086
   * - ``u_pixel2``
     - 6.672
     - 0.167
     - 2.352
     - 0.068
   * - ``u_pixel3``
     - 6.683
     - 0.146
     - 2.370
     - 0.086
   * - all copies
     - 6.647
     - 0.192
     - 2.357
     - 0.072

The farthest register lies within 0.300 ns of its joint mean at both corners, the bar that
``make check-clock-branches`` holds, and within the plan's 0.100 ns at ff only. The top's own
registers see 5.55 to 6.84 ns of insertion at ss and 1.95 to 2.43 ns at ff, and the SRAM clock
pins 3.93 to 4.01 ns at ss.

Port budgets
------------

Every signal between the levels is registered on both sides, except ``px_*``, which pass from a
top port through one top buffer in the north band to the partition. One budget set holds in all
four placements. On the ``ctl_``, ``sts_``, ``mask_``, ``res_`` and ``cfg_`` paths the top takes
60% of the period (7.2 ns), because its longest wires run about 1,800 um from the die centre to
the outer copies, and the partition keeps 40% (4.8 ns). On ``px_*`` the partition gets the
array's budget less 0.5 ns for the top's buffer and wire. Delays count from the mean clock
arrival at the partition's registers, and every minimum delay is 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Partition ports
     - Pins
     - Input delay (ns)
     - Output delay (ns)
     - Partition share
   * - ``px_*``
     - 324
     - 5.3
     - 5.9
     - array budget less 0.5 ns
   * - ``ctl_*``, ``sts_*``, ``mask_*``, ``res_*``, ``cfg_*``, ``rst_n``, ``scan_in``,
       ``scan_out``, ``test_mode``, ``scan_en``
     - 325
     - 7.2
     - 7.2
     - 40% of 12.0 ns

Inputs are driven by a ``sky130_fd_sc_hd__buf_4`` and outputs load 20 fF. The partition's port
registers lie within 66 ps of its mean arrival at ss (``release-4``), so the budget holds for
each of them. Flat timing of both levels with extracted parasitics of all four copies met setup
by 0.221 ns at ss and hold by 0.107 ns at ff over all nine mode and corner runs (``release-4``),
and by 0.221 ns and 0.079 ns with the top's spares (``spc_top-spares-1``), which confirms the
split.

Top ports
---------

The top's ports are all on met2. ``ev_*``, ``reg_*``, the clocks, the resets and the test ports
lie on the south edge in the central SRAM channel, from x = 1830.57 to 2009.05 um. Delays are
maximum delays from the mean clock arrival at the top's registers, minimum delays are 0 ns, and
outputs load 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 14 36

   * - Ports
     - Dir
     - Clock
     - Delay (ns)
     - Pins
   * - ``px{p}_col``, ``px{p}_row``, ``px{p}_row_valid``, ``px{p}_tdc``
     - in
     - ``clk``
     - 4.8
     - North edge, above copy ``p``
   * - ``px{p}_abort``, ``px{p}_recharge``, ``px{p}_read``
     - out
     - ``clk``
     - 5.4
     - North edge, above copy ``p``
   * - ``ev_ready``
     - in
     - ``clk``
     - 6.0
     - South, x = 1949.25 um
   * - ``ev_valid``, ``ev_data``
     - out
     - ``clk``
     - 6.0
     - South, x = 1950.17 to 2009.05 um
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - ``reg_clk``
     - 16.0
     - South, x = 1830.57 to 1875.65 um
   * - ``reg_ack``, ``reg_rdata``
     - out
     - ``reg_clk``
     - 16.0
     - South, x = 1876.57 to 1906.01 um
   * - ``scan_in``, ``scan_out`` except bit 3, ``test_mode``, ``scan_en``
     - in, out
     - ``clk``
     - 6.0
     - South
   * - ``scan_in[3]``, ``scan_out[3]``
     - in, out
     - ``reg_clk``
     - 16.0
     - South
   * - ``rst_n``, ``reg_rst_n``
     - in
     - none
     - 8.0 (20.0 in the test modes)
     - South, x = 1911.53 and 1906.93 um
   * - ``clk``, ``reg_clk``
     - in
     - none
     - none
     - South, x = 1910.61 and 1907.85 um

The resets are bounded by a maximum delay and have no hold check, because they are asserted
asynchronously and released through synchronizers. The two clocks are asynchronous, and every
crossing is bounded to 12 ns with no hold check.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 160 ns (4 ``reg_clk`` cycles)
     - The core and the four partitions, which leave reset 2 cycles after the top
   * - ``reg_rst_n``
     - 160 ns (4 ``reg_clk`` cycles)
     - The register port's ``reg_clk`` side

With ``test_mode`` high the synchronizers are bypassed and each reset acts from its pin.

Scan
----

Every flop is a scan flop, and no chain crosses a clock domain. The 20 chains are listed in the
scan chain files of the two layouts.

.. list-table::
   :header-rows: 1
   :widths: 26 20 14 40

   * - Ports
     - Level
     - Clock
     - Flops per chain
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - top
     - ``clk``
     - 3,943, of them 36 spare flops (run ``spc_top-spares-1``)
   * - ``scan_in[3]``, ``scan_out[3]``
     - top
     - ``reg_clk``
     - 90
   * - ``scan_in[4p+7:4p+4]``, ``scan_out[4p+7:4p+4]``
     - copy ``p``
     - ``clk``
     - 393, 394, 394, 394 (411 each after the late change)

Hold ``test_mode`` high for both test modes. With ``scan_en`` high the chains shift and every
clock gate is open, and with ``scan_en`` low they capture. Both clocks run at 50 ns (20 MHz) in
test, so a load of the longest chain takes 3,943 cycles (197.2 us). In normal operation hold
``test_mode`` and ``scan_en`` low. ``make check-scan`` simulates a shift through every chain.

The top with the metal-only change has the same chains and lengths, with its ``STALL`` flop in a
new place on ``scan_in[1]``. Its stage writes the changed top's chain record, and ``make
metal-check-scan`` shifts through those chains.

Spare cells and decap fill
--------------------------

In the partition
~~~~~~~~~~~~~~~~

Each copy of the partition holds 11 groups of spare cells in its base layers, for a change in
metal after tape-out. A group has 13 cells named ``spare_<region>_<index>_<cell>``, where the
second cell of a kind ends in ``_1`` (``spare_tdc_1_nor4_1_1``), and its tie nets are
``spare_<region>_<index>_lo`` and ``spare_<region>_<index>_hi``. The specification's section
*Spare cells and decap fill* gives the mix and its reasons. The table below gives each group's
extent in partition coordinates, the branch that clocks its flop and the flop's chain and
position from ``scan_in``, as run ``spc_pixel-spares-2`` placed them.

.. list-table::
   :header-rows: 1
   :widths: 16 26 16 14 12 16

   * - Region
     - Instances
     - x (um)
     - y (um)
     - Flop clock
     - Chain, position
   * - Trigger tree
     - ``spare_trigger_0_*``
     - 134.8 to 182.6
     - 157.8 to 165.9
     - configuration
     - 0, 219
   * -  
     - ``spare_trigger_1_*``
     - 434.7 to 480.7
     - 130.6 to 138.7
     - configuration
     - 2, 150
   * - TDC decoder
     - ``spare_tdc_0_*``
     - 573.6 to 620.5
     - 119.7 to 127.8
     - configuration
     - 2, 272
   * -  
     - ``spare_tdc_1_*``
     - 753.5 to 799.9
     - 141.4 to 146.9
     - configuration
     - 3, 262
   * - Row mask
     - ``spare_row_mask_0_*``
     - 98.4 to 144.0
     - 78.9 to 87.0
     - configuration
     - 0, 90
   * -  
     - ``spare_row_mask_1_*``
     - 274.6 to 322.5
     - 89.8 to 97.9
     - configuration
     - 1, 87
   * - Popcount tree
     - ``spare_popcount_0_*``
     - 222.6 to 269.6
     - 76.2 to 84.3
     - configuration
     - 1, 75
   * -  
     - ``spare_popcount_1_*``
     - 380.9 to 427.3
     - 92.5 to 97.9
     - configuration
     - 1, 306
   * - Accumulators
     - ``spare_accumulator_0_*``
     - 483.9 to 529.5
     - 97.9 to 103.4
     - configuration
     - 2, 118
   * -  
     - ``spare_accumulator_1_*``
     - 619.2 to 665.6
     - 87.0 to 92.5
     - configuration
     - 3, 97
   * - Result port
     - ``spare_result_0_*``
     - 577.3 to 624.7
     - 27.2 to 38.1
     - configuration
     - 2, 356

To take a gate into use, you move its inputs from the group's ``_lo`` net to the new signals and
connect its output, in metal. The gates, the tie cells and the tie nets are dont_touch in the
partition's database, so that the flow leaves them as they are, and the late change uses none of
them. Every spare flop is on the configuration branch, which stops in armed idle and runs only for
configuration writes and in reset.

The fill stage leaves 7,092 decap cells with 74,047 um2 in each copy (3,220 ``decap_12``, 1,166
``decap_8``, 700 ``decap_6``, 995 ``decap_4`` and 1,011 ``decap_3``), and 2,539 fill cells with
4,162 um2. By the Liberty leakage of the placed cells, the decap adds 23.0 nW to a copy at
tt_025C_1v80, or 92 nW for the four copies. Sign-off's leakage figure of the partition rises
from 30.4 nW in ``release-4`` to 54.2 nW, which includes the spares and the buffers that they
brought. The ECO partition holds 6,663 decap cells with 68,577 um2 (21.6 nW, run ``release-6``),
because its new cells take some of the gaps.

The spare flops draw no clock power in armed idle and almost none under the workload. Each copy
still draws 0.057 mW more than in ``release-4`` under the workload, almost all of it in the clock buffers
of the readout branch, which the tree builder rebuilt with 75 leaves in place of 67. In armed idle
it draws 0.006 mW less. Run ``spc_pixel-spares-2`` gives the figures.

At the top
~~~~~~~~~~

The top's base layers hold 108 groups of spare cells for a change in metal alone. The
specification's section *Spare cells and decap fill* gives the mix and derives the count. Every
group holds 13 cells (111.36 um2), named ``spare_<region>_<index>_<cell>``, with ``_0`` and ``_1``
after the cell where a group has two of it (``spare_register_1_nor4_1_0``). Its tie cell
``spare_<region>_<index>_conb_1`` drives the nets ``spare_<region>_<index>_lo``, on every gate
input and the flop's ``D``, and ``spare_<region>_<index>_hi``, on the flop's ``RESET_B``. Gate
outputs are open. The figures below are those of run ``spc_top-spares-1``.

.. list-table::
   :header-rows: 1
   :widths: 13 10 37 40

   * - Region
     - Groups
     - Instance names
     - Placed over (um)
   * - ``register``
     - 3
     - ``spare_register_0_*`` to ``spare_register_2_*``
     - x = 1642 to 1782, y = 566 to 672, among the register port's access address and read hold
       flops
   * - ``event``
     - 2
     - ``spare_event_0_*``, ``spare_event_1_*``
     - x = 1959 to 2202, y = 574 to 596, beside the event FIFO's output registers
   * - ``control``
     - 5
     - ``spare_control_0_*`` to ``spare_control_4_*``
     - x = 1298 to 2547, y = 797 to 1034
   * - ``fifo``
     - 11
     - ``spare_fifo_0_*`` to ``spare_fifo_10_*``
     - x = 1878 to 2276, y = 574 to 857
   * - ``correction``
     - 83
     - ``spare_correction_0_*`` to ``spare_correction_82_*``
     - x = 1048 to 2902, y = 579 to 1017
   * - ``sorter``
     - 2
     - ``spare_sorter_0_*``, ``spare_sorter_1_*``
     - x = 1913 to 1950, y = 949 to 1025
   * - ``mask``
     - 2
     - ``spare_mask_0_*``, ``spare_mask_1_*``
     - x = 1384 to 1950, y = 539 to 563, above the SRAM row by the mask store's pin registers

The groups by the register and event ports serve the planned change of ``STATUS``. Their centres
and the clock gates of their flops' leaves are:

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - Group
     - x (um)
     - y (um)
     - Flop clock leaf
   * - ``spare_register_0``
     - 1655.3
     - 647.6
     - ``u_register_port.u_gate_result``
   * - ``spare_register_1``
     - 1769.8
     - 574.3
     - ``u_register_port.u_gate_copy``
   * - ``spare_register_2``
     - 1743.8
     - 663.1
     - ``u_register_port.u_gate_result``
   * - ``spare_event_0``
     - 1971.2
     - 588.7
     - ``u_fifo.g_store[3].u_gate``
   * - ``spare_event_1``
     - 2186.5
     - 586.0
     - ``u_fifo.g_store[10].u_gate``

Every spare flop is a scan flop on one of the top's ``clk`` chains, with its clock on the leaf of
the nearest gated register, so it stops in armed idle. A flop that a change takes into use needs a
clock in every cycle in which its bit can change. The leaves above open only for their own
register's load, so such a change moves the flop's ``CLK`` to another leaf in metal. Its scan
input must then come from a flop of the new leaf, because a flop before it on a gated leaf can be
clocked up to 0.75 ns earlier, which its hold cannot take. The metal-only change does this for ``STALL``, which follows
``u_register_port.ready_delay[3]`` on ``scan_in[1]`` (run ``spc_top_metal-2``). ``make
check-spares`` holds the final layout to the groups as made: every master unchanged, every input
on its tie, every gate output open and every flop on a clock and a chain.

The rows are filled with decap cells wherever three sites or more are free, and with ``fill_2``
and ``fill_1`` elsewhere. The decap cells hold no logic and are left out of the cell area and
utilization that sign-off gives. The flow's own area report counts them, because the cell LEF
gives them CLASS CORE.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Cell (``sky130_fd_sc_hd__``)
     - Count
     - Area (um2)
     - Leakage at tt (nW)
   * - ``decap_12``
     - 95,084
     - 1,427,629
     - 308.1
   * - ``decap_8``
     - 24,426
     - 244,494
     - 79.1
   * - ``decap_6``
     - 5,771
     - 43,324
     - 18.7
   * - ``decap_4``
     - 7,786
     - 38,967
     - 25.2
   * - ``decap_3``
     - 23,006
     - 86,355
     - 74.5
   * - all decap cells
     - 156,073
     - 1,840,770
     - 505.7
   * - ``fill_2``, ``fill_1``
     - 6,129 and 13,852
     - 32,669
     - none

The leakage is the Liberty figure of each placed decap cell at tt_025C_1v80 (3.24 pW a cell). It
is twice the Liberty leakage of the top's own logic cells (271 nW), but only 0.0005 mW in all,
well inside the rounding of the armed-idle figure.

Late change
-----------

The late change adds two words to each partition's configuration window, ``COL_INHIBIT_LO`` and
``COL_INHIBIT_HI`` at spare words 0x04 and 0x05 (top addresses ``0x0204 + 0x40p`` and
``0x0205 + 0x40p``). They inhibit chosen columns from the trigger and from validation. The change
also keeps a frame's inhibit words and thresholds from its trigger sample, in 70 copy flops. The
specification's section *Late change* gives the rules. The change is an ECO on the frozen
partition. It keeps the outline, the pins and their order, the scan ports and the top's own
layout, and appends 139 flops to the partition's chains.

You apply it with ``make eco-pixel eco-top``. The first target patches a copy of the RTL,
synthesizes it and edits the routed partition, and leaves the database, netlist, GDS and SPEF in
``build/eco/spc_pixel/final/`` and, with ``eco-pixel-views``, the abstract and timing views in
``build/eco/spc_pixel/views/``, under the frozen partition's file names. The second merges that
GDS into the top's final layout as ``build/eco/spc_top/final/spc_top.gds``. The ECO adds 1,070
cells, moves and resizes none, and reroutes 2,662 nets (run ``release-10``). Copies of
``u_gate_config`` and of its root buffer clock the 64 inhibit flops through 8 new leaves, and
copies of ``u_gate_timestamp``, its root buffer and two inner buffers clock the 70 frame copies
through 8 more. Both branches are fed from the ``clk`` pin through a copy of the partition's root
buffer, and the ECO routes its nets around the frozen clock wires, so the array's input registers
keep their clock within what the top's frozen wires to ``px_col`` and ``px_row`` allow. The top's
hold at those pins is the margin that is left, +0.007 ns at ss and +0.008 ns at ff in
``release-10``. The partition's utilization rises to 56.7%, above its 50% target, because the
outline is kept, and ``signoff/pending`` lists it.

SRAM timing
-----------

The SRAM ``sky130_sram_1kbyte_1rw1r_32x256_8`` has a typical view only. The top uses it at every
corner with derates taken from the kit's own standard-cell corners (the specification's *SRAM
timing derates*): 2.81 on its late arcs, 0.58 on its early arcs, 2.08 on its setup constraint and
0.024 ns more hold uncertainty at its clock pins. The top's timing views and the hand-off SDCs read
the same constraints. Every figure on a path through the SRAMs is still an estimate: the mask reads
into the capture registers, the address, data and control pins of the SRAMs, and the SRAM clock
arrivals. The SRAMs' power in the drop analysis is the 5 mW allowance.

Hand-off files
--------------

``make handoff THREADS=2`` builds the levels in ``HANDOFF_LEVELS`` (``spc_pixel spc_pixel_eco
spc_top`` by default) into ``build/handoff/<level>/`` and lists every file with its size and
SHA-256 sum, under the commit, in ``build/handoff/MANIFEST.txt``. It depends on the final targets
of each level and rebuilds only what is out of date. The ECO level is built by the late change's
own targets, and the hand-off fails if they fail or leave a file missing. To leave it out you
must name the other levels, for example
``HANDOFF_LEVELS="spc_pixel spc_top"``, and the manifest then says that it was left out.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Contents
   * - ``NAME.gds``
     - Layout. The top's GDS holds the partition and SRAM layouts
   * - ``NAME.lef``
     - Abstract with pins, supply straps and obstructions
   * - ``NAME_CORNER.lib``
     - Timing view at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each written alone
   * - ``NAME.v``, ``NAME_power.v``
     - Final netlist, without and with supply connections
   * - ``NAME_CORNER.spef``
     - Extracted parasitics at each corner
   * - ``NAME_MODE.sdc``
     - Constraints of the func, capture and shift modes
   * - ``NAME_pins.csv``
     - Pin order: pin, direction, use, edge, order along the edge, layer, centre, width, height
   * - ``spc_pixel_budgets.txt``
     - Port budgets of the partition levels, by port group

The two partition levels use the cell name ``spc_pixel``, so their files have the same names in
``spc_pixel/`` and ``spc_pixel_eco/``.

The timing views are written from the implementation constraints without their port drivers,
since a driver on ``clk`` would count into every arc. The top's views read the partition's view
of the same corner and the SRAM's typical view. They leave out path exceptions given with
``-to`` or ``-through``, so the crossings between ``clk`` and ``reg_clk`` read tighter in the
top's views than in its own timing. The top's flow extracts only ss and ff, so the typical SPEF of the top comes from the
hand-off with the nominal extraction rules.

The mode SDCs are the sign-off constraints with the port file of each level written in. They still
source ``/opt/signoff/sdc.tcl`` of the sign-off command, which places the port delays at the mean
clock arrival of the layout. Without that file, define ``at_mean_arrival`` to return
``-clock clk`` (or ``-clock reg_clk``), which counts the delays from the ideal clock edge, and
allow for the latencies above. The top's SDCs add the SRAMs' extra hold uncertainty at their clock
pins only where ``::clock_tree_built`` is 1, as in sign-off and in the flow after the clock tree:
set it before reading them to time a routed top.

The pin order lists one row for each pin shape. The order counts along each edge from west to
east on the north and south edges and from south to north on the east and west edges. The
partition's supply straps lie inside the outline and are listed with the edge ``inside``.

100 MHz grade
-------------

The grade's hand-off is written by the same ``make handoff`` into ``build/handoff/grade_100/``,
with one folder for the partition and one for the top, each with its own manifest. Its files have
the product's names and formats. The points below differ from the product's.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Grade
   * - Core clock
     - 10.0 ns at ``clk``. The register port, scan shift and every budget in nanoseconds are the
       product's.
   * - Partition outline
     - 880 x 212.16 um (74 rows), the same width, pins and pin order as the product's. The
       partitions' north edges and channels are the product's, and each reaches 19.04 um further
       south, with its lower left corner at y = 1025.44 um.
   * - Partition port budgets
     - ``px_*`` 5.3 ns in and 5.9 ns out, the other ports 60% of 10 ns (6.0 ns) to the top, as
       ``spc_pixel_budgets.txt`` of the grade lists them.
   * - Top scan pins on ``clk``
     - 4.8 ns in the functional mode, 6.0 ns in the test modes.
   * - Function
     - The late change's column-inhibit words and ``STATUS.STALL`` are in the RTL from synthesis,
       and the inhibit flops and the ``STALL`` flop are on the scan chains of their levels.
   * - Mode SDCs
     - The functional SDC sets ``core_period`` to 10.0 and the top's ``scan_port_delay`` to 4.8
       before the product's lines, which the hand-off writes in.
