spc_pixel-floorplan-1
=====================

The first layout of the real RTL used the plan's outline of 880 x 460 um. Synthesis at 12.0 ns
(``NUM_BINS`` = 16) gave 3,910 cells and 52,313 um2, about 30% of the 13,000 cells that the plan
estimated, so the placed partition filled only 18% of its rows::

    floorplan: die 880.0 x 460.0 um, 165 rows of 1891 sites
    Design area 71118 um^2 18% utilization.

A trial clock tree and hold repair on that placement measured what the later steps add. The height
was then set for 50% after taps, tree and repair, as the specification derives it, and the flow was
run again at 880 x 176.8 um (61 rows).

=================================  ==============  ==============
Figure                             880 x 460 um    880 x 176.8 um
=================================  ==============  ==============
Rows                               165             61
Well taps                          5,260           1,984
Utilization after placement        18.2%           46.3%
Utilization after tree and hold    19%             49%
Setup slack after placement (ss)   +0.89 ns        +0.93 ns
Clock latency at ss                2.26 ns         1.96 ns
=================================  ==============  ==============

The 60-row outline would land at 50.5%. 61 rows leave about one point for routing repair and room
for the 64 flops of the late change. Synthesis at ``NUM_BINS`` = 8 and 32 gave 48,791 and
58,147 um2, which the same rule turns into about 57 and 67 rows.

Not run here: routing of the 460 um outline, and any ``NUM_BINS`` other than 16 beyond synthesis.
