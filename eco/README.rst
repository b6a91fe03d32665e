Late change
===========

The late change adds the two column-inhibit words to each partition, as the *Tidewater-SPC
specification*, section *Late change*, describes them. The frozen RTL and testbench stay as they
are. This folder holds the change as patches for ``patch -p1``, taken against the repository:

=================== ===============================================================
File                Contents
=================== ===============================================================
``rtl.patch``       The inhibit words in ``pixel_config``, the column gating, the
                    inhibit abort, the trigger block and the frame's copies of the
                    inhibit words and thresholds in ``trigger_tree``, the added
                    abort term in ``pixel_control``, and the wiring in
                    ``spc_pixel``
``testbench.patch`` The reference model and the tests of the change
=================== ===============================================================

How make applies them
---------------------

``make eco-src`` copies ``rtl/`` and ``tb/`` to ``build/eco/src/`` and applies ``rtl.patch`` there,
then ``testbench.patch`` when it exists. It fails if either patch leaves a reject. The copy is
made again whenever a patch or a frozen source changes, and ``build/eco/src/patched.txt`` says
whether the testbench patch was applied. Every later ECO target starts from this copy:

=================== ===========================================================================
Target              Result
=================== ===========================================================================
``eco-synth``       The patched partition, synthesized with the frozen settings
``eco-pixel``       The ECO on the frozen routed partition, to ``build/eco/spc_pixel/final/``
``eco-pixel-views`` Timing views and abstract, to ``build/eco/spc_pixel/views/``
``eco-equiv``       Equivalence of the ECO's final netlist with the patched RTL
``eco-top``         The top's final GDS with the ECO partition merged in
``eco-function``    The sign-off groups lock, design, bench and mutants of both ECO levels
=================== ===========================================================================

The designs ``spc_pixel_eco`` and ``spc_top_eco`` in ``designs/`` name the patched copies, and
their sign-off configurations in ``signoff/`` compare the result with the frozen layouts.

To change the patch, edit a copy of the frozen sources and write the difference again with
``git diff --no-index`` from a folder that holds the frozen ``rtl/`` as ``a/rtl`` and the edited
one as ``b/rtl``.

Metal-only change
-----------------

``metal/`` holds the metal-only change of the top, ``STATUS.STALL``, as the *Tidewater-SPC
specification*, section *Metal-only change*, describes it. Its patches are taken against the late
change's patched copy, so that the product's sources carry both changes:

============================= ===============================================================
File                          Contents
============================= ===============================================================
``metal/rtl.patch``           The STALL flop, its clear decode and the read of bit 3 in
                              ``control_regs``, and the ``link_stall`` wiring in ``spc_top``
``metal/testbench.patch``     STALL in the reference model, and the new tests in
                              ``spc_stall_pkg`` and ``spc_backlog_pkg``
============================= ===============================================================

``make metal-src`` copies ``build/eco/src/`` to ``build/metal/src/`` and applies both patches
there, and fails on a reject. The later targets start from that copy:

===================== ===========================================================================
Target                Result
===================== ===========================================================================
``metal-sim``         One bench run of the patched sources (``TEST=name SEED=n``)
``metal-synth``       The patched top, synthesized with the top's settings, for the equivalence
``metal-top``         The change in metal on the routed top, its final files and its GDS with the
                      late change's partitions, in ``build/metal/final/``
``metal-equiv``       Equivalence of the changed top's final netlist with the patched RTL
``metal-checks``      The own checks on the changed top
``metal-function``    The sign-off groups lock, design and bench of ``spc_top_metal``
===================== ===========================================================================
