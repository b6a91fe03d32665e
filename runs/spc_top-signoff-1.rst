spc_top-signoff-1
=================

The first whole sign-off of the top ran on the routed top with the partition's routed views, after
the partition's own whole run. It failed gate simulation and left the levels check open::

    FAIL  gatesim      12 of 24 items passed, 177 s
            fail synth/test=workload: fails from seed3: %Error: trigger_tree.sv:121: Assertion
            failed in spc_tb.dut.u_u_pixel1.u_trigger.result_from_window
    OPEN  levels       0 of 1 items passed, 0 s
            fail spc_pixel: build/signoff/spc_pixel/report.json says OPEN

At the top the partitions simulate as RTL under the synthesized top. From random start 3, the
partition's ``result_from_window`` assertion judged a random ``sts_done`` at the first clock edge,
before the partition's reset had arrived through the top's gate-level reset synchronizer. The
assertion now looks back only over cycles out of reset, as its companion ``window_to_result`` did
already. The trial build of the same bench then passed every run from twelve random starts and
from all ones.

The second run, ``make signoff`` on commit ``344a32a``, ended ``SIGNOFF OPEN`` with 30 checks
passed. Its one open item is the levels check, which follows the partition's open mutant bar.
LVS of the top passed once the partition's own run had passed DRC and LVS on the same GDS.

==============================  =============
figure                          value
==============================  =============
setup slack, func ss (ns)       +1.392
hold slack, func ff (ns)        +0.092
clock latency at ss (ns)        5.51
clock skew, top registers (ps)  757
port registers from mean (ps)   98
clock slew at tt (ps)           103
utilisation with macros         59.0%
synthesized cells, registers    22,249, 11,811
cells of both levels            39,667
power, workload at tt (mW)      65.1, of which SRAMs and partitions 52.6
static drop                     0.32%
DRC and router markers          0
coverage, lines and branches    99.1%, 98.8%
mutants, all and control        90%, 95%
==============================  =============

The own checks of the same run all passed but the clock branch report, which found the outer
partitions' registers up to 0.454 ns ahead of the top's (run ``clocks-1``).
