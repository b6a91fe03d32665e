release-7
=========

A clean clone of commit ``3964311``, with an empty ``build/`` and the locked limits beside it, ran
``make signoff THREADS=4 SIGNOFF_ARGS="--record -j 7"`` from 07:00 to 09:01. It is the first
whole run with the 100 MHz grade and with the SRAM factors derived from the kit. The product's lane
ran on CPUs 0 to 7 and the grade's on CPUs 8 to 14, side by side; the grade's lane took 61 minutes.

=======================  ====================================================================
step                     result
=======================  ====================================================================
signoff-pixel            SIGNOFF PASS, 28 checks, setup +0.530 ns, hold +0.081 ns
signoff-top              SIGNOFF PASS, 30 checks, setup +1.329 ns, hold +0.054 ns
floorplan, channels      PASS (utilization 50.69%, channels 21.60 um)
flat timing              PASS, 9 runs, setup +0.388 ns, hold +0.062 ns
IR split                 PASS, 0.332% worst rail
four-state reset         PASS, RTL and netlists of both levels
scan shift               PASS, 4 partition and 20 top chains
armed-idle power         PASS, 9.4% (4.252 of 45.253 mW; limit 15%, target 10%)
clock branches           PASS, boundary registers within 0.254 ns at ss and 0.093 ns at ff
spares                   PASS, 108 groups, 1,404 cells as made
signoff-pixel-eco        SIGNOFF PASS, 29 checks, setup +0.516 ns, hold +0.095 ns; 607 cells
                         added, none moved or resized, 1,301 nets rerouted
signoff-top-eco          SIGNOFF PASS, 31 checks, setup +1.035 ns, hold +0.011 ns
eco-equiv                PASS, functional and test-mode jobs
eco-checks               6 passed, 1 failed: chains, scan, flat timing (+0.379 / +0.030 ns), IR
                         (0.346%), armed idle with inhibit words (9.7%, 4.453 of 45.725 mW),
                         reset pass; floorplan fails (utilization 54.1%, listed)
signoff-top-metal        SIGNOFF FAIL, 29 checks passed, setup -0.627 ns, hold +0.011 ns; failed:
                         slack (6 endpoints from ``ev_ready`` into the event FIFO) and electrical
                         (``input1/X`` at 135 fF and 2.47 ns of slew at ss); 0 cells added,
                         removed, moved or resized, 89 nets rerouted
metal-equiv              PASS, functional and test-mode jobs
metal-checks             5 passed, 1 failed: scan (20 top chains, the STALL flop on
                         ``scan_in[1]``), IR (0.346%), armed idle (9.8%, 4.462 of 45.735 mW),
                         reset, clock branches (0.218 ns at ss, 0.093 ns at ff); flat timing
                         fails (setup -0.939 ns at ss, 8 endpoints)
signoff-pixel-100        SIGNOFF PASS, 28 checks, setup +0.177 ns, hold +0.110 ns
signoff-top-100          SIGNOFF OPEN, 26 checks passed, setup +0.376 ns, hold +0.071 ns; open:
                         bench, coverage, mutants and gate-level runs, on the locked
                         testbench's ``stall_bit`` run at 10 ns
grade-checks             9 passed: floorplan and channels (49.63%, 21.60 um), flat timing
                         (+0.032 / +0.073 ns), IR split (0.388%), four-state reset, scan shift
                         (24 chains), armed idle (9.8%, 5.297 of 54.306 mW), clock branches
                         (0.257 ns at ss, 0.091 ns at ff), spares
=======================  ====================================================================

``make signoff`` ended with 18 steps passed and 3 failed: the listed utilization of the ECO
partition, and the metal-only change's sign-off and flat timing. Six configurations ended SIGNOFF
PASS or, for ``spc_top_100``, SIGNOFF OPEN on its listed items.

The metal-only change failed on the rebuilt top
-----------------------------------------------

The change hangs a ``nor2_2`` input on ``ev_ready`` next to the event FIFO's ``ev_valid`` register,
and took ``ev_ready`` at the output of its input buffer. In ``release-6`` that buffer was a
``buf_6`` that drove the wire to the FIFO. On the top rebuilt with the new SRAM factors, repair
left a ``clkbuf_1`` at the pin and carried the 550-um wire on a pair of inverters behind it, so
the new load hung the whole wire on the ``clkbuf_1``::

    fail slew/func/ss_100C_1v60: 17 pins over; worst spare_fifo_9_nor2_2/B 2.47 ns (at most 0.75), input1/X 2.466 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst input1/X 135.2 fF (at most 81.49)
    fail setup/func/ss_100C_1v60: -0.62704 ns (at least 0), ev_ready to u_fifo.store_count[3]$_DFF_PP0_/D; 6 of 26464 endpoints miss

The stage now takes the net of ``ev_ready``'s own polarity, behind the input buffer and any
buffers and pairs of inverters, that has a load nearest the link cells. ``spc_top_metal-3``
records the fix on this run's routed top.

Repeatability
-------------

A second clean clone of ``3964311`` built the grade alone (``make grade-top THREADS=4`` on CPUs 8
to 14) and gave the same final files:

=================================  ======================  ======================
file                               release-7 (sha256)      second build
=================================  ======================  ======================
grade partition, final DEF         ``bb438d77532849ac``    ``bb438d77532849ac``
grade top, final DEF               ``1fcf9b4a448bb2cc``    ``1fcf9b4a448bb2cc``
grade top, final netlist           ``37c4768e97679c25``    ``37c4768e97679c25``
=================================  ======================  ======================

The product's partition has the final DEF of ``release-6`` (``41c52d616cc551e3``). The product's
top is built anew, because its SDC changed with the SRAM factors.

Before and after
----------------

======================================  ======================  ======================
figure                                  release-6               release-7
======================================  ======================  ======================
SRAM derate, late / early               1.10 / 0.90             2.81 / 0.58, checks 2.08
setup at ss, top / ECO top              +1.439 / +1.439 ns      +1.329 / +1.035 ns
hold at ff, top / ECO top               +0.056 / +0.056 ns      +0.054 / +0.011 ns
flat setup / hold                       +0.388 / +0.059 ns      +0.388 / +0.062 ns
flat setup / hold with the ECO          +0.379 / +0.059 ns      +0.379 / +0.030 ns
boundary balance at ss / ff             0.257 / 0.087 ns        0.254 / 0.093 ns
clock-pin slew at tt, top               113 ps                  129 ps
placed cells, top                       47,535                  45,132
cell area, top                          616,401 um2             602,225 um2
armed idle / full load, die             4.278 / 45.633 mW       4.252 / 45.253 mW
with the ECO and inhibit words          4.480 / 46.105 mW       4.453 / 45.725 mW
======================================  ======================  ======================

Margin given away: the top's hold with the late change's partitions fell from +0.056 to
+0.011 ns at ff, on the array inputs of ``u_pixel3`` (``px3_col[53]``, 0 ns minimum input
delay), and flat hold with the ECO from +0.059 to +0.030 ns. The top's clock-pin slew at tt rose
from 113 to 129 ps (bar 150 ps). The top rebuilt with the new SRAM factors placed 2,403 fewer
cells.

Not run: ``signoff run --release`` on each configuration, and ``make handoff`` from this build.
Release 1.3 is not named, because ``spc_top_100`` cannot pass while the locked testbench's
``stall_bit`` run fails at 10 ns.
