spc_pixel-signoff-2
===================

The partition's layout is the one of ``spc_pixel-signoff-1``, unchanged. What changed is the
verification: a second testbench, ``spc_pixel_tb``, drives the partition at its own ports and checks
them in every cycle, including the rule that its strobes and read data rest from the instant
``rst_n`` falls (interface document, section Partition ports). It is listed as ``[[extra_bench]]``,
so it counts for coverage and mutants, while the bench and gate simulation checks still run the
top's testbench with the partition at ``dut.u_pixel0``.

The whole run, with ``--record``, on commit ``d81aa42``, ended ``SIGNOFF PASS`` with 28 checks
passed and none open::

    PASS  mutants      2 of 2 items passed, 282 s
    PASS  coverage     3 of 3 items passed, 194 s
    SIGNOFF PASS spc_pixel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

==============================  =====================  =====================
figure                          spc_pixel-signoff-1    spc_pixel-signoff-2
==============================  =====================  =====================
mutants, all                    25 of 30 (83.3%)       27 of 30 (90%)
mutants, control                16 of 20 (80%)         16 of 20 (80%)
coverage, lines and branches    100%, 100%             100%, 100% (277, 72)
setup slack, func ss (ns)       +0.356                 +0.356
hold slack, func ff (ns)        +0.083                 +0.083
==============================  =====================  =====================

Three mutants of the whole draw still survive and four of the control draw. By their kind, they
are a clock enable that stays open (the readout branch runs in armed idle with nothing to load),
an accumulator enable whose extra cycles add zero, and a register that is cleared by the first
reset edge as well as by the reset. None changes a port of the partition, so neither bench can see
them. They cost only armed-idle clock power, which the project's own idle power check measures on
the layout, not on a mutant.

The extra bench does not count at ``--release``. With the top's testbench alone the whole draw is
25 of 30, under the bar of 26, so a release run of the partition reads the mutant check as failed
until the partition's own bench becomes its main bench.
