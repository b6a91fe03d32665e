spc_top_metal-3
===============

The metal-only change failed sign-off in ``release-7``, the first run on a top rebuilt with the
SRAM factors from the kit. This run finds the cause and repeats the change on that run's routed
top and late-change partitions, copied into a folder of its own.

Cause
-----

The change hangs three loads on existing nets: a ``nor2_2`` input on ``ev_ready`` beside the
``ev_valid`` register, the ``STALL`` flop's reset pin on the core reset, and the ``status_access``
net from a ``nor2_2`` into gates of two other groups. On the rebuilt top:

- ``ev_ready`` was taken at its input buffer's own net. Repair had left a ``clkbuf_1`` there and
  carried the 550-um wire to the event FIFO on a pair of inverters behind it, so the new load hung
  the whole wire on the ``clkbuf_1``: 135 fF and 2.47 ns of slew at ss, and -0.627 ns of setup on
  the FIFO's ``store_count`` from ``ev_ready``. In ``release-6`` the input buffer was a ``buf_6``.
- The core reset was taken at the net of ``u_control.run``, 389 um from the flop, which lifted
  that leaf's slew to 0.99 ns at ss (bar 0.75 ns).
- ``status_access`` reached 0.95 ns of slew at ss from its ``nor2_2``.

Fix
---

A tapped signal is now taken at the net of its own polarity, in its tree of buffers and pairs of
inverters, that has a load nearest the spare it feeds: ``ev_ready`` 13 um from the link cells and
the core reset 20 um from the flop. ``status_access`` gets a spare ``buf_4`` of its group, which
makes 20 spares and 52 nets routed again.

Results
-------

=====================================  ======================  ======================
figure                                 release-7               this run
=====================================  ======================  ======================
setup at ss, sign-off                  -0.627 ns               +1.035 ns
hold at ff, sign-off                   +0.011 ns               +0.011 ns
electrical items passed                16 of 28                28 of 28
flat setup / hold                      -0.939 / +0.030 ns      +0.379 / +0.030 ns
boundary registers at ss / ff          0.218 / 0.093 ns        0.220 / 0.093 ns
spares used, nets routed again         19, 51                  20, 52
nets rerouted (bound 150)              89                      85
cells added, removed, moved, resized   0                       0
=====================================  ======================  ======================

Sign-off's structure, crossings, antenna, frozen, electrical, slack and routing groups passed, and
so did the own flat timing, scan shift through all 20 top chains and clock branch checks, and both
equivalence jobs. The clocks group passed too. The goals group passed its five items on the
change (85 nets rerouted against 150, no cell added, removed, moved or resized) and could not
judge the three that need figures of groups left out of this run (die area, aspect, cycles per
event).

A whole sign-off run of ``spc_top_metal`` then ran on the same layout, with the late change's
partition sign-off of ``release-7`` beside it. It passed 31 checks, among them drc, lvs, ir,
bench, coverage (99.4% of lines, 99.2% of branches) and mutants (90% and 95%), with setup
+1.035 ns, hold +0.011 ns and 69 nets rerouted. It failed only ``record``::

    fail cell_area_um2: 6.0223e+05, recorded as 6.164e+05 (within 1.23e+04)

That checkout's run table still held release 1.2's top, and the table committed with
``release-7`` records the rebuilt top's 602,225 um2. A whole clean ``make signoff`` with the fix
has not run.
