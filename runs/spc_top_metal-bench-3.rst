spc_top_metal-bench-3
=====================

The interface document gives ``STALL`` priority over a clearing write of ``STATUS`` in the same
core cycle, but the metal-only change's bench cannot see that cycle (``spc_top_metal-bench-1``),
so the priority rested on the equivalence of the changed netlist with the patched RTL alone. This
run adds a checker bound into the RTL and an extra bench that sweeps one stall cycle across the
clearing write.

Checker
-------

``tests/metal/spc_stall_clear_check.sv`` is bound into ``control_regs``, the module that holds
``STATUS``. It reads four of its signals:

==================  =====================================================================
Signal              Meaning
==================  =====================================================================
``clk_always``      The always-on core clock that clocks ``STALL``
``stall_clear``     High in the cycle in which a write of ``STATUS`` with bit 3 set takes effect
``link_stall``      ``ev_valid && !ev_ready`` at the top's pins, as ``spc_top`` connects it
``status_stall``    The ``STALL`` flop
==================  =====================================================================

The assertion ``stall_wins`` requires ``status_stall`` in the cycle after every cycle with
``stall_clear`` and ``link_stall`` both high, and the cover ``stall_meets_clear`` marks that case.
Verilator runs the action of a cover only with ``--coverage-user``, which sign-off's build does not
give, so the checker also counts the hits, and records the time of each clearing edge, in a small
package that the bench reads.

Cases
-----

``tests/metal/spc_stall_clear_tb.sv`` drives ``spc_top`` through its ports. It sets ``CTRL`` to
0xF1 and holds column 0 of every pixel high with empty rows, so that frames follow each other and
each gives a 41-beat event. ``reg_clk`` (40 ns) and ``clk`` (12 ns) repeat every 120 ns, so the
falling ``reg_clk`` edges at which the bench raises ``reg_req`` fall at three phases of ``clk``.
For each phase, one write of ``STATUS`` without a stall measures when ``reg_ack`` rises and when
the write takes effect. Then each case does the following:

1. ``ev_ready`` is held low until the FIFO has filled, 48 cycles after the first beat.
2. ``ev_ready`` rises at most 15 cycles before the planned stall cycle and no later than the cycle
   before ``reg_req`` rises. It is low in the stall cycle alone.
3. The write is raised at the phase's falling edge, and ``STALL`` is read back afterwards.

The stall is placed in every cycle from 3 before ``reg_req`` rises to 3 after ``reg_ack`` rises,
22 cases per phase and 66 per run. That is 8 or 9 cycles before the clearing cycle to 12 or 13
after it. Every stall of the filling step lies before ``reg_req`` rises, so nothing but the planned
stall follows the clearing write.

==================  ==========================================================================
Taken from          Check
==================  ==========================================================================
Pins                One stall after ``reg_req`` rises, in the planned cycle
Pins                ``STALL`` clear after a stall before ``reg_req`` rose
Pins                ``STALL`` set after a stall in the cycle in which ``reg_ack`` rose or later
Pins                Over the sweep, the read switches from clear to set exactly once
Checker's record    The clearing cycle lies between the rises of ``reg_req`` and ``reg_ack``,
                    at the delay measured for its phase
Checker's record    ``STALL`` set when the stall is at or after the clearing cycle, clear when
                    it is before
Checker             ``stall_wins`` holds, and ``stall_meets_clear`` is hit once per phase
==================  ==========================================================================

Where no checker is bound, the bench says so and judges the pins alone.

Runs
----

The extra bench has three runs. ``+clear_word`` gives the word written to ``STATUS``. In
every phase ``reg_ack`` rose 15 cycles after ``reg_req``.

=========================================  =========  ======  ==========================  ==========================
Run                                        Simulated  Wall    Clearing cycle, phases 0-2  Result
=========================================  =========  ======  ==========================  ==========================
``+reg_phase=2.45``                        98 us      0.2 s   6, 6, 5                     BENCH PASS, cover hit 3
``+reg_phase=1.4 +clear_word=ffffffff``    98 us      0.2 s   5, 6, 6                     BENCH PASS, cover hit 3
``+reg_phase=0.7 +clear_word=0000000f``    98 us      0.2 s   5, 6, 6                     BENCH PASS, cover hit 3
=========================================  =========  ======  ==========================  ==========================

The clearing cycle is counted from the cycle in which ``reg_req`` rises. The reads of a phase whose
write takes effect in cycle 6 were, for stalls in cycles -3 to 18::

    stall_clear: phase 0: clear in cycle 6, reg_ack in cycle 15; stalls in cycles -3 to 18 from reg_req read 0000000001111111111111
    stall_clear: 66 cases, 69 clearing writes, cover stall_meets_clear hit 3 times

The simulation has no delays, so only the order of the edges counts, and all three runs meet the
same three alignments of the clocks in another order. They differ in that order and in the word
written.

Priority swapped
----------------

``tests/cases/stall_clear/swap_priority.patch`` swaps the two branches of the ``STALL`` flop in a
copy of the patched sources, so that the clear wins. ``make check-stall-clear`` builds the extra
bench on that copy and on the patched sources as sign-off does, takes the runs from the sign-off
configuration, and passes only if every run on the copy stops at ``stall_wins`` and every run on
the patched sources passes with its cover hit. Each run on the copy stopped at the first phase's
clearing cycle::

    stall_clear: swapped copy, +reg_phase=2.45
      [15834000] %Error: spc_stall_clear_check.sv:21: Assertion failed in spc_stall_clear_tb.dut.u_control.u_stall_clear_check.stall_wins: stall_wins: a stall in the clearing cycle of STATUS left STALL clear
    stall_clear: swapped copy, +reg_phase=1.4 +clear_word=ffffffff
      [14382000] %Error: spc_stall_clear_check.sv:21: Assertion failed in spc_stall_clear_tb.dut.u_control.u_stall_clear_check.stall_wins: stall_wins: a stall in the clearing cycle of STATUS left STALL clear

Three more bad inputs were run by hand and not kept. The copy built with ``--no-assert`` fails on
the bench's read check against the checker's record, and a bench that skips the stall in the
clearing cycle fails on its cover::

    BENCH FAIL STALL read 0 after a stall in cycle 1318 and a clear in cycle 1318 (offset 0), expected 1
    BENCH FAIL cover stall_meets_clear was never hit

With the checker left out of the file list (``STALL_CLEAR_BENCH``), every run on the swapped copy
ended BENCH PASS at the pins, which shows that the pins alone cannot see the swap, and the target
failed on both halves::

    stall_clear: FAIL, the swapped copy did not fail stall_wins, last line: BENCH PASS
    stall_clear: FAIL on the patched sources: stall_clear: no checker bound (a flat top), so the sweep is judged at the ports alone
    check-stall-clear: FAIL, logs in build/stall_clear_unbound

Sign-off
--------

The bench group runs the design's own bench alone, so sign-off runs the new bench in its coverage
and mutant groups only.

===================================  =============  ================================================================
Run                                  Groups         Result
===================================  =============  ================================================================
``build/signoff/stallcheck-mut``     mutants        ERROR, the bench does not build (checker bound into ``spc_top``)
``build/signoff/stallcheck-mut-2``   mutants        PASS, all 27 of 30, control 19 of 20 (1,347 s)
``build/signoff/stallcheck-bench``   design, bench  PASS, 12 runs of the design's own bench (71 s)
``build/signoff/stallcheck-cov-2``   coverage       PASS, lines 958 of 964, branches 356 of 359, new runs 0.2 s each
===================================  =============  ================================================================

The first version bound the checker into ``spc_top`` and reached ``u_control`` by path. Sign-off's
mutant build simulates the top as one flat module, where that path does not exist::

    ERROR mutants      0 of 1 items passed, 485 s
            error run: the bench does not build: %Error: tests/metal/spc_stall_clear_check.sv:43:16: Can't find definition of scope/variable: 'u_control'

The checker is now bound into ``control_regs``, which the flat build loads but does not
instantiate. There the bench finds no checker and judges the pins alone, and all three runs passed
without a mutant. The mutant figures are those of ``spc_top_metal-bench-2``. The one mutant of the
default draw in the ``STALL`` logic, mutant 21 (``!ev_ready`` inverted in ``link_stall``), is
caught first by the design's own bench, and the mutant build of the new bench fails it in all three
runs as well::

    BENCH FAIL phase 0: STALL set after a stall 3 cycles before reg_req rose

What stays open
---------------

* Mutants are judged without the checker, by the pin checks alone, which cannot tell a swapped
  priority from a clear that takes effect one cycle later.
* A build that leaves the checker out passes the bench at the pins. ``make check-stall-clear``
  requires the cover line, sign-off does not.
* Only the priority is asserted. That a clearing write without a stall clears the bit is checked
  by the bench's reads, not by the checker.
* The gate-level runs were not made here, and the lock group was not run.
