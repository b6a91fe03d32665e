// Armed-idle stimulus

`timescale 1ns / 1ps

module spc_idle_tb;

  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_PIXEL = 16'h0200;
  localparam logic [15:0] ADDR_INHIBIT_LO = 16'h0004;
  localparam logic [15:0] ADDR_INHIBIT_HI = 16'h0005;
  localparam logic [31:0] INHIBIT_PATTERN = 32'h0101_0101;

  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [3:0] px_abort;
  wire [3:0] px_recharge;
  wire [3:0] px_read;
  wire [63:0] ev_data;
  wire ev_valid;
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
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // Clocks at the specified periods, reg_clk offset from clk
  always #6.0 clk = ~clk;

  initial begin
    #3.35;
    forever #20.0 reg_clk = ~reg_clk;
  end

  // Four-phase register transfer
  task automatic transfer(input logic we, input logic [15:0] addr, input logic [31:0] data,
                          output logic [31:0] rdata);
    int edges = 0;
    @(negedge reg_clk);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      edges++;
      if (edges > 200) begin
        $error("idle: no acknowledge for address 0x%04h", addr);
        $finish;
      end
    end
    rdata = reg_rdata;
    reg_req = 0;
    while (reg_ack !== 1'b0) @(negedge reg_clk);
  endtask

  // Reset, arm every pixel, then hold the die armed with no photon
  initial begin
    logic [31:0] status;
    realtime window_start;
    int cycles;
    int polls = 0;
    if (!$value$plusargs("window_start_ns=%f", window_start)) window_start = 4000.0;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 4000;
    $timeformat(-9, 1, " ns", 0);

    #200;
    rst_n = 1;
    reg_rst_n = 1;
    $display("idle: resets released at %t", $time);

    // Inhibit eight spread columns in every pixel, a different set in each
    if ($test$plusargs("inhibit_columns")) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        transfer(1, ADDR_PIXEL + 16'h0040 * pixel + ADDR_INHIBIT_LO, INHIBIT_PATTERN << pixel, status);
        transfer(1, ADDR_PIXEL + 16'h0040 * pixel + ADDR_INHIBIT_HI, INHIBIT_PATTERN << (pixel + 4), status);
      end
      $display("idle: column-inhibit words written at %t", $time);

      // Read back only the first word, because the die must be armed before the window opens.
      // A wrong pixel or word decode overwrites it with a later word.
      transfer(0, ADDR_PIXEL + ADDR_INHIBIT_LO, 0, status);
      if (status !== INHIBIT_PATTERN)
        $error("idle: COL_INHIBIT_LO of pixel 0 reads 0x%08h, written 0x%08h", status, INHIBIT_PATTERN);
      $display("idle: COL_INHIBIT_LO of pixel 0 reads 0x%08h at %t", status, $time);
    end

    transfer(1, ADDR_CTRL, 32'h0000_00F1, status);
    $display("idle: RUN set for pixels 0 to 3 at %t", $time);
    do begin
      transfer(0, ADDR_STATUS, 0, status);
      polls++;
      if (polls > 50) begin
        $error("idle: die not armed after %0d status reads", polls);
        $finish;
      end
    end while (status[0] !== 1'b1);
    $display("idle: die armed at %t", $time);
    if ($realtime >= window_start) begin
      $error("idle: die armed after the activity window opened at %0.1f ns", window_start);
      $finish;
    end

    #(window_start - $realtime);
    $display("idle: window opens at %t, %0d cycles", $time, cycles);
    repeat (cycles) @(posedge clk);
    if (px_abort !== 4'd0 || px_recharge !== 4'd0 || px_read !== 4'd0 || ev_valid !== 1'b0)
      $error("idle: a strobe or ev_valid is not low at the end of the window");
    $display("idle: window closes at %t", $time);
    $finish;
  end

endmodule
