// Top scan shift

`timescale 1ns / 1ps

module spc_top_scan_tb;

  logic clk = 0;
  logic [19:0] scan_in = 0;
  wire [19:0] scan_out;
  wire [3:0] px_abort;
  wire [3:0] px_recharge;
  wire [3:0] px_read;
  wire [63:0] ev_data;
  wire ev_valid;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // Both clocks take the shift clock
  spc_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .reg_clk(clk),
    .reg_rst_n(1'b1),
    .px0_col(64'd0),
    .px0_tdc(128'd0),
    .px0_row(128'd0),
    .px0_row_valid(1'b0),
    .px0_abort(px_abort[0]),
    .px0_recharge(px_recharge[0]),
    .px0_read(px_read[0]),
    .px1_col(64'd0),
    .px1_tdc(128'd0),
    .px1_row(128'd0),
    .px1_row_valid(1'b0),
    .px1_abort(px_abort[1]),
    .px1_recharge(px_recharge[1]),
    .px1_read(px_read[1]),
    .px2_col(64'd0),
    .px2_tdc(128'd0),
    .px2_row(128'd0),
    .px2_row_valid(1'b0),
    .px2_abort(px_abort[2]),
    .px2_recharge(px_recharge[2]),
    .px2_read(px_read[2]),
    .px3_col(64'd0),
    .px3_tdc(128'd0),
    .px3_row(128'd0),
    .px3_row_valid(1'b0),
    .px3_abort(px_abort[3]),
    .px3_recharge(px_recharge[3]),
    .px3_read(px_read[3]),
    .ev_data(ev_data),
    .ev_valid(ev_valid),
    .ev_ready(1'b0),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift at 20 MHz: sample the outputs and drive the next bits in the low phase
  initial begin
    int cycles;
    logic [7:0] lead = 8'b0011_0101;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1000;
    $display("scan: shifting %0d cycles of 50 ns", cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [19:0] sample;
      #12.5;
      sample = scan_out;
      for (int chain = 0; chain < 20; chain++)
        scan_in[chain] = cycle < 8 ? lead[7 - cycle] : 1'($urandom);
      $display("scan: cycle %0d in %b out %b", cycle, scan_in, sample);
      #12.5 clk = 1;
      #25.0 clk = 0;
    end
    $finish;
  end

endmodule
