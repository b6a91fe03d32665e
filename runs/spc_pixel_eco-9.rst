spc_pixel_eco-9
===============

In run ``release-9`` both tops on the late change's partition missed hold at the array pins by
the partition's timing view: -0.078 ns at ss (``px2_col[46]``) and -0.021 ns at ff
(``px3_col[0]``). The view asked 0.264 ns more hold at ``px_col`` at ss than the frozen view,
because the array's input registers were clocked 0.265 ns later. Their clock path runs from
``clkbuf_0_clk`` through ``clkbuf_leaf_0_clk``, ``u_gate_always`` and ``clkbuf_0__00004_`` to
the leaf of ``col_sample``, and every stage was slower:

=========================  ===============  ===============  =====================================
Net (ss)                   frozen (pF)      release-9 (pF)   cause
=========================  ===============  ===============  =====================================
``clknet_0_clk``           0.050            0.098            two new loads, wire routed again at
                                                             435 um (225 um frozen)
``clknet_leaf_0_clk``      0.053            0.073            same wire, coupling from new routes
``clknet_0__00004_``       0.178            0.232            coupling 0.042 to 0.096 pF, ground
                                                             cap unchanged
``clknet_leaf_4__00004_``  0.042            0.050            same wire, coupling
=========================  ===============  ===============  =====================================

The nets beside ``clknet_0__00004_`` were mostly nets that the ECO routes again (``_03291_``,
``_03197_``, the ``eco_net_*``), at 0.38 um, the next met3 track, over runs of 30 to 50 um.

The partition also added 1,099 cells against its bound of 1,094. Of its 159 repair buffers, 64
sat beside the 64 inhibit flops (``sdfrtp_1``), each of which drives six loads across 350 um of
the trigger.

Fix
---

The ECO stage (``flow/eco/plan.py``, ``flow/eco/patch.tcl``) now:

* feeds the copies' clock branches from the ``clk`` pin through a ``clkbuf_2`` copy of the root
  buffer, so ``clknet_0_clk`` keeps its three pins and its wire;
* puts routing guards on the two free met3 and met4 tracks beside every frozen clock wire, beyond
  the net's own spacing, while it routes, and holds the frozen tree's inner nets as special
  wires, except those whose met1 or met2 wires pass within 0.5 um of a new cell;
* gives a new flop whose output breaks a limit on the global routes the strongest drive of its
  kind (52 flops);
* checks the frozen drivers with new sinks on extracted parasitics after routing, and buffers and
  routes again any that breaks a limit (one net, ``u_config.pixel_threshold[1]``, 1.60 ns
  extracted where the global routes gave 1.34 ns).

Layout attempts
---------------

Each attempt ran ``make eco-pixel eco-pixel-views THREADS=4`` from the frozen partition of
``release-9``'s build. *Hold* is the largest rise of the view's hold requirement at a ``px_col``
pin over the frozen view's, at ss and ff. *Top* is the top's worst hold slack by
``signoff run signoff/spc_top_eco.toml --only slack``, where it was run. Cells are as sign-off
counts them.

===  ==========================================================  =============  =====  =========================
#    change                                                      hold (ns)      cells  result
===  ==========================================================  =============  =====  =========================
--   ``release-9``                                               0.264 / 0.078  1099   top -0.078 / -0.021
1    copy of the root buffer on the ``clk`` pin                  0.210 / --     1106   root net back at 225 um
2    as 1, guards, every clock net held                          --             --     81 pins without access
                                                                                       (DRT-0073)
3    only inner nets held                                        0.244 / 0.069  1112   only 22 guards on met3:
                                                                                       the union's rectangles
                                                                                       came out in slivers
4    each band cut on its own (10.2 mm of guards on met3)        0.165 / 0.042  1112   top -0.003 ns at ss
5    as 4, setup repair to 0.1 ns                                0.168 / 0.043  1112   no cell saved
6    as 4, two guard tracks                                      0.149 / 0.037  1112
7    as 6, strongest drive for new flops                         0.150 / 0.037  1069   top +0.006 / +0.006;
                                                                                       ``pixel_threshold[1]``
                                                                                       1.60 ns once extracted
8    as 7, buffer below 1.2 ns on the global routes              --             --     28 more buffers, one pin
                                                                                       without access
9    as 7, check after routing, nets within 2 um of new cells    0.162 / 0.041  1070   7 inner nets held
     left free
10   as 9, within 0.5 um                                         0.146 / 0.036  1070   top +0.007 / +0.008
11   as 10, three guard tracks                                   --             --     extraction stopped on
                                                                                       1,617 layout faults
12   as 10, leaf nets held too                                   0.146 / 0.036  1070   no gain
13   as 10, a chain's last flop kept at its size                 0.148 / 0.036  1089   5 slew faults once
                                                                                       extracted, ``scan_out``
                                                                                       as slow
===  ==========================================================  =============  =====  =========================

Attempt 10 is the stage as committed. Its partition's whole sign-off ended with every group
passing but ``goals``, which failed only on the pending row of the old cell miss, now taken out:
setup +0.460 ns, hold +0.095 ns, 1,070 cells added. Sign-off's slack, electrical and clocks groups
of ``spc_top_eco`` passed with hold +0.007 ns at ss and +0.008 ns at ff at the array pins, and
its slack group of ``spc_top_metal`` the same. ``make eco-checks`` gave flat timing +0.050 ns
setup at ss and +0.039 ns hold at ff over the four placements.

The nets of the path keep their wires, but the new routes still cross them. At ss
``clknet_0_clk`` reads 0.053 pF (0.038 pF of wire frozen), ``clknet_leaf_0_clk`` 0.063 pF
(0.046 pF), ``clknet_0__00004_`` 0.178 pF (0.146 pF) and its coupling 0.052 pF (0.042 pF). The
rest is ground capacitance of the same wires, from crossing and fringe. The array's input
registers stay 0.146 ns later than frozen at ss, and that is what the top's hold margin pays for.

Not done
--------

Three guard tracks left the router with faults, and holding the leaf nets gained nothing, so the
remaining rise was not chased further. The stronger inhibit flops carry their whole nets, and the
last flop of chain 3, ``column_inhibit[46]``, now reaches ``scan_out[3]`` 0.46 ns later at ss
(3.85 ns in the view, 3.39 ns in ``release-9``). Flat setup over the four placements falls to
+0.050 ns on that path into the top's ``scan_out[7]``, and the top's own setup to +0.363 ns.
Keeping that flop at its size (attempt 13) did not help and cost 19 cells. The estimate of the specification's *ECO cells and
placement* counts up to 64 cells for the inhibit bits' drive, where the stage now needs 21
repeaters beside 52 stronger flops.
