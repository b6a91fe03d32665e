Tidewater-SPC interface
=======================

Tidewater-SPC sits south of a SPAD array of four pixels of 64 x 64 microcells. You connect
each pixel's column-OR lines, row readout bus and TDC snapshot to the block, arm the die over
the register port, and take events from the 64-bit event stream. This document gives what is
seen at the ports and registers of both levels, cycle by cycle where a testbench must know it.

Conventions
-----------

A *pin cycle* is one period of ``clk`` at the top's ports. An input is taken at the rising
edge that ends its pin cycle, and an output changes just after the rising edge that starts
its pin cycle. Cycle arithmetic below is in ``clk`` cycles unless a ``reg_clk`` cycle is
named. Bit 0 is the least significant bit. ``p`` is a pixel index (0 to 3), ``c`` a column
(0 to 63) and ``r`` a row (0 to 63).

The block is built with ``NUM_BINS`` = 32. The sizes that follow from it are listed in
`Count bins`_.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Core clock, 83.3 MHz (12.0 ns).
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released through a synchronizer.
   * - ``reg_clk``
     - in
     - Register port clock, 25 MHz (40.0 ns), asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - Register port reset, active low, asserted asynchronously, released through a
       synchronizer.
   * - ``px{p}_col[63:0]``
     - in
     - Column-OR lines of pixel ``p``. Bit ``c`` is high while column ``c`` has a fired
       cell that the array reports.
   * - ``px{p}_tdc[127:0]``
     - in
     - TDC snapshot of pixel ``p``, a thermometer code (see `Timestamps`_).
   * - ``px{p}_row[127:0]``
     - in
     - Fired map, two rows per cycle during readout. Bits 63:0 hold the even row and bits
       127:64 the odd row. Bit ``c`` of each half is column ``c``.
   * - ``px{p}_row_valid``
     - in
     - High in each pin cycle that carries a row pair.
   * - ``px{p}_abort``
     - out
     - One-cycle strobe. Pixel ``p`` was rejected and must do a fast recharge.
   * - ``px{p}_recharge``
     - out
     - One-cycle strobe. Pixel ``p`` must recharge and clear its fired map and TDC.
   * - ``px{p}_read``
     - out
     - One-cycle strobe. Pixel ``p`` must shift out its fired map.
   * - ``ev_data[63:0]``
     - out
     - Event beat (see `Event format`_).
   * - ``ev_valid``
     - out
     - ``ev_data`` holds a beat. Once high, ``ev_valid`` and ``ev_data`` hold until the beat is
       taken.
   * - ``ev_ready``
     - in
     - The receiver takes a beat in a cycle in which ``ev_valid`` and ``ev_ready`` are
       both high.
   * - ``reg_req``, ``reg_we``
     - in
     - Register request and write enable, on ``reg_clk``.
   * - ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - in
     - Word address and write data, on ``reg_clk``.
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - Acknowledge and read data, on ``reg_clk``.
   * - ``test_mode``, ``scan_en``
     - in
     - Hold both low in normal operation.
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - Scan chains. Bits 3:0 are the top's chains, bits ``4p+7:4p+4`` those of partition
       ``p``. ``scan_out`` is low in the RTL, before scan insertion.

Frame operation
---------------

A frame is die-wide. Each frame goes through arming, trigger, validation, decision, readout
and recharge.

Arming
~~~~~~

After reset the die is stopped. When you set ``CTRL.RUN``, the block strobes
``px{p}_recharge`` on every pixel in the third pin cycle after the write that sets ``RUN`` takes
effect, and arms the enabled pixels (``CTRL.PIXEL_EN``) ``RECHARGE`` cycles later. If
``px{p}_recharge`` is high in pin cycle ``R``, the column lines of an armed pixel are judged
from pin cycle ``R + RECHARGE - 1`` on. ``RECHARGE`` is the value of the register of that name,
taken as 4 when it is lower. A disabled pixel is never armed.

The array must be blind for photons in pin cycles ``R`` to ``R + RECHARGE - 2`` after a
recharge or abort strobe in pin cycle ``R``, so choose ``RECHARGE`` to cover the array's own
recharge time.

The block arms the die only when the result path can take a whole frame, that is, when every
pixel read in the last frame has delivered all its result beats to the top and the event
builder has room for one more frame description (it queues two behind the event that it is
writing). If it cannot arm at the end of the ``RECHARGE`` count, it waits, counting each
waiting cycle in ``DEAD_COUNT``. When the path is free again, it strobes ``px{p}_recharge`` on
every pixel once more and arms ``RECHARGE`` cycles after that strobe. A cell that fired while
the die was held disarmed therefore never reaches the next event. Back-pressure on the event
stream never drops an event.

With ``ev_ready`` high, the result path of an accepted frame is free from pin cycle ``X + 48``.
With ``RECHARGE`` below 16 the die is therefore held at the end of the count, recharged again in
``X + 50`` and judged from ``X + 49 + RECHARGE``, so such a frame lasts ``64 + RECHARGE`` cycles
at ``WINDOW`` 8.

A clear of ``CTRL.RUN`` that takes effect before pin cycle ``t0 + 3``, in which the top sees the
frame's first trigger, disarms the pixels that have not triggered. A later clear lets the frame
run as with ``RUN`` set. Clearing ``RUN`` while the die is held stops it with no further recharge
strobe.

Trigger and coincidence
~~~~~~~~~~~~~~~~~~~~~~~

The first pin cycle in which an armed pixel has any column line high is that pixel's
*trigger cycle* ``t``. The first trigger cycle of the frame, over all pixels, is ``t0``. A
pixel takes part in the frame when ``t - t0 < COINC``. Pixels that have not triggered by pin
cycle ``t0 + max(COINC, 4) - 1`` are disarmed and stay disarmed until the frame ends. A pixel
that triggers in pin cycles ``t0 + COINC`` to ``t0 + 3`` (only possible with ``COINC`` below 4)
does not take part and is aborted as described below.

Validation
~~~~~~~~~~

A triggered pixel opens a validation window of ``WINDOW`` pin cycles, ``t`` to
``t + WINDOW - 1``, using its own ``CONFIG.WINDOW``. A column is *lit* when its line is high
in any cycle of the window. Three levels then decide whether the pixel passes:

1. Group ``g`` (columns ``4g`` to ``4g+3``, ``g`` = 0 to 15) passes when at least
   ``T_GROUP`` of its columns are lit.
2. Quadrant ``q`` (groups ``4q`` to ``4q+3``, that is columns ``16q`` to ``16q+15``) passes
   when at least ``T_QUAD`` of its groups pass.
3. The pixel passes when at least ``T_PIXEL`` quadrants pass.

Decision
~~~~~~~~

Each triggered pixel is decided alone as soon as its own validation result reaches the top.
It is *accepted* if it passed and takes part in the frame. Otherwise ``px{p}_abort`` is high
in pin cycle ``t + WINDOW + 6``. That is 6 cycles after the partition's register samples the
last pin cycle of the window, within the bound of 8.

Readout
~~~~~~~

Once every pixel that triggered in the frame is decided, and if at least one was accepted,
``px{p}_read`` is high on every accepted pixel in pin cycle ``X``. ``X`` is the largest of
``t0 + COINC + 4`` and ``t + WINDOW + 7`` over the pixels that triggered, each with its own
trigger cycle and window. A pixel that triggered without taking part (only possible with
``COINC`` below 4) is aborted at its own decision, and the frame waits for it, so a
validation never outlasts its frame. The array must then drive row pair ``k`` (rows ``2k`` and ``2k+1``, ``k`` =
0 to 31) on ``px{p}_row`` in pin cycle ``X + 2 + k`` with ``px{p}_row_valid`` high. The
cadence is fixed: the masks are applied by timing, so rows that arrive at other cycles are
counted with the wrong masks. ``px{p}_row`` and ``px{p}_row_valid`` are ignored outside pin
cycles ``X + 2`` to ``X + 33`` of a readout of that pixel, so an array that drives them at other
times changes no count. ``px{p}_recharge`` is then high on every pixel in pin cycle ``X + 34``.

If no pixel is accepted, ``px{p}_recharge`` is high on every pixel in pin cycle ``X`` and no
event is sent.

The temperature band (``TEMP_BAND``) is taken when the readout starts, so one frame uses one
mask set.

With ``WINDOW`` = 8, ``RECHARGE`` = 16 and all pixels triggering in one cycle, the frame is 64
cycles from trigger to the first judged pin cycle of the next frame. Each cycle of spread
between the triggers adds one.

Counting
~~~~~~~~

For each accepted pixel the block counts the cells that are set in the row data and not
masked (see the mask memory table under `Register map`_). It gives:

* the total, the number of counted cells (13 bits, 0 to 4096)
* ``NUM_BINS`` bin counts, by row band and column group (`Count bins`_)
* the column moment, the sum of the column index ``c`` over the counted cells (18 bits)
* the row moment, the sum of the row index ``r`` over the counted cells (18 bits)

Each bin is then corrected by the pixel's piecewise-linear table (`Saturation correction`_),
and the corrected total is the sum of the corrected bins.

Timestamps
~~~~~~~~~~

A pixel's timestamp is 24 bits, ``{coarse[15:0], fine[7:0]}``.

``coarse`` is the time base in pin cycle ``t + 1``, the cycle after the trigger cycle. The time
base counts ``clk`` cycles modulo 2^16. If ``rst_n`` is first high in pin cycle ``a``, the time
base reads ``(n - a - 2) mod 2^16`` in pin cycle ``n``.

``fine`` is the number of ones in ``px{p}_tdc``, 0 to 128, as presented in pin cycle
``t + 1``. The array must present ``px{p}_tdc`` from pin cycle ``t + 1`` until the next recharge
or abort strobe. Tap ``i`` is high when the photon arrived at least ``(i + 1) / 128`` of a
period after the start of pin cycle ``t``, so a later photon always gives a larger timestamp.

Event order
~~~~~~~~~~~

Accepted pixels appear in an event in timestamp order. Because the coarse count may wrap
inside a frame, each pixel is sorted on its offset from the frame's first trigger cycle,
``(timestamp - {coarse0, 8'h00}) mod 2^24``, where ``coarse0`` is the coarse part of the
frame's first trigger, the time base in pin cycle ``t0 + 1``. This offset is never negative. Pixels with equal timestamps go in ascending pixel
order. The header carries the timestamp of the first pixel of the event.

Event format
------------

An event is a header beat followed, for each accepted pixel in timestamp order, by two
summary beats and ``NUM_BINS / 4`` bin beats. With four accepted pixels it is 41 beats at 32
bins (17 at 8, 25 at 16). Events follow each other without gaps in the stream, apart from
``ev_valid`` being low.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - Frame number: the frames started before this one, that is ``FRAME_COUNT`` before the
       frame's own count (0 for the first frame after reset), low 16 bits
   * - 47:44
     - Accepted pixels, bit ``p`` for pixel ``p``
   * - 43:38
     - Beat count of the event, header included
   * - 37:24
     - Zero
   * - 23:0
     - Timestamp of the first pixel of the event

.. list-table:: Summary beat 0
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - Pixel index
   * - 61
     - Zero
   * - 60:48
     - Total
   * - 47:24
     - Timestamp
   * - 23:0
     - Corrected total

.. list-table:: Summary beat 1
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - Pixel index
   * - 61:36
     - Zero
   * - 35:18
     - Column moment
   * - 17:0
     - Row moment

Bin beat ``j`` (``j`` = 0 to ``NUM_BINS / 4 - 1``) holds corrected bin ``4j + i`` in bits
``16i + 15`` to ``16i``, for ``i`` = 0 to 3.

The ``FRAME_COUNT`` counts every frame that starts, including frames in which every pixel is
aborted, so a gap in the frame numbers of the events shows those frames.

Count bins
~~~~~~~~~~

The pixel is cut into 4 row bands (rows ``16b`` to ``16b+15``) and ``G = NUM_BINS / 4`` column
groups of ``64 / G`` columns. Bin ``b * G + g`` counts the cells of band ``b`` and column group
``g``. A bin holds up to ``N = 4096 / NUM_BINS`` cells.

.. list-table::
   :header-rows: 1

   * - ``NUM_BINS``
     - Columns per group
     - Cells per bin ``N``
     - Bin width (bits)
     - Segment size ``S``
   * - 8
     - 32
     - 512
     - 10
     - 64
   * - 16
     - 16
     - 256
     - 9
     - 32
   * - 32
     - 8
     - 128
     - 8
     - 16

Saturation correction
~~~~~~~~~~~~~~~~~~~~~

Each pixel has 8 segments of ``S = N / 8`` counts. For a bin count ``x``, the segment is
``s = min(x / S, 7)`` (integer division) and the corrected count is

``min(65535, base[s] + floor(slope[s] * (x - s * S) / 256))``

with ``base`` and ``slope`` from the pixel's table word for segment ``s``. After reset the
tables give the identity: ``base[s] = s * S`` and ``slope[s]`` = 256.

Register port
-------------

The port is a four-phase request and acknowledge on ``reg_clk``. You raise ``reg_req`` with
``reg_we``, ``reg_addr`` and, for a write, ``reg_wdata``, and hold them until ``reg_ack`` is
high. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high. You then lower
``reg_req``, the block lowers ``reg_ack``, and you may raise the next request once
``reg_ack`` is low. Every request is acknowledged, also to an unused address. A write has taken
effect in the core by the time ``reg_ack`` rises.

A transfer takes about 6 ``reg_clk`` cycles. It waits, with ``reg_ack`` low, while the core
or the partitions are in reset. A mask word access waits during every readout (pin cycles
``X - 1`` to ``X + 32``), also with ``MASK_EN`` low.

Register map
------------

Addresses are word addresses. Unused addresses read zero and ignore writes. Fields not listed
read zero.

.. list-table:: Die control and status (0x0000 to 0x00FF)
   :header-rows: 1
   :widths: 12 16 12 10 50

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x0000
     - ``CTRL``
     - 0
     - 0
     - ``RUN``: arm frames
   * -
     -
     - 1
     - 0
     - ``MASK_EN``: apply the mask memory. When low, no cell is masked and the mask memory
       is not read during readout. Taken at each readout start.
   * -
     -
     - 7:4
     - 0xF
     - ``PIXEL_EN``: pixel ``p`` is armed when bit ``4 + p`` is set. Taken at each arming.
   * - 0x0001
     - ``TEMP_BAND``
     - 1:0
     - 0
     - Active mask set, taken at each readout start.
   * - 0x0002
     - ``COINC``
     - 3:0
     - 7
     - Coincidence window minus one (1 to 16 cycles). Taken at a frame's first trigger.
   * - 0x0003
     - ``RECHARGE``
     - 7:0
     - 16
     - Cycles from a recharge strobe to arming, taken as 4 when lower. Taken at each
       recharge strobe.
   * - 0x0008
     - ``STATUS``
     - 0
     - 0
     - Read only. The die is armed, from the first judged cycle until the top sees the
       frame's first trigger (``t0 + 3``) or ``RUN`` is cleared, also with ``PIXEL_EN`` zero.
   * -
     -
     - 1
     - 0
     - Read only. A frame is in progress (from the first trigger to the recharge strobe).
   * -
     -
     - 2
     - 0
     - Read only. The die is held disarmed by the result path.
   * -
     -
     - 3
     - 0
     - ``STALL``, added by the metal-only change. Set by every pin cycle in which ``ev_valid`` is
       high and ``ev_ready`` is low, and held until you write ``STATUS`` with bit 3 set.
   * - 0x0009
     - ``FRAME_COUNT``
     - 31:0
     - 0
     - Read only. Frames started.
   * - 0x000A
     - ``EVENT_COUNT``
     - 31:0
     - 0
     - Read only. Frames read out, each of which gives one event. Counted in pin cycle ``X``
       of each readout.
   * - 0x000B
     - ``ABORT_COUNT``
     - 31:0
     - 0
     - Read only. Abort strobes, counted once per pixel.
   * - 0x000C
     - ``DEAD_COUNT``
     - 31:0
     - 0
     - Read only. Cycles in which the die was held disarmed by the result path. A hold adds
       ``S - R - RECHARGE``, where ``R`` is the recharge strobe before the hold and ``S`` the
       strobe that ends it.
   * - 0x000D
     - ``TIME``
     - 15:0
     - 0
     - Read only. The time base.

.. list-table:: Correction tables (0x0100 to 0x01FF)
   :header-rows: 1
   :widths: 24 12 14 50

   * - Address
     - Bits
     - Reset
     - Function
   * - 0x0100 + 8p + s
     - 15:0
     - ``s * S``
     - ``base`` of segment ``s`` of pixel ``p``
   * -
     - 31:16
     - 256
     - ``slope`` of segment ``s`` of pixel ``p``, unsigned, 8 fraction bits

Addresses 0x0120 to 0x01FF are unused.

.. list-table:: Partition windows (0x0200 + 0x40p + w, w = 0 to 63)
   :header-rows: 1
   :widths: 12 16 12 10 50

   * - Word ``w``
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00
     - ``CONFIG``
     - 3:0
     - 7
     - ``WINDOW`` minus one (1 to 16 cycles)
   * -
     -
     - 5:4
     - 0
     - ``T_GROUP`` minus one (1 to 4)
   * -
     -
     - 7:6
     - 0
     - ``T_QUAD`` minus one (1 to 4)
   * -
     -
     - 9:8
     - 0
     - ``T_PIXEL`` minus one (1 to 4)
   * - 0x01
     - ``STATUS``
     - 0
     - 0
     - Read only. The pixel is armed.
   * -
     -
     - 1
     - 0
     - Read only. The pixel has triggered and not yet been recharged.
   * -
     -
     - 2
     - 0
     - Read only. Results are waiting, from pin cycle ``X + 39``, when the pixel's results are
       complete, until its last result beat has been sent to the top.
   * - 0x02
     - ``TRIGGERS``
     - 15:0
     - 0
     - Read only. Triggers of this pixel, modulo 2^16.
   * - 0x03
     - ``LAST_TIME``
     - 23:0
     - 0
     - Read only. Timestamp of the pixel's last trigger.
   * - 0x04
     - ``COL_INHIBIT_LO``
     - 31:0
     - 0
     - Added by the late change. Bit ``c`` inhibits column ``c`` (0 to 31).
   * - 0x05
     - ``COL_INHIBIT_HI``
     - 31:0
     - 0
     - Added by the late change. Bit ``c - 32`` inhibits column ``c`` (32 to 63).

An inhibited column never triggers its pixel and is never lit in a validation window. A sample
in which an armed pixel has only inhibited columns high gives ``px{p}_abort`` two pin cycles
after the hit and blocks the pixel for 16 samples, with no frame and no event. Its cells are
still counted unless masked. The *Tidewater-SPC specification*, section *Late change*, gives
the timing and the order of a write against a frame.

The whole window of 64 words is forwarded to the partition, so the unused words are the
partition's spare addresses.

``STALL`` tells a stalled event link from a quiet array. A pin cycle whose rising ``clk`` edge
finds ``ev_valid`` high and ``ev_ready`` low sets it from the next cycle on, also when the stall
ends at once. It stays set after ``ev_ready`` rises again, until you write ``STATUS`` with bit 3
set. A write with bit 3 low changes nothing, and bits 0 to 2 ignore every write. The clearing
write takes effect in one core cycle between the rising edges of ``reg_req`` and ``reg_ack``,
and a stall in that very cycle leaves the bit set, so no stall is lost. A read returns the bit as
it stands in the core cycle in which the read is taken, which also lies between those two
edges: a stall in any pin cycle before ``reg_req`` rises is always seen, and one after
``reg_ack`` rises never. ``rst_n`` clears the bit. ``reg_rst_n`` alone does not.

.. list-table:: Mask memory (0x0800 to 0x0FFF)
   :header-rows: 1
   :widths: 30 70

   * - Address bits
     - Meaning
   * - 10:8
     - Memory ``m`` = 0 to 7. Pixel ``m / 2``, columns 0 to 31 for even ``m`` and 32 to 63
       for odd ``m``.
   * - 7:6
     - Mask set (temperature band)
   * - 5:0
     - Row ``r``

Bit ``i`` of a mask word is column ``32 * (m mod 2) + i``. A set bit removes that cell from
every count. The mask memory has no reset and holds unknown values after power-up, so write
every word of the sets that you use before you set ``CTRL.MASK_EN``.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own clock
domain. With ``test_mode`` high the synchronizers are bypassed, so that a tester controls the
resets from their pins: each reset then releases its logic in the pin cycle in which it is first
high, the partitions together with the top, and the time base reads ``(n - a) mod 2^16`` in pin
cycle ``n``. With ``scan_en`` low the block otherwise works as in normal operation.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 160 ns (4 ``reg_clk`` cycles)
     - Clears the core and the four partitions: registers to their reset values, event FIFO
       empty (``ev_valid`` low at once), die stopped, strobes low. The partitions leave reset
       2 cycles after the top. The mask memory keeps its contents.
   * - ``reg_rst_n``
     - 160 ns (4 ``reg_clk`` cycles)
     - Clears the register port's ``reg_clk`` side: ``reg_ack`` low at once. The core keeps
       running and keeps its registers.

A reset of one domain alone acts on the other only through the register port's handshake,
which each domain learns of through a synchronizer:

* ``rst_n`` during a transfer. A core access that has not happened is dropped. While
  ``reg_req`` stays high, the port takes the request again once the core and the partitions
  have left reset, and acknowledges it then. A write that took effect before the reset is
  cleared by it. ``reg_ack`` can still rise in the first 3 ``reg_clk`` cycles after ``rst_n``
  falls, for an access that completed before the reset. No request is taken while the core is
  in reset.
* ``reg_rst_n`` during a transfer. ``reg_ack`` falls at once. A request that the core has taken
  completes whole, a mask word access after the readout that it waits for. One that the core has
  not taken is cancelled. The core never acts on a request that it learns of after
  ``reg_rst_n`` has fallen.
* A mask write cut by ``rst_n`` completes if its memory cycle has started, and is dropped
  otherwise. No other word changes.

After either reset ends, a request raised in the first ``reg_clk`` cycle waits until the port
is ready and then completes normally.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Mask word access during readout
     - Waits during every readout (pin cycles ``X - 1`` to ``X + 32``), also with ``MASK_EN``
       low, then completes.
   * - Mask write to the active set
     - Takes effect from the next readout. A readout never sees a word half written.
   * - ``TEMP_BAND`` written while armed or in a frame
     - The new band is used from the next readout start.
   * - ``CTRL`` written during a frame
     - ``RUN`` and ``PIXEL_EN`` act at the next arming, and a clear of ``RUN`` acts as given
       under `Arming`_. A write with ``RUN`` already set sends no recharge strobe. ``RUN`` set again
       before the recharge count that ends a frame is over arms the die at the end of that
       count, with no further strobe.
   * - ``COINC`` or ``RECHARGE`` written during a frame
     - Used from its next use (first trigger, recharge strobe).
   * - Partition ``CONFIG`` written while the pixel is armed or triggered
     - The order is free: the frame in progress uses the whole old word or the whole new word,
       never fields of both.
   * - ``COL_INHIBIT_LO`` or ``COL_INHIBIT_HI`` written while the pixel is armed or triggered
     - A frame uses the words of its trigger sample to its end. A sample before the trigger
       uses the words that stand in it.
   * - Correction table written while events are built
     - The order is free: a bin in progress may use the old or the new word.
   * - Several pixels trigger in one cycle
     - All take part. Equal timestamps go in ascending pixel order.
   * - A pixel triggers in the last cycle of the coincidence window
     - It takes part (``t - t0 = COINC - 1``). At ``t - t0 = COINC`` it does not.
   * - ``ev_ready`` low
     - Events wait in the FIFO, the die is held disarmed, and ``DEAD_COUNT`` counts. No event
       is lost or reordered.
   * - A stall in the cycle in which a write clears ``STALL``
     - The stall wins: ``STALL`` stays set.

Partition ports
---------------

Each partition ``spc_pixel`` has the top's pixel ports without the index, and the ports below.
Every signal between the levels is registered on both sides, except ``px_*``.

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - Port
     - Dir
     - Function
   * - ``ctl_arm``
     - in
     - Level. The pixel is armed while this is high.
   * - ``ctl_accept``, ``ctl_abort``
     - in
     - One-cycle decision strobes. ``ctl_abort`` is registered to ``px_abort``.
   * - ``ctl_read``
     - in
     - One-cycle strobe, registered to ``px_read``. Starts the count.
   * - ``ctl_recharge``
     - in
     - One-cycle strobe, registered to ``px_recharge``. Ends the frame in the partition.
   * - ``ctl_time[15:0]``
     - in
     - Time base.
   * - ``sts_trigger``
     - out
     - One-cycle strobe, one cycle after the trigger sample.
   * - ``sts_timestamp[23:0]``
     - out
     - Timestamp, valid from 5 cycles after the trigger sample until the next trigger.
   * - ``sts_done``, ``sts_pass``
     - out
     - One-cycle strobe with the validation result, 4 cycles after the sample that closes the
       window.
   * - ``mask_bits[127:0]``
     - in
     - Masks of the row pair, in the layout of ``px_row``.
   * - ``res_valid``, ``res_data[63:0]``
     - out
     - Result beats.
   * - ``res_ready``
     - in
     - Credit. The partition sends a beat in every cycle in which its registered
       ``res_ready`` is high and a beat is waiting. With ``res_ready`` high in cycle ``c``
       and a beat waiting, ``res_valid`` is high in cycle ``c + 2``.
   * - ``cfg_sel``, ``cfg_we``, ``cfg_addr[5:0]``, ``cfg_wdata[31:0]``
     - in
     - One-cycle configuration access to word ``cfg_addr`` of the window.
   * - ``cfg_rdata[31:0]``
     - out
     - Read data, 1 cycle after the registered access.
   * - ``rst_n``
     - in
     - Reset from the top, already aligned to ``clk``.
   * - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - Test ports.

The partition's ``rst_n`` acts at once. From the instant that it falls, and not only from the
next clock edge, ``px_abort``, ``px_read``, ``px_recharge``, ``sts_trigger``, ``sts_done``,
``sts_pass`` and ``res_valid`` are low and ``cfg_rdata`` is zero, whatever the partition was
doing. They stay so until the partition has left reset, and ``cfg_rdata`` stays zero until the
first read after it. ``sts_timestamp`` and ``res_data`` have no defined value in reset.

.. list-table:: Result beats, in order
   :header-rows: 1

   * - Beat
     - Contents
   * - 0
     - Bits 23:0 timestamp, 36:24 total, upper bits zero
   * - 1
     - Bits 17:0 row moment, 35:18 column moment, upper bits zero
   * - 2 onwards
     - Bins packed ``floor(64 / width)`` to a beat, lowest bin in the lowest bits, unused
       upper bits zero: 2, 3 and 4 beats at 8, 16 and 32 bins
