release-3
=========

A clean clone of commit ``03d2e7a``, with an empty ``build/`` and the locked limits beside it, ran
``make signoff THREADS=4 SIGNOFF_ARGS=--record`` in 82 minutes. It rebuilt both levels from the
RTL, signed each off, ran the own checks, then built the late change on the rebuilt partition
with the ECO stage of ``spc_pixel_eco-5`` and signed off and checked it.

=======================  ===================================================================
step                     result
=======================  ===================================================================
signoff-pixel            SIGNOFF PASS, 28 checks, setup +0.356 ns, hold +0.083 ns
signoff-top              SIGNOFF PASS, 30 checks, setup +1.474 ns, hold +0.078 ns
floorplan, channels      PASS (utilization 49.76%, channels 21.60 um)
flat timing              PASS, 9 runs (ss, tt, ff; three modes), setup +0.221 ns, hold +0.058 ns
IR split                 PASS, 0.341% worst rail (0.011% partition, 0.330% top)
four-state reset         PASS, RTL and netlists of both levels
scan shift               PASS, 4 partition and 20 top chains
armed-idle power         PASS, 13.7% (6.402 of 46.880 mW)
clock branches           PASS, boundary registers within 0.300 ns at ss and ff
signoff-pixel-eco        SIGNOFF PASS, 29 checks, setup +0.324 ns, hold +0.044 ns
signoff-top-eco          SIGNOFF PASS, 31 checks, setup +1.465 ns, hold +0.060 ns
eco-equiv                PASS, functional and test-mode jobs
eco-checks               6 passed, 1 failed: chains (409/408/408/408, frozen order kept),
                         scan, flat timing (+0.206 / +0.058 ns), IR (0.356%), armed idle with
                         inhibit words (13.9%, 6.574 of 47.310 mW), reset pass; floorplan
                         fails (utilization 53.0%)
=======================  ===================================================================

``make signoff`` ended with 13 steps passed and one failed, the ECO's floorplan check::

    check_floorplan: FAIL utilization: 53.0% lies outside 47 to 53%
    channels: failed: partition utilization 53.03% is over 51%

The 69 new scan flops alone take 2,158 um2, and the target's tolerance leaves 1,970 um2 above the
frozen partition's 78,877 um2, so this miss stands in ``signoff/pending`` and the target is not
relaxed.

The ECO's own goals in this run: 556 cells added, 134 removed (fill, and the frozen buffers and
cones that the new drivers replace, with their antenna diodes), none moved or resized, and 1,264
nets rerouted. The new clock leaves reach 127.6 ps at tt (bar 150). Mutants (all, control logic):
90% and 80% for both partition configurations, 90% and 90% for the top, 90% and 95% for the
ECO top.

Every figure of the frozen design equals ``release-2`` and the working build's runs to the last
digit, and the ECO's equal the working build's ``eco-s2-10`` run of ``spc_pixel_eco-5``.

Release runs
------------

After ``make signoff``, ``signoff run --release -j 4`` ran on each configuration in the same clean
build, one after another, each into a folder of its own. A release run counts only each level's
main bench for coverage and mutants.

==================  =============================  ==========
configuration       verdict                        time
==================  =============================  ==========
``spc_pixel``       SIGNOFF PASS, 29 checks        4 min
``spc_top``         SIGNOFF PASS, 31 checks        25 min
``spc_pixel_eco``   SIGNOFF PASS, 30 checks        4 min
``spc_top_eco``     SIGNOFF PASS, 32 checks        26 min
==================  =============================  ==========

Both partition configurations' mutants read 26 of 30 (86.7%, bar 85%) and 16 of 20 in control
logic with the main bench alone; the tops read 90% and 90% (frozen) and 90% and 95% (ECO). The fourth survivor beside the three of the whole run is the readout clock
gate's input clock inverted, which only the top's bench catches.

``make handoff`` then wrote its 44 files from the same build in 28 seconds, without rebuilding.

