spc_top-idle-1
==============

Once the top's final stage wrote a typical-corner extraction, the armed-idle check measured the
top on its routed layout with its clock tree, where it had estimated it from the placement
before. The figure of 11.6% in the README had come from that estimate, which has no clock tree.
On the routed top the check failed, on the layout before the boundary rework
(``spc_top-signoff-2``) and after it (``spc_top-cts-4``) alike::

    idle_power: top own cells      5.614    22.400      4.600     13.200  99.9%  extracted
    idle_power: FAIL armed idle 17.2% of the sustained workload (7.782 of 45.180 mW standard-cell power, limit 15%)

An instance report of the idle window showed where the top's 5.7 mW went: 3.55 mW in clock
buffers, 0.71 mW in the 301 clock gates, whose clock pins toggle whatever their enables do, and
the rest in flops and leakage. Of the gates, 248 sit inside the four correction lanes, one for
each bin, beat and table word, and the leaf buffers that reach them alone took about 2 mW. The
tree builder reaches every gate, so fine gating leaves the whole upper tree running in idle.

The fix puts one gate at the input of each correction lane, enabled by the union of its gates'
enables (a result beat arriving, the lane's control enable, or a table write), so that in armed
idle the tree stops at four gates. ``rtl`` and ``equiv`` prove gates as enables, so the lane
gate changes no register's function. The same check on the new layout::

    idle_power: top own cells      4.054    24.000      3.010     14.800  99.9%  extracted
    idle_power: PASS armed idle 13.3% of the sustained workload (6.222 of 46.780 mW standard-cell power, limit 15%)

The first layout with the lane gates missed setup by 0.075 ns on the flow's extraction, on the
register port's read-data path, where the slew repair after detailed routing had strung ten
small buffers along one wire (the cause found in ``spc_top-setup-1``). Each slew round of the
route stage now also repairs setup, and the rounds went from three to five, because the router's
antenna cells left four pins over the slew limit after the third.

==============================  ===============  ==================  ==================
figure                          spc_top-cts-4    lane gates, run 1   lane gates, run 3
==============================  ===============  ==================  ==================
armed idle, share of workload   17.3%            13.3%               (check-idle-power)
top idle clock power (mW)       4.64             3.01                --
setup, final stage (ns)         +0.734 (signoff) -0.075 (flow)       +0.643 (flow)
hold, final stage (ns)          +0.083 (signoff) +0.087 (flow)       +0.087 (flow)
slew or load violations         0                4                   0
==============================  ===============  ==================  ==================

The idle figure of run 1 was measured on the layout of run 1.

Boundary registers after the lane gate
--------------------------------------

The lane gate moved the lanes' port registers (``res_ready`` and the input register) one gate
deeper, and the clock branch check failed on run 3::

    clock_branches: failed: func ss_100C_1v60: boundary of all copies:
      u_correction.g_lane[2].u_lane.res_ready$_DFF_PP0_/CLK lies 1.015 ns from the joint mean 5.706 ns, over 0.300 ns

Run 4 left the input and control gates on the direct clock, so the lane gate covers only the
lane's storage. Then the configuration write data registers of ``u_control`` lay 0.5 to 0.6 ns
after the partitions' mean at ss. The boundary balance can only delay, so run 5 holds the four
partition clk pins 0.35 ns after the latest one and lets the balance delay the early top
registers up to the new mean. Run 6 tightened the pin tolerance from 0.13 to 0.08 ns, because the
registers that talk to all four partitions saw the four means 0.38 ns apart, and run 7 gave the
balance ten rounds instead of six, since 128 registers were still early after the sixth.

=====  ===============================  ==========================  ======================  ===============
run    change                           farthest boundary, ss / ff  armed idle              final setup / hold (flow)
=====  ===============================  ==========================  ======================  ===============
3      lane gate over all lane gates    1.015 / 0.356 ns            13.3%                   +0.643 / +0.087
4      port registers on direct clock   0.626 / 0.189 ns            13.4%                   +0.931 / +0.066
5      pins 0.35 ns after the latest    0.348 / 0.132 ns            --                      --
6      pin tolerance 0.08 ns            0.324 / 0.105 ns            --                      +1.215 / +0.070
7      ten balance rounds               0.246 / 0.079 ns            13.7%                   +1.181 / +0.061
=====  ===============================  ==========================  ======================  ===============

Run 7 passes the clock branch check (bar 0.300 ns; the plan's 0.100 ns holds at ff only), the
armed-idle check and flat timing over the four placements at ss, tt and ff (+0.221 ns setup,
+0.061 ns hold). It is the layout that the release run rebuilds from a clean checkout.
