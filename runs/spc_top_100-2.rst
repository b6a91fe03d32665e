spc_top_100-2
=============

The grade's top built again with the SRAM factors derived from the kit (late 2.81 and early 0.58
on the SRAM's delays, 2.08 on its setup checks, and the hold check held on its clock pins'
uncertainty), in place of the old 10%. The partition does not time the SRAMs and its build gave
the same final DEF as in ``spc_top_100-1``. Then a whole sign-off run of the top and every own
check of the grade ran on this layout, in the working build.

The tap tree came out otherwise this time: the partition clk pins met their target after seven
rounds (4.16 to 4.35 ns at ss once routed) instead of needing all twelve, and the mean insertion
at ss fell to about 6.2 ns.

Results
-------

========================================  ===============  ===============
figure                                    spc_top_100-1    spc_top_100-2
========================================  ===============  ===============
SRAM derate, late / early                 1.10 / 0.90      2.81 / 0.58
top setup / hold in the flow's timing     +0.027 / +0.084  +0.032 / +0.073
flat setup / hold, four placements        +0.027 / +0.084  +0.032 / +0.073
boundary registers at ss / ff             0.279 / 0.103 ns 0.257 / 0.091 ns
clock insertion at ss, top registers      3.93 to 7.20 ns  3.88 to 6.61 ns
static IR drop, worst rail, both levels   not run          0.369%
armed idle against the workload           not run          9.8% (5.297 of 54.306 mW)
channels, partition utilization           not run          21.60 um, 49.63%
========================================  ===============  ===============

The grade's own checks all passed (``make grade-checks``: 9 passed, 0 failed): floorplan and
channels, flat timing in every mode at ss, tt and ff, the IR split, the four-state reset on the
RTL and both netlists, scan shift through all 24 chains, armed-idle power, clock branches and
spares.

The whole sign-off run of the top (``t100-full-2``, before the pending rows were written) passed 24
checks, among them drc, antenna, grid, ir, routing, sdc, constrained, exceptions, slack and clocks.
It failed on the ``stall_bit`` run in the bench, coverage, mutant and gate-level groups, and on
three checks that read the partition's own sign-off report or the run table (lvs inside the
partition, levels and record), because the partition's sign-off had not run with ``--record`` on
this build::

    FAIL  bench        15 of 16 items passed, 158 s
    ERROR lvs          11 of 12 items passed, 847 s
            error inside/spc_pixel: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    SIGNOFF FAIL spc_top_100 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, lvs, levels, record

The clean run ``release-7`` signs the partition off first, with ``--record``, and there the top
ends SIGNOFF OPEN with only the ``stall_bit`` items open.

What failed or was not run
--------------------------

The locked testbench's ``+test=stalls +then=stall_bit`` fails at 10 ns as in ``spc_top_100-1``, and
with it the bench, coverage, mutant and gate-level groups of the top, which are listed in
``signoff/pending``. The grade's own checks ran while the partition was being rebuilt in the same
folder by the floorplan check's make, which gave the same final DEF, so their inputs did not
change.
