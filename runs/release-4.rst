release-4
=========

A clean clone of commit ``7d90a0b``, with an empty ``build/`` and the locked limits beside it, ran
``make signoff THREADS=4 SIGNOFF_ARGS=--record`` in 87 minutes. It rebuilt both levels and
the late change from the RTL, signed each configuration off and ran every own check. This is the
build of release 1.1.

=======================  ===================================================================
step                     result
=======================  ===================================================================
signoff-pixel            SIGNOFF PASS, 28 checks, setup +0.356 ns, hold +0.083 ns
signoff-top              SIGNOFF PASS, 30 checks, setup +0.863 ns, hold +0.105 ns
floorplan, channels      PASS (utilization 49.76%, channels 21.60 um)
flat timing              PASS, 9 runs (ss, tt, ff; three modes), setup +0.221 ns, hold +0.107 ns
IR split                 PASS, 0.332% worst rail (0.011% partition, 0.321% top)
four-state reset         PASS, RTL and netlists of both levels
scan shift               PASS, 4 partition and 20 top chains
armed-idle power         PASS, 9.5% (4.364 of 45.895 mW; limit 15%, target 10%)
clock branches           PASS, boundary registers within 0.287 ns at ss and 0.092 ns at ff
signoff-pixel-eco        SIGNOFF PASS, 29 checks, setup +0.324 ns, hold +0.044 ns
signoff-top-eco          SIGNOFF PASS, 31 checks, setup +0.863 ns, hold +0.105 ns
eco-equiv                PASS, functional and test-mode jobs
eco-checks               6 passed, 1 failed: chains (409/408/408/408, frozen order kept),
                         scan, flat timing (+0.206 / +0.107 ns), IR (0.349%), armed idle with
                         inhibit words (9.8%, 4.536 of 46.322 mW), reset pass; floorplan
                         fails (utilization 53.0%)
=======================  ===================================================================

``make signoff`` ended with 13 steps passed and one failed, the ECO's floorplan check, as in
release 1.0::

    check_floorplan: FAIL utilization: 53.0% lies outside 47 to 53%

The frozen partition and the late change are those of release 1.0. Every figure of the
partition and of the ECO partition equals ``release-3``: 556 cells added, 134 removed, none moved
or resized, 1,264 nets rerouted, setup +0.324 ns and hold +0.044 ns. The top's layout equals the
working build's run 11 of ``spc_top-idle-2`` to the last digit (same final DEF).

Repeatability of the late change
--------------------------------

A second clean clone of ``7d90a0b`` (``release-4b``) built the partition, the top and the late
change with ``make pixel-route pixel-views``, ``make top-gds`` and ``make eco-pixel eco-top`` on
CPUs 8 to 14 with ``PYTHONHASHSEED=29``, while ``release-4`` ran unpinned with no seed set. Both
gave the same final DEF and netlist of the ECO partition and the same final DEF of the top, and
sign-off's groups frozen, goals and placement on ``release-4b`` read 556 cells added, 0 moved, 0
resized and 1,264 nets rerouted, as ``release-4`` does.

==============================  ======================  ======================
file                            release-4 (sha256)      release-4b (sha256)
==============================  ======================  ======================
ECO partition, final DEF        ``21c08ee480bcf832``    ``21c08ee480bcf832``
ECO partition, final netlist    ``a08bcbca26a6102b``    ``a08bcbca26a6102b``
top, final DEF                  ``e7fca7b6b10d4628``    ``e7fca7b6b10d4628``
==============================  ======================  ======================

GDS files carry the time they were written, so they differ byte for byte and were not compared.

Release runs
------------

After ``make signoff``, ``signoff run --release -j 4`` ran on each configuration in the same
clean build, one after another, each into a folder of its own. A release run counts only each
level's main bench for coverage and mutants.

==================  =============================  ==========
configuration       verdict                        time
==================  =============================  ==========
``spc_pixel``       SIGNOFF PASS, 29 checks        3 min
``spc_top``         SIGNOFF PASS, 31 checks        24 min
``spc_pixel_eco``   SIGNOFF PASS, 30 checks        4 min
``spc_top_eco``     SIGNOFF PASS, 32 checks        27 min
==================  =============================  ==========

Both partition configurations' mutants read 26 of 30 (86.7%, bar 85%) and 16 of 20 in control
logic with the main bench alone; the tops read 90% and 95%. The gating checkers run in extra
benches, which a release run leaves out, so the readout enable left open survives the
partition's main bench here as in release 1.0.

``make handoff`` then wrote its 44 files from the same build in 39 seconds. It wrote the top's
timing views and rebuilt no layout. Its manifest names the commit with a changed working tree,
because ``--record`` had rewritten ``runs/signoff.csv`` in the clone.

