spc_top-cts-4
=============

Three more runs took up the shared registers and the hold repair of ``spc_top-cts-3``. The stage
sums now cover ``flow/spc_top/boundary.tcl``, so a change there runs the clock stage again. The
third run gives the layout that is now in the build folder.

First run: failed
-----------------

With the mean target in the clock stage, the ``cfg_`` registers that serve all four copies came out
early against the mean of the four targets. The stage delayed them at the highest net whose
registers were all early, with a ``clkbuf_4`` in front of every load of that net. That small buffer
took the place of the net's own strong driver and added about 0.6 ns, so the registers went from
early to late between two rounds::

    boundary round 1 ss u_pixel1: target 5.772 ns, 312 top registers from -0.168 to +0.201 ns, mean -0.009
    boundary round 2 ss u_pixel1: target 5.775 ns, 312 top registers from -0.077 to +0.522 ns, mean +0.044

The branch report failed::

    clock_branches: failed: func ss_100C_1v60: boundary of u_pixel0: u_control.cfg_wdata[4]$_DFFE_PP_/CLK lies 0.426 ns from the joint mean 5.508 ns, over 0.300 ns

A whole net is now delayed at the input of the cell that drives it. The new buffer then drives one
pin and adds 0.15 to 0.25 ns at ss, as the tolerance of 0.08 ns assumes.

Second run: passed
------------------

The branch report passed with 0.180 ns at ss and 0.077 ns at ff. The route stage's hold repair,
now with a margin of 0.05 ns, still added 1,582 buffers. After the delays the worst hold slack was
+0.082 ns, above that margin, but the repair also pads about 1,900 endpoints that meet hold
narrowly. The flow's own setup slack fell to +0.274 ns on a sorter path.

Third run: passed
-----------------

The route stage now repairs hold only where the delays take the worst hold slack below 0.05 ns. The
margin is smaller than the clock stage's 0.1 ns because it works on extracted wires, where the
flow's hold figure in ``spc_top-cts-2`` came within 6 ps of sign-off's. On this layout the delays
left +0.082 ns, so no hold buffer was added::

    boundary routed ss u_pixel3: target 5.489 ns, 312 top registers from -0.192 to +0.160 ns, mean -0.010
    boundary routed: 286 registers early by over 0.08 ns at ss, 13 nets delayed
    boundary routed: worst hold slack 0.082 ns after the delays
    boundary rerouted ss u_pixel3: target 5.489 ns, 312 top registers from -0.067 to +0.141 ns, mean +0.045

The branch report passed::

    clock_branches: func ss_100C_1v60: insertion 3.754 to 5.689 ns, ... farthest boundary register 0.179 ns from its joint mean (all copies), limit 0.300 ns, over the plan's 0.100 ns
    clock_branches: func ff_n40C_1v95: insertion 1.365 to 2.073 ns, ... farthest boundary register 0.077 ns from its joint mean (all copies), limit 0.300 ns, within the plan's 0.100 ns
    clock_branches: PASS 2 corners, boundary registers within 0.300 ns of their joint mean

``signoff run signoff/spc_top.toml --only timing,layout -j 8`` (folder ``clk-top-2``) passed all 15
checks that it ran, among them slack, clocks and electrical. The final stage now also extracts the
typical corner for flat timing. The layout was built again after that change and after comment
edits in the flow, and its DEF, netlist and ss parasitics came out identical to the ones that
sign-off read.

Results
-------

Farthest boundary register from the joint mean of its boundary, from the branch report:

==========  ==================  ==========  ==========  ==================  ==========  ==========
boundary    signoff-2, ss (ns)  cts-2, ss   final, ss   signoff-2, ff (ns)  cts-2, ff   final, ff
==========  ==================  ==========  ==========  ==================  ==========  ==========
u_pixel0    0.430               0.190       0.169       0.154               0.058       0.044
u_pixel1    0.190               0.208       0.149       0.071               0.072       0.069
u_pixel2    0.169               0.191       0.119       0.064               0.074       0.043
u_pixel3    0.454               0.193       0.109       0.162               0.073       0.046
all copies  0.481               0.187       0.179       0.168               0.076       0.077
==========  ==================  ==========  ==========  ==================  ==========  ==========

No boundary register is now more than 0.08 ns early at ss. Every register beyond the plan's 0.1 ns
is late: ``u_validation.timestamp[17]`` at ``u_pixel0`` (+0.169 ns) and the
``u_control.window_read_data`` registers at the other copies (+0.110 to +0.149 ns). They sit at
the ends of the validation and control branches, and a delay cannot bring them earlier.

==============================  =================  =================  =================
figure, from sign-off           spc_top-signoff-2  spc_top-cts-2      this run
==============================  =================  =================  =================
setup slack, func ss (ns)       +0.657             +1.582             +0.734
hold slack, func ff (ns)        +0.091             +0.087             +0.083
clock latency at ss (ns)        5.49               5.52               5.47
clock skew, top registers (ps)  723                485                495
port registers from mean (ps)   99                 109                105
cell area (um2)                 586,668            583,861            583,973
==============================  =================  =================  =================

Flat timing (``make check-flat-timing`` with ``FLAT_OUT`` in the clock folder) passed over both
levels, with the worst setup path inside the partition copies as before::

    flat_timing: PASS 9 runs; worst setup 0.221 ns (func ss_100C_1v60 all), worst hold 0.085 ns (func ff_n40C_1v95 all); 0 loaded nets without parasitics

===========================  =======================  ===================
boundary paths, worst        spc_top-signoff-2        this run
===========================  =======================  ===================
setup into copies, ss (ns)   +1.875                   +2.000
setup out of copies, ss      +1.791                   +1.526
hold into copies, ff         +0.124                   +0.114
hold out of copies, ff       +0.228                   +0.149
===========================  =======================  ===================

Hold on the boundary paths ends near the repair margin on both layouts, since hold repair fills
whatever the tree leaves.

Trunk and spine
---------------

The clock reaches the taps about 3.0 ns after the ``clk`` port at ss, more than half of the 5.5 ns
insertion delay. The worst paths were read to see whether that or the register spread costs slack.

The worst setup path at ss runs from ``u_sorter.pending[0]`` to ``u_sorter.candidate_key[24]``
(+0.558 ns in the flow's final timing with the functional SDC). Both registers hang on
``clock_tap_4`` and share the trunk, the spine and five levels of the tap tree, 4.84 ns in all, whose
derate the reconvergence credit (0.461 ns) gives back. Below that the launch clock arrives at
5.747 ns late and the capture clock at 5.177 ns early, nearly the same arrival without derates.
The spread neither helps nor hurts this path. About 0.9 ns of tree on each side is not shared and
costs about 0.09 ns. The path is decided by its 10.3 ns of logic and wire, which includes chains of
slew buffers from the repairs after detailed routing.

The worst hold path at ff is a scan hop from ``u_validation.timestamp[18]`` to the ``SCD`` pin of
``u_control.cfg_wdata[17]`` (+0.085 ns). Both hang on ``clock_tap_3``, and the capture clock
arrives 0.24 ns after the launch clock. ``cfg_wdata[17]`` is one of the registers that the
balance delayed, so here the spread hurts hold, and hold repair covers it.

Paths between two taps share only the trunk and the spine down to the last common node, and are
the port and boundary paths, which keep more than 1.5 ns of setup at ss in flat timing. A shorter
trunk or spine, stronger trunk buffers or a non-default rule on upper metal would therefore change
none of the worst paths, so none was made, and no global-route trial was run for it.

Not checked
-----------

DRC, LVS and the levels check were outside the sign-off groups that ran, and no whole sign-off was
run. The plan's 100 ps is met at ff but not at ss, where the late registers above remain. The
router's antenna repair can still put a cell with an open output on a boundary net, as in the first
run of ``spc_top-cts-3``, and the branch report then fails. The cause of the sorter path's drop to
+0.274 ns in the second run was not traced further.
