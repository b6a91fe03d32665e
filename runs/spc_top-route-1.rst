spc_top routing, slew and antenna repair
========================================

The first routed tops met setup and hold after extraction but broke the
slew limits, and one net into a partition broke the antenna rule. Figures
are from the final stage: ss_100C_1v60 with the kit's maximum RC rules,
ff_n40C_1v95 with the minimum ones.

Cause and fix
-------------

The first routed run listed 780 pins over their limits in
``final_electrical.rpt``. The worst were on test_mode::

  u_pixel0/test_mode                      1.50    4.39   -2.89 (VIOLATED)

The implementation SDC held test_mode at 0, and repair leaves a constant
net alone. test_mode is now free in that SDC with only its setup dropped,
like scan_en. The SRAM clock gate, which the clock tree moves to the spine
root, also left its enable net far over the limit, so repair_design now
runs after the tree and after global routing as well, with 20% of margin.
That left 32 pins up to 0.83 ns.

The rest were nets that the router's antenna repair had loaded with diodes
and jumpers after the last repair. The route stage now extracts the slow
corner after detailed routing, repairs what is over the limits, and routes
the touched nets again, up to three rounds::

  route: round 1, 29 pins over their slew or load limit
  route: round 2, 13 pins over their slew or load limit
  route: round 3, 0 pins over their slew or load limit

The antenna fault was on ``u_pixel2/mask_bits[69]`` (met2 side-area ratio
641.78 against 400), and the router could not repair it. The run-time copy
of the partition LEF had a second ANTENNAGATEAREA of 0.06 ahead of the
partition's own 0.213. The copy now adds a gate area only to input pins
that have none: 22 of the partition's pins and 57 of the SRAM's.

A sign-off run on that layout then failed its antenna check on one net
into an SRAM, which the flow's own check had passed::

  fail nets: 1 nets break an antenna rule: net3943 on met3 at
  u_mask_store.u_mask3.u_sram/addr0[2] (ratio 2921.33, at most 400.00)

The flow's checker does not count the gate area that the run-time LEF gives
the SRAM's input pins, so the router never protected them. Two changes
followed. Every SRAM input now gets its own buffer 4 um outside its pin,
like the data outputs, and these 920 buffers are kept out of timing repair,
which had removed some of them. A new step, ``make top-antennas``, checks
the final DEF with the open router's checker, which counts those gates, and
fails on any violation. It failed once on ``net4004`` at
``u_mask2/addr0[7]`` before the buffers were kept, and passes now.

Results
-------

==================================  =========  ============  ============  ==============
figure                              first run  repair after  extracted     SRAM input
                                               tree and GRT  repair        buffers
==================================  =========  ============  ============  ==============
pins over slew or load limits       780        32            0             0
worst slew (ns, limit 0.75 or 1.5)  4.39       0.83          none over     none over
antenna violations                  1 (flow)   0 (flow)      1 (sign-off)  0 (open check)
router violations                   0          0             0             0
setup WNS, ss extracted (ns)        +1.46      +2.00         +0.98         +0.52
hold WNS, ff extracted (ns)         +0.087     +0.091        +0.075        +0.050
==================================  =========  ============  ============  ==============

The first column is the 16-bin netlist against the placed partition views,
the others are the 32-bin netlist against the routed ones. The antenna
counts come from the flow's own check, from sign-off, and from
``make top-antennas``.

The own checks were seen to fail on bad inputs: the grid stage stops when
an SRAM is turned back to R0 (its ring sides no longer lie horizontal),
and when the SRAM grid has no met4 to met5 connection (a ring side without
a via); the GDS merge stops when the partition GDS is left out; the antenna
step stopped on net4004 as above.

Not checked
-----------

Power and IR drop in sign-off wait for the workload. The drop was only
estimated with the router's own analysis at tt, with an activity of 0.1,
5 mW for each SRAM and 20.3 mW for each partition: 1.38% on VPWR and 1.34%
on VGND, against the top's share of 2%. DRC and LVS of the merged GDS were
not run.
