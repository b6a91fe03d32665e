spc_pixel-equiv-1
=================

The equivalence check compares the placed netlist, with the scan outputs taken off and ``scan_en``
held low, against the RTL. Two first attempts gave no answer, and neither counts as a pass.

On the stand-in with the partition's ports, the checker refused the reset bypass: the multiplexer
that passes ``rst_n`` straight to the resets while ``test_mode`` is high can glitch as ``test_mode``
switches, and its rule forbids a pulse on a reset that the RTL's multiplexer could not show.
``test_mode`` is a static test setting, so the check now runs twice: once in functional mode with
``test_mode`` held low and the pulse rule on, and once with ``test_mode`` free and the pulse rule
off, which compares the bypass logic itself.

On the real RTL both jobs then found no relation between the registers within the first minute,
because every register could start in a state that the RTL's reset never leaves. Naming the reset
(``rst_n`` low for 4 clocks) let both jobs finish.

=====================================  ==============  ===============
Job                                    Before          After
=====================================  ==============  ===============
Functional, ``test_mode`` low          no answer       equivalent, 2.2 min
``test_mode`` free, pulse rule off     not run         equivalent, 2.2 min
=====================================  ==============  ===============

Left unchecked: glitches on the reset bypass while ``test_mode`` switches, and the scan paths
themselves, which the scan shift simulation covers.
