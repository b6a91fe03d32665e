release-1
=========

A clean clone of commit ``74ab8c8``, with an empty ``build/`` and the locked limits beside it, ran
``make signoff THREADS=4 SIGNOFF_ARGS=--record``. It rebuilt both levels from the RTL, signed each
off, ran the project's own checks, then built the late change on the rebuilt partition and signed
off and checked it. The partition rebuilt to the same figures as before (4,362 cells, setup
+0.356 ns, hold +0.083 ns), and the top at eight threads to the layout of the last flow run in the
working build (the same flat timing and idle figures to the last digit).

=======================  ===================================================================
step                     result
=======================  ===================================================================
signoff-pixel            SIGNOFF PASS, 28 checks
signoff-top              SIGNOFF FAIL, 29 passed, clocks failed (port register skew)
floorplan, channels      PASS (utilization 49.76%, channels 21.60 um)
flat timing              PASS, 9 runs (ss, tt, ff; three modes), setup +0.221 ns, hold +0.061 ns
IR split                 PASS, 0.341% worst rail (0.011% partition, 0.330% top)
four-state reset         PASS, RTL and netlists of both levels
scan shift               PASS, 4 partition and 20 top chains
armed-idle power         PASS, 13.7% (6.422 of 46.880 mW)
clock branches           PASS, boundary registers within 0.300 ns
signoff-pixel-eco        SIGNOFF OPEN, 27 passed, clocks and electrical open
signoff-top-eco          SIGNOFF FAIL, 29 passed, clocks failed (as the top), levels open
eco-equiv                PASS, both jobs
eco-checks               6 passed, 1 failed: chains (409/408/408/408, frozen order kept),
                         scan, flat timing (+0.181 / +0.061 ns), IR (0.351%), idle with
                         inhibit words (13.9%), reset pass; floorplan fails (53.1%)
=======================  ===================================================================

The top's one failure::

    FAIL  clocks       23 of 24 items passed, 1191 s
            fail port_skew/func/ss_100C_1v60/clk: 0.73743 ns (at most 0.5), u_fifo.ev_data[30]$_DFF_P_/CLK at 5.582, mean 6.319; 74 of 79 port registers over

The correction lanes' storage, now two gates deep, and the partition side, held 0.35 ns late for
the clock branch check, raised the mean arrival of the top's registers, and the event FIFO's port
registers near the root fell early. Commit ``068b3b5`` delays them toward the mean in the clock
stage; ``spc_top-signoff-4`` records the result.

The ECO partition's open items, as this run measured them::

    clocks     slew/func/tt_025C_1v80 185.16 ps (at most 150), u_config.column_inhibit[26]$_DFFE_PP0P_/CLK; 16 of 1633 pins over
    electrical slew/func/ss_100C_1v60 8 pins over; worst eco_03844/A2 1.524 ns (at most 1.5)
    electrical capacitance/func/ss_100C_1v60 2 pins over; worst input13/X 96.47 fF (at most 94.31)

Its figures: setup +0.291 ns, hold +0.076 ns, 610 cells added, 134 removed (fill and replaced
buffers), none moved or resized, 1,401 nets rerouted, utilization 53.1%, mutants 90% and 80%,
64 cycles per event with inhibit words loaded. The ECO top reuses the top's layout, so it failed
the same port skew item; its setup was +0.794 ns and hold +0.045 ns with the ECO's partition views.

Not run: ``signoff run --release`` on any configuration, and the whole clean-checkout run after
``068b3b5``.
