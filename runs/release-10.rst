release-10
==========

A clean checkout of commit ``f55c1b9``, with an empty ``build/``, ran ``make signoff THREADS=4
SIGNOFF_ARGS="--record -j 7"``, the product's lane on CPUs 0 to 7 and the grade's on 8 to 14, in
133 minutes. It is the first whole run of the ECO stage that keeps the frozen clock tree's wires
(``spc_pixel_eco-9``) and of the grade's top balanced for its 74-row partition
(``spc_top_100-3``). A product-only clean run of ``2f836a4`` (``rc1``, the same product sources
without the grade's balance) ran beside it at a lower priority until its ``spc_top_eco``
sign-off, which passed every group but ``record``, because it ran without ``--record`` against
``release-9``'s recorded setup.

Results
-------

=================  ======================================  ====================================
Level              Verdict                                 Setup / hold (ns)
=================  ======================================  ====================================
``spc_pixel``      SIGNOFF PASS, 28 checks                 +0.530 / +0.081
``spc_top``        SIGNOFF PASS, 30 checks                 +1.329 / +0.054
``spc_pixel_eco``  SIGNOFF PASS, 29 checks                 +0.460 / +0.095
``spc_top_eco``    SIGNOFF PASS, 31 checks                 +0.363 / +0.007 (+0.008 at ff)
``spc_top_metal``  SIGNOFF PASS, 31 checks                 +0.363 / +0.007 (+0.008 at ff)
``spc_pixel_100``  SIGNOFF PASS, 28 checks                 +0.300 / +0.079
``spc_top_100``    SIGNOFF OPEN, 26 checks passed          +0.225 / +0.104
=================  ======================================  ====================================

The ECO adds 1,070 cells against its bound of 1,094, reroutes 2,662 nets against 2,735, moves and
resizes none, and leaves the partition at 56.7% utilization with a clock slew of 141 ps. Its
equivalence jobs pass. The top's hold at the array pins, by the partition's view, is the thinnest
margin of the product::

    hold/func/ss_100C_1v60: +0.0069 ns
    hold/func/ff_n40C_1v95: +0.0075 ns

The frozen partition and top gave the same final DEFs as ``release-9`` (SHA-256
``41c52d61...`` and ``1c7e9460...``). ``spc_top_100`` is open on the locked testbench's
``stall_bit`` run alone (design review T5). Its clocks group passes with the port registers within
0.146 ns of their mean.

Own checks
----------

=============================================  ==========================================
check                                          result
=============================================  ==========================================
frozen design                                  floorplan, channels, flat timing (+0.388 /
                                               +0.062 ns), IR 0.332%, reset, scan, idle
                                               11.0% ss / 9.4% tt, clock branches (0.254
                                               ns ss, 0.093 ns ff), spares
late change                                    chains, scan, flat timing (+0.050 /
                                               +0.039 ns), IR 0.341%, idle 11.3% ss / 9.7% tt,
                                               reset pass; utilization 56.7% (listed)
metal-only change                              scan, flat timing (+0.050 / +0.039 ns),
                                               IR 0.341%, idle 11.3% ss / 9.7% tt, reset,
                                               clock branches (0.243 ns ss, 0.111 ns ff)
                                               pass
grade                                          floorplan 50.42%, channels, flat timing
                                               (+0.004 / +0.110 ns), IR 0.394%, reset,
                                               scan, idle 11.2% ss / 9.8% tt, clock
                                               branches (0.298 ns ss, 0.115 ns ff),
                                               spares pass
=============================================  ==========================================

The metal-only change adds, removes, moves and resizes no cell, takes 20 spares, routes 52 nets
again and reroutes 71, and its equivalence jobs pass. ``make signoff`` ended with 20 steps passed
and one failed, ``eco-checks`` on the ECO partition's utilization, which ``signoff/pending``
lists. The run took 133 minutes against ``release-9``'s 107, because ``rc1``, a CI run and, from
00:13, the first release runs shared the cores.

Release runs
------------

``signoff run --release -j 7`` then ran on each configuration in the same clean build, each into
a folder of its own, two at a time on CPUs 0 to 7 and 8 to 14, from 00:13 to 01:47. A release run
counts only each level's main bench for coverage and mutants.

==================  =============================  ==========  =====================
configuration       verdict                        time        mutants, all / control
==================  =============================  ==========  =====================
``spc_top``         SIGNOFF PASS, 31 checks        25 min      90% / 95%
``spc_pixel``       SIGNOFF PASS, 29 checks        2 min       86.7% / 80%
``spc_pixel_100``   SIGNOFF PASS, 29 checks        2 min       86.7% / 80%
``spc_pixel_eco``   SIGNOFF PASS, 30 checks        2 min       86.7% / 80%
``spc_top_eco``     SIGNOFF PASS, 32 checks        30 min      90% / 90%
``spc_top_metal``   SIGNOFF PASS, 32 checks        29 min      90% / 90%
==================  =============================  ==========  =====================

``make handoff THREADS=2`` then wrote 83 files of ``spc_pixel``, ``spc_pixel_eco``, ``spc_top``
and ``spc_top_metal`` and, in ``grade_100/``, 29 files of the grade's partition and top, from the
same build in under two minutes, and rebuilt no layout. Its manifests name the commit with a
changed working tree, because ``--record`` had rewritten ``runs/signoff.csv`` in the clone; that
file is committed after this run.

CI's test command, ``.ci/run``, ran on another fresh clone of ``f55c1b9`` with an empty ``HOME``
and the lock folder beside it, on CPUs 8 to 14 at a low priority: 12 steps passed, none failed, in
33 minutes.

Not run
-------

``signoff run --release`` on ``spc_top_100``, which its open ``stall_bit`` groups bar.
