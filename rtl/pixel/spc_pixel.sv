// Pixel partition

module spc_pixel
  import spc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // Connected at scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic [63:0]  px_col,
  input  logic [127:0] px_tdc,
  input  logic [127:0] px_row,
  input  logic         px_row_valid,
  output logic         px_abort,
  output logic         px_recharge,
  output logic         px_read,

  input  logic         ctl_arm,
  input  logic         ctl_accept,
  input  logic         ctl_abort,
  input  logic         ctl_read,
  input  logic         ctl_recharge,
  input  logic [15:0]  ctl_time,

  output logic         sts_trigger,
  output logic [23:0]  sts_timestamp,
  output logic         sts_done,
  output logic         sts_pass,

  input  logic [127:0] mask_bits,

  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         res_ready,

  input  logic         cfg_sel,
  input  logic         cfg_we,
  input  logic [5:0]   cfg_addr,
  // Bits 31:10 are unread, since CONFIG is the only writable word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  cfg_rdata
);

  // The assertions' disable clauses sample the reset as well
  /* verilator lint_off SYNCASYNCNET */
  logic rst_sync_n;
  /* verilator lint_on SYNCASYNCNET */
  logic clk_always;
  logic clk_timestamp;
  logic clk_readout;
  logic clk_config;
  logic timestamp_enable;
  logic readout_enable;
  logic config_enable;

  logic [63:0] col_sample;
  logic        arm;
  logic        armed;
  logic        triggered;
  logic        trigger;
  logic        window_open;
  logic        validate_busy;
  logic        timestamp_busy;

  logic         accept;
  logic         accumulate;
  logic         row_window;
  logic         results_done;
  logic [127:0] masked_row;
  logic         masked_valid;
  logic [BIN_GROUPS-1:0][GROUP_SUM_WIDTH-1:0] group_sum;
  logic [7:0]   pair_total;
  logic [11:0]  column_term;
  logic [12:0]  row_term;
  logic [1:0]   band;
  logic [NUM_BINS-1:0][BIN_WIDTH-1:0] bin_count;
  logic [12:0]  total;
  logic [17:0]  column_moment;
  logic [17:0]  row_moment;
  logic         results_pending;
  logic         last_beat;

  logic       config_access;
  logic [3:0] window_length;
  logic [1:0] group_threshold;
  logic [1:0] quad_threshold;
  logic [1:0] pixel_threshold;

  assign scan_out = 4'b0000;

  // Reset
  reset_sync u_reset (
    .clk       (clk_always),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sync_n)
  );

  // Branch clock gates, the always-on one kept so that every branch has one gate delay
  clock_gate u_gate_always (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_always)
  );

  clock_gate u_gate_timestamp (
    .clk         (clk),
    .enable      (timestamp_enable || !rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (clk_timestamp)
  );

  clock_gate u_gate_readout (
    .clk         (clk),
    .enable      (readout_enable || !rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (clk_readout)
  );

  clock_gate u_gate_config (
    .clk         (clk),
    .enable      (config_enable || !rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (clk_config)
  );

  // Trigger and validation
  pixel_capture u_capture (
    .clk        (clk_always),
    .rst_n      (rst_sync_n),
    .px_col     (px_col),
    .ctl_arm    (ctl_arm),
    .col_sample (col_sample),
    .arm        (arm)
  );

  trigger_tree u_trigger (
    .clk_always      (clk_always),
    .clk_validate    (clk_timestamp),
    .rst_n           (rst_sync_n),
    .col_sample      (col_sample),
    .arm             (arm),
    .px_recharge     (px_recharge),
    .window_length   (window_length),
    .group_threshold (group_threshold),
    .quad_threshold  (quad_threshold),
    .pixel_threshold (pixel_threshold),
    .armed           (armed),
    .triggered       (triggered),
    .trigger         (trigger),
    .window_open     (window_open),
    .validate_busy   (validate_busy),
    .sts_trigger     (sts_trigger),
    .sts_done        (sts_done),
    .sts_pass        (sts_pass)
  );

  tdc_decoder u_tdc (
    .clk            (clk_timestamp),
    .rst_n          (rst_sync_n),
    .trigger        (trigger),
    .sts_trigger    (sts_trigger),
    .ctl_time       (ctl_time),
    .px_tdc         (px_tdc),
    .sts_timestamp  (sts_timestamp),
    .timestamp_busy (timestamp_busy)
  );

  // Readout datapath
  row_mask u_row_mask (
    .clk          (clk_readout),
    .rst_n        (rst_sync_n),
    .px_row       (px_row),
    .px_row_valid (px_row_valid),
    .row_window   (row_window),
    .mask_bits    (mask_bits),
    .masked_row   (masked_row),
    .masked_valid (masked_valid)
  );

  popcount_tree u_popcount (
    .clk          (clk_readout),
    .rst_n        (rst_sync_n),
    .read_start   (px_read),
    .masked_row   (masked_row),
    .masked_valid (masked_valid),
    .group_sum    (group_sum),
    .pair_total   (pair_total),
    .column_term  (column_term),
    .row_term     (row_term),
    .band         (band)
  );

  bin_accumulator u_accumulator (
    .clk           (clk_readout),
    .clear         (accept),
    .accumulate    (accumulate),
    .group_sum     (group_sum),
    .pair_total    (pair_total),
    .column_term   (column_term),
    .row_term      (row_term),
    .band          (band),
    .bin_count     (bin_count),
    .total         (total),
    .column_moment (column_moment),
    .row_moment    (row_moment)
  );

  result_port u_result (
    .clk             (clk_readout),
    .rst_n           (rst_sync_n),
    .results_done    (results_done),
    .res_ready       (res_ready),
    .timestamp       (sts_timestamp),
    .bin_count       (bin_count),
    .total           (total),
    .column_moment   (column_moment),
    .row_moment      (row_moment),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .results_pending (results_pending),
    .last_beat       (last_beat)
  );

  // Configuration window
  pixel_config u_config (
    .clk             (clk_config),
    .rst_n           (rst_sync_n),
    .cfg_sel         (cfg_sel),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata[9:0]),
    .armed           (armed),
    .triggered       (triggered),
    .results_pending (results_pending),
    .sts_trigger     (sts_trigger),
    .sts_timestamp   (sts_timestamp),
    .cfg_rdata       (cfg_rdata),
    .access          (config_access),
    .window_length   (window_length),
    .group_threshold (group_threshold),
    .quad_threshold  (quad_threshold),
    .pixel_threshold (pixel_threshold)
  );

  // Strobes, sequence and enables
  pixel_control u_control (
    .clk_always       (clk_always),
    .clk_readout      (clk_readout),
    .rst_n            (rst_sync_n),
    .ctl_accept       (ctl_accept),
    .ctl_abort        (ctl_abort),
    .ctl_read         (ctl_read),
    .ctl_recharge     (ctl_recharge),
    .trigger          (trigger),
    .window_open      (window_open),
    .sts_trigger      (sts_trigger),
    .validate_busy    (validate_busy),
    .timestamp_busy   (timestamp_busy),
    .cfg_sel          (cfg_sel),
    .config_access    (config_access),
    .last_beat        (last_beat),
    .res_valid        (res_valid),
    .px_abort         (px_abort),
    .px_read          (px_read),
    .px_recharge      (px_recharge),
    .accept           (accept),
    .accumulate       (accumulate),
    .row_window       (row_window),
    .results_done     (results_done),
    .timestamp_enable (timestamp_enable),
    .readout_enable   (readout_enable),
    .config_enable    (config_enable)
  );

  // Pins to the popcount input in two registers while the readout branch runs
  mask_to_popcount : assert property (
    @(posedge clk) disable iff (!rst_sync_n)
    $past(rst_sync_n, 2) && $past(readout_enable) && $past(readout_enable, 2) |->
      masked_row == ($past(px_row, 2) & ~$past(mask_bits, 2) & {128{$past(px_row_valid && row_window, 2)}})
  );

endmodule
