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
16-entry FIFO. It holds two frame descriptions, because an event of four pixels ends about 124
cycles after its readout starts. The die is armed again only when every pixel read in the last
frame has delivered its last result beat and the builder has room for a description, so
back-pressure holds the die disarmed and never drops an event.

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

Every flop is a scan flop. The partition has 4 chains. The top has 3 chains on ``clk`` and 1
on ``reg_clk``. ``scan_in[19:0]`` carry the top's 4 chains first and then 4 per partition.
Chains never cross a clock domain and never end on a synchronizer's first stage.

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

Power
-----

Partitions route on met1 to met4. Their grid is met1 rails and met4 straps, and the met4
straps are their supply pins. The top adds met4 straps in its own rows and met5 straps across
the die, joined to the partition straps, and feeds the die at both ends of every met5 strap.
Rotated, each SRAM's met4 supply ring sides lie horizontal, so the top has four met5 straps
along the SRAM row, each edge-aligned on one ring bar and about 10 um wide. The static drop of
3% per rail is shared as 1% in the partition and 2% at the top, because the drops of the two
levels add. Each SRAM counts as 5 mW.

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
