// STATUS.STALL clearing record

package spc_stall_clear_pkg;

  // Bound checkers, none where the top is simulated flat
  int checkers = 0;

  // Times of the rising clk edges that end a cycle in which a clearing write of STATUS took effect
  realtime clear_times[$];

  // Clearing cycles that met a stall
  int meetings = 0;

endpackage
