// Partition clock gating rules

module spc_pixel_gating (
  input logic clk,
  input logic rst_n,
  input logic ctl_accept,
  input logic cfg_sel,
  input logic sts_trigger,
  input logic sts_done,
  input logic res_valid
);

  import spc_gating_pkg::*;

  localparam int BIN_WIDTH = $clog2(4096 / spc_tb_pkg::BINS + 1);
  localparam int BINS_PER_BEAT = 64 / BIN_WIDTH;
  localparam int RESULT_BEATS = 2 + (spc_tb_pkg::BINS + BINS_PER_BEAT - 1) / BINS_PER_BEAT;

  // The reset synchronizer keeps every branch running for two edges after rst_n rises
  localparam int RESET_CYCLES = 3;

  string block;
  bit found = 0;
  int always_gate = -1;
  int timestamp_gate = -1;
  int readout_gate = -1;
  int config_gate = -1;

  int cycle = 0;
  bit reset_seen = 0;
  bit reset_fell = 0;
  int reset_age = 0;
  bit validating = 0;
  bit last_done = 0;
  bit last_timestamp_open = 0;
  bit last_timestamp_allowed = 1;
  bit last_cfg_sel = 0;
  int beats_owed = 0;

  function automatic int branch_gate(string branch);
    int gates[$];
    find_gates(block, branch, gates);
    if (gates.size() > 1) $fatal(1, "gating: %0d clock gates %s below %s, expected one", gates.size(), branch, block);
    if (gates.size() == 0) $display("gating: note: no probed gate %s below %s, its rule is not checked", branch, block);
    return gates.size() == 1 ? gates[0] : -1;
  endfunction

  initial block = parent_of($sformatf("%m"));

  always @(negedge rst_n) reset_fell = 1;

  // Sample at the falling edge, where each enable gates the rising edge that ends the cycle
  always @(negedge clk) begin
    bit always_open;
    bit timestamp_open;
    bit readout_open;
    bit config_open;
    bit exempt;
    cycle++;

    // Find this copy's gates once every probe has registered
    if (!found) begin
      always_gate = branch_gate("u_gate_always.");
      timestamp_gate = branch_gate("u_gate_timestamp.");
      readout_gate = branch_gate("u_gate_readout.");
      config_gate = branch_gate("u_gate_config.");
      found = 1;
      if (always_gate < 0 && timestamp_gate < 0 && readout_gate < 0 && config_gate < 0)
        $fatal(1, "gating: no clock gate probed below %s", block);
      else
        $display("gating: %s checked", block);
    end

    // Count cycles since the partition was last in reset
    if (!rst_n || reset_fell) begin
      reset_age = 0;
      reset_seen = 1;
    end else if (reset_age <= RESET_CYCLES) begin
      reset_age++;
    end
    reset_fell = 0;
    exempt = reset_age < RESET_CYCLES;

    if (reset_seen) begin
      always_open = always_gate < 0 || gate_open[always_gate];
      timestamp_open = timestamp_gate >= 0 && gate_open[timestamp_gate];
      readout_open = readout_gate >= 0 && gate_open[readout_gate];
      config_open = config_gate >= 0 && gate_open[config_gate];

      // A failure stops the run, since after an $error the simulator may run on to BENCH PASS
      // Always-on branch
      always_on_runs : assert (always_open)
        else $fatal(1, "gating: %s always-on branch stopped in cycle %0d", block, cycle);

      // Timestamp branch, judged a cycle late because its trigger cycle shows only in the next sts_trigger
      timestamp_in_trigger : assert (!last_timestamp_open || last_timestamp_allowed || sts_trigger
                                     || reset_age <= RESET_CYCLES)
        else $fatal(1, "gating: %s timestamp branch clocked in cycle %0d, outside a trigger and its validation",
                    block, cycle - 1);

      // Readout branch
      readout_in_frame : assert (!readout_open || exempt || beats_owed > 0)
        else $fatal(1, "gating: %s readout branch clocked in cycle %0d with no accepted frame owing result beats",
                    block, cycle);

      // Configuration branch
      config_on_access : assert (!config_open || exempt || cfg_sel || last_cfg_sel || sts_trigger)
        else $fatal(1, "gating: %s configuration branch clocked in cycle %0d with no access or trigger", block, cycle);

      last_timestamp_open = timestamp_open;
    end

    // Validation runs from sts_trigger up to and including sts_done
    validating = reset_age != 0 && (sts_trigger || (validating && !last_done));
    last_done = sts_done;
    last_timestamp_allowed = exempt || validating;

    // Beats owed from each accept up to the last result beat
    if (reset_age == 0) begin
      beats_owed = 0;
    end else begin
      if (res_valid && beats_owed > 0) beats_owed--;
      if (ctl_accept) beats_owed += RESULT_BEATS;
    end
    last_cfg_sel = cfg_sel;
  end

endmodule

// Accumulator update cycles, on the RTL alone because netlists keep no register names
module spc_accumulator_gating
  import spc_pkg::*;
(
  input logic [NUM_BINS-1:0][BIN_WIDTH-1:0] bin_count,
  input logic [12:0]                        total,
  input logic [17:0]                        column_moment,
  input logic [17:0]                        row_moment
);

  // Pair k is held from pin cycle X + 8 + k, and band b holds pairs 8b to 8b + 7
  localparam int FIRST_PAIR = 8;
  localparam int LAST_PAIR = FIRST_PAIR + 31;
  localparam int FAR = 1 << 20;

  string scope;
  int cycle = 0;
  int read_age = FAR;
  int accept_age = FAR;
  bit started = 0;
  logic [NUM_BINS-1:0][BIN_WIDTH-1:0] last_bins;
  logic [12:0] last_total;
  logic [17:0] last_column;
  logic [17:0] last_row;

  initial scope = $sformatf("%m");

  always @(negedge spc_pixel.clk) begin
    bit clear_edge;
    bit in_pairs;
    int band_first;
    cycle++;

    // Age of the last px_read and ctl_accept
    read_age = spc_pixel.px_read ? 0 : (read_age < FAR ? read_age + 1 : FAR);
    accept_age = spc_pixel.ctl_accept ? 0 : (accept_age < FAR ? accept_age + 1 : FAR);

    // The clear shows two cycles after ctl_accept, once the partition has registered it
    clear_edge = accept_age == 2;
    in_pairs = read_age >= FIRST_PAIR && read_age <= LAST_PAIR;

    if (started) begin
      total_in_pairs : assert (total === last_total || clear_edge || in_pairs)
        else $fatal(1, "gating: %s total changed in cycle %0d, %0d cycles after px_read", scope, cycle, read_age);
      column_in_pairs : assert (column_moment === last_column || clear_edge || in_pairs)
        else $fatal(1, "gating: %s column moment changed in cycle %0d, %0d cycles after px_read", scope, cycle,
                    read_age);
      row_in_pairs : assert (row_moment === last_row || clear_edge || in_pairs)
        else $fatal(1, "gating: %s row moment changed in cycle %0d, %0d cycles after px_read", scope, cycle, read_age);
      for (int b = 0; b < NUM_BINS; b++) begin
        band_first = FIRST_PAIR + 8 * (b / BIN_GROUPS);
        bin_in_band : assert (bin_count[b] === last_bins[b] || clear_edge
                              || (read_age >= band_first && read_age <= band_first + 7))
          else $fatal(1, "gating: %s bin %0d changed in cycle %0d, %0d cycles after px_read", scope, b, cycle,
                      read_age);
      end
    end

    started = 1;
    last_bins = bin_count;
    last_total = total;
    last_column = column_moment;
    last_row = row_moment;
  end

endmodule

// Every copy of the partition, and its accumulators where the RTL is simulated
bind spc_pixel spc_pixel_gating u_gating (
  .clk         (clk),
  .rst_n       (rst_n),
  .ctl_accept  (ctl_accept),
  .cfg_sel     (cfg_sel),
  .sts_trigger (sts_trigger),
  .sts_done    (sts_done),
  .res_valid   (res_valid)
);

bind bin_accumulator spc_accumulator_gating u_gating (
  .bin_count     (bin_count),
  .total         (total),
  .column_moment (column_moment),
  .row_moment    (row_moment)
);
