// Partition reset from an unknown state

`timescale 1ns / 1ps

module spc_pixel_reset_tb;

  logic clk = 0;
  logic rst_n;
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
  wire [3:0] scan_out;

  spc_pixel dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'd0),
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
    .res_ready(1'b1),
    .cfg_sel(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(6'd0),
    .cfg_wdata(32'd0),
    .cfg_rdata(cfg_rdata)
  );

  always #6.0 clk = ~clk;

  // Report every unknown control output, once a cycle at the falling edge
  task automatic look(int cycle, ref int unknown);
    logic [6:0] outputs;
    string names[7] = '{"px_abort", "px_recharge", "px_read", "sts_trigger", "sts_done", "sts_pass", "res_valid"};
    outputs = {px_abort, px_recharge, px_read, sts_trigger, sts_done, sts_pass, res_valid};
    for (int i = 0; i < 7; i++)
      if ($isunknown(outputs[6 - i])) begin
        $display("reset_x: unknown %s %b in cycle %0d", names[i], outputs[6 - i], cycle);
        unknown++;
      end
  endtask

  // Hold the reset for its minimum length with the clock running, then release it
  initial begin
    realtime reset_ns;
    int cycles;
    int unknown = 0;
    if (!$value$plusargs("reset_ns=%f", reset_ns)) reset_ns = 160.0;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 48;
    $timeformat(-9, 1, " ns", 0);

    rst_n = 0;
    $display("reset_x: rst_n low for %0.1f ns", reset_ns);
    #(reset_ns);
    rst_n = 1;
    $display("reset_x: rst_n released at %t", $realtime);

    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      look(cycle, unknown);
    end
    $display("reset_x: checked 7 outputs in %0d cycles, %0d unknown", cycles, unknown);
    $finish;
  end

endmodule
