spc_top-eco-1
=============

Putting clock buffers in front of the outer partitions' ``clk`` pins changed the top's routing, and
the next whole sign-off of the top failed its antenna check on one net::

    FAIL  antenna      0 of 1 items passed, 90 s
            fail nets: 1 nets break an antenna rule: net5921 on met3 at u_pixel3/ctl_time[14]
            (ratio 496.41, at most 400.00)

The route stage repairs antennas with the router's own checker, which does not count the gate
area that the run-time LEF gives the partition's inputs, so it never saw this net. The open
checker on the final DEF (``make top-antennas``) found the same net.

A scripted ECO stage now runs on the routed database between routing and the final stage. It reads
the open checker's list of failing nets on the routed DEF, puts a diode two rows below each macro
input pin on those nets, legalizes it, destroys and routes again only those nets, and fills the
rows again. On this layout it placed one diode::

    eco: 1 nets over their antenna ratio: net5921
    eco: diode eco_antenna_diode_0 at u_pixel3/ctl_time[14] on net5921

The open check of the final layout then reported no violation (``antennas: 0 nets over their
ratio``), and the whole sign-off of the top is recorded in ``spc_top-signoff-2``.
