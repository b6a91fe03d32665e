eco-checks-1
============

``make eco-checks`` ran the project's own checks of the late change on a copy of one ECO build:
the partition's final netlist, DEF, GDS and parasitics of all three corners (DEF sha256
``e84249d5``), its timing views and abstract, and the patched RTL copy. The change keeps the top,
so the top's own files were those of its final layout (DEF sha256 ``43cb6158``), which stayed the
same through every run below. The run ended with::

    eco-checks: failed steps: eco-check-idle-power eco-check-floorplan
    eco-checks: 5 passed, 2 failed

The checks read a copy because the ECO flow was still being iterated. A first attempt on
``build/eco`` itself read two different builds, since the flow rewrote its outputs while the
checks ran. Two inputs had stand-ins:

* The partition's IR drop came from the sign-off command's ``ir`` check alone, on a copy of the
  ECO's sign-off configuration whose ``[files]`` point at the copied build.
* The top's IR drop came from the frozen top's configuration, because the ECO's top layout had
  not been built. That configuration counts each partition with the power of the frozen
  partition's own sign-off run.

The same targets were also run on the frozen partition, with ``ECO_CHECK_FINAL`` and the other
input variables set to its files, against the same top. They give the column before the change.

=========================  ====================================  =============================  =======
Target                     ECO partition                         Frozen partition               Verdict
=========================  ====================================  =============================  =======
``eco-check-chains``       409, 408, 408, 408 flops, 69 added    391 flops in each chain        pass
``eco-check-scan``         4 of 4 and 20 of 20 chains shift      4 of 4 and 20 of 20            pass
``eco-check-flat-timing``  setup +0.194 ns, hold +0.085 ns       +0.221 ns, +0.085 ns           pass
``eco-check-ir-split``     0.0112% + 0.331% = 0.342%             0.0108% + 0.331% = 0.342%      pass
``eco-check-idle-power``   17.5% (8.004 of 45.800 mW)            17.3% (7.832 of 45.180 mW)     FAIL
``eco-check-reset-x``      0 unknown samples in 4 runs           0 unknown samples in 4 runs    pass
``eco-check-floorplan``    utilization 52.97%                    utilization 49.76%             FAIL
=========================  ====================================  =============================  =======

Scan chains
-----------

The trace follows each chain from its ``scan_in`` port through the scan data pins and any
buffers to ``scan_out``, and writes the chain list that the scan shift check then reads. On the
frozen netlist it gives back the flow's own chain list line for line. On the ECO::

    trace_chains: scan_in[0]: 391 frozen, 18 added
    trace_chains: scan_in[1]: 391 frozen, 17 added
    trace_chains: PASS spc_pixel: 4 chains of 409, 408, 408, 408 flops, 69 added to the frozen 1564, frozen order kept

This is the split that the specification gives. ``make eco-check-chains-cases`` swaps two
neighbouring old flops of chain 2 (positions 200 and 201) in a copy of the ECO netlist. The chain
still shifts through all its flops, so only the order rule can catch the swap, and it does::

    trace_chains: chain on scan_in[2] holds u_tdc.snapshot\[23\]$_DFF_P_ at position 200, the frozen order has u_tdc.snapshot\[24\]$_DFF_P_
    trace_chains: two old flops swapped fails as it must

Idle power over the limit
-------------------------

With ``+inhibit_columns`` the idle bench writes both inhibit words of every pixel before it arms
the die. Pixel ``p`` inhibits columns ``p``, ``p + 8``, ``p + 16``, ``p + 24``, ``p + 36``,
``p + 44``, ``p + 52`` and ``p + 60``. Only ``COL_INHIBIT_LO`` of pixel 0 is read back, because
each transfer takes about 330 ns and the die must be armed before the window opens at 4,000 ns
(it is armed at 3,763 ns). A wrong pixel or word decode would overwrite that word::

    idle: COL_INHIBIT_LO of pixel 0 reads 0x01010101 at 3203.0 ns
    idle_power: u_pixel0           0.585     5.790      0.292      1.700  99.4%  extracted
    idle_power: top own cells      5.664    22.400      4.640     13.300  99.9%  extracted
    idle_power: FAIL armed idle 17.5% of the sustained workload (8.004 of 45.800 mW standard-cell power, limit 15%)

The miss comes from the top, not from the change. The top's flow now writes typical parasitics,
so the check measures the top's own cells on the routed top with its clock tree, where it
estimated them from the placement before. The top's clock then takes 4.640 mW in armed idle,
against 0.722 mW from the placement estimate, and the frozen design reads 17.3% where the same
check gave 11.6% (3.842 of 33.180 mW) with the estimate. The change adds 0.172 mW of idle power,
0.043 mW in each copy (0.023 mW of it in the copy's clock tree), where the specification
estimated 0.02 mW for the die. An earlier ECO build, measured while the top still had the
placement estimate, gave 11.9%.

The same ECO copy without the option gives the same idle figure, so the loaded words cost no
power while no column fires. With the option off the bench runs as before. With the option on
the frozen netlist, which has no register at the spare addresses, the bench fails as it must::

    ERROR: .../tests/idle_power/spc_idle_tb.sv:136: idle: COL_INHIBIT_LO of pixel 0 reads 0x00000000, written 0x01010101
    idle_power: FAIL spc_idle_tb exited with code 1, see .../idle_power/idle/spc_idle_tb.log

Utilization over the target
---------------------------

The floorplan check passes outline, keep-outs, pins (650 signal pins, 0 off plan), layers and
chains, but the partition's utilization is over its target::

    check_floorplan: utilization: 53.0% of 158523 um2 of rows, routed range 47 to 53%
    channels: failed: partition utilization 52.97% is over 51%

The ECO's cells take about 83,970 um2 of rows, about 5,090 um2 more than the frozen partition,
where the specification estimated about 4,170 um2 and 52.4%. The outline is kept, as the change
requires, so the miss stands and no limit is relaxed. Note that the partition's flow settings
allow the routed partition 3 points around its 50% target, while the specification gives one
point, so the floorplan check alone passes this build. The target therefore also runs the
channel check, whose partition utilization is judged at one point, and fails on it. An earlier
ECO build reached 53.2% and failed both.

Flat timing
-----------

All nine runs passed, with the top's typical parasitics as its flow now writes them::

    flat_timing: PASS 9 runs; worst setup 0.194 ns (func ss_100C_1v60 all), worst hold 0.085 ns (func ff_n40C_1v95 all); 0 loaded nets without parasitics

================  =======  =======  =======  =======  =======  =======
Mode, partition   Setup    Setup    Setup    Hold     Hold     Hold
                  ss (ns)  tt (ns)  ff (ns)  ss (ns)  tt (ns)  ff (ns)
================  =======  =======  =======  =======  =======  =======
func, ECO         +0.194   +3.205   +4.099   +0.329   +0.169   +0.085
func, frozen      +0.221   +3.506   +4.274   +0.405   +0.169   +0.085
test modes, ECO   +9.954   +10.978  +11.377  +0.329   +0.169   +0.085
================  =======  =======  =======  =======  =======  =======

The frozen partition gives the same test mode setup figures. The worst setup path lies inside
the copies (27 ps less than before), and the worst hold at ss enters ``u_pixel1``. At ff the
worst hold path lies in the top alone. Neither path was traced further.

IR drop and reset
-----------------

The ECO partition's worst drop is 0.0112% (0.202 mV on VGND at ``clkbuf_0__00004_``), against
0.0108% (0.195 mV) for the frozen partition in the same kind of run, and the split passes at
0.342% of both levels. The four-state reset check found
no unknown control output on the patched RTL copy or on the netlists of either level.

Not checked
-----------

* The top's drop with the ECO partition's power, and the top GDS with the ECO partition, were not
  checked, because the ECO's top layout had not been built.
* Later ECO builds were not checked. Each needs ``make eco-checks`` again.
