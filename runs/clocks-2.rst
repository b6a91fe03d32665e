clocks-2
========

The clock branch report on the layout of ``spc_top-signoff-2``, after the clock stage put buffers in
front of the outer partitions' ``clk`` pins::

    balance round 1: partition clk pins at ss 3.544 3.917 3.790 3.539, 2 delayed
    balance round 2: partition clk pins at ss 3.771 3.917 3.790 3.774, 2 delayed
    balance round 3: partition clk pins at ss 3.923 3.917 3.790 3.929, 0 delayed

The four copies' registers now lie within 63 ps of each other at ss (means 5.473, 5.536, 5.514 and
5.534 ns), against 487 ps before. The check still fails at ss, now on the top's side of the outer
boundaries::

    clock_branches: failed: func ss_100C_1v60: boundary of u_pixel3:
      u_mask_store.g_capture[6].g_port[0].capture_word[0]$_DFF_P_/CLK lies 0.454 ns from the joint mean 5.433 ns, over 0.300 ns
    clock_branches: FAIL 3 problems over 2 corners

=========  ==============  ====================  ==============================
copy       top mean (ns)   partition mean (ns)   farthest from joint mean, ss
=========  ==============  ====================  ==============================
u_pixel0   5.323           5.473                 0.430 (mask capture register)
u_pixel1   5.444           5.536                 0.190
u_pixel2   5.448           5.514                 0.169
u_pixel3   5.331           5.534                 0.454 (mask capture register)
=========  ==============  ====================  ==============================

The farthest registers are the mask capture registers beside the SRAMs of pixels 0 and 3, which the
tap trees clock early. They launch ``mask_bits`` into the partitions, so an early launch gives the
setup path time and takes it from hold. Flat timing of the same layouts met hold on every
path (worst +0.083 ns at ff), and setup into the copies with at least 1.875 ns to spare at ss, so the miss costs
margin, not function. At ff every boundary lies within 0.168 ns. Balancing the mask capture
registers against the partitions is left open and stands in ``signoff/pending``.
