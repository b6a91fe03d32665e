spc_top_metal-bench-1
=====================

The metal-only change adds ``STATUS.STALL`` (bit 3 of 0x0008), so the late change's bench failed on
the patched design at its first ``STATUS`` read after a stall. Four of the twelve runs stopped
that way, for example::

    +test=stalls            BENCH FAIL read of 0008 between cycles 10043 and 10060 gave 0000000c, expected status 4 with mask ffffffff
    +test=reset_register    BENCH FAIL read of 0008 between cycles 2347 and 2363 gave 00000009, expected status 0 with mask fffffffa

``eco/metal/testbench.patch`` now gives the reference model the bit, and a new package
``tb/spc_stall_pkg.sv`` holds the test ``stall_bit``. You can run it alone with
``make metal-sim TEST=stall_bit SEED=1``.

Reference model
---------------

The model keeps every stall cycle (``ev_valid`` high and ``ev_ready`` low at the rising edge) and
every write of ``STATUS`` with bit 3 set. A clearing write takes effect in one core cycle that the
bench cannot see, somewhere from the cycle in which ``reg_req`` rises to the cycle before
``reg_ack`` rises, and leaves ``STALL`` holding the stall of that cycle alone. A read is taken in
one cycle of the same kind of window. The model therefore treats a stall before the request as
certain and one after the acknowledge as certain, and it accepts both values only when a stall
falls inside a window. Bits 0 to 2 are checked as before, with bit 3 taken out of that compare.
``rst_n`` starts an empty history, and a read that completed before the reset is judged on the
history before it. A clearing write cut by ``reg_rst_n`` after the port saw it may or may not act.

Cases
-----

``stall_bit`` first pulses ``rst_n`` and runs every case on a quiet array, with one frame sent
whenever a case needs an event. It then runs them again with frames back to back and events
flowing. Each read of ``STATUS`` is checked by the model, and the test also checks the bit that
the case is about and that the model had a single value for it. Every read prints its result.

=================================================  ===========  ===========  ========================
Case                                               After reset  Mid-traffic  Expected ``STALL``
=================================================  ===========  ===========  ========================
``ev_ready`` low for 200 cycles, no event          yes          --           0
Events for 300 cycles with ``ev_ready`` high       --           yes          0
One stall cycle                                    yes          yes          1
300 cycles with ``ev_ready`` high, read twice      yes          yes          1
``STATUS`` written 0, 7, fffffff7, random bit 3 0  yes          yes          1, bits 0 to 2 unchanged
Other words written with bit 3 set (1)             yes          yes          1
Clearing write 8 or ffffffff, set and clear        yes          yes          0
A stall from before the request to ``reg_ack``     yes          yes          1
A stall ending in the cycle before the request     yes          yes          0 after the write
A stall in the cycle before a read's request       yes          yes          1 in that read
A stall from the cycle in which ``reg_ack`` rises  yes          yes          0 in that read, 1 next
``reg_rst_n`` alone                                yes          yes          1
``rst_n`` (mid-traffic: events on the stream)      yes          yes          0
Bits 0 to 2: stopped, armed, frame, held           yes          yes (2)      0 and 1
Die held 66,000 cycles, ``DEAD_COUNT`` read        yes          --           1
=================================================  ===========  ===========  ========================

(1) ``CTRL`` (with ``RUN`` low, after reset only), ``TEMP_BAND``, ``FRAME_COUNT``, 0x0018, 0x0048,
0x8008 and a partition ``STATUS``. (2) In mid-traffic the reads fall among frames, and the model
judges bits 0 to 2 with its usual uncertainty.

The bench raises ``ev_ready`` by itself while the die may be held, and that can end a stall that
a case meant to hold. The cases that need a held stall or a stall in one given cycle therefore
check the stall cycles that the model saw and try again, up to 12 times. On a quiet array the test
clears ``RUN`` inside each frame that it sends, so that no die is armed while the event leaves.

Runs
----

The bench allows twelve runs at most, and the late change uses all twelve. The new test
therefore follows the stalls run, as ``+test=stalls +then=stall_bit``, in the design and in the
extra bench. ``+then=NAME`` runs a test of another package after the first one, and such a run
gets a watchdog of 2.4 ms. The times below are one Verilator build on this machine:

================================  =========  =====  ==========
Run                               Simulated  Wall   Result
================================  =========  =====  ==========
``+test=workload +inhibit``       300 us     1.0 s  BENCH PASS
``+test=stalls +then=stall_bit``  1.08 ms    3.4 s  BENCH PASS
``+test=registers``               406 us     1.2 s  BENCH PASS
``+test=bands``                   201 us     0.8 s  BENCH PASS
``+test=validation``              84 us      0.4 s  BENCH PASS
``+test=order``                   826 us     2.4 s  BENCH PASS
``+test=saturation``              32 us      0.1 s  BENCH PASS
``+test=inhibit +seed=2``         662 us     2.1 s  BENCH PASS
``+test=reset_core``              90 us      0.3 s  BENCH PASS
``+test=reset_register``          47 us      0.1 s  BENCH PASS
``+test=reset_both``              237 us     0.9 s  BENCH PASS
``+test=random +seed=1``          383 us     1.1 s  BENCH PASS
``+test=stall_bit`` (alone)       891 us     2.6 s  BENCH PASS
================================  =========  =====  ==========

``stall_bit`` alone passed 150 seeds before the long hold was added and 40 after it, and the
chained run passed 16 and 8. The seed picks one of eight ``reg_clk`` phases, and these seeds
reach all of them.

Sign-off
--------

==============================  ===================  =============================================
Run                             Groups               Result
==============================  ===================  =============================================
``build/signoff/tb-1``          lock, design, bench  lock N/A, design PASS (12 runs), bench PASS
``build/signoff/tb-mut-1``      mutants              PASS, all 26 of 30, control 19 of 20
``build/signoff/tb-cov-1``      coverage             PASS, lines 956 of 964, branches 355 of 359
``build/signoff/tb-mut-2``      mutants, long hold   PASS, all 26 of 30, control 19 of 20
``build/signoff/tb-cov-2``      coverage, long hold  PASS, lines 958 of 964, branches 356 of 359
``build/signoff/tb-mut-seed2``  mutants, seed 2      PASS, all 27 of 30, control 19 of 20
``build/signoff/tb-mut-seed3``  mutants, seed 3      PASS, all 29 of 30, control 17 of 20
``build/signoff/tb-2``          lock, design, bench  as ``tb-1``, on the final bench (9 s of runs)
==============================  ===================  =============================================

The long hold was added because no run took the upper-half branch of the status counters, which
coverage listed as missed. The hold covers it, and ``DEAD_COUNT`` read 0x1039a. The survivor in
that logic (mutant 7, ``upper_carry[2]`` stuck at 0) still survives, so it belongs to another
counter, and no short run brings ``FRAME_COUNT``, ``EVENT_COUNT`` or ``ABORT_COUNT`` past 16 bits.

With the gating checkers' extra bench the bars are met. The design's own bench alone, which is
what binds at a release, reads::

    note: all: 83.3% by the design's own bench alone, which is what binds at a release
    note: control: 90.0% by the design's own bench alone, which is what binds at a release

The survivors of the default draw are mutants 7, 9, 10 and 12 (a counter carry, the credit of
pixel 3's result port, the event FIFO's ``full`` flag and a clock gate's clock pin). Mutant 14, a
request flag of the register port stuck at 1, is caught only by the gating checkers. None of them
lies in the ``STALL`` logic.

Mutants in the STALL logic
--------------------------

Each of the three draws put one mutant into the ``STALL`` logic. The sign-off run names only the
first run that caught a mutant, so each was run again on every run of the main bench with the
mutants' own bench build (``mutants/bench0``):

=============  ===================================  ================================  ===================================
Mutant         Change                               Runs that fail                    First failing case of ``stall_bit``
=============  ===================================  ================================  ===================================
21, default    ``!ev_ready`` inverted, so accepted  11 of 12, not ``reset_register``  The read 50 cycles after a clearing
               beats set ``STALL``                                                    write
25, seed 2     ``!ev_ready`` stuck at 0, so         4 of 12 (1)                       A stall sets ``STALL``
               ``STALL`` is never set
23, seed 3     The stall term stuck at 1, so        11 of 12, not ``reset_register``  The first read after ``rst_n``
               ``STALL`` is always set
=============  ===================================  ================================  ===================================

(1) ``+test=stalls +then=stall_bit``, ``+test=inhibit +seed=2``, ``+test=reset_register`` and
``+test=random +seed=1``.

Mutant 1 of seed 3 stops the writes of the die control registers. Every run fails on it at its
first ``CTRL`` write, before any ``STALL`` case, so it is not counted here.

The late change's design, which has no ``STALL`` bit, fails ``stall_bit`` at the first case as
well::

    BENCH FAIL read of 0008 between cycles 340 and 357 gave 00000002, expected status 2 with mask fffffffe, STALL 1

No mutant exercised the other cases: ``STALL`` staying set, writes with bit 3 low, writes of other
words, a stall held through a clearing write, the window edges, ``reg_rst_n`` alone, ``rst_n``
clearing a bit that a stall has set, and bits 0 to 2 with the bit set. A bad design for each of
them is still to be made.

What stays open
---------------

* The bench cannot tell whether a stall in the very cycle of a clearing write wins, because it
  cannot see that cycle. A design in which the clear wins behaves at the ports like a correct one
  whose clear takes effect one cycle later, still inside the window, so no port test separates
  the two. The bench checks what the specification makes certain: a stall that lasts from before
  the request to the cycle before ``reg_ack`` leaves ``STALL`` set. Only a property bound into the
  register logic, as the gating checkers are, can prove the priority.
* ``ev_ready`` low with no event on the stream is checked on a quiet array only, because with
  frames running the bench cannot keep ``ev_valid`` low.
* The lock group reports N/A in this worktree, which has no copy of the locked files beside it.
  A dry run of ``rsync`` against the locked files listed no difference.
* The design's own bench alone stays under the 85% bar of all mutants in the default draw
  (83.3%), which fails a release run. Its survivors lie outside the ``STALL`` logic.
* The gate-level runs were not made here. The long hold adds 0.8 ms of simulated time to the
  stalls run, the longest run now, which the gate-level and mutant repeats pay for.
