spc_top-signoff-2
=================

The whole sign-off of the top after the partition clock pins were balanced and the antenna ECO had
run, with ``--record``. It ended open on the levels check alone, which follows the partition's open
mutant bar::

    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN spc_top (not signed off): 29 passed; open: levels

Setup slack fell from +1.392 to +0.657 ns, still met. The clock buffers in front of the outer
partitions' ``clk`` pins, the repair that followed them and the rerouting all changed between the
two runs, and which of them cost the time was not analysed. The record of the earlier run no longer
held, so this run wrote ``runs/signoff.csv`` again.

==============================  =====================  =====================
figure                          spc_top-signoff-1      spc_top-signoff-2
==============================  =====================  =====================
setup slack, func ss (ns)       +1.392                 +0.657
hold slack, func ff (ns)        +0.092                 +0.091
clock latency at ss (ns)        5.51                   5.49
clock skew, top registers (ps)  757                    723
port registers from mean (ps)   98                     99
utilisation with macros         59.0%                  59.1%
power, workload at tt (mW)      65.1                   65.1
static drop                     0.32%                  0.32%
antenna violations              0                      0 (after the ECO)
==============================  =====================  =====================
