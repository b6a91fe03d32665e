release-8
=========

A clean checkout of commit ``12174e5``, with an empty ``build/``, ran ``make signoff THREADS=4
SIGNOFF_ARGS="--record -j 7"``, the product's lane on CPUs 0 to 7 and the grade's on 8 to 14. It
was the first run with the frame's copies of the validation words and the armed-idle checks at
both corners. The product's lane was stopped after the late change's partition failed, and the
grade's lane ran to its end.

Results
-------

=================  ======================================  ====================================
Level              Verdict                                 Setup / hold (ns)
=================  ======================================  ====================================
``spc_pixel``      SIGNOFF PASS, 28 checks                 +0.530 / +0.081
``spc_top``        SIGNOFF PASS, 30 checks                 +1.329 / +0.054
``spc_pixel_eco``  SIGNOFF FAIL, 20 checks passed          +0.485 / +0.091
``spc_pixel_100``  SIGNOFF PASS, 28 checks                 +0.300 / +0.079
``spc_top_100``    SIGNOFF OPEN, 25 checks passed          +0.297 / +0.039
=================  ======================================  ====================================

The product's own checks passed on the frozen design: flat timing +0.388 / +0.062 ns over 9 runs,
IR 0.332%, four-state reset, scan shift, clock branches, spares, and armed idle 11.0% at ss (4.113
of 37.486 mW) and 9.4% at tt (4.252 of 45.253 mW). The frozen partition and top gave the same
DEFs as the working build.

The late change's partition
---------------------------

::

    fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (eco_03996, eco_invert__00031_, load_slew921)
    fail registers: 402 of 1703 registers' next states differ from the synthesised netlist: u_tdc.coarse[0], ...
    fail slew/func/tt_025C_1v80: 382.28 ps (at most 150), u_trigger.block_count[2]$_DFFE_PP0P_/CLK; 8 of 1714 pins over
    fail cells_added: 1120 (at most 1086)

The working build had the same netlist, and only the layout groups had been run on it. The ECO
re-drives the frozen ``~trigger`` net, and the plan had matched the new cone's inner net, which
has the same function, to that net, since a re-driven net already answers the plan's stimulus with
its new function. The new inverter then read its own output. Re-driven nets and their buffer
trees are now left out of the nets that a copied cone may read. The ``block_count`` flops had
joined a leaf that clocks no array register, 300 um away, and are now placed beside it. The
ECO stage's later fixes and their figures are in ``spc_pixel_eco-8``.

The grade
---------

The grade's lane ended with 2 steps passed and 1 failed. ``spc_top_100`` is open on the locked
testbench's ``stall_bit`` run (row T5) and, new with the 74-row partition, on the clocks group:
"port_skew/func/ss_100C_1v60/clk: 0.59292 ns (at most 0.5),
u_mask_store.g_capture[3].g_port[1].capture_word[11]$_DFF_P_/CLK at 6.937, mean 6.344". Its own
checks missed three items: flat setup -0.027 ns at ss on 2 endpoints, a boundary register of
``u_pixel2`` 0.559 ns from the joint mean at ss (bar 0.300 ns), and armed idle 10.1% at tt (5.621
of 55.849 mW) against the 10% target, while ss reads 11.4% (5.277 of 46.159 mW) against 15%.
Floorplan 50.42% utilization, IR 0.393%, reset, scan and spares passed. Delaying the top's other
port registers to within 0.35 ns of the late chain head was tried once on the working build and
broke the hold of ``ev_ready`` into the event FIFO by 0.016 ns at ff, so it was not kept.
