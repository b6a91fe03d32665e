spc_pixel_eco-4
===============

After ``spc_pixel_eco-3`` the ECO partition failed only the clock slew at the typical corner, on
the new leaves that clock the 64 inhibit flops::

    FAIL  clocks       12 of 15 items passed, 255 s
            fail slew/func/tt_025C_1v80: 178.46 ps (at most 150), u_config.column_inhibit[18]$_DFFE_PP0P_/CLK; 8 of 1633 pins over

Three attempts followed, each a whole sign-off of the ECO partition with ``--record``:

1. Six flops a leaf instead of nine, so that each new leaf drives less wire. The slew stayed over
   (161.7 ps, 6 pins), and the larger number of cells moved other nets: the scan link into
   ``u_config.column_inhibit[12]`` reached 1.567 ns of slew (bar 1.5), a frozen row-mask output
   107.1 fF (bar 102.5), and the ECO added 668 cells (goal at most 646).
2. A copy of the configuration branch's root buffer for the new leaves, so that they load the
   frozen root net no more, with repair to a 20% slew and load margin. The copy sits at the
   frozen root buffer, far from the new flops, so the inhibit flops came 0.39 ns after the port
   registers' mean (bar 0.3), the slew stayed at 165 ps, and an input buffer of ``cfg_wdata``
   went over its limits (1.51 ns, 95.6 fF).
3. Back to nine flops a leaf and the plain repair, rebuilt at four threads: the best of the
   three.

===========================  ==============  ==============  ==============
figure                       attempt 1       attempt 2       attempt 3
===========================  ==============  ==============  ==============
clock slew at tt (ps)        161.7 (6 pins)  165.1 (8 pins)  160.2 (16 pins)
port registers from mean     passed          0.390 ns        passed
data slew, worst (ns)        1.567           1.511           1.500
load, worst (fF)             107.1           95.6 (of 94.3)  102.6 (of 102.5)
cells added (goal 646)       668             672             611
setup / hold (ns)            +0.320 / +0.052 +0.310 / +0.026 +0.259 / +0.069
===========================  ==============  ==============  ==============

The third attempt removed 134 frozen cells (fill and the buffers that the new logic replaces),
moved none, resized none and rerouted 1,391 nets. Its utilization reads 53.2%. It passes 27 checks and fails clocks (slew) and electrical (one scan link at
exactly its limit, one frozen output 0.1 fF over). The cause is the placement that the ECO has to
accept: 64 flops and their leaves go into the free sites beside the frozen configuration logic
with every frozen cell locked, so the leaves' wires are longer than the frozen tree's. Both
items stand in ``signoff/pending``. Not tried: a second clock gate for the inhibit words, which
would change the specification's clocking of the late change.
