spc_top-setup-1
===============

Setup slack of the top at ss_100C_1v60 in the functional mode fell from +1.392 ns in
``spc_top-signoff-1`` to +0.657 ns in ``spc_top-signoff-2``, and the worst path moved::

    spc_top-signoff-1  setup/func/ss_100C_1v60 pass 1.3922 ns, u_sorter.pending[0]$_DFF_PP0_/Q to u_sorter.candidate_key[24]$_DFFE_PP0P_/D
    spc_top-signoff-2  setup/func/ss_100C_1v60 pass 0.65718 ns, u_control.table_step[0]$_DFF_PP0_/Q to u_register_port.read_hold[15]$_DFF_P_/D

The two sign-off reports list the same hashes for the synthesized netlist, the constraints and the
partition's views. Only the top's DEF differs. Two commits changed the top's flow between them:
``3fda82d`` puts clock buffers in front of the outer partitions' ``clk`` pins in the clock stage,
and ``999cb09`` adds the antenna ECO after routing. No constraint file changed.

Rebuild
-------

The clock, route and final stages were run again from the placed top, whose earlier stages neither
commit changes, once with the flow of ``344a32a`` and once with that of ``3fda82d``, on 3 threads.
Both rebuilds repeat the original layouts bit for bit. The first final DEF has the hash that the
report of ``spc_top-signoff-1`` lists (``5e88d8ec...``), and the second routed DEF equals the one
that the ECO of ``spc_top-signoff-2`` started from (``cb6e82ec...``). The stage reports match the
original logs::

    344a32a  route: round 1, 22 pins over their slew or load limit
             route: round 2, 19 pins over their slew or load limit
             route: round 3, 0 pins over their slew or load limit
             worst slack max 1.170

    3fda82d  route: round 1, 9 pins over their slew or load limit
             route: round 2, 10 pins over their slew or load limit
             route: round 3, 1 pins over their slew or load limit
             worst slack max 0.365

The ECO is not the cause. It placed one diode on ``net5921`` (``u_pixel3/ctl_time[14]``), none of
the worst path's cells moved, and the final report gave +0.365 ns both before and after it.

Cause
-----

The time was lost in the data path, not in the clock. Both layouts were timed with the functional
SDC on the flow's own extraction, so the figures lie 0.2 to 0.3 ns below sign-off's. On the same
path the clock terms agree within 1 ps, and the data takes 1.861 ns longer::

    344a32a   5.6582 ^ u_control.table_step[0]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_2)
              8.6567 v _13336_/X (sky130_fd_sc_hd__a22o_1)
             10.9340 v rebuffer7695/Y (sky130_fd_sc_hd__inv_6)
             14.3406   data arrival time
              0.3840   clock reconvergence pessimism
              2.2241   slack (MET)

    3fda82d   5.6254 ^ u_control.table_step[0]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
              9.0640 v _13336_/X (sky130_fd_sc_hd__a22o_1)
             12.6243 v rebuffer7695/Y (sky130_fd_sc_hd__inv_6)
             16.1682   data arrival time
              0.3809   clock reconvergence pessimism
              0.3648   slack (MET)

The path is the read multiplexer from ``u_control.window_read_data`` to the register port's read
register. From ``_13336_`` (x = 2692 um, under ``u_pixel2``) one wire runs 930 um west to
``rebuffer7695`` (x = 1763 um). After detailed routing, the route stage repairs slew and load on
the extracted wires in up to three rounds, and nothing repairs setup after them. In the second
build these rounds strung five weak buffers along that wire (``clkbuf_1``, three ``buf_2``,
``buf_1``), the last of them in the third round, where the first build had four (``clkbuf_1``,
``buf_4``, ``buf_6``, ``buf_4``). That wire alone costs 1.283 ns more. The repairs before detailed
routing had already left weaker drivers on the path (``inv_4`` for ``inv_8``, ``clkinv_2`` for
``clkinv_4``, and an extra ``buf_6``), which adds 0.440 ns up to ``_13336_``, and the rest of the
path adds 0.137 ns.
The repair after the tree resized 4,208 cells with the balance buffers in place, against 2,483
without them, so every later stage starts from a different netlist.

The cost therefore came with the clock pin balancing of ``3fda82d``, not through the delay of the
balance buffers but through the repairs that follow them. Setup is still met. Running a setup
repair on the extracted wires after the last slew round would let the route stage recover such a
loss, but it was not tried in this run.

==============================================  =========================  =========================
figure                                          344a32a (signoff-1)        3fda82d (signoff-2)
==============================================  =========================  =========================
setup slack, func ss, sign-off (ns)             +1.392                     +0.657
worst setup, final stage report (ns)            +1.170                     +0.365
same path, flow extraction (ns)                 +2.224                     +0.365
data time of that path (ns)                     8.682                      10.543
launch and capture clock of that path (ns)      5.658, 5.080               5.625, 5.051
partition ``clk`` pins after the tree (ns)      3.544 3.917 3.790 3.539    3.923 3.917 3.790 3.929
clock latency and skew, sign-off (ns)           5.505, 0.757               5.486, 0.723
cells resized after the tree                    2,483                      4,208
buffers added after detailed routing            62 in 2 rounds             40 in 3 rounds
==============================================  =========================  =========================

The first layout was not timed with sign-off's extraction, because the timing reports of
``spc_top-signoff-1`` no longer exist and sign-off was not run again. Its sign-off figure above
comes from that run's report. No flow change was made or tried.
