// Tidewater-SPC shared parameters

package spc_pkg;

  localparam int NUM_BINS = 32;

  // Count bins
  localparam int BIN_GROUPS = NUM_BINS / 4;
  localparam int BIN_CELLS = 4096 / NUM_BINS;
  localparam int BIN_WIDTH = $clog2(BIN_CELLS + 1);
  localparam int GROUP_COLUMNS = 64 / BIN_GROUPS;
  localparam int GROUP_SUM_WIDTH = $clog2(2 * GROUP_COLUMNS + 1);

  // Result and event beats
  localparam int BINS_PER_BEAT = 64 / BIN_WIDTH;
  localparam int BIN_BEATS = (NUM_BINS + BINS_PER_BEAT - 1) / BINS_PER_BEAT;
  localparam int RESULT_BEATS = 2 + BIN_BEATS;
  localparam int EVENT_BIN_BEATS = NUM_BINS / 4;

  // Saturation correction
  localparam int SEGMENT_SIZE = BIN_CELLS / 8;

endpackage
