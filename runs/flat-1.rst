flat-1
======

The first flat timing of both levels read the routed top with its extracted parasitics and the
routed partition's netlist and parasitics once for each of the four copies, in every mode at
ss_100C_1v60 and ff_n40C_1v95. The functional mode met setup and hold everywhere, with the
boundary paths well inside their budgets: into the copies 1.43 to 2.40 ns of setup slack at ss,
out of them 1.57 to 2.78 ns, and 0.077 ns of hold at ff.

The capture and shift modes failed setup at ss on 212 endpoints, all of them recovery checks on
partition flops, all starting at ``rst_n``::

    capture at ss_100C_1v60
    all                      -0.629    -66.324      212      0.312      0.000        0

In the test modes ``test_mode`` is high, so the resets bypass their synchronizers and run from the
pin through the top to every partition flop. The top's constraints bounded every path from the
reset pins to 8 ns, which suits the functional mode, where the pins reach only the top's two
synchronizers. The flat path to ``u_pixel1`` took 8.84 ns: about 5.5 ns in the top to the
partition pin and 3.4 ns inside, of which 1.1 ns were two hold buffers on the partition's
``rst_n`` input. Neither level's own sign-off sees the whole path, because the top stops at the
partition's Liberty pin.

The test modes now bound the resets to 20 ns of the 50-ns test cycle, which leaves the tester
30 ns, and the functional mode keeps 8 ns.

=================================  ==========  ==========
figure                             before      after
=================================  ==========  ==========
capture and shift, setup WNS (ns)  -0.629      see flat-2
functional setup WNS at ss (ns)    +0.683      see flat-2
functional hold WNS at ff (ns)     +0.077      see flat-2
=================================  ==========  ==========

The typical corner was not timed. SRAM arcs use the typical view with the 10% derate of the
constraints, so the paths through the SRAMs are estimates.
