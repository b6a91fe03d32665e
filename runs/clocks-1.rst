clocks-1
========

The clock branch report times both routed levels flat in the functional mode and measures, at ss and
ff, the insertion delay and skew of every clock-gate branch, and how far the registers on each side
of every partition boundary lie from their joint mean arrival. Its first run on the layout of
``spc_top-signoff-1`` failed at ss::

    clock_branches: FAIL 3 problems over 2 corners

=========  =================  =====================  ==========================
copy       top registers, ss  partition registers,   farthest from joint mean
           mean (ns)          ss mean (ns)           ss / ff (ns)
=========  =================  =====================  ==========================
u_pixel0   5.352              5.073                  0.454 / 0.163
u_pixel1   5.484              5.560                  0.176 / 0.065
u_pixel2   5.485              5.532                  0.173 / 0.064
u_pixel3   5.364              5.126                  0.437 / 0.153
=========  =================  =====================  ==========================

The tap trees ended the outer partitions' ``clk`` pins at 3.30 and 3.35 ns, against 3.78 and
3.73 ns for the inner ones, which sit among the top's registers. The top's sign-off passed, because
it counts only the top's own registers, and flat timing passed with more than 0.3 ns of hold on
every boundary path at ss, so the fault cost margin but no failure. The clock stage now puts clock
buffers in front of each early partition pin after the tree, until it lies within 0.13 ns of the
latest pin as built (run ``clocks-2``).

Within each partition copy the mean arrivals of the four branches lay within 71 ps of each other
at ss, and each branch had at most 52 ps of skew, so the always-on branch's tied gate does its work
(finding R8). The top's 160 sorter flops and one SRAM clock-enable flop sit behind no clock gate.
