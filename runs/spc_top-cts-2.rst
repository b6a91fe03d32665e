spc_top-cts-2
=============

The clock branch report on the layout of ``spc_top-signoff-2`` failed at ss, because the mask
capture registers beside the SRAMs of pixels 0 and 3 were clocked up to 0.454 ns before the mean
arrival of their partition boundary. They launch ``mask_bits`` into the partitions. The partition's
port budgets count from the mean arrival at its registers, so an early top register takes hold
margin that the budgets do not show.

Cause
-----

The clock stage balanced the four partition ``clk`` pins against each other, but not the top
registers on the other side of each boundary. These hang on the tap trees, which the tree builder
balances only within each tap. Reading the arrivals in the clock stage also showed that the
placement estimate is a poor guide on these branches. On the routed layout of
``spc_top-signoff-2``, the difference between the extracted arrival and the placement estimate at
the 1,087 boundary clock pins ranged from -0.021 to +0.410 ns at ss. The estimate after a global
route ranged from -0.362 to -0.131 ns, a spread of 0.23 ns against 0.43 ns. The mask capture
branches are short local nets, and the validation and control branches cross the die, so the
placement estimate misjudged them in opposite directions.

Fix
---

The clock stage now holds every top register on the ``ctl_``, ``sts_``, ``mask_``, ``res_`` and
``cfg_`` ports of a copy to that copy's partition-side mean arrival. This is the ``clk`` pin arrival
plus the mean of the view's min and max clock tree path at the pin's slew. The registers are
found by tracing the fanin and fanout of the port pins, as the branch report does, and 1,083 were
found. Each round routes globally, reads the arrivals, and puts a buffer in front of every early
branch at the highest net whose registers are all early, or at the register pins of a leaf net
that also serves other registers. A register is early when it lies more than 0.08 ns before its
target. The target stays fixed between rounds, and the loop stops when no register is early. Timing
repair follows, as before::

    boundary round 1 ss u_pixel3: target 5.689 ns, 312 top registers from -0.465 to +0.335 ns, mean -0.056
    boundary round 1: 327 registers early by over 0.08 ns, 10 nets delayed
    boundary round 4 ss u_pixel3: target 5.658 ns, 312 top registers from -0.064 to +0.306 ns, mean +0.086
    boundary round 4: 0 registers early by over 0.08 ns, 0 nets delayed

The stages from the clock tree on were run again (``make top-gds top-antennas THREADS=8``), and the
branch report passed::

    clock_branches: func ss_100C_1v60: ... farthest boundary register 0.208 ns from its joint mean (u_pixel1), limit 0.300 ns, over the plan's 0.100 ns
    clock_branches: func ff_n40C_1v95: ... farthest boundary register 0.076 ns from its joint mean (all copies), limit 0.300 ns, within the plan's 0.100 ns
    clock_branches: PASS 2 corners, boundary registers within 0.300 ns of their joint mean

``signoff run signoff/spc_top.toml --only timing,layout -j 8`` (folder ``clk-top-1``) passed all 15
checks that it ran, clocks among them, with setup +1.582 ns at ss and hold +0.087 ns at ff.

Results
-------

Farthest top or partition boundary register from the joint mean of its boundary, from the branch
report:

==========  =================  =================  =================  =================
boundary    before, ss (ns)    after, ss (ns)     before, ff (ns)    after, ff (ns)
==========  =================  =================  =================  =================
u_pixel0    0.430              0.190              0.154              0.058
u_pixel1    0.190              0.208              0.071              0.072
u_pixel2    0.169              0.191              0.064              0.074
u_pixel3    0.454              0.193              0.162              0.073
all copies  0.481              0.187              0.168              0.076
==========  =================  =================  =================  =================

===============================  ====================  ==========================
figure                           spc_top-signoff-2     this run (``clk-top-1``)
===============================  ====================  ==========================
setup slack, func ss (ns)        +0.657                +1.582
hold slack, func ff (ns)         +0.091                +0.087
clock latency at ss (ns)         5.49                  5.52
clock skew, top registers (ps)   723                   485
port registers from mean (ps)    99                    109
===============================  ====================  ==========================

The worst register at ss was now a shared one. ``u_control.cfg_we`` and the ``cfg_addr`` registers
drive all four copies. The loop held them to the earliest copy's target, so they lay 0.21 ns before
the mean of ``u_pixel1``. On the late side, the ``u_validation`` and ``u_time_base`` registers lay up
to 0.19 ns after the joint mean, which a delay cannot mend.

Not checked
-----------

Flat timing was not run on this layout, and DRC and LVS were outside the groups that sign-off ran.
The targets rest on the partition's views, not on its netlist.
