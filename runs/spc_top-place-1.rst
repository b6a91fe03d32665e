spc_top placement, first run on the real netlist
================================================

The top was synthesized against the partition's first views (placed
partition, ideal clock) and placed through ``make top-place``: floorplan,
grid, scan swap, global placement, scan stitching and detailed placement.
Timing is at ss_100C_1v60 with ideal clocks, 5% derates, the SRAMs at 10%
and 0.36 ns of setup uncertainty.

Cause and fix
-------------

The first detailed placement ran repair_design only and ended at a WNS of
-0.87 ns. Two groups of paths stood out in the report.

The correction lanes missed by 0.48 ns between top registers::

  u_correction.g_lane[2].u_lane.scaled[13]$_DFF_P_/D   11.16   11.64   -0.48 (VIOLATED)

repair_timing after repair_design closed them, and the top's own
register-to-register paths now have 0.41 ns to spare.

With test_mode free in the implementation SDC, the reset bypass put the
test_mode port on every reset path, including the partitions' rst_n pins
(-0.44 ns). test_mode is static in every sign-off mode, so the
implementation SDC now holds it at 0 and leaves only scan_en free.

The WNS that is left comes from the partition's view. The array inputs
reach the partition pins within the top's share of 0.5 ns (0.26 ns), but
the view asks for 7.45 ns of setup on ``px_tdc``::

  4.800    4.800 v input external delay
  0.227    5.058 v input267/X (sky130_fd_sc_hd__buf_6)
 -7.454    4.186   library setup time
                  -0.872   slack (VIOLATED)

That is the partition's internal path, which does not yet meet its own
budget (its view gives a minimum period of 12.82 ns). It is left to the
partition.

Results
-------

================================================  ========  ======
figure                                            before    after
================================================  ========  ======
WNS, all paths (ns)                               -0.87     -0.87
WNS, top registers only (ns)                      -0.48     +0.41
WNS, SRAM read after the falling edge (ns) +3.26  +3.32
WNS, mask bits into the partitions (ns)           +8.97     +8.76
TNS (ns)                                          -300.5    -294.7
standard cells, taps aside                        not read  28,220
slew, load and fanout violations                  12        0
================================================  ========  ======

The first signoff ``--early`` run on the placed DEF failed its sdc check,
because no [[timing.port]] entry covered the scan ports and the capture and
shift modes. With those entries added to the configuration it passed lock,
placement (taps), exceptions, constrained and sdc.

Not checked
-----------

Hold, clock latencies and reference pins wait for the clock tree. The
partition views carry no clock insertion delay yet (their clock tree path
is 0), so the port budgets and the balance across the boundary are not
judged here. Synthesis used a local copy of the synthesis script that reads
three Liberty files; the shared script reads one.
