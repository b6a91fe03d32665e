spc_top-sram-derate-1
=====================

The mask SRAM ``sky130_sram_1kbyte_1rw1r_32x256_8`` ships only a ``TT_1p8V_25C`` Liberty view, which
stands in at ss_100C_1v60 and ff_n40C_1v95. Release 1.2's ``constraints/spc_top_ports.sdc`` gave its
arcs a late factor of 1.10 and an early factor of 0.90, with no source. The kit's own cells are
about twice as slow at ss_100C_1v60 as at tt_025C_1v80 and about two thirds as fast at
ff_n40C_1v95, so the slow corner timed the SRAM at about half its delay and the fast corner at a
slower SRAM than it is. The SRAM's setup and hold constraints were not scaled at all.

Cause
-----

The 1.10 and 0.90 match, to the third decimal, the ratios of the kit's older macro of the same
organization, ``sram_1rw1r_32_256_8_sky130``: its SS and FF views read 1.100 and 0.900 of its TT
view on the read arc. Those views are at 1.8 V and 25 C only, name process 1.0 like the TT view, and carry the same
setup and hold as it, so they cover none of the voltage and temperature of the sign-off corners.
Its TT view at 100 C reads the arc at 13.2 times the 25 C one (6.302 against 0.478 ns), and at
0 C at 0.766 times, which no cell of the kit comes near. The older macro's views are therefore not
used (specification, *SRAM timing derates*).

Derivation
----------

``scripts/sram_derate.py`` reads the kit's ``sky130_fd_sc_hd`` Liberty at tt_025C_1v80,
ss_100C_1v60 and ff_n40C_1v95 and writes ``constraints/sram_derate.txt``. The delay arcs are
``nand2_1`` A to Y, ``buf_4`` A to X and ``dfxtp_1`` CLK to Q, rise and fall, each at two middle
points of its 7 x 7 table: the typical table's middle looked up in every corner, and each corner's
own middle, whose slow grid has the slower input transitions of that corner. The checks are
``dfxtp_1`` D setup and hold at the typical grid's middle (0.5 ns on both pins). The specification
gives the table of ratios and why each point.

======================  ==============================================  ========================
factor                  ratio it covers                                 value
======================  ==============================================  ========================
late delay              largest ss/tt 2.668 (``nand2_1`` fall, own      2.668 x 1.05 = 2.801,
                        point)                                          up to 2.81
early delay             smallest ff/tt 0.616 (``nand2_1`` fall, same    0.616 x 0.95 = 0.585,
                        point)                                          down to 0.58
late check (setup)      largest setup ratio 1.974 (ss, rise)            1.974 x 1.05, up to 2.08
early check (hold)      smallest hold ratio 0.615 (ff, rise)            0.615 x 0.95, down to 0.58
======================  ==============================================  ========================

The ratios spread from 1.387 to 2.668 at ss and from 0.616 to 0.872 at ff. The 5% goes on top
because a derate set on a cell replaces the design's 0.95 and 1.05 there rather than adding to
them: with the old SDC, the read arc of ``u_mask3`` (clk0 to dout0[0], ss) was 0.3844 ns, and
0.3494 ns with the SRAM's factor set to 1.0, exactly 1.10 times, not 1.155.

Check derates in OpenSTA
------------------------

An OpenSTA session on the built top (release 1.2's layout, func, ss, old SDC) changed one derate
at a time on the SRAM cells and read the check margin of three SRAM pins, all alike
(``u_mask3``'s ``csb1``, ``addr1[0]`` and ``din0[6]``):

====================================  =============  ============  ==============================
derate on the SRAM cells              setup margin   hold margin   hold slack of ``csb1``
====================================  =============  ============  ==============================
as in release 1.2 (1.10 / 0.90)       0.1030         -0.0560       1.2598
``-cell_delay`` 3.0 late, 0.3 early   0.1030         -0.0560       1.2598
``-cell_check -late 2.0``             0.2060         -0.0560       1.2598
``-cell_check -late 0.5``             0.0515         -0.0560       1.2598
``-cell_check -early 2.0``            0.1030         -0.1120       1.3158
``-cell_check -early 0.5``            0.1030         -0.0280       1.2318
====================================  =============  ============  ==============================

``-cell_delay`` leaves the checks alone. ``-cell_check -late`` scales the setup constraint and
``-cell_check -early`` the hold constraint, sign and all. The SRAM's hold constraint is -0.056 ns
at every point of its tables, so a factor above 1 relaxes hold and the pessimistic early factor is
the one below 1. The session's pulse-width report is empty for these pins, and sign-off computes
their width checks from the Liberty's own values (0.8955 ns), which no derate reaches; they keep
4.8 ns of slack.

Tries
-----

1. ``-cell_check -early 0.58`` and ``-late 2.08`` with the delay factors. ``signoff run
   signoff/spc_top.toml --only sdc -j 3 --out build/signoff/sram-try-check-early`` failed (1650 s)::

       FAIL  sdc          27 of 30 items passed, 1650 s
               fail derate/func: sky130_sram_1kbyte_1rw1r_32x256_8 -early -cell_check: the derate helps, by 42%

   Sign-off counts every early check derate below 1 as helping, as it would for a positive hold
   constraint. With this SRAM it is the other way round, but the check is sign-off's, so the
   amount moved elsewhere.
2. The hold part as clock uncertainty: 0.05 + (1 - 0.58) x 0.056 = 0.074 ns of hold on the 16
   SRAM clock pins, the same requirement as the factor, since the table is flat. A pin's
   uncertainty replaces its clock's (the SRAM pins' setup slack rose by 0.36 ns when only hold was
   set on them), so those pins repeat 0.36 ns for setup. Sign-off's sdc group passed on the
   release layout, and so did slack, clocks and electrical. The rebuild stopped in synthesis,
   which warned that it reads a pin's uncertainty for every clock at that pin, and the flow
   stops on any constraint warning of synthesis (the excerpt is kept with the tools' log
   excerpts)::

       synthesis: a constraint failed or matched nothing

3. As 2, with the two pin uncertainties set only where ``::clock_tree_built`` is 1. Hold is timed
   behind a tree only, and sign-off, the flow's stages from the clock tree on, the flat and
   clock-branch checks and the hand-off views all set it before reading the SDC. Kept. In those
   sessions the SDC reads as in try 2, so the same-layout figures below stand for it.

Kept SDC section (comments shortened)::

    set sram_cells [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
    set_timing_derate -cell_delay -early 0.58 $sram_cells
    set_timing_derate -cell_delay -late 2.81 $sram_cells
    set_timing_derate -cell_check -late 2.08 $sram_cells
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set sram_clock_pins [get_pins u_mask_store.u_mask*.u_sram/clk*]
      set_clock_uncertainty -setup 0.36 $sram_clock_pins
      set_clock_uncertainty -hold 0.074 $sram_clock_pins
    }

OpenSTA warns on each factor over 2 (STA-0469, "a large factor, over 2"), and sign-off notes it;
neither is an error. ``make check-sram-derate`` runs the generator again and fails if the SDC's
factors or pin uncertainties differ from it, or the output from ``constraints/sram_derate.txt``.

Results
-------

Before is release 1.2's layout with its own SDC, as sign-off timed it in ``release-6`` (its
``layout/final.odb`` and ``parasitics/``). Same layout is that layout with the new SDC, from
``signoff run signoff/spc_top.toml --only slack,clocks,electrical -j 3 --out
build/signoff/sram-after-same-layout``. Rebuilt is ``make top-gds top-antennas CPUS=8-10`` with
the new SDC and the same groups into ``build/signoff/sram-after-rebuilt``. Each class is the worst
slack over its paths in the functional mode, from ``scripts/sram_paths.py`` on each sign-off
folder, which sets up its sessions as sign-off does and gave sign-off's own worst slacks (read
setup 4.7166, 4.1148 and 4.6583 ns at ss equal the runs' ``sta.tsv``). Before, for example::

    python3 scripts/sram_paths.py --signoff /var/cache/tidewater/release6/main/build/signoff/spc_top \
      --root /var/cache/tidewater/release6/main --work WORK --modes func capture shift --jobs 2

and after, ``--signoff build/signoff/sram-after-same-layout --root .`` (or ``sram-after-rebuilt``).

The classes: read, from the SRAM clock pins after the falling edge, clk to dout, the buffer and
the mask capture register (512 paths); mask bits, from the mask capture registers to the partition
pins, checked against the partition's view (512); address, data and control, setup and hold at the
SRAM pins ``addr0``/``addr1`` (128), ``din0`` (256) and ``csb0``/``csb1``/``web0`` (24); clock
gate, the GATE check of ``u_gate_sram``; pulse width, sign-off's own width check at the 16 SRAM
clock pins, from its ``sta.tsv``.

======================  ======  ========  ===========  ========
class (ns)              corner  before    same         rebuilt
                                          layout
======================  ======  ========  ===========  ========
read, setup             ss      +4.717    +4.115       +4.658
read, hold              ff      +5.392    +5.280       +5.299
read, setup             ff      +5.171    +4.572       +4.709
read, hold              ss      +3.808    +3.696       +3.686
mask bits, setup        ss      +7.615    +7.615       +7.447
mask bits, hold         ff      +0.225    +0.225       +0.237
mask bits, setup        ff      +10.284   +10.284      +10.231
mask bits, hold         ss      +0.753    +0.753       +0.949
address, setup          ss      +6.147    +6.036       +5.614
address, hold           ff      +0.502    +0.478       +0.618
address, setup          ff      +9.730    +9.619       +9.472
address, hold           ss      +1.592    +1.568       +1.897
data, setup             ss      +6.300    +6.189       +5.350
data, hold              ff      +0.532    +0.508       +0.546
data, setup             ff      +9.793    +9.682       +9.344
data, hold              ss      +1.629    +1.605       +1.679
control, setup          ss      +6.979    +6.868       +7.226
control, hold           ff      +0.346    +0.322       +0.432
control, setup          ff      +9.955    +9.844       +10.009
control, hold           ss      +1.117    +1.093       +1.396
clock gate, setup       ss      +5.552    +5.552       +5.544
clock gate, hold        ff      +1.815    +1.815       +1.825
clock gate, setup       ff      +9.545    +9.545       +9.533
clock gate, hold        ss      +5.359    +5.359       +5.380
write mask              both    untimed   untimed      untimed
pulse width             ss      +4.785    +4.785       +4.795
pulse width             ff      +5.025    +5.025       +5.029
whole design, setup     ss      +1.439    +1.439       +1.329
whole design, hold      ff      +0.0555   +0.0555      +0.0543
======================  ======  ========  ===========  ========

Every class passes at both corners. The write mask is tied to ``4'hF`` in ``mask_store``, so its
pins carry no path. The SRAM clock runs from the ``clk`` port through the trunk, the spine root,
``u_gate_sram`` (``sdlclkp_1``) and ``clkbuf_16`` cells only, so the gate's own GATE check is the
only gating check on it; the timer infers none. On the same layout the read lost 0.60 ns at ss
(the arc rose from 1.10 to 2.81 times its table, about 0.35 ns) and 0.60 ns at ff, the SRAM
input pins 0.111 ns of setup (0.103 x 1.08) and 0.024 ns of hold at every corner, and the mask
bits into the partitions, the gate and the pulse widths nothing, since no SRAM arc lies on them.
The capture and shift modes (50 ns) read the same hold figures as the functional mode and at least
23.1 ns of setup on every class (the read at ss; 23.717 before, 23.115 on the same layout, 23.658
rebuilt).

The rebuild is a different layout: synthesis assigned two loads of a pair of duplicate ``inv_8``
drivers the other way round, and timing-driven global placement saw the slower reads (its repair
added 52,945 um2 against 49,359), so every stage after it differs. The router reported no
violation and the antenna check of the final top found none. The read came out 0.54 ns
better at ss than on the same layout, on another bit (``u_mask3``'s ``dout1[15]``), from the new
placement; with over 4 ns left, the flow repairs nothing on it. The whole design's worst setup moved to an
unrelated scan output path, ``u_pixel0/scan_out[3]`` to ``scan_out[7]``, at +1.329 ns, which the
flow's own final timing also reads as its worst (+0.813 ns with both corners loaded), and the
worst hold to the ``px3_row[40]`` port path into ``u_pixel3`` at +0.0543 ns.

Sign-off verdicts of the groups run:

- ``sram-try-check-early``, sdc: FAIL (try 1).
- ``sram-after-same-layout``, slack, clocks, electrical: PASS, PASS, PASS (66, 24 and 28 items),
  setup +1.439 ns, hold +0.0555 ns, SIGNOFF PARTIAL.
- ``sram-after-same-layout-sdc``, sdc: PASS, 30 of 30 items, with the two notes of factors over 2.
- ``sram-after-rebuilt``, slack, clocks, electrical: PASS, PASS, PASS (66, 24 and 28 items),
  setup +1.3294 ns, hold +0.054284 ns, SIGNOFF PARTIAL.
- ``sram-after-rebuilt-sdc``, sdc on the rebuilt top with the kept SDC (try 3): PASS, 30 of 30
  items, with the same two notes.

The project's own checks on the rebuilt top read the new SDC too. ``make check-flat-timing``
(9 runs, both levels flat, every mode at ss, tt and ff) passed with setup +0.388 ns inside
``u_pixel0`` and hold +0.062 ns, against +0.388 and +0.059 ns in ``release-6``. The hand-off's
slow timing view of the top (``build/handoff-work/spc_top/spc_top_ss_100C_1v60.lib``) was written
from ``spc_top_views.sdc``, which sources the same port file, and its log shows both factors read;
``build/handoff/spc_top/spc_top_func.sdc`` carries the new section written in.

Not run
-------

The rebuilt top was not signed off as a whole: DRC, LVS, antennas by sign-off, the power grid, IR
drop, equivalence, the gate-level and scan benches, and the constrained and exceptions groups
were not run on it, so it does not replace release 1.2's layout. The ECO top (``spc_top_eco``) and
the metal-only top (``spc_top_metal``) read the same SDC, so their SRAM paths take the same
factors, but they were not timed with it. The partition instantiates no SRAM (its netlist has
none) and its constraints name none, so it was not touched. The hand-off's typical and fast top
views, the idle power and clock-branch checks, and ``make handoff`` as a whole were not run.
