spc_top-signoff-4
=================

The top's layout of commit ``068b3b5`` (correction lane gates, partition pins held 0.35 ns late,
boundary and event port registers balanced) was built at eight threads in the working build and
signed off whole with ``--record``. A first whole run failed only ``levels``, because the
partition's last sign-off predated the change of ``correction_lane.sv``, which its second bench
reads::

    FAIL  levels       0 of 1 items passed, 0 s
            fail spc_pixel: build/signoff/spc_pixel/report.json says PASS, but changed since: rtl/top/correction_lane.sv

The partition was signed off again (``SIGNOFF PASS``, 28 checks, same figures), and the top's
second whole run passed::

    PASS  clocks       24 of 24 items passed
    SIGNOFF PASS spc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

==================================  ===================  ===================  ===================
figure                              spc_top-signoff-3    release-1            spc_top-signoff-4
==================================  ===================  ===================  ===================
verdict                             PASS                 FAIL (port skew)     PASS
setup slack, func ss (ns)           +0.734               +1.269               +1.474
hold slack, func ff (ns)            +0.083               +0.058               +0.078
port register skew, clk at ss (ns)  0.105                0.737                0.227 (bar 0.5)
clock latency at ss (ns)            5.47                 --                   6.28
static drop                         0.331%               0.330%               0.330%
power, workload at tt (mW)          76.7                 76.4                 76.3
mutants, all and control            90%, 95%             --                   90%, 90%
==================================  ===================  ===================  ===================

The project's own checks on this layout: clock branches PASS (0.170 ns at ss, 0.065 ns at ff),
flat timing PASS over the four placements at ss, tt and ff (+0.221 ns setup, +0.058 ns hold), and
armed-idle power PASS at 13.7% (6.402 of 46.880 mW). The floorplan, IR, reset, scan and channel
checks were not repeated on it, since the top's floorplan, grid, netlist and chains are those of
``release-1``, where they passed. The insertion delay rose from 5.47 to 6.28 ns, the price of
holding the partition side late; setup gained from the lane gates' smaller tree.

On the same top layout, ``make eco-top`` merged the ECO partition of the working build
(``spc_pixel_eco-4``, third attempt) into the top's GDS, and the whole sign-off of ``spc_top_eco``
ended ``SIGNOFF OPEN`` with 30 checks passed: setup +1.207 ns and hold +0.056 ns with the ECO's
partition views, the top's netlist, clock tree and logic unchanged against the frozen top, and
only ``levels`` open, because the ECO partition is open::

    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN spc_top_eco (not signed off): 30 passed; open: levels; not applicable: rebuilt, faults, record
