// STATUS.STALL clearing sweep

`timescale 1ns / 1ps

module spc_stall_clear_tb;
  import spc_stall_clear_pkg::*;

  localparam bit [15:0] CTRL = 16'h0000;
  localparam bit [15:0] STATUS = 16'h0008;
  localparam realtime REG_PERIOD = 40.0;
  localparam int FAR = 1 << 30;

  // ev_ready rises at most FIFO_BEATS - 1 cycles before the stall, after the FIFO has filled, so that
  // a beat is still waiting in the stall cycle however slowly the builder refills it
  localparam int FIFO_BEATS = 16;
  localparam int FILL_CYCLES = 48;

  // Cycles swept before reg_req rises and after reg_ack rises
  localparam int MARGIN = 3;

  // Clocks and resets
  realtime clk_period = 12.0;
  realtime reg_phase = 2.45;
  bit [31:0] clear_word = 32'h8;
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 1;
  logic reg_rst_n = 1;

  // Ports
  logic [63:0] px_col = 0;
  logic [127:0] px_tdc = 0;
  logic [127:0] px_row = 0;
  logic px_row_valid = 0;
  wire [3:0] px_abort;
  wire [3:0] px_recharge;
  wire [3:0] px_read;
  wire [63:0] ev_data;
  wire ev_valid;
  logic ev_ready = 0;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [19:0] scan_out;

  spc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .px0_col(px_col),
    .px0_tdc(px_tdc),
    .px0_row(px_row),
    .px0_row_valid(px_row_valid),
    .px0_abort(px_abort[0]),
    .px0_recharge(px_recharge[0]),
    .px0_read(px_read[0]),
    .px1_col(px_col),
    .px1_tdc(px_tdc),
    .px1_row(px_row),
    .px1_row_valid(px_row_valid),
    .px1_abort(px_abort[1]),
    .px1_recharge(px_recharge[1]),
    .px1_read(px_read[1]),
    .px2_col(px_col),
    .px2_tdc(px_tdc),
    .px2_row(px_row),
    .px2_row_valid(px_row_valid),
    .px2_abort(px_abort[2]),
    .px2_recharge(px_recharge[2]),
    .px2_read(px_read[2]),
    .px3_col(px_col),
    .px3_tdc(px_tdc),
    .px3_row(px_row),
    .px3_row_valid(px_row_valid),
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // Bench state
  int cycle = 0;
  int release_cycle = FAR;
  int stall_cycle = -1;
  int stalls[$];
  int ack_rise_cycle = 0;
  int reg_per_common = 0;
  int clk_per_common = 0;
  bit failed = 0;

  function automatic void fail(string reason);
    if (!failed) $display("BENCH FAIL %s", reason);
    failed = 1;
    $finish;
  endfunction

  function automatic void note(string text);
    $display("stall_clear: %s", text);
  endfunction

  // Count pin cycles from 0, and note each stall at the rising edge that ends its cycle
  always @(posedge clk) begin
    if (rst_n && ev_valid === 1'b1 && ev_ready === 1'b0) stalls.push_back(cycle);
    cycle++;
  end

  // Drive ev_ready mid-cycle, for the rising edge that ends the pin cycle
  always @(negedge clk) begin
    #1;
    ev_ready = cycle >= release_cycle && cycle != stall_cycle;
  end

  always @(posedge reg_ack) ack_rise_cycle = cycle;

  // Falling reg_clk edges at the same phase of clk share a class
  function automatic int fall_class();
    int index = $rtoi(($realtime - reg_phase - REG_PERIOD / 2) / REG_PERIOD + 0.5);
    return index % reg_per_common;
  endfunction

  task automatic wait_fall(int group);
    do @(negedge reg_clk);
    while (fall_class() != group);
  endtask

  // Four-phase transfer, raised at the given falling edge of reg_clk from now
  task automatic transfer(int falls, bit we, bit [15:0] address, bit [31:0] data, output bit [31:0] read_data,
                          output int raise_cycle);
    int waited = 0;
    repeat (falls) @(negedge reg_clk);
    reg_we = we;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    raise_cycle = cycle;

    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 200) fail($sformatf("no reg_ack for address %04h within 200 reg_clk cycles", address));
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req = 0;

    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 200) fail($sformatf("reg_ack for address %04h still high 200 reg_clk cycles on", address));
    end while (reg_ack !== 1'b0);
  endtask

  task automatic write(bit [15:0] address, bit [31:0] data);
    bit [31:0] read_data;
    int raise_cycle;
    transfer(1, 1, address, data, read_data, raise_cycle);
  endtask

  // Pin cycle that a rising clk edge at the given time ends
  function automatic int cycle_at(realtime edge_time);
    return $rtoi((edge_time - clk_period / 2) / clk_period + 0.5);
  endfunction

  // Take the one clearing cycle that the checker recorded since the given count
  function automatic int clearing_cycle(int count_before, int raise_cycle);
    int clear;
    if (clear_times.size() != count_before + 1) begin
      fail($sformatf("the checker recorded %0d clearing cycles for one write of STATUS", clear_times.size() - count_before));
      return raise_cycle;
    end
    clear = cycle_at(clear_times[$]);
    if (clear < raise_cycle || clear >= ack_rise_cycle)
      fail($sformatf("STATUS cleared in cycle %0d, outside the transfer from reg_req in cycle %0d to reg_ack in cycle %0d",
                     clear, raise_cycle, ack_rise_cycle));
    return clear;
  endfunction

  // reg_ack and, with the checker, the clearing cycle against the raise of reg_req, measured with ev_ready high
  int ack_delay[];
  int clear_delay[];

  task automatic measure(int group);
    bit [31:0] read_data;
    int anchor;
    int raise_cycle;
    int count_before = clear_times.size();
    release_cycle = 0;
    stall_cycle = -1;
    wait_fall(group);
    anchor = cycle;
    transfer(2 * reg_per_common, 1, STATUS, clear_word, read_data, raise_cycle);
    if (raise_cycle != anchor + 2 * clk_per_common)
      fail($sformatf("reg_req rose in cycle %0d, expected %0d", raise_cycle, anchor + 2 * clk_per_common));
    ack_delay[group] = ack_rise_cycle - raise_cycle;
    if (checkers > 0) clear_delay[group] = clearing_cycle(count_before, raise_cycle) - raise_cycle;
  endtask

  // One stall at the given offset from the raise of reg_req, then STALL read back
  task automatic sweep_case(int group, int offset, output bit stall_bit);
    bit [31:0] read_data;
    int start;
    int anchor;
    int raise_cycle;
    int planned_raise;
    int clear;
    int stall;
    int first_stall;
    int count_before;
    bit expected;

    // Fill the FIFO with ev_ready low
    release_cycle = FAR;
    stall_cycle = -1;
    start = cycle;
    while (ev_valid !== 1'b1) begin
      @(negedge clk);
      if (cycle - start > 4000) fail("no event on the stream within 4000 cycles");
    end
    repeat (FILL_CYCLES) @(negedge clk);

    // Plan the stall and the release against the coming raise of reg_req. Filling stalls end
    // before reg_req rises, so that the planned stall is the only one after it.
    wait_fall(group);
    anchor = cycle;
    planned_raise = anchor + 2 * clk_per_common;
    stall = planned_raise + offset;
    first_stall = stalls.size();
    count_before = clear_times.size();
    stall_cycle = stall;
    release_cycle = stall - (FIFO_BEATS - 1);
    if (release_cycle > planned_raise - 1) release_cycle = planned_raise - 1;
    if (release_cycle <= anchor) fail($sformatf("offset %0d leaves no time to raise ev_ready", offset));

    // Clear STALL across the stall
    transfer(2 * reg_per_common, 1, STATUS, clear_word, read_data, raise_cycle);
    if (raise_cycle != planned_raise)
      fail($sformatf("reg_req rose in cycle %0d, expected %0d", raise_cycle, planned_raise));
    if (ack_rise_cycle - raise_cycle != ack_delay[group])
      fail($sformatf("reg_ack rose %0d cycles after reg_req where %0d were measured", ack_rise_cycle - raise_cycle,
                     ack_delay[group]));
    while (cycle <= stall + 1) @(negedge clk);

    // Read STALL back
    transfer(1, 0, STATUS, 32'h0, read_data, raise_cycle);
    stall_bit = read_data[3];

    // Check the stalls at the pins
    for (int i = first_stall; i < stalls.size(); i++)
      if (stalls[i] >= planned_raise && stalls[i] != stall)
        fail($sformatf("a stall in cycle %0d besides the one planned in cycle %0d", stalls[i], stall));
    if (stalls.size() == first_stall || stalls[$] != stall)
      fail($sformatf("no stall in cycle %0d, ev_valid was low", stall));

    // Check the bit against the clearing cycle
    if (checkers > 0) begin
      clear = clearing_cycle(count_before, planned_raise);
      if (clear != planned_raise + clear_delay[group])
        fail($sformatf("STATUS cleared %0d cycles after reg_req where %0d were measured", clear - planned_raise,
                       clear_delay[group]));
      expected = stall >= clear;
      if (stall_bit !== expected)
        fail($sformatf("STALL read %0d after a stall in cycle %0d and a clear in cycle %0d (offset %0d), expected %0d",
                       stall_bit, stall, clear, stall - clear, expected));
    end
  endtask

  // Check a phase's reads at the ports: clear before reg_req rises, set from reg_ack on, and one switch
  function automatic void check_reads(int group, int low, string reads);
    for (int i = 0; i < reads.len(); i++) begin
      int offset = low + i;
      if (offset < 0 && reads[i] != "0")
        fail($sformatf("phase %0d: STALL set after a stall %0d cycles before reg_req rose", group, -offset));
      if (offset >= ack_delay[group] && reads[i] != "1")
        fail($sformatf("phase %0d: STALL clear after a stall in the cycle in which reg_ack rose or later", group));
      if (i > 0 && reads[i - 1] == "1" && reads[i] == "0")
        fail($sformatf("phase %0d: STALL clear after a stall at offset %0d, set after one at %0d", group, offset,
                       offset - 1));
    end
  endfunction

  // Set-up and run
  initial begin
    real value;
    int cases = 0;
    int meeting_cases = 0;
    if ($value$plusargs("period_ns=%f", value)) clk_period = value;
    if ($value$plusargs("reg_phase=%f", value)) reg_phase = value;
    void'($value$plusargs("clear_word=%h", clear_word));
    if (!clear_word[3]) begin
      $display("BENCH FAIL clear_word %08h does not clear STALL", clear_word);
      $finish;
    end

    // Find the common period of both clocks
    for (int falls = 1; falls <= 12 && reg_per_common == 0; falls++) begin
      real ratio;
      ratio = falls * REG_PERIOD / clk_period;
      if (ratio - $floor(ratio + 0.5) < 0.0001 && $floor(ratio + 0.5) - ratio < 0.0001) begin
        reg_per_common = falls;
        clk_per_common = $rtoi(ratio + 0.5);
      end
    end
    if (reg_per_common == 0) begin
      $display("BENCH FAIL clk at %0.3f ns and reg_clk at 40 ns have no common period of 12 reg_clk cycles or less",
               clk_period);
      $finish;
    end
    clear_delay = new[reg_per_common];
    ack_delay = new[reg_per_common];
    note($sformatf("clk %0.1f ns, reg_clk 40.0 ns from %0.2f ns, %0d reg_clk phases, STATUS written with %08h",
                   clk_period, reg_phase, reg_per_common, clear_word));

    fork
      forever #(clk_period / 2) clk = ~clk;
      begin
        #(reg_phase);
        forever begin
          reg_clk = 1;
          #(REG_PERIOD / 2);
          reg_clk = 0;
          #(REG_PERIOD / 2);
        end
      end
      begin
        #3ms;
        fail($sformatf("watchdog: still running at %0.0f ns", $realtime));
      end
    join_none

    // Reset both domains for 200 ns
    #0.1;
    rst_n = 0;
    reg_rst_n = 0;
    #200;
    rst_n = 1;
    reg_rst_n = 1;

    // Arm every pixel on one lit column with empty rows, so that frames follow each other
    px_col = 64'h1;
    px_row_valid = 1;
    release_cycle = 0;
    write(CTRL, 32'hF1);

    // Measure each phase, then sweep the stall across its transfer
    if (checkers == 0)
      note("no checker bound (a flat top), so the sweep is judged at the ports alone");
    for (int group = 0; group < reg_per_common; group++) begin
      string reads;
      string where;
      int low;
      int high;
      reads = "";
      measure(group);
      if (failed) break;
      low = -MARGIN;
      high = ack_delay[group] + MARGIN;
      for (int offset = low; offset <= high; offset++) begin
        bit stall_bit;
        sweep_case(group, offset, stall_bit);
        if (failed) break;
        reads = {reads, stall_bit ? "1" : "0"};
        cases++;
        if (checkers > 0 && offset == clear_delay[group]) meeting_cases++;
      end
      if (failed) break;
      check_reads(group, low, reads);
      if (failed) break;
      where = checkers > 0 ? $sformatf("clear in cycle %0d, ", clear_delay[group]) : "";
      note($sformatf("phase %0d: %sreg_ack in cycle %0d; stalls in cycles %0d to %0d from reg_req read %s", group,
                     where, ack_delay[group], low, high, reads));
    end

    // Check the cover
    if (!failed && checkers > 0) begin
      note($sformatf("%0d cases, %0d clearing writes, cover stall_meets_clear hit %0d times", cases,
                     clear_times.size(), meetings));
      if (meetings == 0) fail("cover stall_meets_clear was never hit");
      if (meetings != meeting_cases)
        fail($sformatf("cover stall_meets_clear hit %0d times, expected %0d", meetings, meeting_cases));
    end
    if (!failed && checkers == 0) note($sformatf("%0d cases", cases));
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
