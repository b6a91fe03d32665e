// Tidewater-SPC top

module spc_top
  import spc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic [63:0]  px0_col,
  input  logic [127:0] px0_tdc,
  input  logic [127:0] px0_row,
  input  logic         px0_row_valid,
  output logic         px0_abort,
  output logic         px0_recharge,
  output logic         px0_read,

  input  logic [63:0]  px1_col,
  input  logic [127:0] px1_tdc,
  input  logic [127:0] px1_row,
  input  logic         px1_row_valid,
  output logic         px1_abort,
  output logic         px1_recharge,
  output logic         px1_read,

  input  logic [63:0]  px2_col,
  input  logic [127:0] px2_tdc,
  input  logic [127:0] px2_row,
  input  logic         px2_row_valid,
  output logic         px2_abort,
  output logic         px2_recharge,
  output logic         px2_read,

  input  logic [63:0]  px3_col,
  input  logic [127:0] px3_tdc,
  input  logic [127:0] px3_row,
  input  logic         px3_row_valid,
  output logic         px3_abort,
  output logic         px3_recharge,
  output logic         px3_read,

  output logic [63:0]  ev_data,
  output logic         ev_valid,
  input  logic         ev_ready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         test_mode,
  input  logic         scan_en,
  // The top's own chains are connected at scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  localparam int RECORD_BEATS = 2 + EVENT_BIN_BEATS;

  logic                               clk_always;
  logic                               core_rst_n;
  logic                               register_rst_n;
  logic [15:0]                        time_count;

  logic [3:0]                         ctl_arm;
  logic [3:0]                         ctl_accept;
  logic [3:0]                         ctl_abort;
  logic [3:0]                         ctl_read;
  logic [3:0]                         ctl_recharge;
  logic [3:0]                         sts_trigger;
  logic [3:0][23:0]                   sts_timestamp;
  logic [3:0]                         sts_done;
  logic [3:0]                         sts_pass;
  logic [3:0][127:0]                  mask_bits;
  logic [3:0]                         res_valid;
  logic [3:0][63:0]                   res_data;
  logic [3:0]                         res_ready;
  logic [3:0]                         cfg_sel;
  logic                               cfg_we;
  logic [5:0]                         cfg_addr;
  logic [31:0]                        cfg_wdata;
  logic [3:0][31:0]                   cfg_rdata;

  logic                               access_start;
  logic                               access_write;
  logic [15:0]                        access_address;
  logic [31:0]                        access_write_data;
  logic                               access_done;
  logic [31:0]                        access_read_data;

  logic                               run;
  logic                               mask_enable;
  logic [3:0]                         pixel_enable;
  logic [1:0]                         temp_band;
  logic [3:0]                         coinc;
  logic [7:0]                         recharge_length;
  logic [15:0]                        next_frame_number;
  logic                               status_armed;
  logic                               status_frame;
  logic                               status_held;
  logic                               readout_started;
  logic                               dead_cycle;

  logic                               frame_active;
  logic                               frame_start;
  logic                               in_coincidence;
  logic [3:0]                         trigger_seen;
  logic [3:0]                         accepted;
  logic                               all_decided;
  logic [3:0]                         insert;
  logic [3:0][23:0]                   timestamp;

  logic                               row_load;
  logic [4:0]                         row_pair;
  logic [1:0]                         read_band;
  logic                               read_mask_enable;
  logic                               readout_busy;
  logic                               mask_request;
  logic                               mask_write;
  logic [10:0]                        mask_address;
  logic [31:0]                        mask_write_data;
  logic                               mask_done;
  logic [31:0]                        mask_read_data;
  logic                               mask_capture_valid;

  logic                               table_write;
  logic [4:0]                         table_address;
  logic [31:0]                        table_write_data;
  logic [31:0]                        table_read_data;
  logic [3:0]                         result_received;
  logic [3:0]                         record_valid;
  logic [3:0][RECORD_BEATS-1:0][63:0] record_beats;
  logic [3:0]                         record_release;

  logic                               sorter_start;
  logic [15:0]                        coarse0;
  logic [3:0][1:0]                    order_pixel;
  // Only the first entry's timestamp goes into the header
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][23:0]                   order_timestamp;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]                         order_count;
  logic                               sorter_busy;
  logic                               frame_valid;
  logic                               frame_ready;
  logic [15:0]                        frame_number;
  logic [3:0]                         frame_accepted;
  logic                               fifo_write;
  logic [63:0]                        fifo_write_data;
  logic                               fifo_full;

  assign scan_out[3:0] = 4'b0000;

  // Gate the always-on branch
  // The enable is tied high and the gate is kept, so that every branch has one gate delay.
  clock_gate u_gate_always (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_always)
  );

  // Synchronize the resets
  reset_sync u_core_reset (
    .clk       (clk_always),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_register_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (register_rst_n)
  );

  // Instantiate the partitions
  spc_pixel u_pixel0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .px_col        (px0_col),
    .px_tdc        (px0_tdc),
    .px_row        (px0_row),
    .px_row_valid  (px0_row_valid),
    .px_abort      (px0_abort),
    .px_recharge   (px0_recharge),
    .px_read       (px0_read),
    .ctl_arm       (ctl_arm[0]),
    .ctl_accept    (ctl_accept[0]),
    .ctl_abort     (ctl_abort[0]),
    .ctl_read      (ctl_read[0]),
    .ctl_recharge  (ctl_recharge[0]),
    .ctl_time      (time_count),
    .sts_trigger   (sts_trigger[0]),
    .sts_timestamp (sts_timestamp[0]),
    .sts_done      (sts_done[0]),
    .sts_pass      (sts_pass[0]),
    .mask_bits     (mask_bits[0]),
    .res_valid     (res_valid[0]),
    .res_data      (res_data[0]),
    .res_ready     (res_ready[0]),
    .cfg_sel       (cfg_sel[0]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata[0])
  );

  spc_pixel u_pixel1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .px_col        (px1_col),
    .px_tdc        (px1_tdc),
    .px_row        (px1_row),
    .px_row_valid  (px1_row_valid),
    .px_abort      (px1_abort),
    .px_recharge   (px1_recharge),
    .px_read       (px1_read),
    .ctl_arm       (ctl_arm[1]),
    .ctl_accept    (ctl_accept[1]),
    .ctl_abort     (ctl_abort[1]),
    .ctl_read      (ctl_read[1]),
    .ctl_recharge  (ctl_recharge[1]),
    .ctl_time      (time_count),
    .sts_trigger   (sts_trigger[1]),
    .sts_timestamp (sts_timestamp[1]),
    .sts_done      (sts_done[1]),
    .sts_pass      (sts_pass[1]),
    .mask_bits     (mask_bits[1]),
    .res_valid     (res_valid[1]),
    .res_data      (res_data[1]),
    .res_ready     (res_ready[1]),
    .cfg_sel       (cfg_sel[1]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata[1])
  );

  spc_pixel u_pixel2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .px_col        (px2_col),
    .px_tdc        (px2_tdc),
    .px_row        (px2_row),
    .px_row_valid  (px2_row_valid),
    .px_abort      (px2_abort),
    .px_recharge   (px2_recharge),
    .px_read       (px2_read),
    .ctl_arm       (ctl_arm[2]),
    .ctl_accept    (ctl_accept[2]),
    .ctl_abort     (ctl_abort[2]),
    .ctl_read      (ctl_read[2]),
    .ctl_recharge  (ctl_recharge[2]),
    .ctl_time      (time_count),
    .sts_trigger   (sts_trigger[2]),
    .sts_timestamp (sts_timestamp[2]),
    .sts_done      (sts_done[2]),
    .sts_pass      (sts_pass[2]),
    .mask_bits     (mask_bits[2]),
    .res_valid     (res_valid[2]),
    .res_data      (res_data[2]),
    .res_ready     (res_ready[2]),
    .cfg_sel       (cfg_sel[2]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata[2])
  );

  spc_pixel u_pixel3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .px_col        (px3_col),
    .px_tdc        (px3_tdc),
    .px_row        (px3_row),
    .px_row_valid  (px3_row_valid),
    .px_abort      (px3_abort),
    .px_recharge   (px3_recharge),
    .px_read       (px3_read),
    .ctl_arm       (ctl_arm[3]),
    .ctl_accept    (ctl_accept[3]),
    .ctl_abort     (ctl_abort[3]),
    .ctl_read      (ctl_read[3]),
    .ctl_recharge  (ctl_recharge[3]),
    .ctl_time      (time_count),
    .sts_trigger   (sts_trigger[3]),
    .sts_timestamp (sts_timestamp[3]),
    .sts_done      (sts_done[3]),
    .sts_pass      (sts_pass[3]),
    .mask_bits     (mask_bits[3]),
    .res_valid     (res_valid[3]),
    .res_data      (res_data[3]),
    .res_ready     (res_ready[3]),
    .cfg_sel       (cfg_sel[3]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata[3])
  );

  // Connect the register port
  register_port u_register_port (
    .reg_clk           (reg_clk),
    .reg_rst_n         (register_rst_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk               (clk),
    .clk_always        (clk_always),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data)
  );

  control_regs u_control (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .run               (run),
    .mask_enable       (mask_enable),
    .pixel_enable      (pixel_enable),
    .temp_band         (temp_band),
    .coinc             (coinc),
    .recharge_length   (recharge_length),
    .status_armed      (status_armed),
    .status_frame      (status_frame),
    .status_held       (status_held),
    .frame_started     (frame_start),
    .readout_started   (readout_started),
    .pixel_aborted     (ctl_abort),
    .dead_cycle        (dead_cycle),
    .time_count        (time_count),
    .next_frame_number (next_frame_number),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_read_data   (table_read_data),
    .cfg_sel           (cfg_sel),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata),
    .mask_request      (mask_request),
    .mask_write        (mask_write),
    .mask_address      (mask_address),
    .mask_write_data   (mask_write_data),
    .mask_done         (mask_done),
    .mask_read_data    (mask_read_data)
  );

  // Count the time base
  time_base u_time_base (
    .clk        (clk_always),
    .rst_n      (core_rst_n),
    .time_count (time_count)
  );

  // Sequence the frames
  sequencer u_sequencer (
    .clk              (clk),
    .clk_always       (clk_always),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .run              (run),
    .mask_enable      (mask_enable),
    .pixel_enable     (pixel_enable),
    .temp_band        (temp_band),
    .coinc            (coinc),
    .recharge_length  (recharge_length),
    .time_count       (time_count),
    .next_frame_number (next_frame_number),
    .sts_trigger      (sts_trigger),
    .ctl_arm          (ctl_arm),
    .ctl_read         (ctl_read),
    .ctl_recharge     (ctl_recharge),
    .frame_active     (frame_active),
    .frame_start      (frame_start),
    .in_coincidence   (in_coincidence),
    .trigger_seen     (trigger_seen),
    .accepted         (accepted),
    .all_decided      (all_decided),
    .row_load         (row_load),
    .row_pair         (row_pair),
    .read_band        (read_band),
    .read_mask_enable (read_mask_enable),
    .readout_busy     (readout_busy),
    .sorter_start     (sorter_start),
    .coarse0          (coarse0),
    .sorter_busy      (sorter_busy),
    .insert           (insert),
    .result_received  (result_received),
    .frame_valid      (frame_valid),
    .frame_ready      (frame_ready),
    .frame_number     (frame_number),
    .frame_accepted   (frame_accepted),
    .status_armed     (status_armed),
    .status_frame     (status_frame),
    .status_held      (status_held),
    .readout_started  (readout_started),
    .dead_cycle       (dead_cycle)
  );

  die_validation u_validation (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .frame_active   (frame_active),
    .frame_start    (frame_start),
    .in_coincidence (in_coincidence),
    .trigger_seen   (trigger_seen),
    .sts_done       (sts_done),
    .sts_pass       (sts_pass),
    .sts_timestamp  (sts_timestamp),
    .ctl_accept     (ctl_accept),
    .ctl_abort      (ctl_abort),
    .accepted       (accepted),
    .all_decided    (all_decided),
    .insert         (insert),
    .timestamp      (timestamp)
  );

  // Store the masks
  mask_store u_mask_store (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .row_load           (row_load),
    .row_pair           (row_pair),
    .read_band          (read_band),
    .read_mask_enable   (read_mask_enable),
    .readout_busy       (readout_busy),
    .mask_request       (mask_request),
    .mask_write         (mask_write),
    .mask_address       (mask_address),
    .mask_write_data    (mask_write_data),
    .mask_done          (mask_done),
    .mask_read_data     (mask_read_data),
    .mask_bits          (mask_bits),
    .mask_capture_valid (mask_capture_valid)
  );

  // Build the events
  saturation_correction u_correction (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_ready        (res_ready),
    .result_received  (result_received),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data),
    .record_valid     (record_valid),
    .record_beats     (record_beats),
    .record_release   (record_release)
  );

  timestamp_sorter u_sorter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .frame_start     (sorter_start),
    .coarse0         (coarse0),
    .insert          (insert),
    .timestamp       (timestamp),
    .order_pixel     (order_pixel),
    .order_timestamp (order_timestamp),
    .order_count     (order_count),
    .busy            (sorter_busy)
  );

  event_builder u_builder (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .frame_valid           (frame_valid),
    .frame_ready           (frame_ready),
    .frame_number          (frame_number),
    .frame_accepted        (frame_accepted),
    .frame_pixel_count     (order_count),
    .frame_order           (order_pixel),
    .frame_first_timestamp (order_timestamp[0]),
    .record_valid          (record_valid),
    .record_beats          (record_beats),
    .record_release        (record_release),
    .fifo_write            (fifo_write),
    .fifo_write_data       (fifo_write_data),
    .fifo_full             (fifo_full)
  );

  event_fifo u_fifo (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .write      (fifo_write),
    .write_data (fifo_write_data),
    .full       (fifo_full),
    .ev_valid   (ev_valid),
    .ev_data    (ev_data),
    .ev_ready   (ev_ready)
  );

  // Check pair 0's masks at the partitions
  read_to_masks : assert property (
    @(posedge clk) disable iff (!core_rst_n) $past(ctl_read != 4'd0, 3) |-> mask_capture_valid
  );

endmodule
