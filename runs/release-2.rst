release-2
=========

A clean clone of commit ``114eb1c``, with an empty ``build/`` and the locked limits beside it, ran
``make signoff THREADS=4 SIGNOFF_ARGS=--record``. It is the first clean-checkout run after the
top's port register fix (``068b3b5``). The frozen design's RTL, constraints and scripts have not
changed since this commit.

The run was stopped during the ECO top's sign-off, because the ECO stage had been changed in the
meantime (``spc_pixel_eco-5``) and its old ECO figures were no longer of use. Every step of the
frozen design had finished.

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
signoff-pixel-eco        SIGNOFF OPEN, 27 passed, clocks and electrical open (the ECO stage
                         before ``spc_pixel_eco-5``: setup +0.259 ns, hold +0.069 ns)
signoff-top-eco          stopped
eco-equiv, eco-checks    not run
=======================  ===================================================================

The frozen design therefore passes sign-off at both levels from a clean checkout, with every own
check passing, and the figures equal those of the working build's runs ``spc_pixel-signoff-2``
and ``spc_top-signoff-4`` to the last digit. The late change is judged in ``release-3``.
