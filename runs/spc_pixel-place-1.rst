spc_pixel-place-1
=================

The first floorplan thinned the two rows along the north and south pin edges with partial placement
blockages of 50% density, to keep the pin wires' tracks free. Detailed placement then stopped at its
legality check: the 252 well taps under those blockages counted as cells placed in a blocked area,
although the blockages only limit density::

    [WARNING DPL-0004] Placed in rows check failed (252).
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The keep-outs became soft placement blockages, two rows (5.44 um) deep. Global placement keeps logic
out of them, while taps and the port buffers, which belong beside the pins, may stay there. The check
then passed, and the floorplan check holds both keep-outs in place.

=============================  ========================  =================
Keep-out                       Partial, 50%, 8 um deep   Soft, 5.44 um deep
=============================  ========================  =================
Placement legality check       failed, 252 taps          clean
Placed utilization (stub RTL)  11.3%                     11.3%
=============================  ========================  =================

This run used a stand-in with the partition's ports, before the RTL was written, so its figures say
nothing about the real partition.
