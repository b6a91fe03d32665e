spc_top-signoff-3
=================

The whole sign-off of the top ran with ``--record`` on the layout of ``spc_top-cts-4`` (flow of
commit ``ad0d6a3``), after the partition's ``spc_pixel-signoff-2`` and its rerun with the partition's
own testbench had passed. It ended ``SIGNOFF PASS`` with 30 checks passed in 20 minutes on 6
threads. The ``levels`` check, open in ``spc_top-signoff-2`` because the partition was open,
now passes::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1216 s
    SIGNOFF PASS spc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

==================================  ===================  ===================
figure                              spc_top-signoff-2    spc_top-signoff-3
==================================  ===================  ===================
setup slack, func ss (ns)           +0.657               +0.734
hold slack, func ff (ns)            +0.091               +0.083
clock latency at ss (ns)            5.49                 5.47
clock skew, top registers (ps)      723                  495
port register skew, clk at ss (ns)  --                   0.105 (bar 0.5)
static drop                         0.321%               0.331% (5.96 mV)
power, workload at tt (mW)          --                   76.7
mutants, all and control            90%, 95%             90%, 95%
coverage, lines and branches        99.1%, 98.8%         99.1%, 98.8%
==================================  ===================  ===================

Not part of this run: flat timing across the levels, the clock branch offsets and armed-idle
power, which are the project's own checks (``make signoff``). Paths through the SRAMs rest on
their typical-only view with a 10% derate and are estimates.
