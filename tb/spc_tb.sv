// Tidewater-SPC top-level testbench

`timescale 1ns / 1ps

module spc_tb;
  import spc_tb_pkg::*;
  import spc_tests_pkg::*;

  // Clocks and resets
  realtime clk_period = 12.0;
  realtime reg_phase = 3.25;
  logic clk = 0;
  logic reg_clk = 0;
  logic judge = 0;
  spc_bench_if bus ();
  wire rst_n = bus.rst_n;
  wire reg_rst_n = bus.reg_rst_n;
  wire test_mode = bus.test_mode;

  // Ports
  logic [63:0] px_col[PIXELS];
  logic [127:0] px_tdc[PIXELS];
  logic [127:0] px_row[PIXELS];
  logic [PIXELS-1:0] px_row_valid = 0;
  wire [PIXELS-1:0] px_abort;
  wire [PIXELS-1:0] px_recharge;
  wire [PIXELS-1:0] px_read;
  wire [63:0] ev_data;
  wire ev_valid;
  logic ev_ready = 0;
  wire reg_req = bus.reg_req;
  wire reg_we = bus.reg_we;
  wire [15:0] reg_addr = bus.reg_addr;
  wire [31:0] reg_wdata = bus.reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 0;
  logic [19:0] scan_in = 0;
  wire [19:0] scan_out;

  initial
    for (int p = 0; p < PIXELS; p++) begin
      px_col[p] = 0;
      px_tdc[p] = 0;
      px_row[p] = 0;
    end

  spc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .px0_col(px_col[0]),
    .px0_tdc(px_tdc[0]),
    .px0_row(px_row[0]),
    .px0_row_valid(px_row_valid[0]),
    .px0_abort(px_abort[0]),
    .px0_recharge(px_recharge[0]),
    .px0_read(px_read[0]),
    .px1_col(px_col[1]),
    .px1_tdc(px_tdc[1]),
    .px1_row(px_row[1]),
    .px1_row_valid(px_row_valid[1]),
    .px1_abort(px_abort[1]),
    .px1_recharge(px_recharge[1]),
    .px1_read(px_read[1]),
    .px2_col(px_col[2]),
    .px2_tdc(px_tdc[2]),
    .px2_row(px_row[2]),
    .px2_row_valid(px_row_valid[2]),
    .px2_abort(px_abort[2]),
    .px2_recharge(px_recharge[2]),
    .px2_read(px_read[2]),
    .px3_col(px_col[3]),
    .px3_tdc(px_tdc[3]),
    .px3_row(px_row[3]),
    .px3_row_valid(px_row_valid[3]),
    .px3_abort(px_abort[3]),
    .px3_recharge(px_recharge[3]),
    .px3_read(px_read[3]),
    .ev_data(ev_data),
    .ev_valid(ev_valid),
    .ev_ready(ev_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  spc_port_checks checks (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .judge(judge),
    .px_abort(px_abort),
    .px_read(px_read),
    .px_recharge(px_recharge),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .ev_ready(ev_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  assign bus.clk = clk;
  assign bus.reg_clk = reg_clk;
  assign bus.reg_ack = reg_ack;
  assign bus.reg_rdata = reg_rdata;

  initial begin
    bus.rst_n = 1;
    bus.reg_rst_n = 1;
    bus.test_mode = 0;
    bus.reg_req = 0;
    bus.reg_we = 0;
    bus.reg_addr = 0;
    bus.reg_wdata = 0;
    bus.cycle = 0;
    bus.reg_edges = 0;
    bus.register_fall_edges = 0;

    // Assert both resets before the first clock edge, so that a falling edge clears every flip-flop
    #0.1;
    bus.rst_n = 0;
    bus.reg_rst_n = 0;
  end

  // Bench state
  spc_bench bench;
  realtime last_rise = 0;
  realtime core_fall_time = 0;
  bit core_fall_pending = 0;
  bit core_rise_pending = 0;
  int core_rise_cycle = 0;
  bit core_rise_bypass = 0;
  int readout_due = -FOREVER;
  bit previous_valid = 0;
  bit previous_ready = 0;
  logic [63:0] previous_data = 0;

  always @(posedge clk) begin
    bus.cycle = bus.cycle + 1;
    last_rise = $realtime;
  end

  always @(posedge reg_clk) bus.reg_edges = bus.reg_edges + 1;

  // The host sits in the reg_clk domain, so its own reset drops the request at once
  always @(negedge reg_rst_n) begin
    bus.reg_req = 0;
    bus.register_fall_edges = bus.reg_edges;
  end

  always @(negedge rst_n) begin
    core_fall_time = $realtime;
    core_fall_pending = 1;
  end

  always @(posedge rst_n) begin
    core_rise_cycle = bus.cycle;
    core_rise_bypass = bus.test_mode;
    core_rise_pending = 1;
  end

  // Cycle loop: sample mid-cycle, check, then drive 1 ns later
  always @(negedge clk) begin
    int n;
    strobes_t seen;
    bit [63:0] col[PIXELS];
    bit [127:0] tdc[PIXELS];
    bit [127:0] row[PIXELS];
    bit [PIXELS-1:0] valid;
    bit ready;
    n = bus.cycle;
    if (bench != null && errors < error_limit) begin
      // Take the beat of the last rising edge unless rst_n fell before it
      if (previous_valid && previous_ready && !(core_fall_pending && core_fall_time <= last_rise))
        model.beat(n - 1, previous_data);
      if (core_fall_pending) begin
        model.core_reset_fall(n);
        core_fall_pending = 0;
        judge = 1;
      end
      if (core_rise_pending) begin
        model.core_reset_rise(core_rise_cycle, core_rise_bypass);
        core_rise_pending = 0;
      end

      if (judge && $isunknown({px_abort, px_read, px_recharge, ev_valid}))
        fail($sformatf("unknown strobe or ev_valid in cycle %0d", n));
      if (judge && ev_valid === 1'b1 && $isunknown(ev_data))
        fail($sformatf("unknown ev_data in cycle %0d", n));
      seen.abort = px_abort;
      seen.read = px_read;
      seen.recharge = px_recharge;
      model.outputs(n, seen, ev_valid === 1'b1);
      if (model.frame != null && model.frame.read) readout_due = model.frame.readout;

      for (int p = 0; p < PIXELS; p++) begin
        bench.array[p].strobe(n, px_abort[p] === 1'b1, px_recharge[p] === 1'b1, px_read[p] === 1'b1,
                              model.blind_cycles());
        bench.array[p].die_readout = readout_due;
        bench.array[p].drive(n, col[p], tdc[p], row[p], valid[p]);
      end
      ready = bench.ready_now(n);
      model.inputs(n, col, tdc, row, ready);

      previous_valid = ev_valid === 1'b1 && rst_n;
      previous_ready = ready;
      previous_data = ev_data;

      #1;
      for (int p = 0; p < PIXELS; p++) begin
        px_col[p] = col[p];
        px_tdc[p] = tdc[p];
        px_row[p] = row[p];
        px_row_valid[p] = valid[p];
      end
      ev_ready = ready;
    end
  end

  // Set-up and run
  initial begin
    string test_name;
    int seed;
    real period_value;
    int phase_index;
    rng random;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%f", period_value)) clk_period = period_value;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("errors=%d", error_limit)) error_limit = 1;

    // Keep reg_clk edges clear of the clk edges and of the bench's drive points
    phase_index = seed;
    foreach (test_name[i]) phase_index = phase_index * 31 + test_name[i];
    phase_index = phase_index & 7;
    reg_phase = 4.0 * phase_index + (phase_index[0] ? 2.45 : 3.35);
    random = new(64'(seed) * 64'd1000003 + 64'(phase_index) * 64'd7919 + 64'(test_name.len()));
    model = new();
    bench = new(bus, test_name, seed, random);
    note($sformatf("test %s, seed %0d, clk %0.1f ns, reg_clk 40.0 ns from %0.2f ns, %0d bins", test_name, seed,
                   clk_period, reg_phase, BINS));

    fork
      forever #(clk_period / 2) clk = ~clk;
      begin
        #(reg_phase);
        forever begin
          reg_clk = 1;
          #20;
          reg_clk = 0;
          #20;
        end
      end
      begin
        #(bench.watchdog_ns(test_name));
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
      end
    join_none

    bench.run_test();
  end

endmodule
