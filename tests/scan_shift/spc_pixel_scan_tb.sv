// Partition scan shift

`timescale 1ns / 1ps

module spc_pixel_scan_tb;

  logic clk = 0;
  logic [3:0] scan_in = 0;
  wire [3:0] scan_out;
  wire px_abort;
  wire px_recharge;
  wire px_read;
  wire sts_trigger;
  wire [23:0] sts_timestamp;
  wire sts_done;
  wire sts_pass;
  wire res_valid;
  wire [63:0] res_data;
  wire [31:0] cfg_rdata;

  spc_pixel dut (
    .clk(clk),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .px_col(64'd0),
    .px_tdc(128'd0),
    .px_row(128'd0),
    .px_row_valid(1'b0),
    .px_abort(px_abort),
    .px_recharge(px_recharge),
    .px_read(px_read),
    .ctl_arm(1'b0),
    .ctl_accept(1'b0),
    .ctl_abort(1'b0),
    .ctl_read(1'b0),
    .ctl_recharge(1'b0),
    .ctl_time(16'd0),
    .sts_trigger(sts_trigger),
    .sts_timestamp(sts_timestamp),
    .sts_done(sts_done),
    .sts_pass(sts_pass),
    .mask_bits(128'd0),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(1'b0),
    .cfg_sel(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(6'd0),
    .cfg_wdata(32'd0),
    .cfg_rdata(cfg_rdata)
  );

  // Shift at 20 MHz: sample the outputs and drive the next bits in the low phase
  initial begin
    int cycles;
    logic [7:0] lead = 8'b0011_0101;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1000;
    $display("scan: shifting %0d cycles of 50 ns", cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [3:0] sample;
      #12.5;
      sample = scan_out;
      for (int chain = 0; chain < 4; chain++)
        scan_in[chain] = cycle < 8 ? lead[7 - cycle] : 1'($urandom);
      $display("scan: cycle %0d in %b out %b", cycle, scan_in, sample);
      #12.5 clk = 1;
      #25.0 clk = 0;
    end
    $finish;
  end

endmodule
