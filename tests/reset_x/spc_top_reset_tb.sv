// Top reset from an unknown state

`timescale 1ns / 1ps

module spc_top_reset_tb;

  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n;
  logic reg_rst_n;
  wire [3:0] px_abort;
  wire [3:0] px_recharge;
  wire [3:0] px_read;
  wire [63:0] ev_data;
  wire ev_valid;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [19:0] scan_out;

  spc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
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
    .ev_ready(1'b1),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // Run reg_clk offset from clk, so that no edges meet
  always #6.0 clk = ~clk;

  initial begin
    #3.35;
    forever #20.0 reg_clk = ~reg_clk;
  end

  // Report every unknown control output, once a core cycle at the falling edge
  task automatic look(int cycle, ref int unknown);
    for (int p = 0; p < 4; p++) begin
      if ($isunknown(px_abort[p])) begin
        $display("reset_x: unknown px%0d_abort %b in cycle %0d", p, px_abort[p], cycle);
        unknown++;
      end
      if ($isunknown(px_recharge[p])) begin
        $display("reset_x: unknown px%0d_recharge %b in cycle %0d", p, px_recharge[p], cycle);
        unknown++;
      end
      if ($isunknown(px_read[p])) begin
        $display("reset_x: unknown px%0d_read %b in cycle %0d", p, px_read[p], cycle);
        unknown++;
      end
    end
    if ($isunknown(ev_valid)) begin
      $display("reset_x: unknown ev_valid %b in cycle %0d", ev_valid, cycle);
      unknown++;
    end
    if ($isunknown(reg_ack)) begin
      $display("reset_x: unknown reg_ack %b in cycle %0d", reg_ack, cycle);
      unknown++;
    end
  endtask

  // Hold both resets for their minimum length with the clocks running, then release them
  initial begin
    realtime reset_ns;
    int cycles;
    int unknown = 0;
    if (!$value$plusargs("reset_ns=%f", reset_ns)) reset_ns = 160.0;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 48;
    $timeformat(-9, 1, " ns", 0);

    rst_n = 0;
    reg_rst_n = 0;
    $display("reset_x: rst_n and reg_rst_n low for %0.1f ns", reset_ns);
    #(reset_ns);
    rst_n = 1;
    reg_rst_n = 1;
    $display("reset_x: rst_n and reg_rst_n released at %t", $realtime);

    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      look(cycle, unknown);
    end
    $display("reset_x: checked 14 outputs in %0d cycles, %0d unknown", cycles, unknown);
    $finish;
  end

endmodule
