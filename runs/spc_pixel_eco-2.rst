spc_pixel_eco-2
===============

The second whole sign-off of the late change ran after the fixes of ``spc_pixel_eco-1``, and on the
RTL patch as amended by the specification: the pixel's recharge strobe (``ctl_recharge`` at the
edge that registers it) now clears ``block_count``. The patched testbench, with its ``inhibit`` run,
was applied to the copy and passed in the simulator before the run.

Bench, electrical and the port buffer check now passed, and 27 checks passed in all. Three failed::

    FAIL  clocks       12 of 15 items passed, 146 s
            fail slew/func/tt_025C_1v80: 152.98 ps (at most 150), u_config.column_inhibit[30]$_DFFE_PP0P_/CLK; 16 of 1633 pins over
    FAIL  mutants      1 of 2 items passed, 307 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s

The clock slew came from the new leaves of the configuration branch. The plan placed the 64 inhibit
flops between their data sources, about 130 um west of the branch's root buffer at (757, 41) um,
and gave each leaf the flops that were nearest before legalization. Legalization then spread the
flops over 80 um, so two leaves drove long wires. The port skew check passed at 0.278 ns (bar
0.3 ns), also with little to spare.

Two changes were tried after this run. Sharing the flops out again among the leaves by their legal
places, with each leaf moved to the middle of its flops, lengthened the branch's root wire and put
the port skew over its bar (0.301 to 0.314 ns in the flow's own report). Leaves of seven flops did
the same. Neither was kept. The fix that was kept is in ``spc_pixel_eco-3``.

=============================  ===============  ===============
Figure                         spc_pixel_eco-1  spc_pixel_eco-2
=============================  ===============  ===============
setup slack, func ss (ns)      +0.276           +0.318
hold slack, func ff (ns)       +0.095           +0.048
port registers from mean (ns)  --               0.278
clock slew at tt (ps)          171              153
cells added, removed           601, 134         591, 134
cells moved, resized           0, 0             0, 0
nets rerouted                  1,394            1,350
=============================  ===============  ===============

Not checked in this run: the top with the ECO partition, flat timing over both levels, the scan
shift simulation and the idle power of the ECO.
