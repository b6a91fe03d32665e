spc_top clock tree, first runs
==============================

The clock tree of the top was tried three ways on the placed top of the
16-bin netlist, against the partition's placed views. Latencies are at
ss_100C_1v60 with placement wires unless marked ff.

Cause and fix
-------------

The stock tree builder, run once from the clk port, made one tree over all
7,982 sinks behind the clk port, 7 to 14 levels deep::

  Clock net "clk"  Sinks 7982  Path depth 7 - 14
  Latency 3095.8 - 5011.1 ps, skew 1915.3 ps, wire 223317 um

The SRAM clock pins, all behind one clock gate, came last at 5.73 ns. Setup
was -2.11 ns and hold -0.21 ns before repair.

The trunk and spine were then built by hand: two clkbuf_16 up the central
channel, a binary spine of equal branches along the middle of the middle
band (root, two repeaters, the outer partition channels, the partition
centres) and eight taps at the partition quarters. The SRAM clock gate was
moved to the spine root and given its own binary tree along the top of the
SRAM row. Every other sink of clk was hung on its nearest tap, and the
builder was run once over the eight tap nets, the 200 gated nets and
reg_clk. With the gated nets listed in the same call, the builder did not
balance them against each other. Top registers at ff spread from 1.75 ns
(mask capture) to 3.30 ns (u_validation), and hold was -2.55 ns before
repair.

The builder counts the time behind a gate once that gate's own tree
exists. The trees behind the gates are therefore built first, inner gates
after the gates they feed, and the tap trees last. Hold before repair fell
to -0.07 ns and repair took 1,585 hold buffers.

Results
-------

=========================================  ===========  ============  ============
figure                                     stock tree   hand trunk,   hand trunk,
                                                        one pass      gates first
=========================================  ===========  ============  ============
register latency at ss (ns)                3.10 - 5.01  not read      5.42 - 5.74
                                                                      (10% - 90%)
SRAM clock pins at ss (ns)                 5.73 (max)   not read      3.98 - 4.44
hold before repair at ff (ns)              -0.21        -2.55         -0.07
setup before repair (ns)                   -2.11        +0.59         +1.81
hold buffers                               not run      not read      1,585
=========================================  ===========  ============  ============

The third way was kept. Repeated on the 32-bin netlist against the routed
partition views, it reached setup +1.71 ns and hold +0.10 ns after repair
(1,622 hold buffers). The routed partition's view gives an insertion delay
of 1.88 to 2.39 ns at ss, and its clk pins arrive 3.36 to 4.04 ns at ss,
so its registers land near the top's own.

Not checked
-----------

The skew between the partition's registers and the top's was judged from
the view's insertion delay only. Flat timing over both levels was not run.
