spc_top-cts-3
=============

After ``spc_top-cts-2`` the global route still misjudged the boundary registers by up to 0.2 ns at
ss against extraction. The route stage was therefore given a second balance on extracted wires.
After the first detailed route it extracts, delays every boundary register that is still more than
0.08 ns early, repairs hold, and routes the touched nets again. The clock stage was left as it was.
Two runs were made.

First run: failed
-----------------

The route stage extracted only the slow corner, as its repair loop did. The balance itself worked:
no boundary register was left more than 0.079 ns early at ss. The hold repair after it found 30
endpoints below the 0.1 ns margin, none of them failing, and still added 4,273 hold buffers and
resized 535 cells (0.6% of the cell area). Its worst hold slack went from +0.061 to +0.130 ns.

The branch report then failed on a cell that the router had put on a boundary net. Its antenna
repair had hung a buffer with an open output (``antload1``) on the net of ``u_pixel0/sts_timestamp[3]``,
and the report takes every driving cell between a port and a register for a fault::

    clock_branches: failed: func ss_100C_1v60: u_pixel0 sts_timestamp[3]: capture on the top side through antload1:sky130_fd_sc_hd__buf_1, which is no clk register

Its measured figures were 0.169 ns at ss and 0.065 ns at ff.

Second run: passed, too many hold buffers
-----------------------------------------

Both corners were now extracted before the hold repair, and a register on several copies took the
mean of their targets rather than the earliest. The clock stage did not run again, because the
stage sums did not yet cover the new shared file ``flow/spc_top/boundary.tcl``, and the mean
target took effect in the route stage alone. The branch report passed::

    clock_branches: func ss_100C_1v60: ... farthest boundary register 0.167 ns from its joint mean (u_pixel0), limit 0.300 ns, over the plan's 0.100 ns
    clock_branches: func ff_n40C_1v95: ... farthest boundary register 0.060 ns from its joint mean (all copies), limit 0.300 ns, within the plan's 0.100 ns

The hold repair still added 4,408 buffers for 52 endpoints between 0.075 and 0.1 ns, so the extra
corner did not help. The reason was read in ``spc_top-cts-4``.
The remaining misses at ss were all late registers: ``u_validation.timestamp`` at ``u_pixel0``
(+0.167 ns) and ``u_control.window_read_data`` at the other copies (+0.114 to +0.141 ns).

==========  ===============  ===============  ==============  ==============
boundary    cts-2, ss (ns)   run 2, ss (ns)   cts-2, ff (ns)  run 2, ff (ns)
==========  ===============  ===============  ==============  ==============
u_pixel0    0.190            0.167            0.058           0.051
u_pixel1    0.208            0.114            0.072           0.049
u_pixel2    0.191            0.141            0.074           0.054
u_pixel3    0.193            0.118            0.073           0.042
all copies  0.187            0.153            0.076           0.060
==========  ===============  ===============  ==============  ==============

The flow's own final timing gave setup +1.432 ns and hold +0.116 ns with the implementation SDC.
Sign-off was not run on either layout. The dependency was fixed for ``spc_top-cts-4``, where the
hold repair and the shared registers were taken up again.
