spc_top_metal-2
===============

The metal-only change ``STATUS.STALL`` left its flop, ``spare_register_1_sdfrtp_1``, outside every
scan chain (``spc_top_metal-1``). Its clock had moved to the always-on leaf of
``u_register_port.ready_delay[0]``, and in its old place on ``scan_in[1]`` the flop before it,
``u_mask_store.address0[7]``, sits on the early mask store branch. The scan input then failed hold
by 0.885 ns at ss in flat timing and by 0.364 ns at ff. This run puts the flop back on a chain in
metal only, on a build folder that holds copies of release 1.2's layouts (``release-6``), so the
base layers are the same (top final DEF ``479f4807f3d6d9f3``).

Cause and fix
-------------

A flop whose scan input comes from a flop of its own leaf sees no skew between the two, whatever
the leaf's insertion delay. The stage now reads the flop's new clock net,
``clknet_leaf_0__01030_``, and takes the nearest flop on it that lies inside a ``clk`` chain of
the routed top's chain record. Four flops qualify, and the nearest is chosen::

    metal: u_register_port.ready_delay\[3\]$_DFF_PP0_ is on the leaf and on a chain, 56.560 um away
    metal: u_register_port.ready_delay\[2\]$_DFF_PP0_ is on the leaf and on a chain, 63.960 um away
    metal: u_register_port.ready_delay\[1\]$_DFF_PP0_ is on the leaf and on a chain, 79.060 um away
    metal: u_register_port.ready_delay\[0\]$_DFF_PP0_ is on the leaf and on a chain, 88.760 um away
    metal: spare_register_1_sdfrtp_1 follows u_register_port.ready_delay\[3\]$_DFF_PP0_ on net u_register_port.ready_delay\[3\] and drives u_register_port.read_hold\[1\]$_DFF_P_/SCD

The flop leaves its old place as before (``address0[7]`` now drives ``hold18217``), takes its scan
input from ``ready_delay[3]`` and drives the scan input of ``read_hold[1]``, which followed
``ready_delay[3]`` before. The stage traces that scan path back from the next flop, so that where
a hold buffer sits between the two, the buffer's input is the pin that moves. It writes the chain
record again with every header counted, and ``scan_in[1]`` holds 3,943 flops again. The stage
routes 51 nets instead of 50, because ``ready_delay[3]``'s output changes too. A second run of
the stage into another folder gave the same DEF (``1c6da741e43e4f71``) and chain record.

Hold on the new scan input at ff, from a flat session of the shift mode over the final layout::

    Startpoint: u_register_port.ready_delay[3]$_DFF_PP0_
    Endpoint: spare_register_1_sdfrtp_1
       2.048    2.048   clock network delay (propagated)
       0.234    2.282 ^ u_register_port.ready_delay[3]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
       0.001    2.283 ^ spare_register_1_sdfrtp_1/SCD (sky130_fd_sc_hd__sdfrtp_1)
       2.264    2.264   clock network delay (propagated)
       0.050    2.314   clock uncertainty
      -0.215    2.099   clock reconvergence pessimism
      -0.124    1.975   library hold time
                0.308   slack (MET)

The two clock pins share the path down to the leaf buffer, so reconvergence takes back all but
one picosecond of the derated difference. The other way, delaying the scan input through free
spare buffers without new cells, was not tried, because this one closed with margin.

Results
-------

The ``before`` column is the released change (the flop off every chain) where it has the figure,
and the flop left in its old place (try 3 of ``spc_top_metal-1``, on ``release-5``) for the hold
of its scan input.

==============================================  ==========================  ====================
Figure                                          before                      after
==============================================  ==========================  ====================
hold on the STALL scan input, ss / ff           -0.885 / -0.364 ns          +1.145 / +0.308 ns
shift setup on the STALL scan input, ss / ff    none (tied low)             +47.914 / +49.139 ns
hold into ``read_hold[1]`` scan input, ss / ff  +0.743 / +0.156 ns          +0.958 / +0.228 ns
hold, old neighbours joined, ss / ff            not measured                +1.472 / +0.432 ns
top setup / hold (sign-off slack)               +1.067 / +0.056 ns          +1.0665 / +0.0555 ns
flat setup / hold, 9 runs                       +0.379 / +0.059 ns          +0.379 / +0.059 ns
clock branches, ss / ff                         0.288 / 0.099 ns            0.288 / 0.099 ns
``clk`` chains of the changed top               3,943, 3,942, 3,943         3,943, 3,943, 3,943
nets routed again / rerouted (bound 150)        50 / 110                    51 / 102
cells added, removed, moved, resized            0                           0
==============================================  ==========================  ====================

The path into ``read_hold[1]`` is timed from ``ready_delay[3]`` before, in a session of the
released top with its own parasitics, and from the STALL flop after. The old neighbours are
``address0[7]`` through ``hold18217`` to ``access_address[11]``, which this run does not change.

What was run
------------

* ``make metal-top``, which also ran synthesis of the patched RTL and the late change's partition
  stages again because their copies were older than the checkout. Those gave the release's
  partition DEF and netlist (``4ce8a964880c77b4``, ``c650d2c1effcaae4``).
* ``make metal-check-scan``: PASS, 20 of 20 chains, ``scan_in[1]`` in 3,943 cycles. The same check
  with the released chain record (3,942 on ``scan_in[1]``) on the new netlist fails as it must,
  with ``scan_in[1] to scan_out[1]: 3943 cycles, 3942 listed, WRONG``.
* ``make metal-check-flat-timing``: PASS, 9 runs. ``make metal-check-clock-branches``: PASS.
* ``make metal-equiv``: both jobs EQUIVALENT.
* ``signoff run signoff/spc_top_metal.toml --only slack,clocks,electrical,frozen -j 3``: all four
  PASS (66, 24, 28 and 4 items), nets rerouted 102. Then ``--only
  crossings,structure,antenna,routing``: all four PASS.

What was not run
----------------

No whole sign-off run, and so no ``--record`` of the figures. Of sign-off's groups, lock, design,
bench, coverage, mutants, gatesim, size, equiv, rtl, placement, macros, grid, power, ir, drc, lvs,
corners, parasitics, sdc, constrained, exceptions, goals and record were not run on this layout.
The routing goal was read from the frozen check's figure (102 of 150), not judged by the goals
group. The own checks for IR drop, armed-idle power and four-state reset, and ``make
check-spares``, were not run again. The hold figures of the new paths come from ``report_checks``
in a flat session of the shift mode, as the flat timing check opens it, and not from a report
that make keeps.
