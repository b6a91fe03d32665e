flat-2
======

Flat timing of both levels after the test-mode reset bound of flat-1, on layouts rebuilt from the
RTL in which every gated branch clocks while its reset is asserted and row beats outside the
readout cadence are ignored. The check read the routed top, the routed partition once for each of
its four copies, and the extracted parasitics of both, in every mode at ss_100C_1v60 and
ff_n40C_1v95. It passed with no loaded net lacking parasitics::

    flat_timing: PASS 6 runs; worst setup 0.221 ns (func ss_100C_1v60 all), worst hold 0.079 ns (func ff_n40C_1v95 all); 0 loaded nets without parasitics

=======  =================  =================  ================  ================
mode     setup WNS ss (ns)  setup WNS ff (ns)  hold WNS ss (ns)  hold WNS ff (ns)
=======  =================  =================  ================  ================
func     +0.221             +4.271             +0.357            +0.079
capture  +9.833             +11.340            +0.357            +0.079
shift    +9.833             +11.340            +0.357            +0.079
=======  =================  =================  ================  ================

The worst functional setup path now lies inside the partitions (the 18-bit moment accumulators),
where the partition's own sign-off gives +0.356 ns against +0.221 ns here. The flat run adds the
top's clock tree above the partition pin, with its derates, to these paths; the 0.135 ns
difference was not analysed further. The boundary paths into and out of the copies keep more than a nanosecond of setup slack at ss,
which confirms the 60/40 budget split. The typical corner was not timed, and SRAM paths rest on the
typical view with the 10% derate, so they are estimates.
