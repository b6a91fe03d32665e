spc_pixel-signoff-1
===================

The first whole sign-off of the partition ran on its routed layout (880 x 193.12 um, 32 bins), with
the testbench of the top standing in for the partition's own at ``dut.u_pixel0``. The first attempt
failed two checks::

    FAIL  gatesim      0 of 24 items passed, 125 s
            fail synth/test=registers: fails from seed1: %Error: correction_lane.sv:546:
            Assertion failed in spc_tb.dut.u_correction.g_lane[0].u_lane.bin_within_cells
    ERROR record       0 of 1 items passed, 0 s

Gate simulation starts from random register contents. The assertions of the top's event path had
no reset disable clause, so at the first clock edge, before the reset had acted, they judged random
values. They now carry the same clause as the rest of the design, and every run passed from three
random starts and from all ones. The record error only asked for the first ``--record`` run, which
wrote ``runs/signoff.csv``.

The second attempt, with ``--record``, ended ``SIGNOFF OPEN``: 26 checks passed, and the one open
item is the mutant bar of the partition. The whole runs of ``make signoff`` that followed gave the
same figures and passed the record check as well (27 checks)::

    OPEN  mutants      1 of 2 items passed, 179 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

The five survivors are lost resets on registers that the gated branches clock during reset, so they
are cleared in the first reset cycle anyway, and clock enables whose extra cycles load only zeros.
No test at the ports was found that tells them apart, and they stand in ``signoff/pending``.

==============================  =============
figure                          value
==============================  =============
setup slack, func ss (ns)       +0.356
hold slack, func ff (ns)        +0.083
clock latency at ss (ns)        1.856
clock skew (ps)                 102
port registers from mean (ps)   66
utilisation                     49.76%
cell area (um2)                 76,158
power, workload at tt (mW)      2.05
static drop                     0.0099% (0.18 mV)
DRC and router markers          0
coverage, lines and branches    100%, 100%
mutants, all and control        83.3%, 80%
==============================  =============
