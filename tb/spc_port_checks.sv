// Port assertions of spc_top

module spc_port_checks (
  input logic clk,
  input logic reg_clk,
  input logic rst_n,
  input logic reg_rst_n,
  input logic judge,
  input logic [3:0] px_abort,
  input logic [3:0] px_read,
  input logic [3:0] px_recharge,
  input logic ev_valid,
  input logic [63:0] ev_data,
  input logic ev_ready,
  input logic reg_req,
  input logic reg_we,
  input logic reg_ack,
  input logic [31:0] reg_rdata
);
  import spc_tb_pkg::*;

  int cycle = 0;
  realtime clk_rise = 0;
  realtime clk_period = 12.0;
  bit core_fell = 0;
  realtime core_release = 0;
  int reset_edges = 0;

  logic [3:0] last_abort = 0;
  logic [3:0] last_read = 0;
  logic [3:0] last_recharge = 0;
  logic last_valid = 0;
  logic [63:0] last_data = 0;
  int read_cycle[4] = '{-1000, -1000, -1000, -1000};

  logic last_ack = 0;
  logic req_at_edge = 0;
  logic read_at_edge = 0;
  logic [31:0] ack_data = 0;

  always @(posedge clk) begin
    if (cycle > 0) clk_period = $realtime - clk_rise;
    clk_rise = $realtime;
    cycle++;
  end

  always @(negedge rst_n) begin
    core_fell = 1;
    reset_edges = 0;
  end

  always @(posedge rst_n) core_release = $realtime;

  // reg_ack must fall at once with reg_rst_n
  always @(negedge reg_rst_n) begin
    #0.5;
    if (judge && reg_ack !== 1'b0) fail("reg_ack still high 0.5 ns after reg_rst_n fell");
  end

  // Event stream and strobes, sampled mid-cycle
  int since;

  always @(negedge clk) begin
    if (judge) begin
      if (!rst_n || core_fell) begin
        if (px_abort != 0 || px_read != 0 || px_recharge != 0)
          fail($sformatf("strobes high in cycle %0d while rst_n is asserted", cycle));
        if (ev_valid !== 1'b0) fail($sformatf("ev_valid not low in cycle %0d while rst_n is asserted", cycle));
      end else begin
        if (last_valid && !ev_ready && (ev_valid !== 1'b1 || ev_data !== last_data))
          fail($sformatf("ev_data or ev_valid changed in cycle %0d while ev_ready was low", cycle));
        if (px_recharge != 0 && px_recharge != 4'hF)
          fail($sformatf("px_recharge %b in cycle %0d is not on every pixel", px_recharge, cycle));
        if ((px_abort & last_abort) != 0 || (px_read & last_read) != 0 || (px_recharge & last_recharge) != 0)
          fail($sformatf("a strobe is high for two cycles in cycle %0d", cycle));
        if ((px_abort & (px_read | px_recharge)) != 0 || (px_read & px_recharge) != 0)
          fail($sformatf("two strobes of one pixel in cycle %0d", cycle));
        for (int p = 0; p < 4; p++) begin
          since = cycle - read_cycle[p];
          if (since > 0 && since < 34 && (px_read[p] || px_abort[p] || px_recharge[p]))
            fail($sformatf("pixel %0d strobed in cycle %0d during its readout from cycle %0d", p, cycle, read_cycle[p]));
          if (since == 34 && !px_recharge[p])
            fail($sformatf("no px%0d_recharge in cycle %0d, 34 cycles after its px_read", p, cycle));
          if (px_read[p]) read_cycle[p] = cycle;
        end
      end
    end
    if (!rst_n || core_fell) for (int p = 0; p < 4; p++) read_cycle[p] = -1000;
    core_fell = 0;
    last_abort = px_abort;
    last_read = px_read;
    last_recharge = px_recharge;
    last_valid = ev_valid && rst_n;
    last_data = ev_data;
  end

  // Register port handshake
  always @(posedge reg_clk) begin
    req_at_edge = reg_req;
    if (reg_req) read_at_edge = !reg_we;
    if (!rst_n) reset_edges++;
  end

  always @(negedge reg_clk) begin
    if (judge) begin
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      if (!reg_rst_n && reg_ack !== 1'b0) fail("reg_ack high while reg_rst_n is asserted");
      if (reg_ack && !last_ack) begin
        if (!req_at_edge) fail("reg_ack rose with no request");
        if (!rst_n && reset_edges > 3)
          fail($sformatf("reg_ack rose %0d reg_clk cycles into a core reset", reset_edges));
        if (rst_n && $realtime - core_release < 6 * clk_period)
          fail("reg_ack rose before the core could leave reset");
        ack_data = reg_rdata;
      end
      if (reg_ack && last_ack && read_at_edge && reg_rdata !== ack_data) fail("reg_rdata changed while reg_ack was high");
    end
    last_ack = reg_ack;
  end

endmodule
