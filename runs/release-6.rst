release-6
=========

A clean clone of commit ``d04b6eb``, with an empty ``build/`` and the locked limits beside it,
ran ``make signoff THREADS=4 SIGNOFF_ARGS="--record -j 8"`` on CPUs 0 to 9 in 126 minutes
(21:14 to 23:20). It rebuilt both levels with their spares and decap fill, the late change and
the metal-only change from the RTL, signed each of the five configurations off and ran every own
check. The layout ran at 4 threads (the top at its fixed 8), and the sign-off runs at 8 cores.

=======================  ===================================================================
step                     result
=======================  ===================================================================
signoff-pixel            SIGNOFF PASS, 28 checks, setup +0.530 ns, hold +0.081 ns
signoff-top              SIGNOFF PASS, 30 checks, setup +1.439 ns, hold +0.056 ns
floorplan, channels      PASS (utilization 50.69%, channels 21.60 um)
flat timing              PASS, 9 runs, setup +0.388 ns, hold +0.059 ns
IR split                 PASS, 0.333% worst rail
four-state reset         PASS, RTL and netlists of both levels
scan shift               PASS, 4 partition and 20 top chains
armed-idle power         PASS, 9.4% (4.278 of 45.633 mW; limit 15%, target 10%)
clock branches           PASS, boundary registers within 0.257 ns at ss and 0.087 ns at ff
spares                   PASS, 108 groups, 1,404 cells as made
signoff-pixel-eco        SIGNOFF PASS, 29 checks, setup +0.516 ns, hold +0.095 ns; 607 cells
                         added, 134 removed, none moved or resized, 1,301 nets rerouted
signoff-top-eco          SIGNOFF PASS, 31 checks, setup +1.439 ns, hold +0.056 ns
eco-equiv                PASS, functional and test-mode jobs
eco-checks               6 passed, 1 failed: chains (411 each, frozen order kept), scan, flat
                         timing (+0.379 / +0.059 ns), IR (0.347%), armed idle with inhibit
                         words (9.7%, 4.480 of 46.105 mW), reset pass; floorplan fails
                         (utilization 54.05%, listed in ``signoff/pending``)
signoff-top-metal        SIGNOFF PASS, 31 checks, setup +1.067 ns, hold +0.056 ns; 0 cells
                         added, removed, moved or resized, 110 nets rerouted (bound 150)
metal-equiv              PASS, functional and test-mode jobs
metal-checks             6 passed: scan (20 top chains, STALL flop off them), flat timing
                         (+0.379 / +0.059 ns), IR (0.347%), armed idle (9.7%, 4.488 of
                         46.113 mW), reset, clock branches (0.288 ns at ss, 0.099 ns at ff)
=======================  ===================================================================

``make signoff`` ended with 17 steps passed and 1 failed, the listed utilization of the ECO
partition. All five configurations ended SIGNOFF PASS in this one run.

What changed since ``release-5``
--------------------------------

Commit ``d04b6eb`` changes how the late change clocks its 64 inhibit flops
(``runs/spc_pixel_eco-7.rst``): they hang on a copy of ``u_gate_config`` and of its root buffer,
so the frozen configuration branch keeps its load. Only the late change and what reads it were
rebuilt differently: the partition and the top have the same final DEF as in ``release-5``. The
metal-only change reads the late change's partition views, so its router saw other blockages and
rerouted 110 nets where ``release-5m`` rerouted 113.

Repeatability
-------------

The late change and the metal-only change were built twice more, in a worktree at another path
with its own ``HOME``, on CPUs 10 to 13, from the frozen partition and top of ``release-5``, whose
final DEFs are those of ``release-6``: once with the default hash seed and once with
``PYTHONHASHSEED=29`` after the late change's and the metal-only change's folders were removed.
All three gave the same files.

==============================  ======================  ======================
file                            release-6 (sha256)      both other builds
==============================  ======================  ======================
partition, final DEF            ``41c52d616cc551e3``    ``41c52d616cc551e3``
top, final DEF                  ``479f4807f3d6d9f3``    ``479f4807f3d6d9f3``
ECO partition, final DEF        ``4ce8a964880c77b4``    ``4ce8a964880c77b4``
ECO partition, final netlist    ``c650d2c1effcaae4``    ``c650d2c1effcaae4``
metal-only top, final DEF       ``25c4a8c3c60b89a7``    ``25c4a8c3c60b89a7``
==============================  ======================  ======================

The partition and top DEFs are those of ``release-5`` and ``release-5b`` (a clean build on CPUs 8
to 14 with ``PYTHONHASHSEED=29``), so the base layers have been built the same three times from
clean folders.

Release runs
------------

``signoff run --release -j 8`` then ran on each configuration in the same clean build, one after
another, each into a folder of its own, from 23:25 to 00:53. A release run counts only each
level's main bench for coverage and mutants.

==================  =============================  ==========  =====================
configuration       verdict                        time        mutants, all / control
==================  =============================  ==========  =====================
``spc_pixel``       SIGNOFF PASS, 29 checks        2 min       86.7% / 80%
``spc_top``         SIGNOFF PASS, 31 checks        31 min      90% / 95%
``spc_pixel_eco``   SIGNOFF PASS, 30 checks        3 min       86.7% / 80%
``spc_top_eco``     SIGNOFF PASS, 32 checks        27 min      90% / 95%
``spc_top_metal``   SIGNOFF PASS, 32 checks        26 min      90% / 95%
==================  =============================  ==========  =====================

``make handoff THREADS=2`` then wrote its 54 files from the same build in 40 seconds. It wrote the
top's timing views, one corner a session, and rebuilt no layout. Its manifest names the commit
with a changed working tree, because ``--record`` had rewritten ``runs/signoff.csv`` in the clone.

CI's test command, ``.ci/run``, ran on another fresh clone of ``d04b6eb`` with an empty ``HOME``
on CPUs 10 to 14 while the release runs went on: 10 steps passed, none failed, in 22 minutes.

Before and after
----------------

======================================  ======================  ======================
figure                                  release-4               release-6
======================================  ======================  ======================
setup at ss, partition / top            +0.356 / +0.863 ns      +0.530 / +1.439 ns
setup at ss, ECO partition / metal top  +0.324 / --             +0.516 / +1.067 ns
hold at ff, partition / top             +0.083 / +0.105 ns      +0.081 / +0.056 ns
hold at ff, ECO partition               +0.044 ns               +0.095 ns
flat setup / hold                       +0.221 / +0.107 ns      +0.388 / +0.059 ns
flat setup / hold with the ECO          +0.206 / +0.107 ns      +0.379 / +0.059 ns
boundary balance at ss / ff             0.287 / 0.092 ns        0.257 / 0.087 ns
the same with the ECO's partitions      not checked             0.288 / 0.099 ns
port register balance, top at ss        0.416 ns                0.248 ns
port register balance, ECO partition    --                      0.097 ns (bar 0.3)
mean insertion at ss, partition / top   1.856 / 6.255 ns        1.880 / 6.315 ns
clock-pin slew at tt, partition / top   101 / 106 ps            93 / 113 ps
clock-pin slew at tt, ECO partition     --                      141 ps (bar 150)
placed cells, partition / top           5,371 / 47,182          5,521 / 47,535
cell area, partition / top              76,158 / 603,887 um2    77,632 / 616,401 um2
cell area, ECO partition                81,343 um2              82,967 um2
utilization, partition / ECO            49.76% / 53.03%         50.69% / 54.05%
leakage at tt, partition / top          30.4 nW / 76.39 uW      54.0 nW / 76.90 uW
armed idle / full load, die             4.364 / 45.895 mW       4.278 / 45.633 mW
with the ECO and inhibit words          4.536 / 46.322 mW       4.480 / 46.105 mW
with the metal-only change              --                      4.488 / 46.113 mW
======================================  ======================  ======================

The rows that do not name the ECO or the metal-only change are those of ``release-5``, whose
partition and top are the same layouts.

Margin given away: the top's hold at ff fell from +0.105 to +0.056 ns and flat hold from +0.107 to
+0.059 ns (a scan shift path into a boundary register that the routed balance delays), and the
top's clock-pin slew rose from 106 to 113 ps. Against ``release-5``, the late change now adds 607
cells instead of 553 (goal 646) and reroutes 1,301 nets instead of 1,193 (goal 1,615), and the
metal-only top's setup is +1.067 ns instead of +1.103 ns.
