// Strobes, readout sequence and clock enables

module pixel_control (
  input  logic clk_always,
  input  logic clk_readout,
  input  logic rst_n,
  input  logic ctl_accept,
  input  logic ctl_abort,
  input  logic ctl_read,
  input  logic ctl_recharge,
  input  logic trigger,
  input  logic window_open,
  input  logic sts_trigger,
  input  logic validate_busy,
  input  logic timestamp_busy,
  input  logic cfg_sel,
  input  logic config_access,
  input  logic last_beat,
  input  logic res_valid,
  output logic px_abort,
  output logic px_read,
  output logic px_recharge,
  output logic accept,
  output logic accumulate,
  output logic row_window,
  output logic results_done,
  output logic timestamp_enable,
  output logic readout_enable,
  output logic config_enable
);

  localparam logic [5:0] FIRST_PAIR_CYCLE = 6'd7;
  localparam logic [5:0] LAST_PAIR_CYCLE = 6'd38;
  localparam logic [5:0] FIRST_ROW_CYCLE = 6'd2;
  localparam logic [5:0] LAST_ROW_CYCLE = 6'd33;

  logic       decision_abort;
  logic       abort_next;
  logic [5:0] read_cycle;
  logic       readout_busy;

  // Abort terms
  assign decision_abort = ctl_abort;
  assign abort_next = decision_abort;

  // Decision, read and recharge registers
  always_ff @(posedge clk_always or negedge rst_n) begin
    if (!rst_n) begin
      px_abort <= 1'b0;
      px_read <= 1'b0;
      px_recharge <= 1'b0;
      accept <= 1'b0;
    end else begin
      px_abort <= abort_next;
      px_read <= ctl_read;
      px_recharge <= ctl_recharge;
      accept <= ctl_accept;
    end
  end

  // Count readout cycles from px_read. Pair k leaves the last popcount stage in cycle 7 + k,
  // so the accumulators add in cycles 7 to 38 and the results are complete in cycle 39.
  always_ff @(posedge clk_readout or negedge rst_n) begin
    if (!rst_n) begin
      read_cycle <= 6'd0;
      readout_busy <= 1'b0;
    end else begin
      if (px_read) begin
        read_cycle <= 6'd1;
      end else if (read_cycle == LAST_PAIR_CYCLE) begin
        read_cycle <= 6'd0;
      end else if (read_cycle != 6'd0) begin
        read_cycle <= read_cycle + 6'd1;
      end
      if (accept) begin
        readout_busy <= 1'b1;
      end else if (last_beat) begin
        readout_busy <= 1'b0;
      end
    end
  end

  assign accumulate = read_cycle >= FIRST_PAIR_CYCLE;

  // Take row beats only in the array's cadence, pins X + 2 to X + 33
  assign row_window = read_cycle >= FIRST_ROW_CYCLE && read_cycle <= LAST_ROW_CYCLE;
  assign results_done = read_cycle == LAST_PAIR_CYCLE;

  // Clock enables, each gating the edge at the end of its cycle
  assign timestamp_enable = trigger | window_open | sts_trigger | validate_busy | timestamp_busy;
  assign readout_enable = accept | readout_busy | res_valid;

  // Take cfg_sel from the pin, because the edge that registers an access must not be gated off
  assign config_enable = cfg_sel | config_access | sts_trigger;

endmodule
