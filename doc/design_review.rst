Design review
=============

The plan was reviewed before design work by reading the requirements and the plan alone (rows R1
to R10), and again later from a second reading of the plan (rows S1 to S5). The specification's
section on the late change was then reviewed on its own, from the requirements and that section
alone, before it was built (rows L1 to L6). Each of these findings was checked against the SRAM
views, the cell Liberty and the plan, and the plan was fixed. No requirement was eased.

The later rows come from the work itself: mutants that survive the partition's testbenches (G1 to
G3), the spare cells of release 1.2 (P1) and the metal-only change (M1 to M4). A review of release
1.2 gave rows V1 and V2, and changed M1 and M2. The 100 MHz grade's builds gave rows T1 to
T6. A review of the frame's decisions against register writes and of the power target's corner
gave rows W1 to W4.

The column *Covered by* names the testbench run (``+test=NAME`` of ``spc_tb``) or the layout run
that covers the finding, and its latest figure. Unless a row names another run, that is
``release-6``, the clean ``make signoff`` of release 1.2, in which all five configurations ended
SIGNOFF PASS. A row is closed when its fix is in and that run passed. It is open while the failing
case can still occur or no test can show it, and "stated only" where the specification states a
rule that no test at the ports can check.

.. list-table::
   :header-rows: 1
   :widths: 5 7 28 26 24 10

   * - No.
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
     - Status
   * - R1
     - high
     - Rotated SRAMs cannot reach the grid. After a 90-degree turn the SRAM's met4 ring sides lie
       horizontal, parallel to met5, so met5 straps at a regular pitch land on them only by
       chance and both supplies stay open.
     - Four met5 straps along the SRAM row, edge-aligned on the four ring bars and about 10 um
       wide, joined to the channel met4 straps. Fallback: an unrotated row and a wider die.
     - Grid stage checks and sign-off's macros, grid and ir groups of the routed top, first in
       ``spc_top-signoff-1``. All pass in ``release-6``, where the worst rail drops 0.333% over
       both levels.
     - closed
   * - R2
     - high
     - The event summary needs 73 to 78 bits (pixel, timestamp, total, two moments), so one
       summary beat per pixel cannot hold it.
     - Two summary beats per pixel. An event of four pixels is 17, 25 or 41 beats at 8, 16 or 32
       bins.
     - Beat layouts in the interface document. Every run compares every field of every beat, and
       every bench of ``release-6`` passes.
     - closed
   * - R3
     - high
     - At 8 bins a bin holds 512 cells, and a fully fired bin wraps a 9-bit counter to 0.
     - Bin width ``$clog2(4096 / NUM_BINS + 1)``, packed ``floor(64 / width)`` to a result beat.
     - ``saturation``: all 4,096 cells fired, no mask. Passes in ``release-6``.
     - closed
   * - R4
     - medium
     - A frame that straddles the 16-bit coarse wrap is misordered when sorted unsigned.
     - Sort on the offset from the frame's first trigger, modulo 2^24.
     - ``order``: a frame across the wrap with spread triggers. Passes in ``release-6``.
     - closed
   * - R5
     - medium
     - ``res_*`` registered on both sides cannot run a plain valid/ready handshake: beats are
       repeated or lost.
     - Credit-based transfer: the top lowers ``res_ready`` while fewer than four skid entries are
       free and takes every valid beat.
     - ``stalls``: toggling ``ev_ready`` throttles the correction lanes. Passes in ``release-6``.
     - closed
   * - R6
     - high
     - A reset of one domain alone completes or invents a register transfer.
     - Handshake flops of both sides cleared for either reset, no transfer until the top and
       the partitions have left reset, hold registers without reset, minimum reset lengths
       specified. Refined by S2 below.
     - ``reset_core``, ``reset_register``, ``reset_both``. All pass in ``release-6``.
     - closed
   * - R7
     - high
     - In the late change an inhibited hot column never triggers but still freezes the TDC, so
       the next real trigger carries the hot cell's fine time.
     - The late change also aborts when only inhibited columns are hit while armed.
     - ``inhibit`` of the late change's patched testbench: an inhibited-only hit, then a real
       photon in each cycle to the end of the block. Passes in the sign-off of ``spc_pixel_eco``,
       ``spc_top_eco`` and ``spc_top_metal``.
     - closed
   * - R8
     - high
     - Gated branches carry one clock-gate delay that the always-on branch lacks, so always-on
       port registers sit about 0.3 ns early and hold across the boundary is at risk.
     - The always-on branch gets the same clock gate with its enable tied high. The top balances
       its boundary registers to their partition's mean clock arrival, at the clock tree and
       again on extracted wires. The late change clocks its inhibit flops from copies of the
       configuration gate and root buffer (``spc_pixel_eco-7``).
     - Sign-off's port register check at both levels, flat hold at ff over all four placements
       (+0.059 ns) and the clock branch check. The boundary registers lie within 0.257 ns of
       their joint mean at ss and 0.087 ns at ff, and within 0.288 ns and 0.099 ns with the late
       change's partitions under the metal-only change (bar 0.300 ns). The plan's 0.100 ns holds
       at ff only.
     - closed
   * - R9
     - medium
     - The SRAM's ``dout`` pins allow 27.6 fF, and a capture register at the channel mouth is
       up to 52 fF away.
     - One buffer per data output within 150 um of its pin, allowed inside the channel
       blockage.
     - Top sign-off's electrical group, first in ``spc_top-signoff-1``, passes in ``release-7``
       for every top configuration. SRAM paths rest on the macro's typical-only view with the
       factors of row V1, so their slack is an estimate. The read into the capture registers
       keeps +4.658 ns at ss on a top rebuilt with those factors (``spc_top-sram-derate-1``).
     - closed
   * - R10
     - medium
     - An 880 x 400 um partition lands above the 50% utilization target after taps, tree and
       repair.
     - First plan 880 x 460 um, then the height is set from trial synthesis.
     - Height derived in ``spc_pixel-floorplan-1`` and ``-2``. The routed partition reads 50.69%
       with its spares (``check-channels``, 50% with one point). The late change keeps the
       outline and reads 54.05%, which stands in ``signoff/pending``.
     - closed, late change open
   * - S1
     - high
     - A cell that fires while the die is held disarmed stops the TDC, and nothing recharges the
       pixel before the next arming, so the next event carries a stale fine time and an old
       cell. The first arming after reset has the same fault.
     - Every arming follows a recharge strobe by exactly ``RECHARGE`` cycles. When the die has to
       wait for the result path, it sends a new recharge strobe once the path is free. The first
       arming after ``RUN`` is set also starts with a recharge.
     - ``stalls``: a dark count while held disarmed, then a real photon. Passes in
       ``release-6``.
     - closed
   * - S2
     - high
     - ``reg_rst_n`` clears core-domain handshake flops asynchronously while the core runs, so a
       register or SRAM write can be cut inside its setup window.
     - Each domain learns of the other's reset through a synchronized ready flag and clears its
       own handshake flops synchronously. A request that the core has taken completes whole, a
       mask word access after the readout that it waits for. One that the core has not taken is
       cancelled. SRAM control registers have no reset.
     - ``reset_register`` and ``reset_both``: reset asserted in each cycle of a transfer. Both
       pass in ``release-6``.
     - closed
   * - S3
     - medium
     - Pixels that trigger in the same cycle can be sorted in the wrong order, because a key
       taken relative to one pixel's full timestamp is negative for an earlier photon.
     - The key subtracts ``{coarse0, 8'h00}``, the coarse part of the first trigger cycle, so no
       key is negative. The header takes the first timestamp from the head of the sorted list.
     - ``order``: same-cycle triggers with different fine times. Passes in ``release-6``.
     - closed
   * - S4
     - medium
     - In the late change a real photon just after an inhibited-only hit triggers with the hot
       cell's TDC value while the abort recharges the pixel.
     - The late change blocks the trigger from the cycle after an inhibited-only hit until the
       fast recharge has ended (*Tidewater-SPC specification*, section *Trigger block*).
     - ``inhibit`` of the patched testbench: a real photon in each cycle from an inhibited-only
       hit to the end of the block. Passes in the sign-off of ``spc_pixel_eco``,
       ``spc_top_eco`` and ``spc_top_metal``.
     - closed
   * - S5
     - medium
     - The plan latched the temperature band both at arming and at readout start, so a band
       written while the die is armed could be ignored for the next event.
     - The band is latched at readout start only.
     - ``bands``: band written while armed. Passes in ``release-6``.
     - closed
   * - L1
     - high
     - Late change, read in a review of its section alone. A hot cell in an inhibited column
       fires 3 cycles after another pixel's first trigger, and the frame aborts at once with
       ``RECHARGE`` = 4. The top recharges and re-arms the pixel while its 16-sample block still
       runs, so a real photon in the first armed cycle triggers 2 cycles late with the old fine
       time.
     - The pixel's recharge strobe clears ``block_count``, so the top's ``RECHARGE`` count times
       the arming after any recharge. ``rst_n`` clears it too.
     - ``inhibit`` of the patched testbench: an inhibited-only hit inside a frame that is
       aborted, then a photon in each of the first armed cycles. Passes in the sign-off of
       ``spc_pixel_eco``, ``spc_top_eco`` and ``spc_top_metal``.
     - closed
   * - L2
     - low
     - Late change. The reset of ``block_count`` was not given, so a four-state simulation could
       leave the trigger and ``px_abort`` unknown after reset.
     - ``rst_n`` clears ``block_count``.
     - Four-state reset check on the ECO's RTL and netlist. Passes in the own checks of the late
       change and of the metal-only change.
     - closed
   * - L3
     - low
     - Late change. The abort of an untriggered pixel 2 cycles after its hit is a new use of
       ``px_abort`` that the array was not told of.
     - The specification states it as a condition on the array, next to the recharge time.
     - No test at the ports can check the array.
     - stated only
   * - L4
     - low
     - Late change. Moving an inhibit from one word to the other opens a gap between the two
       writes in which the hot column is enabled.
     - The specification tells you to write the union of the old and new bits first.
     - ``inhibit`` moves an inhibit from the low word to the high word with the union written
       first. That shows the order works, but no test can hold you to it.
     - stated only
   * - L5
     - low
     - Late change. The partition's views change, so the top's frozen sign-off no longer
       describes the die.
     - The top is signed off again with the ECO's partition views, and flat timing over the
       four placements is run with the ECO's partition.
     - Sign-off of ``spc_top_eco`` (SIGNOFF PASS, 31 checks) and flat timing with the ECO's
       partition (setup +0.379 ns, hold +0.059 ns)
     - closed
   * - L6
     - low
     - Late change. The dead time was given as 17 cycles where the block loses 16, and the blind
       time cannot be seen from outside.
     - The figure is 16 cycles (192 ns), and the specification says that the aborts and the
       blind time are not counted.
     - Nothing at the ports counts them.
     - stated only
   * - G1
     - low
     - Surviving mutant. The accumulate condition of a moment is stuck at 1, so the moment adds in
       every cycle that the readout branch runs. Outside the pair cycles the popcount output is
       zero, so the extra cycles add nothing, except when a reset cuts a readout: the popcount
       stages have no reset and drain into the moment while the branch runs in reset. The next
       accept clears the moment before any result beat leaves, so no port shows it.
     - No design change. The accumulator rule (*Tidewater-SPC specification*, section *Clock
       gating rules*) holds the moments and bins to their pair cycles. On a copy of the RTL
       with the accumulate condition stuck at 1 it fails in the reset runs of the partition's
       testbench. Sign-off simulates its mutants on a flattened netlist without register names,
       where the rule's checker cannot bind, and the ports and gate enables do not differ.
     - Gating runs of both testbenches on the RTL (``bin_in_band``, ``column_in_pairs``,
       ``row_in_pairs``). Sign-off mutants 7 and 104 of ``spc_pixel`` stay open. No run record
       after the gating checkers came in names the partition's survivors, so the numbers are
       those found then. The release runs of ``release-6`` read 86.7% and 80% by the main bench
       alone, which leaves the checkers out.
     - open
   * - G2
     - low
     - Surviving mutant. ``arm``, the register of ``ctl_arm`` on the always-on branch, loses its
       reset. The branch runs in reset and the top holds ``ctl_arm`` low there, so the first edge
       in reset clears it anyway. It differs only if ``ctl_arm`` is high through a reset, where the
       pixel could trigger in the first cycle after the reset ends rather than the second.
     - None in the design. The gating rules let every branch run in reset, so they cannot see it.
       A partition run that holds ``ctl_arm`` high through a reset with a column line high at its
       end would kill it, but the interface does not state which of the two cycles is right, so no
       test can require either.
     - Sign-off mutant 11 of ``spc_pixel`` stays open, numbered as in G1.
     - open
   * - G3
     - low
     - Surviving mutant. ``quad_valid``, a stage marker of the validation on the timestamp branch,
       loses its reset. Its input is held low in reset and the branch runs there, so the first
       edge in reset clears it. Until that edge only ``validate_busy`` differs, and every gate is
       open in reset.
     - None. The timestamp rule cannot tell it apart, because the partition's branches are open in
       reset by design, to flush the registers without reset. From the first clock edge of a
       reset the mutant behaves as the design.
     - Sign-off mutant 95 of ``spc_pixel`` stays open, numbered as in G1.
     - open
   * - P1
     - low
     - Spare cells. With the partition's spare flops on their units' gated branches, the die's
       workload power rose by 0.25 mW over release 1.1, measured with release 1.1's top.
     - The partition's spare flops hang on the configuration branch, whose gate opens only for
       configuration writes and in reset. That recovered 0.02 mW. The rest came from the tree
       builder's new readout branch (75 leaves for 67), which was not explained. The whole die of
       release 1.2 draws less under load than release 1.1, because the re-laid top draws less
       (``spc_top-spares-1``).
     - Armed-idle power check, first in ``spc_pixel-spares-2``. The die draws 45.633 mW under
       load against release 1.1's 45.895 mW, and 46.105 mW against 46.322 mW with the ECO and
       inhibit words. Armed idle is 9.4% and 9.7%. These figures include the decap fill's
       leakage (about 23 nW a partition, 0.5 uW at the top). The spares check passes on the top's
       108 groups as made.
     - closed
   * - M1
     - low
     - Metal-only change. The spare flop that holds ``STALL`` moves to the always-on leaf of
       ``u_register_port.ready_delay[0]``, because the bit must see every cycle. Its clock then
       comes up to 0.75 ns after the gated leaf of the flop before it on its chain
       (``u_mask_store.address0[7]``), and flat timing read -0.885 ns of hold at ss on its scan
       input.
     - The flop was first taken off its chain. It is now stitched, in metal only, behind
       ``u_register_port.ready_delay[3]``, the nearest chain flop on its own always-on leaf, so
       both are clocked at one arrival. Its scan input holds by +0.308 ns at ff and +1.145 ns at
       ss, and every ``clk`` chain holds 3,943 flops again.
     - Scan shift through all 20 top chains with the flop on ``scan_in[1]``, both equivalence jobs
       of the metal-only change, flat timing, the clock branch check, and sign-off's slack,
       clocks, electrical and frozen groups (``spc_top_metal-2``). A whole clean sign-off run has
       not taken it yet.
     - closed
   * - M2
     - low
     - Metal-only change. A stall in the cycle of the clearing write must win and leave ``STALL``
       set. The testbench cannot see the cycle in which a clearing write acts, and a design in
       which the clear wins looks at the ports like a correct one whose clear acts one cycle
       later, still inside the request window. No port test can show the priority.
     - None at the ports. The patched ``control_regs`` sets the bit ahead of clearing it, and the
       changed netlist is proved equal to that RTL. ``stall_bit`` checks what the ports make
       certain, that a stall lasting from before the request to the cycle before ``reg_ack``
       leaves ``STALL`` set. Only a property bound into the register logic, as the gating
       checkers are, can show the priority itself, and one now does.
     - The assertion ``stall_wins``, bound into ``control_regs`` by the extra bench
       ``spc_stall_clear_tb``, which sweeps one stall cycle across the clearing write at each
       phase of ``reg_clk`` and covers the stall in the clearing cycle (``spc_top_metal-bench-3``).
       ``make check-stall-clear`` shows it failing on a copy in which the clear wins. Sign-off's
       mutant runs build the top flat and cannot bind it, so there the bench checks the pins
       alone.
     - closed
   * - M3
     - low
     - Metal-only change. Mutants of ``spc_top_metal`` survive its testbenches. In the default
       draw, mutants 9 (pixel 3's result port sends without ``res_ready``), 10 (the event FIFO's
       ``full`` never set) and 12 (the clock of lane 0's bin 12 gate inverted) survive every
       bench. Mutant 14, a request flag of the register port stuck at 1, survives the design's own
       bench and is caught only by the gating checkers. In the control draw, mutant 108 (pixel 2's
       result port loading ``res_data`` in every cycle) survives.
     - No design change. At 32 bins a pixel sends 6 result beats a frame, fewer than the 8 skid
       entries, and the die is not armed again before the lane has sent its records, so mutant 9
       never finds a beat waiting past the skid buffer's room. The builder does not rely on
       ``full`` for its writes, and writes into a full FIFO in the cycle of a read lost no event
       (mutant 10). Mutant 12 shows only if the bin register is read in the cycle in which it is
       written, which the staging and output records do not allow. These reasons are read from
       the specification and the port behaviour, not proved. A property bound at the FIFO or the
       skid buffer could catch 9 and 10. Mutant 108 was not worked on.
     - ``backlog`` and ``abort_count`` (``spc_top_metal-bench-2``): 26 of 30 and 19 of 20 by the
       design's own bench, which meets the 85% bar with no margin, and 27 of 30 with the gating
       checkers. The release runs of ``release-5`` and ``release-6`` read 27 of 30 and 19 of 20
       by the main bench alone and do not name their survivors. Every mutant drawn into the
       ``STALL`` logic (21, 25 and 23 of three draws) fails ``stall_bit``
       (``spc_top_metal-bench-1``).
     - open
   * - M4
     - medium
     - Metal-only change. The change taps ``ev_ready`` at its input buffer's net and the core
       reset at the net of ``u_control.run``. On the top rebuilt with the kit's SRAM factors,
       repair had left a ``clkbuf_1`` at the ``ev_ready`` pin and carried the wire on inverters
       behind it, so the new load broke that net's slew (2.47 ns) and the event FIFO's setup
       (-0.627 ns); the reset leaf went to 0.99 ns of slew and ``status_access`` to 0.95 ns.
     - A tapped signal is taken at the net of its own polarity, in its tree of buffers and pairs
       of inverters, that has a load nearest the spare it feeds, and ``status_access`` gets a
       spare ``buf_4``: 20 spares, 52 nets routed again.
     - ``release-7`` failed it. ``spc_top_metal-3``, on ``release-7``'s routed top: sign-off's
       slack, electrical, clocks, frozen, routing, antenna, structure and crossings groups, flat
       timing, scan shift, clock branches and both equivalence jobs pass, and a whole sign-off
       run passed 31 checks, failing only its run-table record. A whole clean ``make signoff``
       has not taken it yet.
     - closed
   * - V1
     - high
     - The mask SRAM's typical-only arcs took a late factor of 1.10 and an early factor of 0.90 with
       no source, while the kit's own cells are about 2 to 2.7 times slower at ss_100C_1v60 and
       0.6 to 0.9 times as fast at ff_n40C_1v95. The slow corner took the SRAM at about half its
       delay, and the hold corner at a slower SRAM than it is.
     - The factors come from the kit's standard-cell Liberty at the middle of the tables, on the
       pessimistic side with the 5% of the other cells: late 2.81 and early 0.58 on the SRAM's
       delays, 2.08 on its setup checks, and its hold check as 0.024 ns more hold uncertainty at
       its clock pins. The specification gives the method, and the older macro's views are not
       used.
     - Every path class through the SRAMs at ss and ff, before and after, on release 1.2's top
       and on a rebuilt top (``spc_top-sram-derate-1``), and ``release-7``: every configuration
       that times the SRAMs passes sign-off's slack group. ``make check-sram-derate`` holds the
       SDC to the generator.
     - closed
   * - V2
     - low
     - The table lost rows S1 to S5, L1 to L6 and G1 to G3 when the spare cells' row was written
       over S1, while the README and the commit messages cite G1 to G3 and M1 to M3.
     - The rows are restored from the table's history, the spare cells have row P1, M1 to M3 are
       added, and every row names its latest run.
     - This table. Every row that a document, the README or a commit message cites is in it.
     - closed
   * - T1
     - medium
     - 100 MHz grade. The popcount's pair count summed eight block counts in a row. At 10 ns the
       flow's extraction missed it by 0.01 ns, so the partition view's minimum period was
       10.008 ns and the top's check of the view failed on all four partitions.
     - The grade's RTL patch adds the counts as a balanced tree, three adders deep, with the same
       function and latency. The product keeps its RTL.
     - The view's minimum period is 9.760 ns, and the partition passes sign-off's slack group at
       +0.177 ns (``spc_top_100-1``).
     - closed
   * - T2
     - medium
     - 100 MHz grade. The scan chains into the partitions pass the top unregistered. The top's
       scan pins took 6.0 ns and the partitions 60% of 10 ns, also 6.0 ns, which left the top's
       buffers nothing: -0.330 ns from ``scan_in[11]`` to ``u_pixel1``.
     - The grade's top scan pins on ``clk`` take 4.8 ns in the functional mode, keeping the
       product's 1.2 ns for the top's buffers. The test modes keep 6.0 ns.
     - Sign-off's slack group of ``spc_top_100`` passes at +0.158 ns (``spc_top_100-1``).
     - closed
   * - T3
     - medium
     - 100 MHz grade. The tap tree put ``u_pixel2``'s clk pin 0.5 ns after ``u_pixel1``'s, and
       nine balance rounds left the outer pins 0.43 ns short, so boundary registers of
       ``u_pixel2`` lay up to 0.74 ns early after the routed rounds.
     - Twelve pin balance rounds in the grade.
     - The clock branch check: boundary registers within 0.279 ns at ss and 0.103 ns at ff of
       their joint mean (bar 0.300 ns) (``spc_top_100-1``).
     - closed
   * - T4
     - low
     - 100 MHz grade. Extracted, the event FIFO's control registers on ``ev_ready`` came 0.4 ns
       before the mean, and the 4 ns that the event stream leaves them missed setup by 0.15 ns.
     - A routed round delays the event and scan port registers on the extracted wires, to within
       0.1 ns of the mean. The product takes no such round.
     - Sign-off's slack and clocks groups of ``spc_top_100``: port register skew 0.078 ns
       (``spc_top_100-1``).
     - closed
   * - T5
     - low
     - 100 MHz grade. The locked testbench's run ``+test=stalls +then=stall_bit`` counts two
       stall cycles where it meant one at 10 ns, because the event reaches the pins while the
       bench's own register write is still under way. It passes at 11 and 12 ns on the same
       sources, so the design is not at fault.
     - None here: the testbench is locked. The run stays in the grade's bench as a listed miss,
       which also stops the coverage and mutant groups of ``spc_top_100``.
     - ``spc_top_100-1``.
     - open
   * - T6
     - low
     - 100 MHz grade. With the frame's copies the partition grows to 74 rows, and the scan stitch
       then put the first register of chain 0 among the mask store's capture registers beside
       the SRAMs, which the clock stage holds at the partitions' later mean, 0.593 ns after the
       port registers' mean at ss, past sign-off's 0.5 ns. The top's own checks also missed: flat
       setup -0.027 ns at ss, a boundary register of ``u_pixel2`` 0.559 ns from the mean (bar
       0.300 ns), and armed idle 10.1% at tt (target 10%).
     - The grade's top keeps the partition boundary registers off both chain ends, delays an early
       partition clk pin with one delay cell in place of a chain of buffers, keeps boundary delays
       below the lane gates so that they stop in armed idle, takes 16 boundary rounds and repairs
       setup to 0.1 ns in its routed timing stage (``runs/spc_top_100-3.rst``).
     - Sign-off's clocks group of ``spc_top_100`` and the grade's own checks in ``release-10``:
       port registers
       within 0.146 ns of their mean at ss, flat setup +0.004 ns, farthest boundary register
       0.298 ns at ss, armed idle 9.8% at tt.
     - closed
   * - W1
     - high
     - A partition ``CONFIG`` write between a pixel's trigger and the end of its validation split
       one decision between two words: ``WINDOW`` came from the trigger sample, ``T_GROUP``,
       ``T_QUAD`` and ``T_PIXEL`` were read live in the three level cycles. Old 0x01A and new
       0x029 gave ``px_abort`` in ``t + 17``, the old window with the new ``T_GROUP``. Old 0x117
       and new 0x027, which both reject two lit columns of one group, gave an event.
     - The late change's patch loads copies of the three thresholds in the trigger sample, as
       ``WINDOW`` is loaded, and the levels read only the copies. The frozen partition keeps its
       live reads.
     - ``spc_config_window_tb`` cases A and B, swept across the frame at 12 and 10 ns. Its runs
       pass in the coverage groups of ``spc_pixel_eco``, ``spc_top_eco``, ``spc_top_metal``,
       ``spc_pixel_100`` and ``spc_top_100`` in ``release-9``, and ``make check-config-window``
       fails them on a copy without the copies and passes them on the sources.
     - closed
   * - W2
     - high
     - The late change's inhibit words gated each window sample with the word of that sample, so
       a ``COL_INHIBIT_LO`` write inside a window lit column 1 before it and column 2 after it,
       and two columns of a group passed ``T_GROUP`` 2 where each word alone lights one.
     - Copies of both words, loaded in the trigger sample, gate the later window samples. A write
       held back until the window ends was tried first and failed the locked partition
       testbench, whose driver does not keep the write data after an access.
     - ``spc_config_window_tb`` case C, as W1.
     - closed
   * - W3
     - medium
     - Armed-idle power was measured at tt_025C_1v80 only, while the requirements set the target
       at ss, 1.60 V, 100 C, where the cells leak about 1,400 times as much and dynamic power
       falls with the supply, so the ratio rises.
     - ``make check-idle-power`` and the checks of the late change, the metal-only change and the
       grade measure at ss_100C_1v60 against the specification's 15%, and at tt against the 10%
       of this work, with each corner's Liberty, parasitics and partition views.
     - The idle power checks of ``release-10``: 11.0% at ss and 9.4% at tt on the frozen design,
       11.3% and 9.7% with the ECO and with the metal-only change, 11.2% and 9.8% for the grade.
     - closed
   * - W4
     - medium
     - The tops keep their cells, and the late change's partition view asked more hold at the
       array pins than the frozen view: 0.264 ns more at ``px_col[46]`` at ss, because its new
       wires ran beside the always-on branch's clock wires and its clock gate copies loaded the
       root net. ``px2_col[46]`` into ``u_pixel2`` missed hold by 0.078 ns at ss and ``px3_col[0]``
       into ``u_pixel3`` by 0.021 ns at ff.
     - The ECO feeds the copies' branches from the ``clk`` pin through a copy of the root buffer,
       guards the two free tracks beside every frozen clock wire on met3 and met4 while it
       routes, and holds the tree's inner nets as they are (the specification's *ECO routing*).
       The rise is 0.146 ns at ss.
     - Sign-off's slack group of ``spc_top_eco`` and ``spc_top_metal`` in ``release-10``: hold +0.007 ns at ss
       and +0.008 ns at ff at the array pins.
     - closed
