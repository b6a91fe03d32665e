spc_pixel_eco-6
===============

A clean clone of ``a49e36a``, built by ``make signoff THREADS=4`` on another machine, gave every
figure of the frozen design to the last digit but a different ECO partition: 595 cells added
against 556 in ``release-3``, 1,315 nets rerouted against 1,264, utilization 53.13% against
53.03%, setup at ss +0.348 ns against +0.324 ns, and setup of the ECO top +1.474 ns against
+1.465 ns. The patched netlist (4,654 cells) and the plan's count of 470 new cells were the same
in both.

The ECO stage (``make eco-pixel THREADS=4`` with an empty ``HOME``) was then run on copies of the
frozen partition of ``release-3`` in clones at three paths, on CPUs 0-3, on CPUs 8-14 and on two
CPUs (4-5) for the four threads, with different values of ``PYTHONHASHSEED``. Each result of the
stage was compared: the plan's edit list, chain order and report, the stage logs and reports, both
checkpoints written as DEF, and the final DEF, netlist and parasitics. The first result that
differed was the plan's edit list ``edits.tcl``. Its report stayed the same, but 263 of the 470
planned places moved by up to 0.6 um, and 10 scan links among the appended flops changed order.
Legalization, repair and routing then started from different places, and every later result
differed.

Cause
-----

``flow/eco/plan.py`` kept the names of the frozen nets in a Python set. It built from that set
the lists of frozen nets that match a copied input, the clock leaves of each branch and the
branches of ``scan_en``, and it takes the first of equal entries in each of them. The first
matching net anchors a copied gate's place, and the first of equally near drivers gets the
connection. Python hashes strings with a new random key in every process unless
``PYTHONHASHSEED`` is set, so every run of the plan walked the set in its own order. Sixteen seeds
(0 to 15) gave six different edit lists, which gave the following when laid out on this
machine:

===========  ===========  =============  ===========  =================  ====================
seed         cells added  nets rerouted  utilization  setup, stage (ns)  frozen nets over a
                                                                         limit after repair
===========  ===========  =============  ===========  =================  ====================
0            572          1,230          53.00%       +0.21              4
1            618          1,341          53.23%       +0.20              5
3            595          1,315          53.13%       +0.21              6
5            556          1,252          53.07%       -0.249             6
12           555          1,254          53.05%       +0.14              6
2, 15        556          1,264          53.03%       +0.14              7
===========  ===========  =============  ===========  =================  ====================

Seed 3 gives the other machine's figures exactly, and its sign-off setup slack at ss is +0.348 ns
as there. Seeds 2 and 15 give the edit list of ``release-3``. Seed 5 misses setup at the stage's
own extraction, on the path from ``cfg_addr[4]`` into the new inhibit flops. The old plan under seed 3 gave the same DEF on
CPUs 0-3 and 8-14, and the fixed plan gave the same checkpoints, DEF, netlist and parasitics on
every CPU set, core count, clone path and ``HOME`` tried. Make passes the thread count to every
layout step and no step has a time limit, so the hash seed was the only cause found.

Fix
---

The plan now sorts the frozen nets by name before it builds a list from them. Two other walks
over sets are ordered too, although neither changed an edit list here: the input ports when the
most common port buffer is chosen, and the new cells on one net when their places are averaged.
The fixed plan writes one edit list for every seed tried (0, 1, 2, 3, 5, 7, 11, 29, 12345, 31337
and unset), and it is the edit list of ``release-3``, so the ECO figures of ``release-3`` stand.

Lines of the stage log, fixed plan against the old plan under seed 3::

    eco: 258 frozen nets with new pins, 7 of them over a limit
    eco: 70 frozen nets split by repair

    eco: 258 frozen nets with new pins, 6 of them over a limit
    eco: 80 frozen nets split by repair

Two runs of the fixed stage from an empty ``build/eco``, each in its own clone with a new
``HOME``: run A on CPUs 0-3 with ``PYTHONHASHSEED=11``, run B on CPUs 8-14 with
``PYTHONHASHSEED=29``. The cell and net figures are from the sign-off groups frozen, goals and
placement, and setup and hold at ss and ff from the group slack.

==========================  =================  ================  ================  ================
figure                      other machine      old, seed 3       fixed, run A      fixed, run B
==========================  =================  ================  ================  ================
cells added (goal 646)      595                595               556               556
cells removed               not read           134               134               134
cells moved / resized       not read           0 / 0             0 / 0             0 / 0
nets rerouted (goal 1,615)  1,315              1,315             1,264             1,264
utilization                 53.13%             53.13%            53.03%            53.03%
setup / hold (ns)           +0.348 / not read  +0.348 / +0.045   +0.324 / +0.044   +0.324 / +0.044
setup / hold, stage (ns)    not read           +0.21 / +0.06     +0.14 / +0.06     +0.14 / +0.06
final DEF, sha256           not read           ``fa6525cb450b``  ``21c08ee480bc``  ``21c08ee480bc``
final netlist, sha256       not read           ``10f278c37537``  ``a08bcbca26a6``  ``a08bcbca26a6``
==========================  =================  ================  ================  ================

Both fixed runs equal ``release-3`` in the final DEF, netlist and parasitics, and in every report
of the stage. ``make eco-top THREADS=4`` then ran in both clones. The partition's three Liberty
views equal those of ``release-3``, and KLayout's ``strmcmp`` finds the two merged top GDS files
equal (it fails on a partition GDS of the old plan). The ECO top's slack group gave setup
+1.465 ns and hold +0.060 ns in run A, as in ``release-3``, and setup +1.474 ns under the old plan
with seed 3, as on the other machine.

Not checked
-----------

Neither level had a whole sign-off after the fix, and the equivalence check was not rerun. The
clean build on the other machine was not repeated with the fix. GDS files differ byte for byte
from run to run, because the GDS writer stamps the date into the library and cell headers, so
they were compared with ``strmcmp`` rather than by checksum.
