// Validation words written across a frame

package spc_config_window_pkg;

  // Sizes of the interface, built with 32 bins
  localparam int PIXELS = 4;
  localparam int BINS = 32;
  localparam int GROUPS = BINS / 4;
  localparam int GROUP_COLS = 64 / GROUPS;
  localparam int EVENT_BEATS = 1 + 2 + BINS / 4;

  // Register map
  localparam bit [15:0] CTRL = 16'h0000;
  localparam bit [15:0] COINC = 16'h0002;
  localparam bit [15:0] RECHARGE = 16'h0003;
  localparam bit [15:0] PIXEL_WINDOW = 16'h0200;
  localparam bit [5:0] WORD_CONFIG = 6'h00;
  localparam bit [5:0] WORD_COL_INHIBIT_LO = 6'h04;

  // Die settings of every case
  localparam int COINC_FIELD = 15;
  localparam int RECHARGE_CYCLES = 60;
  localparam int FINE = 37;
  localparam int NONE = -1;
  localparam int FAR = 1 << 30;

  // What the ports show of one pixel's frame, in cycles from its trigger cycle t
  typedef struct {
    bit accepted;
    int abort_at;
    int read_at;
    int recharge_at;
  } outcome_t;

  // One photon on a column line, one cycle long
  typedef struct {
    int at;
    int column;
  } photon_t;

  function automatic bit [15:0] pixel_addr(int pixel, bit [5:0] word);
    return PIXEL_WINDOW + 16'(64 * pixel) + 16'(word);
  endfunction

  function automatic int window_of(bit [31:0] config_word);
    return int'(config_word[3:0]) + 1;
  endfunction

  function automatic int max2(int a, int b);
    return a > b ? a : b;
  endfunction

  // Group, quadrant and pixel levels of the validation
  function automatic bit pixel_passes(bit [63:0] lit, bit [31:0] config_word);
    int t_group = int'(config_word[5:4]) + 1;
    int t_quad = int'(config_word[7:6]) + 1;
    int t_pixel = int'(config_word[9:8]) + 1;
    int quads = 0;
    for (int q = 0; q < 4; q++) begin
      int groups = 0;
      for (int g = 4 * q; g < 4 * q + 4; g++)
        if ($countones(lit[4 * g +: 4]) >= t_group) groups++;
      if (groups >= t_quad) quads++;
    end
    return quads >= t_pixel;
  endfunction

  // Outcome of one frame under one CONFIG word and one inhibit vector, taken whole at the trigger
  function automatic outcome_t outcome_of(bit [31:0] config_word, bit [63:0] inhibit, photon_t photons[$]);
    outcome_t result;
    bit [63:0] lit = 0;
    int window = window_of(config_word);
    int readout = max2(COINC_FIELD + 1 + 4, window + 7);
    foreach (photons[i])
      if (photons[i].at < window && !inhibit[photons[i].column]) lit[photons[i].column] = 1;
    result.accepted = pixel_passes(lit, config_word);
    if (result.accepted) begin
      result.abort_at = NONE;
      result.read_at = readout;
      result.recharge_at = readout + 34;
    end else begin
      result.abort_at = window + 6;
      result.read_at = NONE;
      result.recharge_at = readout;
    end
    return result;
  endfunction

  function automatic bit same_outcome(outcome_t a, outcome_t b);
    return a.accepted == b.accepted && a.abort_at == b.abort_at && a.read_at == b.read_at &&
           a.recharge_at == b.recharge_at;
  endfunction

  function automatic string at_text(int at);
    return at >= 0 ? $sformatf("t+%0d", at) : $sformatf("t-%0d", -at);
  endfunction

  function automatic string outcome_text(outcome_t o);
    string text;
    if (o.abort_at != NONE && o.read_at != NONE)
      text = $sformatf("px_abort in %s and px_read in %s", at_text(o.abort_at), at_text(o.read_at));
    else if (o.read_at != NONE) text = $sformatf("px_read in %s", at_text(o.read_at));
    else if (o.abort_at != NONE) text = $sformatf("px_abort in %s", at_text(o.abort_at));
    else text = "neither px_abort nor px_read";
    if (o.recharge_at != NONE) text = {text, $sformatf(", px_recharge in %s", at_text(o.recharge_at))};
    else text = {text, ", no px_recharge"};
    return text;
  endfunction

  // Fired map that the array shifts out: only cells of the columns that fired
  function automatic bit [63:0] fired_row(photon_t photons[$], int row);
    bit [63:0] bits = 0;
    foreach (photons[i]) begin
      int c = photons[i].column;
      if (row == (5 * c + 3 * i) % 64 || row == (17 * c + 29 * i + 11) % 64) bits[c] = 1;
    end
    return bits;
  endfunction

  // Event of one accepted pixel with reset correction tables and no mask
  function automatic void event_beats(int pixel, bit [15:0] number, bit [23:0] timestamp, photon_t photons[$],
                                      output bit [63:0] beats[EVENT_BEATS]);
    int total = 0;
    int column_moment = 0;
    int row_moment = 0;
    int bin_count[BINS];
    for (int b = 0; b < BINS; b++) bin_count[b] = 0;
    for (int r = 0; r < 64; r++) begin
      bit [63:0] bits = fired_row(photons, r);
      for (int c = 0; c < 64; c++)
        if (bits[c]) begin
          total++;
          column_moment += c;
          row_moment += r;
          bin_count[(r / 16) * GROUPS + c / GROUP_COLS]++;
        end
    end
    beats[0] = {number, 4'(1 << pixel), 6'(EVENT_BEATS), 14'b0, timestamp};
    beats[1] = {2'(pixel), 1'b0, 13'(total), timestamp, 24'(total)};
    beats[2] = {2'(pixel), 26'b0, 18'(column_moment), 18'(row_moment)};
    for (int j = 0; j < BINS / 4; j++)
      beats[3 + j] = {16'(bin_count[4 * j + 3]), 16'(bin_count[4 * j + 2]), 16'(bin_count[4 * j + 1]),
                      16'(bin_count[4 * j])};
  endfunction

endpackage
