Tidewater-SPC specification
===========================

Tidewater-SPC is the digital photon-counting controller of the PET sensor die. It is built in
sky130 (``sky130_fd_sc_hd``) at 83.3 MHz as two levels. The partition ``spc_pixel`` serves one
pixel of 64 x 64 microcells. It is hardened once and placed four times (``u_pixel0`` to
``u_pixel3``, west to east) under the four pixels of the SPAD array. The top ``spc_top`` holds
the four partitions, eight mask SRAMs and the die-level logic: the sequencer, die validation,
the register port, saturation correction, the timestamp sorter, the event builder and the
event FIFO. What is seen at the ports and registers is given in the interface document
(*Tidewater-SPC interface*). This document gives the implementation plan: pipelines,
latencies, clocks, floorplan and power.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Name
     - Size
   * - Partition level
     - ``spc_pixel``
     - 13,000 cells planned, 4,400 measured (see `Trial synthesis`_)
   * - Top level, own logic
     - ``spc_top``
     - 13,000 cells planned
   * - Mask SRAM
     - ``sky130_sram_1kbyte_1rw1r_32x256_8`` in ``mask_sram``, ``u_mask0`` to ``u_mask7``
     - 397.5 x 479.78 um rotated
   * - Core clock
     - ``clk``
     - 12.0 ns
   * - Register port clock
     - ``reg_clk``, asynchronous to ``clk``
     - 40.0 ns
   * - Test modes
     - ``capture``, ``shift``
     - every clock at 50 ns
   * - Count bins
     - ``NUM_BINS`` in ``spc_pkg``
     - 32, set by trial synthesis (8, 16 or 32 accepted)

``NUM_BINS`` is a package parameter shared by both levels, so the top instantiates the
partition with no parameter override.

Partition units
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``pixel_capture``
     - ``col_sample``, the register of ``px_col`` on the always-on branch, and the arm input
       register. ``col_sample`` is the only reader of ``px_col``.
   * - ``trigger_tree``
     - Trigger detection, the validation window, the sticky hit register and the three-level
       OR tree with its thresholds, giving ``sts_trigger``, ``sts_done`` and ``sts_pass``.
   * - ``tdc_decoder``
     - TDC capture, the three-stage ones count and the timestamp register.
   * - ``row_mask``
     - Row and mask input registers and the masked row at the popcount input.
   * - ``popcount_tree``
     - Three-stage popcount of 128 masked bits per cycle into group sums, the pair total and
       the two moment terms.
   * - ``bin_accumulator``
     - Bin counts, total and moments.
   * - ``result_port``
     - Result beats with the credit-based handshake.
   * - ``pixel_config``
     - The 64-word configuration window.
   * - ``pixel_control``
     - Decision, read and recharge strobes to the array, readout sequencing, clock enables.

Partition pipeline
------------------

Cycle 0 is the cycle in which ``col_sample`` first shows a column while the pixel is armed
(the trigger sample). ``W`` is ``WINDOW``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Register
   * - 0
     - ``col_sample`` shows the trigger. ``ctl_time`` is captured as the coarse count at the
       end of this cycle, directly from the top's time base register, so no ``ctl_time``
       register toggles in idle.
   * - 1
     - ``sts_trigger``, TDC snapshot captured
   * - 2 to 4
     - Ones count stages (16 sums of 8 taps, 4 sums, total)
   * - 5
     - ``sts_timestamp``
   * - 1 to W
     - Sticky hit register, one sample per cycle
   * - W + 1
     - Group counts against ``T_GROUP``
   * - W + 2
     - Quadrant counts against ``T_QUAD``
   * - W + 3
     - ``sts_done`` and ``sts_pass``

During readout, with ``px_read`` high in cycle ``X``, row pair ``k`` is at the pins in cycle
``X + 2 + k``, in the row register in ``X + 3 + k``, with its masks in the mask register in
the same cycle, and at the popcount input as ``row & ~mask`` in ``X + 4 + k``. The popcount
stages follow in ``X + 5 + k`` to ``X + 7 + k``, and the accumulators hold pair ``k`` in
``X + 8 + k``. The results are complete in cycle ``X + 39`` and the first result beat can
leave in ``X + 40``.

Bin counts are ``$clog2(4096 / NUM_BINS + 1)`` bits wide (10, 9 or 8 bits), so a bin with
every cell fired does not wrap. The total is 13 bits and each moment 18 bits (63 x 4096 is
below 2^18).

Top pipeline
------------

Pin cycles are those of the interface document, with ``t`` a pixel's trigger cycle and ``X``
the readout strobe.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - Register
   * - ``t + 3``
     - Trigger seen by the top. The first one starts the frame and the coincidence count.
   * - ``t0 + max(COINC, 4)``
     - ``ctl_arm`` low to every pixel
   * - ``t + W + 5``
     - Decision in ``die_validation`` (``ctl_accept`` or ``ctl_abort``)
   * - ``X - 1``
     - ``ctl_read`` to the accepted pixels, temperature band latched
   * - ``X + k``
     - Row address of pair ``k`` in the ``sequencer``
   * - ``X + k + 2``
     - Mask capture register beside the SRAM, after the half-cycle read
   * - ``X + 33``
     - ``ctl_recharge`` to every pixel
   * - ``R - 1 + RECHARGE``
     - ``ctl_arm`` high again, if the result path is free

Fixed latencies
---------------

Both bounds of the requirements are met with margin.

.. list-table::
   :header-rows: 1
   :widths: 30 50 10 10

   * - Path
     - Registers
     - Cycles
     - Bound
   * - Abort
     - ``col_sample`` closing the window (0), hit (1), group count (2), quadrant count (3),
       ``sts_pass`` (4), decision (5), ``px_abort`` (6)
     - 6
     - 8
   * - Readout
     - row address (0), SRAM address latch (1), mask capture (2), partition mask register (3),
       popcount input (4)
     - 4
     - 5

Both are held by assertions in the RTL, and the abort latency also by the testbench at the
ports.

Shortest frame
--------------

With ``WINDOW`` = 8, ``COINC`` = 8, ``RECHARGE`` = 16 and every pixel triggering in pin cycle 0:
window 0 to 7, ``sts_pass`` at 12, decision at 13, ``ctl_read`` at 14, ``px_read`` at 15, row
pairs at the pins 17 to 48, ``px_recharge`` at 49, and the first judged pin cycle of the next
frame at 49 + 16 - 1 = 64. The frame is 64 cycles, which is 1.3 million frames per second at
12 ns. An event of four pixels is 41 beats and leaves within the frame. Popcount drain, result
transfer, correction, sorting and event output overlap the recharge and the next frame.

Result path
-----------

Each partition sends its result beats over ``res_*``, which is registered on both sides. The
top keeps a skid buffer of 8 beats per pixel and lowers ``res_ready`` while fewer than 4
entries are free, because a beat can be in flight for 3 cycles after the top lowers it.
Each pixel has a correction lane with one multiplier. It corrects one bin per cycle into a
staging record, which moves in one cycle into the pixel's output record once the event builder
has sent the previous one. At 32 bins a lane needs about 43 cycles a frame and can wait up to 40
for its turn in an event, so without the staging copy the lanes would hold the die disarmed.
The event builder reads the records in timestamp order and writes the event beats into the
16-entry FIFO. It queues two frame descriptions behind the event that it is writing, because an
event of four pixels ends about 124 cycles after its readout starts. The die is armed again
only when every pixel read in the last frame has delivered its last result beat and the builder
has room for a description, so back-pressure holds the die disarmed and never drops an event.

Timestamp sorter
----------------

The ``timestamp_sorter`` is a compare-and-shift insertion list of 4 entries. Each accepted
pixel is inserted at its decision, one per cycle, so a frame with four pixels decided in one
cycle is sorted 4 cycles later, long before its results arrive. The key is
``(timestamp - {coarse0, 8'h00}) mod 2^24``, where ``coarse0`` is the coarse part of the
frame's first trigger. The top knows ``coarse0`` as its own time base less 2 in the cycle in
which it sees the first trigger (pin cycle ``t0 + 3``). No key is negative, so pixels that trigger in the same cycle keep
their fine order. Equal keys keep ascending pixel order.

Register port
-------------

The ``register_port`` takes a request on ``reg_clk`` into held address and data registers and
raises a request flag. The flag reaches the core through a ``bit_sync``. The core performs the
access when it may (a mask access waits for the end of a readout), captures read data into a
held register and raises an acknowledge flag, which reaches ``reg_clk`` through a ``bit_sync``.
Each domain also passes a ready flag, cleared by its own reset, to the other through a
``bit_sync``. A domain that sees the other side not ready clears its own handshake flops
synchronously, so no flop is cleared asynchronously by the other domain's reset. The hold
registers have no reset. The core sets its ready flag 3 cycles after the partitions leave
reset.

The SRAM control and address registers have no reset. Under ``rst_n`` their inputs select no
access, so a memory cycle already issued completes and nothing new starts.

Clocks, resets and test
-----------------------

``clk`` feeds the core, the partitions and the SRAMs. ``reg_clk`` feeds only the register
port's own side. The two are asynchronous. Every crossing is a ``bit_sync`` (two flops) or a
held register whose use follows a synchronized flag.

The top synchronizes each reset once in a ``reset_sync``. Each partition passes its ``rst_n``
through its own ``reset_sync``, which is fed from the top's synchronized reset, so the four
partitions leave reset in the same cycle, 2 cycles after the top. In ``test_mode`` the
synchronizers are bypassed and the resets come from their pins.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells in the ``clock_gate`` wrapper, with the
test enable on ``scan_en``, each at the root of its branch. The partition has four branches:
always-on (``col_sample``, arming, trigger and window control), timestamp, readout and
configuration. The always-on branch has the same gate with its enable tied high, so every
branch carries one gate delay and gated and always-on port registers meet at one insertion
delay. In armed idle only the always-on branches run, about 100 flops in each partition and
50 in the top. The SRAM clocks are gated too.

In the top, a gate whose enable covers the enables of the other gates of its unit feeds them, so
that in armed idle the tree stops at that one gate instead of reaching each of them. The mask
store's stage gate feeds its pin and capture gates, the event builder's control gate feeds its
slot and data gates, the event FIFO's control gate feeds its entry gates, and each correction
lane's lane gate feeds its storage gates. Port registers stay one gate from the clock root where
they face a partition port or a die port: the correction lanes' input and control registers and
``ev_data``. The capture registers are the exception, and their branch starts at the spine root,
as described below. The timestamp sorter has a gate of its own. It opens in a cycle in which a
frame starts, an insert arrives, an insert is pending or a candidate waits, and every register of
the sorter holds its value in all other cycles.

The top's ``clk`` climbs from its pin at the south centre through a trunk of two buffers to a
spine root between the SRAM row and the partitions, and a spine of three levels carries it to
eight taps. The tree builder joins each tap to the gates, partition pins and registers nearest to
it, and a tap that no sink reaches is left out. The SRAM gate and the mask store's stage gate hang
on the spine root, because each feeds cells beside all eight SRAMs. Their registers end early, and
buffers below their gates delay the capture registers to the boundary's mean.

Every flop is a scan flop. The partition has 4 chains. The top has 3 chains on ``clk`` and 1
on ``reg_clk``. ``scan_in[19:0]`` carry the top's 4 chains first and then 4 per partition.
Chains never cross a clock domain and never end on a synchronizer's first stage.

Clock gating rules
~~~~~~~~~~~~~~~~~~

Each gated branch runs only while its logic has work, and the rules below give, for every gate,
the cycles in which its enable may be high. Each gate rule needs only the ports of its level and
the enables of the gate cells, so it can be checked on a netlist too. The enable of cycle ``c``
passes the rising edge that ends cycle ``c``. The rules hold with ``scan_en`` low, since
``scan_en`` opens every gate.

In the partition the cycles are the partition's, with ``X`` the cycle in which ``px_read`` is high.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Gate
     - Branch
     - Enable may be high
   * - ``u_gate_always``
     - always-on
     - In every cycle. Its enable is tied high.
   * - ``u_gate_timestamp``
     - timestamp: TDC capture, ones count, sticky hit register and the OR tree levels
     - From the trigger cycle, the cycle before ``sts_trigger``, up to and including the cycle of
       ``sts_done``
   * - ``u_gate_readout``
     - readout: row and mask registers, popcount, accumulators and result port
     - From the cycle after ``ctl_accept`` up to and including the cycle of the frame's last result
       beat on ``res_valid`` (6 beats at 32 bins)
   * - ``u_gate_config``
     - configuration
     - In a cycle with ``cfg_sel`` high, in the cycle after it, and in the cycle of ``sts_trigger``,
       which loads ``TRIGGERS`` and ``LAST_TIME``

Every gated branch of the partition may also run while its ``rst_n`` is low and for the 2 cycles in
which its ``reset_sync`` still holds the reset after ``rst_n`` rises, so that registers without a
reset are flushed. With ``ctl_arm`` high, no trigger, no access and no result beat owed, only the
always-on branch runs.

The accumulators change only when the pixel's row pairs arrive, which you can check on the RTL
alone. The total and both moments may
change in cycles ``X + 8`` to ``X + 39``, and bin ``b * G + g`` (row band ``b``) only in cycles
``X + 8 + 8b`` to ``X + 15 + 8b``. All of them also change when they are cleared, which shows two
cycles after ``ctl_accept``. In every other cycle, reset included, they hold their value.

At the top, cycles are pin cycles. A unit's gates may be open only within the work that the pins
show, and every gate other than the always-on ones must be closed once the die has been idle
for 300 cycles, that is with no column line high, no ``px{p}_*`` strobe, ``ev_valid`` low, no
register transfer and no reset. This holds in armed idle and with the die stopped. The 300 cycles
cover the longest ``RECHARGE`` count (255 cycles) before the die is armed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Gates
     - Enable may be high
   * - ``u_gate_always`` of the top and of each partition
     - In every cycle
   * - ``u_register_port``, and ``u_gate_control``, ``u_gate_access`` and ``u_gate_window_read`` of
       ``u_control``
     - From ``reg_req`` rising to 16 cycles after ``reg_ack`` falls, and up to 16 cycles after
       ``reg_rst_n`` rises
   * - ``u_mask_store``
     - From 2 cycles before a ``px{p}_read`` strobe to 36 cycles after it, and during a register
       transfer for a mask word access
   * - ``u_validation`` and ``u_sorter``
     - Up to 96 cycles after a column line of any pixel was high, which covers the frame's
       triggers, decisions and sort
   * - Every other gate
     - Outside an idle die

Every gate of the top may also run while ``rst_n`` is low and for 6 cycles after it rises, which
covers both levels of reset synchronizers. A gate added to a unit is held by that unit's row, and
a gate of a new unit by the idle rule until it gets a row of its own.

A gate that sits behind another gate of its unit (the mask store's pin and capture gates, the
FIFO's entry gates, the event builder's slot and data gates and each lane's storage gates) may be
open only in a cycle in which the gate in front of it is open, in reset too.

Boundary budgets
----------------

Every signal between the levels is registered on both sides, except ``px_*``, which pass from a
top port through one top buffer to the partition. One partition SDC holds in all four
placements. The top gets 60% of the period (7.2 ns) on the ``ctl_``, ``sts_``, ``mask_``, ``res_``
and ``cfg_`` paths, because its longest wires run about 1,800 um from the die centre to
``u_pixel0`` and ``u_pixel3``, and the partition gets 40% (4.8 ns). The partition's input and
output delays on those ports are therefore 7.2 ns. On ``px_*`` the partition gets the array's
budget less 0.5 ns for the top's buffer and wire: input delay 4.8 + 0.5 = 5.3 ns and output delay
5.4 + 0.5 = 5.9 ns. Minimum delays are 0 ns. Flat timing of both levels with extracted
parasitics, over all four placements, confirms the split.

SRAM timing derates
-------------------

The mask SRAM ``sky130_sram_1kbyte_1rw1r_32x256_8`` ships one Liberty view, ``TT_1p8V_25C``, and
that view stands in at ss_100C_1v60 and ff_n40C_1v95. Its arcs are therefore scaled by how far the
kit's own standard cells move between tt_025C_1v80 and those corners. ``scripts/sram_derate.py``
reads the ratios from the cells' Liberty files and prints the factors
(``constraints/sram_derate.txt``; ``make check-sram-derate`` compares them with the SDC).

Cells and points. The delay arcs are a gate (``nand2_1`` A to Y), a buffer (``buf_4`` A to X) and
the flop's clock to output (``dfxtp_1`` CLK to Q), rise and fall. Each is read at the middle of its
7 x 7 table (row 4, column 4), away from the table's edges, where a 10 ps or 5 ns input slew or a
near-empty or largest load weights only the intrinsic or only the load part of the delay. Two
middle points are read. The same point is the typical table's middle (0.122 ns and the cell's
middle load), looked up in every corner, which gives the corner's change alone. The own point is
each corner's own middle: the kit widens the slow grid (input slews to 5 ns, loads up to twice), so
its middle is a stage with the slower input transition that the slow corner's drivers give. The
SRAM's table does not depend on its input slew at all, so the same point alone would leave that
part of the slowdown out. The checks are the flop's D setup and hold against CLK at the typical
grid's middle (0.5 ns on both pins) in every corner. The slow grid's own middle is a 2.5 ns
transition, far above the 0.75 ns that the SDC allows at the SRAM pins, so it is not used.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Arc (``sky130_fd_sc_hd__``)
     - ss/tt, same point
     - ff/tt, same point
     - ss/tt, own point
     - ff/tt, own point
   * - ``nand2_1`` A to Y, fall / rise
     - 1.860 / 1.387
     - 0.616 / 0.815
     - 2.668 / 2.035
     - 0.679 / 0.872
   * - ``buf_4`` A to X, fall / rise
     - 1.598 / 1.647
     - 0.741 / 0.679
     - 1.963 / 2.135
     - 0.756 / 0.705
   * - ``dfxtp_1`` CLK to Q, fall / rise
     - 1.863 / 1.935
     - 0.655 / 0.647
     - 2.082 / 2.181
     - 0.666 / 0.665
   * - ``dfxtp_1`` D setup, rise / fall
     - 1.974 / 1.655
     - 0.592 / 0.945
     -
     -
   * - ``dfxtp_1`` D hold, rise / fall
     - 1.708 / 1.170
     - 0.615 / 1.078
     -
     -

Factors. Each takes the pessimistic side of the ratios, with the SDC's 5% of on-chip variation on
top: a derate set on a cell replaces the design's 0.95 and 1.05 for that cell rather than adding
to them (an OpenSTA session on the built top showed the SRAM's read arc at exactly 1.10 times its
table with the old factor), and the SRAMs vary across the die like any other cell.

* Late delay: the largest slow ratio, 2.668 x 1.05 = 2.801, rounded up to **2.81**.
* Early delay: the smallest fast ratio, 0.616 x 0.95 = 0.585, rounded down to **0.58**.
* Setup check: the largest setup ratio of either corner, 1.974 x 1.05, rounded up to **2.08**.
* Hold check: the smallest hold ratio of either corner, 0.615 x 0.95, rounded down to 0.58.

Both delay factors lie well outside sign-off's bar of 10% for an instance with a typical view
only. ``set_timing_derate -cell_delay`` does not touch the SRAM's setup and hold constraints
(0.103 and -0.056 ns at every point of its tables). In an OpenSTA session on the built top,
``-cell_check -late`` multiplied the setup constraint and left hold alone, and ``-cell_check
-early`` multiplied the hold constraint, sign and all: 2.0 moved it to -0.112 ns and gained
0.056 ns of hold slack, 0.5 moved it to -0.028 ns and lost 0.028 ns. The setup factor is therefore
``-cell_check -late 2.08``. For hold the pessimistic factor is the one below 1, but sign-off's sdc
check reads any early check derate below 1 as a derate that helps (it failed so in run
``spc_top-sram-derate-1``). The hold table is flat, so the same amount, (1 - 0.58) x 0.056 =
0.024 ns, is added to the hold uncertainty of the 16 SRAM clock pins instead (0.074 ns). A pin's
uncertainty replaces its clock's, so those pins repeat the clocks' 0.36 ns for setup. Synthesis
reads a pin's uncertainty for every clock and stops on its warning, so the two pin lines apply
only where ``::clock_tree_built`` is 1, as in sign-off and in every stage from the clock tree on,
where hold is timed.

One factor each way for both corners. OpenSTA's derates have no corner, and the flow's stage
sessions load the slow and fast corners together, so one late and one early factor act on both.
Sign-off loads one corner a session from the same SDC, so each of its sessions sees both as well.
The late factor binds setup at ss and must cover the largest slow ratio. At ff it times the SRAM
at 2.81 times its typical delay where the fast ratios give 0.62 to 0.87, which is pessimistic for
setup there. The early factor binds hold at ff and must lie under the smallest fast ratio. At ss
it times the SRAM at 0.58 times its typical delay where the slow ratios give 1.39 to 2.67, which
is pessimistic for hold there. The checks follow the same reasoning, and sign-off's typical
corner takes the same factors, pessimistic both ways.

The kit's older macro of the same organization, ``sram_1rw1r_32_256_8_sky130``, is not used. Its
SS and FF views are at 1.8 V and 25 C only and differ from TT by exactly 1.10 and 0.90 on the read
arc, the same 10% as the old factors. They cover the process alone, all three name
process 1.0 in their operating conditions, and their setup and hold (0.165 and -0.052 ns) are the
same in every view, so they do not show what 1.60 V at 100 C or 1.95 V at -40 C do. Its TT views
at 1.7 and 1.9 V move the read arc by +6% and -5%, and at 0 C by -23%, but at 100 C the read arc
is 13.2 times the 25 C one (6.30 ns against 0.478), which no cell of the kit comes near (the
cells' tt_100C_1v80 views lie within 8% of tt_025C_1v80 on the arcs above), so its temperature
views cannot be trusted either.

The factors are in ``constraints/spc_top_ports.sdc``, which the functional, capture and shift
modes and the flow's SDC all source. The top's stage sessions and its hand-off timing views
(``flow/handoff.mk`` writes ``spc_top_views.sdc`` from ``constraints/spc_top_flow.sdc``) read it
that way, the hand-off SDCs carry it written in, and the flat timing and clock-branch checks read
the mode SDCs. The partition instantiates no SRAM and its constraints name none.

Floorplan
---------

The die is 3840 x 1280 um (3.0:1, 4.92 mm2) with the core 10 um inside it.

* North band: 30 um of top rows under the north edge, for the buffers on the 1,296 pixel
  ports.
* Partitions: 880 x 193.12 um, in a row along the north edge under the north band
  (y = 1044.48 to 1237.6 um). The pitch is 20 of the top's met4 strap pitches of 45.08 um, that
  is 901.6 um, so the channels are 21.6 um wide (at most 25) and each holds one supply strap pair.
  The row is centred on the die: x = 127.88, 1029.48, 1931.08 and 2832.68 um. Pixel pins are on
  the north edge in column order and the pins to the top on the south edge, with ``clk`` at its
  centre.
* SRAM row: eight SRAMs rotated by 90 degrees, y = 50 to 530 um, the pair of pixel ``p`` under
  partition ``p``, 60-um channels between SRAMs and a 200-um channel at the centre. The row is
  8 x 397.5 + 6 x 60 + 200 = 3,740 um wide. The channels have soft placement blockages,
  except room for one buffer on each SRAM data output within 150 um of its pin, because the
  SRAM's Liberty allows only 27.6 fF on ``dout0`` and ``dout1``.
* Middle band, y = 530 to 1044 um: the top logic. The partitions came out lower than the plan's
  460 um, and the outline is kept at 3:1, so this band is 515 um tall rather than 250. Mask capture registers sit at the north mouth
  of each SRAM channel, the sequencer and die validation at the centre under the partitions.
* South edge, inside the central channel: ``ev_*``, ``reg_*``, clocks, resets and test ports.

Spare cells and decap fill
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels carry spare cells in their base layers, so that a fault found after tape-out can be
fixed in the metal masks alone. Every group holds the same 13 cells, 111.36 um2 a group, and the
mix covers the fixes that the logic of either level is likely to need.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Cell (``sky130_fd_sc_hd__``)
     - Count
     - Use in a fix
   * - ``inv_2``
     - 2
     - Inversions and polarity fixes
   * - ``buf_4``
     - 1
     - A repeater on a long new wire, since the trigger tree spreads over 645 um of the
       partition's width and the TDC decoder over 460 um
   * - ``nand2_2``, ``nor2_2``
     - 1 each
     - Small decode, such as a qualified enable
   * - ``nand4_1``
     - 1
     - Wide decode
   * - ``nor4_1``
     - 2
     - Wide zero decode, such as a configuration word address or a count at zero
   * - ``a21o_2``
     - 1
     - Set and hold terms, or a new bit ORed into a read-back
   * - ``a22o_2``
     - 1
     - A two-way AND-OR select
   * - ``mux2_2``
     - 1
     - A select
   * - ``sdfrtp_1``
     - 1
     - A state bit with reset
   * - ``conb_1``
     - 1
     - The group's tie cell. Its LO output ties every gate input and the flop's D, its HI output
       the flop's RESET_B, and a change can take either constant from it.


In the partition
^^^^^^^^^^^^^^^^

The count follows from two bounds. The spares should hold about 1.5% of the partition's cell
area. Without taps, fill and decap, the partition of release 1.1 has 76,158 um2 of cells, so 1.5%
is 1,142 um2, or 10.3 groups. The routed partition must also stay within its utilization target
of 50% with one point of tolerance. With its taps it used 78,877 um2 of its 158,523 um2 of rows
(49.76%), which leaves 1,970 um2 below 51%. Eleven groups take 1,225 um2, 1.6% of the cell area,
and leave about 745 um2 for the clock and repair buffers that the spares bring. The routed
partition with spares is at 50.66%.

Two groups serve each of the trigger tree, the TDC decoder, the row mask, the popcount tree and the
accumulators, and one serves the result port, the smallest unit with 70 flops. The spares stage
runs right after global placement. It finds a unit's placed flops by the unit's instance name,
sorts them from west to east, cuts them into one equal slice for each group and places a group at
the centre of each slice. Detailed placement then legalizes the groups with the other cells.
Because the units spread over much of the width, 90% of every unit's flops lie within 250 um (x
plus y) of one of its groups, and the farthest flop of the trigger tree lies 341 um from its
nearest group. The stage fails when a group would leave the core or overlap a placement blockage,
so no group lies in the edge keep-outs. The partition has no macro and no channel.

The spare flop sits on a scan chain, with its D tied low and its RESET_B tied high. It is tested
with the rest of the die before it is ever needed, and a change that takes it into use leaves it on
its chain. Because its data input is constant, stitching keeps it off the end of a chain, as it
does the first stage of a synchronizer. Its reset is held off, so it powers up unknown, which is
harmless because its output reaches only the scan input of the next flop. Every spare flop is
clocked from the configuration branch (the output of ``u_gate_config``), wherever its group lies.
That gate opens only for configuration writes and in reset, so the spare flops draw no clock power
in armed idle and almost none under the sustained workload. On the timestamp and readout branches,
which run under load, the 11 spare flops and their leaves cost about 0.06 mW a partition. The tree
builder balances them with the configuration registers, and scan shift clocks them with the rest
of the chain. A change that needs another branch moves the clock pin to a leaf of that branch in
metal.

Gate inputs are tied and gate outputs left open. The gates, the tie cells and the tie nets are
dont_touch, so that no repair step sizes, buffers or removes them. The flop is left free, because
a dont_touch flop stops the tree builder. The floorplan check holds every spare of the placed and
the routed partition to its planned cell, ties and open outputs, and the late change must leave
every spare unused and in place.

The fill stage puts decap cells (``decap_12`` down to ``decap_3``) into every gap of three sites
or more and ``fill_2`` and ``fill_1`` into the rest, so the rails get decoupling wherever a decap
fits. Decap and fill are not counted in utilization. The integration guide gives their count,
area and leakage.

At the top
^^^^^^^^^^

The count follows from the top's own standard-cell area. The release 1.1 layout (``release-4``)
holds 603,887 um2 of top cells, without taps, fill and the partitions. Two percent of that is
12,078 um2, which makes 108 groups (12,027 um2, 1.99%). The groups are made after global
placement, where the top's cells cover only 478,830 um2, because the clock tree and the repairs
add about a quarter later. There the spares are 2.51% of the placed area.

Five groups serve the planned metal-only change of ``STATUS``. Three lie among the register
port's ``access_address`` and ``read_hold`` flops, which the change decodes and ORs into, and two
beside the event FIFO's output registers (``ev_valid``, ``ev_data``), next to the ``ev_*`` pins.
The other 103 are shared out among the units in proportion to their placed cell area, with at
least two for every unit. A unit's cells are found by instance name.

.. list-table::
   :header-rows: 1
   :widths: 13 45 12 15 15

   * - Region
     - Cells (instance names)
     - Cells placed
     - Area (um2)
     - Groups
   * - ``register``
     - ``u_register_port.access_address*``, ``u_register_port.read_hold*``
     - 48
     - 1,262
     - 3
   * - ``event``
     - ``u_fifo.ev_data*``, ``u_fifo.ev_valid``
     - 65
     - 1,713
     - 2
   * - ``control``
     - ``u_control``, ``u_validation``, ``u_sequencer``, ``u_time_base``
     - 570
     - 16,382
     - 5
   * - ``fifo``
     - ``u_fifo``, ``u_builder``
     - 1,259
     - 33,123
     - 11
   * - ``correction``
     - ``u_correction``
     - 9,330
     - 249,502
     - 83
   * - ``sorter``
     - ``u_sorter``
     - 161
     - 4,524
     - 2
   * - ``mask``
     - the mask store's pin registers (``address*``, ``write_data*``, ``write_enable*``,
       ``select*``)
     - 65
     - 1,708
     - 2

Within a region, the spread of its cells is cut across its longer side at the share of area
that each side's groups take, until every part holds one group. Each group is placed at the
area-weighted centre of its part and legalized with the rest of the design. Every group must lie
in the middle band, between the SRAM halos and the partitions (y = 531.78 to 1042.48 um), outside
every placement blockage, macro halo and channel, and within 20 um of its centre, or the stage
fails.

Every gate input is tied to the group's tie cell, the outputs are left open, and the gates, the
tie cells and their nets are dont_touch. The flop is left free of dont_touch, because the tree
builder stops at a dont_touch flop. It sits on a scan chain with ``D`` tied low and ``RESET_B``
tied high, so that scan tests it with the rest of the die before it is needed, and a change that
takes it into use keeps it on its chain. Its clock pin hangs on the leaf of the nearest gated
``clk`` register. Every top gate except ``u_gate_always`` is closed in armed idle (see *Clock
gating rules*), so the spares draw no clock power there, and the tree builder balances them with
the real sinks of their leaf. A change that needs another clock moves the pin to another leaf in
metal.

Every gap of three sites or more in the top's rows takes a decap cell (``decap_12``, ``decap_8``,
``decap_6``, ``decap_4``, ``decap_3``), and the rest takes ``fill_2`` and ``fill_1``. The cell
LEF gives the decap cells CLASS CORE rather than SPACER, so the padded site beside every tie cell
takes a ``fill_1`` before the fill, and a change that removes fill must remove the decap cells
by master. Sign-off leaves decap and fill out of the cell area and the utilization.

Power
-----

Partitions route on met1 to met4. Their grid is met1 rails and met4 straps, and the met4
straps are their supply pins. The top adds met4 straps in its own rows and met5 straps across
the die, joined to the partition straps, and feeds the die at both ends of every met5 strap.
Rotated, each SRAM's met4 supply ring sides lie horizontal, so the top has four met5 straps
along the SRAM row, each edge-aligned on one ring bar and about 10 um wide. The static drop of
3% per rail is shared as 1% in the partition and 2% at the top, because the drops of the two
levels add. Each SRAM counts as 5 mW.

Armed-idle power is measured on the routed layouts with extracted parasitics, in the idle bench
and over the testbench's sustained workload, at ss_100C_1v60 against the requirement's 15% of full
load, and at tt_025C_1v80 against the 10% that this work aims for. At ss the cells leak about
1,400 times as much as at tt (``sdfrtp_1``: 20.69 against 0.0147 in the kit's Liberty), while the
dynamic power falls with the supply, so the ss ratio is the higher one.

Trial synthesis
---------------

The first synthesis of the partition at 12.0 ns and ss_100C_1v60, with every register kept
under its own name and the clock gates kept, gave the figures below. The 8- and 32-bin netlists
were made from the same RTL with only ``NUM_BINS`` changed.

.. list-table::
   :header-rows: 1

   * - ``NUM_BINS``
     - Cells
     - Flops
     - Area (um2)
   * - 8
     - 3,562
     - 1,335
     - 48,791
   * - 16
     - 3,910
     - 1,420
     - 52,313
   * - 32
     - 4,371
     - 1,564
     - 58,147

The partition is about a third of the planned 13,000 cells at every bin count. The plan counted
3,000 scan flops and 10,000 gates, but the partition needs only about 1,560 flops, and the
popcount and ones-count trees map onto full adders of the kit, so each tree takes a few hundred
cells rather than thousands. No function was added or removed to meet the estimate.
``NUM_BINS`` is set to 32, the count nearest the plan. The frame rate is unchanged: a 4-pixel
event is 41 beats, within the 64-cycle frame, and each correction lane takes 32 cycles a frame.

The partition height follows from the measured area for 50% utilization on the routed
partition. Cells other than well taps need 76,209 um2 after the clock tree and repair, and taps
cost 14.9 um2 per um of core height at the 880-um width, so the core needs
76,209 / (0.5 x 869.86 - 14.9) = 181.4 um. That rounds up to 67 rows (182.24 um) and a die of
67 x 2.72 + 2 x 5.44 = 193.12 um. The routed partition sits at 49.8%.

The top's own logic synthesizes to 22,249 cells with 11,811 registers, above the planned 13,000.
Most of the registers are fixed by the specification: the skid buffers (2,048 flops), the
correction tables (1,024), the event FIFO (1,024), and at 32 bins the lanes' output and staging
records, which keep the frame rate at 64 cycles. The whole die holds 39,667 cells against the
planned 65,000.

Late change
-----------

Masked hot cells still raise their column-OR lines, so they start frames that the mask memory
later empties. The late change adds a 64-bit column-inhibit register to each partition that
removes chosen columns from the trigger and from validation. It also takes every word that
a frame's validation reads at the frame's trigger sample (see `Words of a frame`_). It is an
ECO on the frozen, routed partition. The outline, the pins and their order, the scan ports and
the top are kept.

Registers
~~~~~~~~~

The two words take spare addresses of the partition's configuration window. The top forwards
the whole window with all 32 data bits in both directions, so they are reached at
``0x0200 + 0x40p + w`` with no change at the top.

.. list-table::
   :header-rows: 1
   :widths: 10 18 16 10 46

   * - Word ``w``
     - Name
     - Top address
     - Reset
     - Function
   * - 0x04
     - ``COL_INHIBIT_LO``
     - 0x0204 + 0x40p
     - 0
     - Bit ``c`` inhibits column ``c`` (0 to 31). Read/write.
   * - 0x05
     - ``COL_INHIBIT_HI``
     - 0x0205 + 0x40p
     - 0
     - Bit ``c - 32`` inhibits column ``c`` (32 to 63). Read/write.

A read returns the word as written. ``rst_n`` clears both words, so after reset no column is
inhibited and the partition behaves as before the change.

Column gating
~~~~~~~~~~~~~

``col_sample`` stays the only register of ``px_col`` and is not changed. Its outputs are
ANDed with the inverted inhibit bits (``enabled_columns = col_sample & ~column_inhibit``), and
this vector replaces ``col_sample`` at both of its readers in ``trigger_tree``:

* the trigger, which becomes ``armed & ~inhibit_block & |enabled_columns`` (``inhibit_block``
  is described under `Trigger block`_)
* the sticky hit register in the trigger sample, and through it the group, quadrant and pixel
  levels. The later samples of the window are gated with the frame's copy of the words
  (``col_sample & ~frame_inhibit``).

An inhibited column therefore never triggers the pixel and is never lit in a window. With
``T_GROUP`` = 4, a group that contains an inhibited column can never pass.

The fired map is not gated. Cells of an inhibited column are counted in the readout like any
other cell unless the mask memory removes them. A column line merges 64 cells, of which one is
hot, while the mask works per cell, so gating the map would drop the 63 good cells as well.
You must therefore mask every hot cell whose column you inhibit, in every mask set that you
use. The readout path and its latency are unchanged.

Inhibit abort
~~~~~~~~~~~~~

An inhibited hot cell still stops the array's TDC, which would give the next real trigger the
hot cell's fine time. The partition therefore aborts the pixel on its own when a sample shows
only inhibited columns. Here ``armed`` is the registered ``ctl_arm`` of a pixel that has not
triggered since its last recharge. The abort condition is evaluated in the same cycle as the
trigger,

``inhibit_abort = armed & ~inhibit_block & |col_sample & ~|enabled_columns``

and it is ORed with ``ctl_abort`` at the input of the ``px_abort`` register.
If pin cycle ``n`` has only inhibited columns high while the pixel is armed, ``col_sample``
shows them in cycle ``n + 1`` and ``px_abort`` is high in pin cycle ``n + 2``. The latency is
one cycle after the sample. No ``sts_trigger``, ``sts_done`` or ``sts_pass`` follows, so the top
sees nothing, starts no frame and sends no event. ``TRIGGERS``, ``STATUS`` and the top's
``ABORT_COUNT`` do not count these aborts.

The partition cannot read the top's ``RECHARGE``, so it times the fast recharge with its own
count of 16 cycles, the reset value of ``RECHARGE``. With the abort strobe in pin cycle
``A = n + 2``, the pixel is judged again from pin cycle ``A + 15`` (``n + 17``), as after a
recharge with ``RECHARGE`` = 16. The array must be blind from ``A`` to ``A + 14``, so inhibit
columns only if the array's fast recharge ends within that time. ``ctl_arm`` is not involved
and stays high. The change also puts a new condition on the array: it must take a fast
recharge strobe on a pixel that has not triggered, two pin cycles after the hit and with its
TDC already stopped, where before the change an abort came at the earliest 7 cycles after a
trigger.

Trigger block
~~~~~~~~~~~~~

From the sample of pin cycle ``n + 1`` to that of pin cycle ``n + 16`` (16 samples) the
trigger and further inhibit aborts are blocked. A 5-bit count ``block_count`` is loaded with 16
in the cycle of ``inhibit_abort``, counts down to 0, and ``inhibit_block`` is high while it is
not 0. The block runs its full length whatever ``ctl_arm`` or a register write does in the
meantime, except that the pixel's recharge strobe ends it. ``block_count`` is cleared at the
edge that registers ``ctl_recharge`` to ``px_recharge``, because after a recharge by the top
the pixel is armed and judged by the top's ``RECHARGE`` count as usual, and a block still
running then would hold back a real trigger and give it a late timestamp. ``rst_n`` clears
``block_count``, so a reset also ends a running block.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Real photon in pin cycle
     - Outcome
   * - ``n`` (with the hot cell)
     - An enabled column is high, so the pixel triggers as before the change and no inhibit
       abort is sent. The fine time is that of the first cell in the cycle, which can be the
       hot cell.
   * - ``n + 1``
     - Its column rises but the trigger is blocked. The abort recharge clears the cell and the
       photon is lost.
   * - ``n + 2`` to ``n + 16``
     - The array is blind. Nothing is seen.
   * - ``n + 17`` or later
     - Triggers normally, with its own fine time.

Each inhibit abort loses the samples of pin cycles ``n + 1`` to ``n + 16``, that is 16 pin
cycles (192 ns), so a hot cell that fires at 100 kHz in an inhibited column holds its pixel
blind for about 1.9% of the time. Neither the aborts nor the blind time are counted, and
``STATUS`` reads the pixel as armed throughout the block.

Inhibited and enabled columns together
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a sample has any enabled column high, the pixel triggers exactly as before the change.
Inhibited columns in the same or later samples of the window are not lit. While the pixel is
triggered, disarmed or held disarmed, inhibited columns do nothing, because no abort is sent
from those states and every arming already follows a recharge.

Words of a frame
~~~~~~~~~~~~~~~~

One validation decision reads the inhibit words over the whole window and ``T_GROUP``,
``T_QUAD`` and ``T_PIXEL`` in the three level cycles after it, while a write changes a word at
one edge. So that a write inside a frame gives the outcome of the old word or of the new one,
and never a mix, ``trigger_tree`` loads a copy of both inhibit words and of the three
thresholds in the trigger sample, as it already loads ``WINDOW`` into its window count. The
later samples of the window and the three levels read only the copies. The 70 copy flops sit
on the validation branch beside ``hit``, which is clocked in the trigger sample and for as long
as the window and its levels last, so they draw no clock power in armed idle. The frozen
partition reads the three thresholds live, so there a ``CONFIG`` write within ``WINDOW + 3``
cycles after the trigger can mix two words.

Writes while armed or in a frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write changes all 32 bits of its word at one clock edge, the one that ends the cycle in which
``cfg_sel`` is high at the partition. The inhibit words take ``cfg_wdata`` straight from the
pins, which the top holds for the whole access, so they need no copy of the write data. In
terms of the register port, samples of pin cycles that end before ``reg_req`` rises use the old
word, samples of pin cycles that start after ``reg_ack`` rises use the new word, and in between
the order is free but the word switches exactly once. A frame uses the words of its trigger
sample to its end. A sample before the trigger decides alone whether it triggers, aborts or
does nothing, with the words of that sample. Changing all 64 bits takes two writes, so a
trigger sample between them uses the new half and the old half. To move an inhibit from one
half to the other without a gap, write the union of the old and new bits first and the new
value second. The TDC and the readout of a frame are not affected, and a running block is
neither started nor ended by a write.

Clocks and idle power
~~~~~~~~~~~~~~~~~~~~~

The 64 inhibit flops sit on the configuration branch, which is clocked only for an access or a
trigger, so they draw no clock power in armed idle. The
5 flops of ``block_count`` sit on the always-on branch, which grows from about 100 to 105
flops per partition. That adds an estimated 0.02 mW to the die's armed-idle power of 3.84 mW,
against the limit of 4.98 mW (15% of 33.18 mW). The gating and abort gates switch only when a
column line does. The figure must be measured again on the ECO layout.

Scan
~~~~

Every new flop is a scan flop. They are appended at the ``scan_out`` end of the four existing
chains, and the order of the old flops is not changed. Each chain's last old flop drives the
first new flop, and the last new flop drives the chain's ``scan_out`` buffer.

.. list-table::
   :header-rows: 1

   * - Chain
     - Before
     - Added
     - After
   * - 0
     - 393
     - 35
     - 428
   * - 1
     - 394
     - 35
     - 429
   * - 2
     - 394
     - 35
     - 429
   * - 3
     - 394
     - 34
     - 428

The total is 1,714 flops, up from 1,575 (the 1,564 registers of the RTL and 11 spare flops).

ECO cells and placement
~~~~~~~~~~~~~~~~~~~~~~~

The RTL change is made as a patch on a copy of the frozen RTL. It touches ``pixel_config``
(the two words, loaded from the ``cfg_wdata`` pins, and the read-back), ``trigger_tree``
(gating, abort condition, block count, the frame's copies), ``pixel_control`` (one more term in ``abort_next``)
and the wiring in ``spc_pixel``. The copy is synthesized with the frozen settings, and the new
cells and the changed cones are copied into the routed database with every unchanged cell
locked. The ``trigger`` net and the ``hit`` and ``px_abort`` inputs keep their sinks and get new
drivers. The estimate below uses the cell sizes of ``sky130_fd_sc_hd``.

.. list-table::
   :header-rows: 1
   :widths: 38 10 12 40

   * - Logic
     - Cells
     - Area (um2)
     - Placed near
   * - Inhibit register, 64 scan flops with reset and 64 hold multiplexers
     - 128
     - 2,720
     - configuration logic, x = 660 to 860 um, y = 5 to 100 um
   * - Input buffers on ``cfg_wdata[31:10]``
     - 22
     - 90
     - same, next to the ``cfg_wdata[31:10]`` pins (x = 818 to 871 um)
   * - Read-back, word decode and 32 AND-OR terms
     - about 70
     - 520
     - same
   * - Column gating, 64 AND gates and the 64-input OR of ``enabled_columns``
     - about 86
     - 620
     - ``col_sample`` and ``hit``, x = 40 to 720 um, y = 140 to 188 um
   * - ``block_count`` and abort, 5 scan flops and about 12 gates
     - 17
     - 220
     - ``px_abort`` and ``triggered``, about (736, 79) um
   * - Frame copies of the inhibit words and the three thresholds, 70 scan flops and 70 hold
       multiplexers
     - 140
     - 2,450
     - ``hit`` and the group level, x = 40 to 720 um, y = 140 to 188 um
   * - The copies' clock branch (copies of the validation gate, its root buffer and two inner
       buffers, 8 leaf buffers) and 8 scan-enable buffers of 9 copies each
     - 20
     - 220
     - same
   * - Drive of the 64 inhibit bits, which run 300 to 700 um from the configuration region to
       the copies: the strongest flop of its kind, and a repeater where that is not enough
     - up to 64
     - 240 to 560
     - between the two regions
   * - Total
     - about 547
     - about 7,080 to 7,400
     -

The configuration region holds 11,700 um2 of filler at 38% logic, and the column region
15,600 um2 at 49%, so both take their share at about 58% and 53% locally. The copies are placed
by their loads, beside the ``hit`` bits that read them, and each hold multiplexer at its copy.
The copies of the inhibit words then need one long wire a bit, the same as the gating, where
copies beside the words would need a second one to ``hit`` and crowd the configuration region. The configuration
branch, which also clocks the 11 spare flops, feeds its 10 leaves from a root buffer behind its
gate. New leaves on that root would load it and make every register of the branch later (8 of them
delayed it by 0.25 ns at ss, and a boundary register of the changed top lay 0.336 ns from the
boundary's mean). The 64 new flops therefore get a branch of the same shape: a copy of
``u_gate_config`` with the same enables, beside a copy of the root buffer, which drives 8 new leaf
buffers of 8 flops each. Where a rebuilt tree feeds the leaves straight from the gate, the new
flops hang on a copy of the gate, placed among them, through leaf buffers (``clkbuf_16``, 16 flops
each). Either way the port registers stay within the boundary arrival check.
The validation branch has a level of inner buffers between its root buffer and its leaves, so the
70 copies get copies of the gate, the root buffer and two inner buffers, with four new leaves on
each inner copy, as many as a frozen inner buffer carries. Their clocks then arrive with the
branch's (sign-off's port register skew of the partition is 0.189 ns at ss). Leaves of the copies
straight on the root copy clocked them 0.44 ns early, and new leaves on one frozen inner net made
the registers below it 0.34 ns late. The ``block_count`` flops hang on the nearest always-on
leaves that stay within the branch's largest leaf, so that no leaf's clock slew grows past the
others'.

The cells do not fit the utilization target. The routed partition, spares included, is at 50.7% of
its 158,523 um2 of rows, and the added cells bring it to about 55.2% (56.7% measured, with the
repair buffers), above the 50% target and its tolerance of one point. The outline is kept, as the
change requires, so this stands as a miss of the ECO and is not relaxed.

ECO routing
~~~~~~~~~~~

The array's input registers (``col_sample`` and the row registers) sit at the end of the
always-on branch, and the top closes hold into ``px_col`` and ``px_row`` against the arrival that
the partition's timing view gives them. The top's frozen wires to the array pins leave little
hold margin, so their clock must come little later than in the frozen layout, and the ECO keeps
the frozen tree's wires and their load:

* The copies' branches are fed from the ``clk`` pin through a copy of the partition's root
  buffer (``clkbuf_2``), so the root net keeps its pins and its wire.
* While the changed nets are routed, guards cover the two free tracks beside each frozen clock
  wire on met3 and met4 (the clock layers), beyond the net's own spacing. The inner nets of the
  frozen tree, those that drive no flop, are held as special wires, so that the router cannot rip
  them up and route them again. A held net whose met1 or met2 wires pass within 0.5 um of a new
  cell is left free, because its wires would shut the new cell's pins in.
* A new flop whose output breaks the slew or load limit on the global routes takes the strongest
  drive of its kind in place of a repeater.
* After routing, the frozen drivers that gained sinks are checked on extracted parasitics, and
  the new sinks of any that breaks a limit are moved behind a buffer and routed again.

The new wires still add crossing and fringe capacitance to the frozen clock nets, which makes the
array's input registers about 0.15 ns later at ss than in the frozen layout. The top's hold at the array pins is the
margin that this leaves.

What is not changed
~~~~~~~~~~~~~~~~~~~

* The partition's ports, outline (880 x 193.12 um), pin positions and pin order. The unused
  ``cfg_wdata[31:10]`` pins are connected for the first time.
* The RTL and layout of the top, because the window is already forwarded whole. The
  partition's views do change (``cfg_wdata[31:10]`` get loads and timing arcs, the new cells
  add antenna area), so the top is signed off again with the ECO's partition views and flat
  timing over the four placements is run again with the ECO's partition.
* The readout, the count, the values and meaning of the validation thresholds, the abort path
  through the top and both fixed latencies.

Metal-only change
-----------------

``STATUS`` bit 3, ``STALL``, lets the module's firmware tell a stalled event link from a quiet
array. It is added after the base layers are frozen, in metal only: spares of the top are
wired up, their tie-offs are taken away and the changed nets are routed again, and no cell is
added, removed, moved or resized, fill included. The interface document gives the bit as seen
at the pins. The RTL change is a patch on a copy of the late change's sources, so that the
product's RTL is the frozen RTL with both changes applied.

Logic
~~~~~

The patched ``control_regs`` holds the bit in one flop on the always-on clock, cleared by the
core reset:

``STALL_next = link_stall | (STALL & !clear)``, with ``link_stall = ev_valid & !ev_ready`` and
``clear = access_start & access_write & (access_address == 0x0008) & access_write_data[3]``.

A stall in the cycle of the clearing write therefore wins. The read data of an access gets
``STALL & (access_address == 0x0008)`` ORed into bit 3 after the read selection, where the
routed top has a single net into ``read_hold[3]``. Only an access to ``STATUS`` can hold that
address, so every other read is unchanged. The netlist has no decode of ``0x0008`` that a
change can reach, so the decode is built from spares as well.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Function
     - Spares
     - Inputs
   * - Address bits 15 to 8 zero
     - 2 ``nor4_1`` and a ``nand4_1`` with two inputs high, in one group
     - ``access_address[15:8]``
   * - Bits 7 to 4 and 2 to 0 zero, bit 3 one
     - 2 ``nor4_1``, ``inv_2`` and a ``nand4_1``, in a second group, and its ``buf_4``
     - ``access_address[7:0]``
   * - ``status_access``
     - ``nor2_2`` and a ``buf_4``
     - the two halves
   * - ``clear``, and its complement
     - 2 ``nand2_2``, ``nor2_2``, ``inv_2``
     - ``access_start``, ``access_write``, ``status_access``, ``access_write_data[3]``
   * - ``link_stall``
     - ``inv_2``, ``nor2_2`` and ``buf_4``, next to the ``ev_valid`` register
     - ``u_fifo.ev_valid`` register output, ``ev_ready`` inside its buffer tree
   * - ``STALL_next``
     - ``a21o_2``
     - ``STALL``, ``clear`` low active, ``link_stall``
   * - ``STALL``
     - ``sdfrtp_1``
     - ``STALL_next``, always-on clock leaf, core reset
   * - Read data bit 3
     - ``a21o_2``
     - ``STALL``, ``status_access``, the old ``read_hold[3]`` input

That is 20 spares. The stage takes, for each, the nearest unused spare of its kind: the decode
next to the mean place of the ``access_address`` flops, each half's join in the group of its
terms, and the link cells next to the ``ev_valid`` register. A ``nor4_1`` is weak, so it drives
only a short wire into a ``nand4_1`` of its own group, and a ``buf_4`` drives every wire between
groups, among them ``status_access``, which feeds the clear and the read gate. The port nets run
to the die's edge, so the change taps ``ev_valid`` at its register and ``ev_ready`` inside its
buffer tree, where a new load adds no wire to a port. A tapped signal is taken at the net of its
own polarity, in its tree of buffers and pairs of inverters, that has a load nearest the spare it
feeds, because repair may leave a small cell at a pin and carry the long wire on a pair of
inverters behind it. ``ev_ready`` and the core reset are tapped so.

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

The spare flop's clock pin moves from the gated leaf that the spares wait on to the always-on
leaf that clocks ``u_register_port.ready_delay[0]``, because ``STALL`` must see every cycle. Its
reset pin moves from the tie to the core reset tree, at the net nearest the flop. On the always-on leaf its
clock comes up to 0.75 ns after the gated leaf of the flop before it on its chain, which the
scan input's hold cannot take (flat timing read -0.885 ns at ss with the flop left in its place).
The flop therefore leaves its place, where the flop before it now drives the one after it, and is
stitched behind a flop of its own leaf.

The stage reads the leaf from the flop's new clock net and takes the nearest flop on that net
that lies inside a ``clk`` chain of the routed top's chain record, which is
``u_register_port.ready_delay[3]`` (57 um away, on ``scan_in[1]``). The ``STALL`` flop's scan
input is fed from that flop's output, and the scan path that left it, into
``u_register_port.read_hold[1]``, now leaves the ``STALL`` flop's output instead. Both flops are
clocked at the same arrival, so the scan input holds by +0.308 ns at ff and +1.145 ns at ss in
flat timing, and shift setup keeps over 47 ns. The stage writes the changed top's chain record
with the flop in its new place, and every ``clk`` chain holds 3,943 flops as in the routed top.

Routing bound
~~~~~~~~~~~~~

The change makes 20 new nets and changes the pins of 32 others: the 16 address bits,
``access_start``, ``access_write``, ``access_write_data[3]``, the old ``read_hold[3]`` input, the
``ev_valid`` register's output, ``ev_ready`` at its tap, the core reset, the always-on leaf
and the gated leaf that the flop leaves, the chain net before the flop's old place, the output of
the flop that it follows, and the tie nets of the groups used (five). Each of these 52 nets is
routed again. Where a new wire needs a track, the router may move the wires beside it, one on
each side, so the bound allows about two neighbours for each changed net. The bound is 150 nets
rerouted. It was set for the 50 nets of the change before the flop was stitched and the
``status_access`` buffer was added, and it is not raised for the two nets that they add.

Verification
~~~~~~~~~~~~

The assertion ``stall_wins`` in ``tests/metal/spc_stall_clear_check.sv`` is bound into
``control_regs`` by the extra bench ``spc_stall_clear_tb``, which sweeps one stall cycle across the
clearing write at each phase of ``reg_clk`` and checks every read of ``STALL`` against the rule, so
the priority no longer rests on the equivalence of the netlist alone. ``make check-stall-clear``
shows the assertion failing on a copy of the sources in which the clear wins, then passing with its
cover hit on the patched sources.

100 MHz speed grade
-------------------

The grade is the product's function on the same die at a 10.0 ns core clock: 64 cycles a frame
give 1.56 million events per second. It is signed off as ``spc_pixel_100`` and ``spc_top_100``,
built from the RTL to GDS by the product's own flows, with no ECO. Its RTL is the product's with
the late change's column-inhibit words and ``STATUS.STALL`` in it from synthesis, that is, the
frozen RTL with both changes' patches applied, and one patch of the grade's own. The inhibit
flops are therefore placed with the rest of the partition and sit on its chains, and the
``STALL`` flop is stitched like every other flop of the top. The testbench is the product's with
both changes' testbench patches. ``make grade-pixel grade-top`` builds the grade in
``build/grade_100``, and the product's sources, constraints and layouts are not changed by it.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

Only the core clock changes. The grade's functional and implementation SDCs set the period and
then read the product's, and the test modes use the product's SDCs as they are.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Item
     - Product
     - Grade
   * - Core clock ``clk``
     - 12.0 ns
     - 10.0 ns
   * - Register port ``reg_clk``, scan capture and shift
     - 40 ns, 50 ns
     - unchanged
   * - Array inputs, strobes, event stream, register port
     - 4.8, 5.4, 6.0, 16 ns
     - unchanged
   * - Partition ``px_*`` inputs and outputs
     - 5.3 and 5.9 ns
     - unchanged
   * - Partition ``ctl_``, ``sts_``, ``mask_``, ``res_``, ``cfg_``, reset and scan ports
     - 60% to the top (7.2 ns)
     - 60% to the top (6.0 ns)
   * - Top scan pins on ``clk``, functional mode
     - 6.0 ns
     - 4.8 ns
   * - Crossings between ``clk`` and ``reg_clk``
     - 12 ns
     - 10 ns

The partition budgets keep the product's split. Every signal between the levels is registered
on both sides, so the top's 6.0 ns covers a clock-to-output, its buffers and up to 1,800 um of
wire to the outer partitions, and the partition's 4.0 ns covers its input buffer and the wire to
its register. Flat timing over the four placements confirms the split. The scan chains into the
partitions are the exception, because they pass the top with no register: a partition takes
6.0 ns at its scan inputs, and the top's buffers from the scan pins need about 1.2 ns as at
12 ns, so the top's scan pins on ``clk`` get 4.8 ns in the functional mode. The test modes keep
6.0 ns of their 50-ns cycle.

RTL
~~~

At 10 ns the partition's longest path was the popcount's pair count, which summed the eight
block counts one after another. The routed partition missed it by 0.01 ns in the flow's own
extraction, and that slack set the partition view's minimum period to 10.008 ns, which the top's
check of the view failed. The grade's patch adds the eight counts as a balanced tree
three adders deep, with the same function and latency. The product keeps its RTL, where the path
has about 2 ns to spare. No other path needed an RTL change: at placement the worst class of
each level kept over 5% of the period (the run record gives the classes).

Floorplan
~~~~~~~~~

The die stays 3840 x 1280 um with the same rows of partitions and SRAMs. The partition grows in
height only. With the inhibit register and the frame's copies of the validation words
synthesized, the cells other than well taps need about 85,240 um2 after the clock tree and
repair, so the core needs 85,240 / (0.5 x 869.86 - 14.9) = 202.9 um, or 74.6 rows. 74 rows
(201.28 um) hold the routed partition at 50.4%, inside the tolerance of one point, in a die of
74 x 2.72 + 2 x 5.44 = 212.16 um, or 186,701 um2. The top's floorplan reads the partition's size
from its abstract, so the partitions keep their north edge and channels and reach 19.04 um
further south into the middle band.

Clock tree
~~~~~~~~~~

The grade keeps the product's tree: the trunk up the central channel, the spine, the taps, the
gated trees and the balance rounds. Two settings of the grade's own differ. At 10 ns the tap
tree ended ``u_pixel2``'s ``clk`` pin 0.5 ns after ``u_pixel1``'s, and nine rounds of one
``clkbuf_2`` left the outer pins 0.43 ns short of the target, so the grade takes twelve rounds.
Extracted, the event FIFO's control registers on ``ev_ready`` lay 0.4 ns before the mean, where
the 4 ns that the event stream's budget leaves them missed setup by 0.15 ns, so the routed stage
delays the event and scan port registers once more, to within 0.1 ns of the mean. The product
takes no routed port round.

Power
~~~~~

Each SRAM counts as 6 mW in the drop analysis, its 5 mW at 83.3 MHz scaled with the clock. The
armed-idle check runs the idle bench and the workload at 10 ns: the idle bench's clock line is
changed to 10 ns in a copy, since the bench itself runs its clock at 12 ns.
