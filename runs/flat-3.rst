flat-3
======

Flat timing of both levels on a copy of the final layouts that ``spc_top-signoff-2`` and
``spc_pixel-signoff-1`` checked, now at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 in every mode.
The copy holds the top's netlist, DEF, parasitics and views and the partition's final outputs, and
its DEFs have the hashes that the two sign-off reports list. The check passed on it::

    flat_timing: PASS 9 runs; worst setup 0.221 ns (func ss_100C_1v60 all), worst hold 0.083 ns (func ff_n40C_1v95 all); 0 loaded nets without parasitics

The top's final stage extracts ss and ff only, so the top's typical parasitics were extracted from
its final database with the nominal rules, as that stage extracts the other two. Extracting ss the
same way gave the flow's own ss file back to 1e-9 pF. Until the top's flow writes
``spc_top_tt_025C_1v80.spef``, ``make check-flat-timing`` fails on the build folder with
``FAIL 1 inputs: missing build/spc_top/final/spc_top_tt_025C_1v80.spef``. Every input of the
check can now be set on make's command line, and ``FLAT_OUT`` moves its results. The figures here
come from ``make check-flat-timing`` with ``FLAT_PIXEL_FINAL``, ``FLAT_TOP_FINAL`` and
``FLAT_TOP_VIEWS`` set to the copy, ``FLAT_JOBS=1`` and ``FLAT_THREADS=3``.

Partition paths 0.135 ns worse than alone
-----------------------------------------

flat-2 found the worst functional path at ss inside the partition copies at +0.221 ns, against
+0.356 ns in the partition's own sign-off. The path is the popcount's pair count
(``u_popcount.block_count`` to ``u_popcount.pair_count[6]``), which flat-2 took for the moment
accumulators. The same path was reported with ``-format full_clock_expanded`` in four sessions:
flat with the flow's parasitics (as the check reads them), flat with sign-off's parasitics of both
levels, the partition alone with the flow's parasitics, and the partition's own sign-off::

    flat, flow's SPEF
      0.0013    5.7751 ^ u_pixel0/u_popcount.block_count[35]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
               16.6420   data arrival time
      0.0014   17.2193 ^ u_pixel0/u_popcount.pair_count[6]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
     -0.3600   16.8593   clock uncertainty
      0.4689   17.3282   clock reconvergence pessimism
     -0.4613   16.8669   library setup time
                0.2249   slack (MET)

    partition sign-off
      0.0012    1.9763 ^ u_popcount.block_count[35]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
               12.7111   data arrival time
      0.0014   13.7814 ^ u_popcount.pair_count[6]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
     -0.3600   13.4214   clock uncertainty
      0.1074   13.5288   clock reconvergence pessimism
     -0.4618   13.0670   library setup time
                0.3560   slack (MET)

In the flat run the top's tree adds 3.8 ns above the partition's ``clk`` pin, and the SDC derates it
by 5% early and late like every other cell and net (``clock_trunk_0`` takes 0.3079 ns on the
launch side and 0.2786 ns on the capture side). That tree is common to launch and capture, and
the reconvergence credit gives its derate back. The credit grows from 0.107 to 0.469 ns, within
4 ps of the 0.366 ns spread between the early and late arrivals at the pin. The clock's share of the
slack (capture less launch plus the credit) is -0.087 ns in every session.

The difference lies in the data path, and it follows the parasitics. Every stage is slower with
the flow's file, at larger loads (``_05181_/SUM`` drives 11.8 fF against 11.0 fF and takes 1.046 ns
against 1.035 ns). With sign-off's parasitics the flat path gives +0.355 ns, and the partition
alone with the flow's parasitics gives +0.225 ns, so the hierarchy costs nothing:

===============================  ==========  =========  ==========  =====  =========
session                          launch      data       clock       setup  slack
                                 clock (ns)  time (ns)  share (ns)  (ns)   (ns)
===============================  ==========  =========  ==========  =====  =========
flat, flow's SPEF                5.775       10.867     -0.087      0.461  +0.225
partition alone, flow's SPEF     1.973       10.867     -0.087      0.461  +0.225
flat, sign-off's SPEF            5.815       10.736     -0.088      0.462  +0.355
partition sign-off               1.976       10.735     -0.088      0.462  +0.356
===============================  ==========  =========  ==========  =====  =========

Both files come from the same partition DEF and the same max rules. The flow's extraction (the
router's) gives the partition 43.9 pF in total against 38.8 pF from sign-off's (OpenROAD's), with
28% more capacitance to ground, 15% less coupling and 3% less resistance. The median net carries
23% more capacitance. At the top the two differ by 5.5% in total (672 against 637 pF). The 0.135 ns
is therefore an artefact of the parasitics that the flat run reads, not of the hierarchy, and the
copies need no margin beyond the partition's own. The budget derivation in the specification
stands as written. The inside paths of all four copies give the same slack in every run, so the
placement along the north edge does not change them either.

Typical corner and both sets of parasitics
------------------------------------------

The check was run twice on the copy, once with the flow's parasitics (the default) and once with
sign-off's for both levels and all three corners (``FLAT_TOP_SPEF`` and ``FLAT_PIXEL_SPEF`` set to
the files of the two sign-off runs). Setup and hold are the worst over the whole design, and the
boundary column is the worst path into or out of any copy.

=======  =============  ===========  ==========  ==========  ===========  ==========
mode     corner         parasitics   setup (ns)  boundary    hold (ns)    boundary
                                                 setup (ns)               hold (ns)
=======  =============  ===========  ==========  ==========  ===========  ==========
func     ss_100C_1v60   flow         +0.221      +1.791      +0.428       +0.428
func     ss_100C_1v60   sign-off     +0.355      +1.570      +0.422       +0.422
func     tt_025C_1v80   flow         +3.544      +3.559      +0.189       +0.228
func     tt_025C_1v80   sign-off     +3.514      +3.514      +0.187       +0.212
func     ff_n40C_1v95   flow         +4.304      +4.322      +0.083       +0.124
func     ff_n40C_1v95   sign-off     +4.297      +4.348      +0.091       +0.099
capture  ss_100C_1v60   flow         +9.900      +12.768     +0.428       +0.428
capture  tt_025C_1v80   flow         +10.947     +16.211     +0.189       +0.228
capture  ff_n40C_1v95   flow         +11.368     +17.536     +0.083       +0.124
shift    ss_100C_1v60   flow         +9.900      +12.768     +0.428       +0.428
shift    tt_025C_1v80   flow         +10.947     +16.211     +0.189       +0.228
shift    ff_n40C_1v95   flow         +11.368     +17.536     +0.083       +0.124
=======  =============  ===========  ==========  ==========  ===========  ==========

The capture and shift modes give the same figures as each other, and with sign-off's parasitics
their setup and hold over the whole design lie within 20 ps of the flow's. At tt the worst
functional setup paths are port paths of the top (``ev_ready`` into ``u_fifo.read_pointer[3]`` at
+3.544 ns with the flow's parasitics, the chain end from ``u_pixel2`` to ``scan_out[13]`` at
+3.514 ns with sign-off's), and the paths inside the copies keep 6.4 ns. Note that sign-off's
parasitics make the top's long wires slower. The worst path out of ``u_pixel2`` at ss falls from
+1.791 to +1.570 ns, so the flow's extraction is not pessimistic everywhere.

The failing cases still fail. The 6-ns clock case now runs once at ss and once at tt::

    flat_timing: failed: func ss_100C_1v60: setup all WNS -5.779 ns, TNS -8635.573 ns, 4702 endpoints
    flat_timing: the 6-ns clock at ss_100C_1v60 fails as it must
    flat_timing: failed: func tt_025C_1v80: setup all WNS -2.456 ns, TNS -682.673 ns, 1411 endpoints
    flat_timing: the 6-ns clock at tt_025C_1v80 fails as it must

Which extraction is closer to silicon was not checked, since no field solver or reference
extraction was run. The typical SPEF of the top was made for the copy, not by the top's flow. SRAM
arcs come from the typical view with the 10% derate of the constraints at every corner, so paths
through the SRAMs are estimates, at tt as well. The new report of the worst path inside each copy
with its whole clock tree (``inside_setup.rpt``) was written and read on this copy only.
