// STATUS.STALL clearing record

package spc_stall_clear_pkg;

  // Pin cycles in which a clearing write of STATUS took effect, numbered from the first clk edge
  int clear_cycles[$];

  // Clearing cycles that met a stall at the pins
  int meetings = 0;

endpackage
