spc_pixel_eco-5
===============

The ECO partition of ``release-1`` failed two sign-off groups, both on the new wiring::

    clocks     slew/func/tt_025C_1v80 185.16 ps (at most 150), u_config.column_inhibit[26]$_DFFE_PP0P_/CLK; 16 of 1633 pins over
    electrical slew/func/ss_100C_1v60 8 pins over; worst eco_03844/A2 1.524 ns (at most 1.5)
    electrical capacitance/func/ss_100C_1v60 2 pins over; worst input13/X 96.47 fF (at most 94.31)

Reading the routed ECO database at tt gave three causes.

1. Clock leaves. The plan cut the 64 inhibit flops into eight groups by their planned places, and
   legalization then spread them over the free sites beside the configuration logic. Two leaves
   each served flops across 160 x 76 um, and their nets reached 166 ps at the flops, against
   90 to 105 ps on the compact ones. The leaf buffers themselves (``clkbuf_8``, nine pins) were
   not the limit.
2. Frozen drivers. A frozen net that the new logic taps was held as it stood, so repair could not
   buffer it, and its frozen driver now carried the new sinks (``u_row_mask.mask[61]`` into the
   first appended scan flop, a decode output into eight new gates).
3. Long wires twice. Each column's gating gate was placed at the mean of the frozen column logic
   and of the new inhibit flop's output, so it sat between the two regions with a long wire on
   each side. Repair gave both wires a buffer: 61 on the flops' outputs and 49 on the gates'.

The ECO stage now does the following, each a scripted step:

* After the new cells are legalized, the flops of each clock branch are shared among its new
  leaves by cutting their placed positions along the longer side, and each leaf moves to the
  middle of its group.
* After the plain repair, the frozen nets that the ECO gave new pins and that break a slew or
  load limit at global route get one buffer at the frozen driver, which takes all new sinks.
* A new gate that the frozen layout anchors is placed by its frozen connections only, not drawn
  by a new register's output, so the register's output wire takes the distance once.
One trial also lowered the ECO's setup repair margin from 0.3 to 0.1 ns. With the placement fix in,
the 0.3 ns margin needed no buffers at all (97 cells resized, none added), so it was kept.

Figures from ``signoff run --only`` on the working build (folders ``eco-s2-1`` to ``eco-s2-10``).
The final column is the committed stage.

================================  ==============  ==============  ==============
figure                            release-1       nets freed      final
================================  ==============  ==============  ==============
clock slew at tt, worst (ps)      185.2           passed          127.6
slew and load misses (pins)       10              0               0
cells added (goal at most 646)    610             759             556
nets rerouted (goal 1,615)        1,401           1,563           1,264
wire length (um)                  not read        364,690         340,709
setup / hold (ns)                 +0.291 / +0.076 +0.322 / +0.047 +0.324 / +0.044
================================  ==============  ==============  ==============

The middle column is the run with the leaf change and every frozen net with new pins free for
the whole repair (``eco-s2-2``, ``eco-s2-3``). It passed clocks and electrical, but setup repair
then worked on those nets too and the cell goal was missed. A first version of it had also let
repair take out the port buffers of ``cfg_addr``, so port nets stay held since. In the final run the
groups clocks, electrical, timing, layout, frozen, goals, DRC, LVS, equivalence, RTL, structure,
crossings, gate-level simulation and size pass. The groups that do not read the layout (design,
bench, coverage, mutants) were not rerun here. The seven frozen nets over a limit each got one
buffer.

Utilization stays at 53.0% in the own floorplan check. The 69 new scan flops alone take 2,158 um2,
and the 50% target with one point of tolerance leaves 1,970 um2 above the frozen 78,877 um2, so no
placement of this change inside the kept outline can meet it.
