spc_pixel_eco-3
===============

After ``spc_pixel_eco-2`` the clock wires of the new configuration leaves were the open item. A
whole run on an intermediate layout confirmed the cause and made it worse::

    FAIL  clocks       11 of 15 items passed, 236 s
            fail port_skew/func/ss_100C_1v60/clk: 0.31475 ns (at most 0.3), u_config.column_inhibit[22]$_DFFE_PP0P_/CLK at 2.253, mean 1.938; 7 of 684 port registers over
            fail slew/func/tt_025C_1v80: 183.25 ps (at most 150), u_config.column_inhibit[22]$_DFFE_PP0P_/CLK; 32 of 1633 pins over

The new leaves hung on the branch's root net at x = 580 to 668 um, while its root buffer and its
six frozen leaves sit at x = 723 to 782 um. Two changes followed:

* The plan draws each new flop towards the leaves of its own clock branch as well as towards its
  data (three times the weight of one data connection). The inhibit register then sits at
  x = 628 to 808 um, beside the configuration logic, as the specification's placement table has it.
  A whole run of that layout passed the port skew (0.255 ns) but still failed the clock slew
  (178 ps at 8 pins) and the cell goal (655 added, at most 646).
* After legalization each new leaf is moved to the middle of its own flops and legalized again.
  Shorter leaf wires needed fewer repair buffers, so the cell goal now passes as well.

The frozen partition's configuration changed meanwhile: its main bench is now the partition's own
testbench ``spc_pixel_tb``, and the top's testbench runs as an extra bench. The ECO's design and
configuration follow it, with patched copies of both benches and the ``inhibit`` run in the extra
bench. The run recorded here is the whole sign-off of the final layout (DEF sha256 ``22f9b4f1``,
GDS ``3ce12bd9``). It passed 28 checks, among them frozen, equiv, rtl, bench, gatesim, mutants,
slack, electrical, drc, lvs, antenna, ir and goals. Two did not::

    FAIL  clocks       12 of 15 items passed, 216 s
            fail slew/func/tt_025C_1v80: 175.45 ps (at most 150), u_config.column_inhibit[18]$_DFFE_PP0P_/CLK; 8 of 1633 pins over
    ERROR record       0 of 1 items passed, 0 s

One new leaf of eight flops still drives a wire whose slew is 175 ps at tt. Moving the leaf did
not help it, so its flops lie too far apart for one leaf. Splitting that leaf, or giving the
leaves a limit on the spread of their flops, is the next step. The record waits for a
``--record`` run. Of the 612 added cells, 352 gates and 69 flops are copied from the patched
netlist, 48 are the port, clock, scan enable and reset buffers of the plan, and repair added 142,
most of them on the 64 wires from the inhibit register to the gates beside each column.

==============================  ==================  ==================  ==================
Figure                          Frozen (signoff-1)  spc_pixel_eco-2     spc_pixel_eco-3
==============================  ==================  ==================  ==================
setup slack, func ss (ns)       +0.356              +0.318              +0.327
hold slack, func ff (ns)        +0.083              +0.048              +0.081
port registers from mean (ns)   0.066               0.278               0.224
clock slew at tt (ps)           met                 153 (16 pins)       175 (8 pins)
cells added, removed            --                  591, 134            612, 134
cells moved, resized            --                  0, 0                0, 0
nets rerouted                   --                  1,350               1,396
scan chains                     391 x 4             409, 408, 408, 408  409, 408, 408, 408
cell area (um2)                 76,158              81,346              81,611
utilization, flow report        49.8%               --                  53%
mutants, all and control        83.3%, 80%          83.3%               90%, 80% (own bench)
==============================  ==================  ==================  ==================

The equivalence check (``make eco-equiv``) proved the final netlist equal to the patched RTL in the
functional and the test mode job. ``make eco-top`` then merged the ECO's GDS into the top's final
GDS, from the top's ``build/spc_top/final/spc_top.def`` (sha256 ``25b93a26``), and the top's
sign-off ran on it with ``--only logic,layout,timing``.

The top's run on this layout passed frozen (no change in ports, netlist, clock tree or logic against
the netlist written with that DEF), equiv, rtl, macros, antenna, routing, grid, crossings, power and
ir. Three checks failed, all on the top's own cells::

    FAIL  electrical   16 of 28 items passed, 358 s
            fail slew/func/ss_100C_1v60: 3 pins over; worst antbuf23266/A 2.444 ns (at most 0.75), ANTENNA_108/DIODE 2.443 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst load_slew23261/X 513.7 fF (at most 353.4)
    FAIL  slack        65 of 66 items passed, 360 s
            fail setup/func/ss_100C_1v60: -1.0897 ns (at least 0), u_control.cfg_wdata[7]$_DFFE_PP_/Q to u_pixel3/cfg_wdata[7]; 2 of 26354 endpoints miss, by 1.383 ns in all
    FAIL  clocks       23 of 24 items passed, 1127 s
            fail port_skew/func/ss_100C_1v60/clk: 0.8181 ns (at most 0.5), u_fifo.read_pointer[3]$_DFFE_PP0P_/CLK at 5.434, mean 6.252; 76 of 79 port registers over

The top's flow was being rebuilt at the same time. Its final DEF was replaced 22 s after the copy
(sha256 ``199e5870``), so the copy is an intermediate top build, with 22,299 synthesized cells
against 22,249 before, and ``antbuf23266``, ``load_slew23261`` and the event FIFO's registers are
top cells of that build. An earlier run of the top's sign-off on the top of
sha256 ``43cb6158`` with the ECO partition after the first change above (GDS ``9120c858``) passed electrical and slack
(setup +0.734 ns, hold +0.074 ns). The failing path ends at the partition pin ``cfg_wdata[7]``, whose
timing arc the change did alter (the pin now also loads the inhibit word), so the ECO is not ruled
out as a cause. ``make eco-top`` and this run must be repeated on the top's settled final layout.
The checks drc and lvs of the top are not in the groups that were run.

Not checked on this layout: the scan shift simulation through the longer chains, the idle power
and flat timing over both levels. ``eco-checks-1`` ran those on an earlier build of this flow.
