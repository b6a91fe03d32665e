spc_pixel_eco-1
===============

The first whole sign-off of the late change ran on the ECO layout that ``make eco-pixel`` built on
the frozen routed partition (``build/spc_pixel/11_fill.odb``). The patched copy synthesized to
4,654 cells with 1,633 registers, 69 more than the frozen partition. The ECO stage compared the
patched netlist with the frozen layout by simulating both on one random stimulus, gave 97 frozen
nets new drivers, moved the ``D`` pin of ``u_control.px_abort``, and copied the changed cones in:

::

    plan: 97 frozen nets get new drivers, 1 register pins are moved
    plan: chain 0 gets 18 flops, 409 in all
    plan: chain 1 gets 17 flops, 408 in all
    eco: 134 cells removed, listed in build/eco/spc_pixel/reports/eco_removed.txt
    eco: repair_timing left 0 frozen cells moved

The equivalence check of the final netlist with the patched RTL passed in both modes, and the
checks frozen, equiv, rtl, slack, lvs, drc, antenna and bench passed. Five checks failed::

    FAIL  design       13 of 14 items passed, 22 s
            fail bench/runs: 13 runs (at most 12)
    FAIL  electrical   12 of 19 items passed, 58 s
            fail slew/func/ss_100C_1v60: 90 pins over; worst u_config.column_inhibit[0]$_DFFE_PP0P_/RESET_B 2.109 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 3 pins over; worst rebuffer821/X 508.5 fF (at most 353.4), output611/X 90.36 fF (at most 81.49)
            fail port_buffers: 18 ports meet logic with no buffer or pad between: cfg_addr[0], cfg_addr[1], cfg_addr[2], cfg_addr[3], cfg_addr[4] and 13 more
    FAIL  clocks       12 of 15 items passed, 192 s
            fail slew/func/tt_025C_1v80: 171.01 ps (at most 150), u_config.column_inhibit[23]$_DFFE_PP0P_/CLK; 64 of 1633 pins over
    FAIL  mutants      1 of 2 items passed, 319 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s

Causes and fixes:

* The ECO's bench added ``+test=inhibit`` to the twelve frozen runs, one over the limit. The ECO's
  designs now drop the second random seed, which adds least.
* All 64 inhibit flops took their reset from the nearest leaf of the reset tree, which then drove
  508 fF. Because repair holds every frozen net with a frozen driver, it could not buffer that
  leaf. The plan now gives the new flops' resets four buffers of their own, fed from leaves.
* A new read-back gate was joined to ``sts_timestamp[2]``, the port side of an output buffer,
  because it carries the same signal. Output port nets are no longer offered to new cells.
* New decode gates were joined straight to the ``cfg_*`` port nets. Every port now reaches new logic
  through a buffer: a new ``buf_2`` for the access decode, and the frozen delay buffers, or copies of
  them, for the write data.
* The 64 inhibit flops hung on five new leaves of 13 flops. Legalization spread the flops, so the
  leaves were cut to 9 flops each.
* The five mutant survivors are those of the frozen partition (``spc_pixel:mutants:all`` in
  ``signoff/pending``), none of them in the changed logic. The ECO has no row of its own there.

==========================  ==================================  ==================
Figure                      Frozen (signoff-1) spc_pixel_eco-1
==========================  ==================================  ==================
setup slack, func ss (ns)   +0.356                              +0.276
hold slack, func ff (ns)    +0.083                              +0.095
cells added, removed        --                                  601, 134
cells moved, resized        --                                  0, 0
nets rerouted               --                                  1,394
scan chains                 391 x 4                             409, 408, 408, 408
cell area (um2)             76,158                              81,255
power, workload at tt (mW)  2.05                                2.12
==========================  ==================================  ==================

Not checked in this run: the top with the ECO partition, flat timing over both levels, the scan
shift simulation and the idle power of the ECO.
