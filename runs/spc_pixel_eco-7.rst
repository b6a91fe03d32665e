spc_pixel_eco-7
===============

``release-5`` left one own check of the metal-only change failed: the clock branches of the changed
top, which carries the late change's partitions. At ss a ``column_inhibit`` register of
``u_pixel1`` lay 0.336 ns from the joint mean clock arrival of the boundary registers of all
copies (bar 0.300 ns). The frozen top with the frozen partitions read 0.257 ns.

Cause
-----

A timing session on the ECO partition alone (its netlist and ss parasitics, functional SDC) read
the configuration branch stage by stage, against the frozen partition:

==============================================  ============  ============
stage (ss, rising edge, max arrival)            frozen        ECO
==============================================  ============  ============
``u_gate_config`` clock input                   0.737 ns      0.765 ns
gate output, root buffer input                  1.104 ns      1.141 ns
root buffer ``clkbuf_0__00001_`` output         1.538 ns      1.700 ns
leaf outputs (10 frozen leaves)                 1.94-1.97 ns  2.19-2.22 ns
root buffer load                                10 leaves     18 leaves
==============================================  ============  ============

The plan hung the 8 new leaves of the 64 inhibit flops on the root buffer's output. The root then
drove 18 leaves, its output slew rose, and every register of the branch, frozen or new, came about
0.25 ns later. The other branches came 0.03 to 0.15 ns later too: the late change's new wires run
beside the frozen clock nets, whose extracted capacitance rose (the readout root net 0.14 to
0.15 pF with the same wiring).

Attempts
--------

Each attempt rebuilt the ECO partition and its views from the ``release-5`` frozen partition
(``make eco-pixel eco-pixel-views THREADS=4``, CPUs 0-3) and ran ``make
metal-check-clock-branches`` on the changed top of ``release-5``. Arrivals are at ss in
``u_pixel1``; "farthest" is the check's all-copies figure.

===  ==========================================================  ==========  ==========  =========
#    new leaves hang on                                          frozen cfg  new flops   farthest
===  ==========================================================  ==========  ==========  =========
0    the frozen root buffer (``release-5``)                      6.828 mean  (same)      0.336
1    a copy of the root buffer on the frozen gate, among the     6.841 mean  (same       0.320
     new flops                                                               branch)
2    copies of gate and root buffer, both among the new flops    6.771       6.929       0.376
3    a root copy on the frozen gate, planned at the frozen root  6.841 mean  (same)      0.320
4    copies of gate and root buffer, planned at the frozen ones  6.711       6.786       0.306
5    a gate copy with four ``clkbuf_16`` leaves, no root copy    6.712       7.017       0.421
6    as 4, with the gate copy moved beside the root copy after   6.699       6.642       0.288
     legalization
===  ==========================================================  ==========  ==========  =========

In attempts 1 and 3 legalization put the root copy about 57 um from the frozen gate, whose
``sdlclkp_2`` output then drove that wire and came 0.14 ns later. In attempt 4 the gate copy and
the root copy were legalized 60 um apart, and the gate copy's output took 0.45 ns instead of
0.35 ns. Attempt 6 keeps the frozen branch as it was (10 leaves on its root, nothing new on its
gate output) and gives the new flops a branch of the same shape: a copy of ``u_gate_config`` with
the same enables, beside a copy of the root buffer, which drives the 8 new leaves. The frozen
registers of the branch came back to within 0.1 ns of the partition's other branches.

Kept: attempt 6. ``flow/eco/plan.py`` plans the two copies where the leaves hang on one root
buffer behind a clock gate; ``flow/eco/patch.tcl`` moves each gate copy beside the root copy that
it drives after the first legalization, and the second legalization places it.

Result
------

A whole sign-off of the ECO partition on that build (``signoff run signoff/spc_pixel_eco.toml -j
8``): SIGNOFF PASS, 29 checks.

==========================================  ==============  ==============
figure                                      ``release-5``   attempt 6
==========================================  ==============  ==============
setup at ss (ns)                            +0.297          +0.516
hold at ff (ns)                             +0.082          +0.095
clock-pin slew at tt (ps, bar 150)          147             140.9
cells added (goal at most 646)              553             607
nets rerouted (goal at most 1,615)          1,193           1,301
frozen cells moved or resized               0               0
clock branches of the changed top, ss (ns)  0.336 (failed)  0.288
clock branches of the changed top, ff (ns)  0.087           0.099
==========================================  ==============  ==============

Margin given away: the inhibit flops now capture about 0.19 ns earlier, so the paths into them
from ``cfg_wdata`` started at -1.888 ns before repair instead of -1.317 ns, and repair added 49
buffers (16 removed) where it added none; cells added rose from 553 to 607 of the 646 allowed, and
nets rerouted from 1,193 to 1,301 of 1,615. The gate copy's clock pin runs in armed idle.
The figures of the whole build are those of the release run that follows this change.
