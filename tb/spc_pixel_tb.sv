// Partition testbench of spc_pixel

`timescale 1ns / 1ps

module spc_pixel_tb;
  import spc_tb_pkg::*;

  // Sizes
  localparam int BIN_WIDTH = $clog2(4096 / BINS + 1);
  localparam int BINS_PER_BEAT = 64 / BIN_WIDTH;
  localparam int BIN_WORDS = (BINS + BINS_PER_BEAT - 1) / BINS_PER_BEAT;
  localparam int RESULT_BEATS = 2 + BIN_WORDS;
  localparam realtime RESET_NS = 160.0;

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_BURSTS, READY_TOP} ready_e;

  // Clock and reset
  realtime period = 12.0;
  logic clk = 0;
  logic rst_n = 1;

  // Partition inputs
  logic [63:0] px_col = 0;
  logic [127:0] px_tdc = 0;
  logic [127:0] px_row = 0;
  logic px_row_valid = 0;
  logic ctl_arm = 0;
  logic ctl_accept = 0;
  logic ctl_abort = 0;
  logic ctl_read = 0;
  logic ctl_recharge = 0;
  logic [15:0] ctl_time = 0;
  logic [127:0] mask_bits = 0;
  logic res_ready = 0;
  logic cfg_sel = 0;
  logic cfg_we = 0;
  logic [5:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [3:0] scan_in = 0;

  // Partition outputs
  wire px_abort;
  wire px_read;
  wire px_recharge;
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
    .px_col(px_col),
    .px_tdc(px_tdc),
    .px_row(px_row),
    .px_row_valid(px_row_valid),
    .px_abort(px_abort),
    .px_recharge(px_recharge),
    .px_read(px_read),
    .ctl_arm(ctl_arm),
    .ctl_accept(ctl_accept),
    .ctl_abort(ctl_abort),
    .ctl_read(ctl_read),
    .ctl_recharge(ctl_recharge),
    .ctl_time(ctl_time),
    .sts_trigger(sts_trigger),
    .sts_timestamp(sts_timestamp),
    .sts_done(sts_done),
    .sts_pass(sts_pass),
    .mask_bits(mask_bits),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .cfg_sel(cfg_sel),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  rng random;
  string test_name;
  int seed;
  int cycle = 0;
  event drive_point;
  bit cut = 0;
  int release_cycle = FOREVER;
  int release_delay = 2;
  int resets_seen = 0;
  int reset_checks = 0;

  // Model of the partition at its ports
  bit [9:0] config_word;
  bit [15:0] trigger_count;
  bit triggered;
  bit aborted;
  bit window_open;
  int trigger_cycle;
  int window_end;
  int window;
  int t_group;
  int t_quad;
  int t_pixel;
  bit [63:0] lit;
  bit [23:0] timestamp;
  bit stamp_valid;
  int stamp_from;
  bit expect_trigger[int];
  bit expect_done[int];
  bit reading;
  int readout;
  int total;
  int row_moment;
  int column_moment;
  int bin_count[BINS];
  bit [63:0] beats[$];
  int beats_from;
  bit [31:0] held_rdata;
  bit [5:0] read_addr[int];
  bit [31:0] read_config[int];
  int late_cycle[$];
  bit [5:0] late_addr[$];
  bit [31:0] late_data[$];
  value_log status_log;
  value_log trigger_log;
  value_log time_log;
  bit previous_ready;
  bit earlier_ready;
  bit [2:0] previous_strobes;

  // Figures
  int frames_run = 0;
  int frames_read = 0;
  int beats_seen = 0;
  int triggers_seen = 0;
  int passes_seen = 0;
  int reads_checked = 0;

  function automatic bit active(int m);
    return rst_n && release_cycle != FOREVER && m >= release_cycle + release_delay;
  endfunction

  function automatic bit in_reset_window(int n);
    return !rst_n || release_cycle == FOREVER || n < release_cycle + release_delay;
  endfunction

  function automatic void model_reset();
    config_word = 10'd7;
    trigger_count = 0;
    triggered = 0;
    aborted = 0;
    window_open = 0;
    stamp_valid = 0;
    expect_trigger.delete();
    expect_done.delete();
    reading = 0;
    beats.delete();
    beats_from = FOREVER;
    held_rdata = 0;
    read_addr.delete();
    read_config.delete();
    late_cycle.delete();
    late_addr.delete();
    late_data.delete();
    status_log = new(0);
    trigger_log = new(0);
    time_log = new(0);
    previous_ready = 0;
    previous_strobes = 0;
  endfunction

  // Status word as the model knows it, with doubtful bits out of care
  function automatic void log_status(int m);
    bit [31:0] value = 0;
    bit [31:0] care = 32'hFFFF_FFFF;
    value[0] = ctl_arm;
    if (triggered && ctl_arm) care[0] = 0;
    value[1] = triggered;
    if (aborted) care[1] = 0;
    value[2] = beats.size() > 0 && m >= beats_from;
    if (reading || (beats.size() > 0 && m < beats_from)) care[2] = 0;
    status_log.set(m - 2, m + 4, value, care);
  endfunction

  function automatic void finish_results();
    bit [63:0] word;
    beats.delete();
    beats.push_back({27'b0, 13'(total), timestamp});
    beats.push_back({28'b0, 18'(column_moment), 18'(row_moment)});
    for (int j = 0; j < BIN_WORDS; j++) begin
      word = 0;
      for (int i = 0; i < BINS_PER_BEAT; i++)
        if (j * BINS_PER_BEAT + i < BINS) word[i * BIN_WIDTH +: BIN_WIDTH] = BIN_WIDTH'(bin_count[j * BINS_PER_BEAT + i]);
      beats.push_back(word);
    end
    beats_from = readout + 40;
    reading = 0;
    frames_read++;
  endfunction

  // Take the inputs of pin cycle m
  function automatic void take_inputs(int m);
    if (cfg_sel) begin
      if (cfg_we) begin
        if (cfg_addr == 0) config_word = cfg_wdata[9:0];
      end else begin
        read_addr[m + 2] = cfg_addr;
        read_config[m + 2] = 32'(config_word);
      end
    end

    // Log the arming first, because a pixel can arm and trigger in one cycle
    log_status(m);
    if (ctl_arm && px_col != 0 && !triggered) begin
      triggered = 1;
      aborted = 0;
      trigger_cycle = m;
      window = config_word[3:0] + 1;
      t_group = config_word[5:4] + 1;
      t_quad = config_word[7:6] + 1;
      t_pixel = config_word[9:8] + 1;
      lit = px_col;
      window_open = 1;
      window_end = m + window - 1;
      expect_trigger[m + 2] = 1;
      stamp_valid = 0;
      trigger_count++;
      trigger_log.set(m - 2, m + 6, 32'(trigger_count));
      triggers_seen++;
    end else if (window_open && m <= window_end) begin
      lit |= px_col;
    end
    if (window_open && m == window_end) begin
      window_open = 0;
      expect_done[m + 5] = pixel_passes(lit, t_group, t_quad, t_pixel);
      if (expect_done[m + 5]) passes_seen++;
    end

    if (triggered && m == trigger_cycle + 1) begin
      timestamp = {ctl_time, 8'($countones(px_tdc))};
      stamp_valid = 1;
      stamp_from = m + 5;
      time_log.set(m - 1, m + 8, {8'b0, timestamp});
    end

    if (ctl_abort) aborted = 1;

    if (ctl_read) begin
      reading = 1;
      readout = m + 1;
      total = 0;
      row_moment = 0;
      column_moment = 0;
      for (int b = 0; b < BINS; b++) bin_count[b] = 0;
      beats.delete();
      beats_from = FOREVER;
    end
    if (reading && m >= readout + 2 && m <= readout + 33) begin
      int k = m - readout - 2;
      for (int half = 0; half < 2; half++) begin
        bit [63:0] bits = px_row[64 * half +: 64] & ~mask_bits[64 * half +: 64];
        int r = 2 * k + half;
        for (int c = 0; c < 64; c++)
          if (bits[c]) begin
            total++;
            row_moment += r;
            column_moment += c;
            bin_count[(r / 16) * GROUPS + c / GROUP_COLS]++;
          end
      end
      if (m == readout + 33) finish_results();
    end

    if (ctl_recharge) begin
      triggered = 0;
      aborted = 0;
      window_open = 0;
    end
    log_status(m);
  endfunction

  function automatic void check_reset_outputs(string where);
    reset_checks++;
    if (px_abort !== 1'b0 || px_read !== 1'b0 || px_recharge !== 1'b0)
      fail($sformatf("px_abort %b px_read %b px_recharge %b %s (cycle %0d, %0.3f ns)", px_abort, px_read, px_recharge,
                     where, cycle, $realtime));
    if (sts_trigger !== 1'b0 || sts_done !== 1'b0 || sts_pass !== 1'b0)
      fail($sformatf("sts_trigger %b sts_done %b sts_pass %b %s (cycle %0d, %0.3f ns)", sts_trigger, sts_done, sts_pass,
                     where, cycle, $realtime));
    if (res_valid !== 1'b0)
      fail($sformatf("res_valid %b %s (cycle %0d, %0.3f ns)", res_valid, where, cycle, $realtime));
    if (cfg_rdata !== 32'h0)
      fail($sformatf("cfg_rdata %08h %s (cycle %0d, %0.3f ns)", cfg_rdata, where, cycle, $realtime));
  endfunction

  // Read data of a status word, judged once later events are known
  function automatic void judge_late_reads(int n, bit all);
    while (late_cycle.size() > 0 && (all || late_cycle[0] + 6 < n)) begin
      int m = late_cycle.pop_front();
      bit [5:0] addr = late_addr.pop_front();
      bit [31:0] data = late_data.pop_front();
      bit ok;
      string expected;
      case (addr)
        1: begin
          ok = status_log.accepts(m, m, data);
          expected = $sformatf("%0h", status_log.current());
        end
        2: begin
          ok = trigger_log.accepts(m, m, data);
          expected = $sformatf("%0d", trigger_log.current());
        end
        default: begin
          ok = time_log.accepts(m, m, data);
          expected = $sformatf("%06h", time_log.current());
        end
      endcase
      if (!ok)
        fail($sformatf("cfg_rdata %08h for the read of word %0d in cycle %0d, expected %s", data, addr, m - 1, expected));
      reads_checked++;
    end
  endfunction

  // Compare the outputs of pin cycle n
  function automatic void check_outputs(int n);
    bit [2:0] strobes = {px_abort, px_read, px_recharge};
    bit expect_valid;

    if (in_reset_window(n)) begin
      check_reset_outputs("while the partition is in reset");
      return;
    end

    if ($isunknown({strobes, sts_trigger, sts_done, sts_pass, res_valid, cfg_rdata}))
      fail($sformatf("unknown strobe, status or cfg_rdata in cycle %0d", n));

    if (strobes != previous_strobes)
      fail($sformatf("px_abort px_read px_recharge %b in cycle %0d, ctl_abort ctl_read ctl_recharge were %b", strobes, n,
                     previous_strobes));

    if (sts_trigger !== expect_trigger.exists(n))
      fail($sformatf("sts_trigger %b in cycle %0d, expected %b (trigger sample %s)", sts_trigger, n, expect_trigger.exists(n),
                     triggered ? $sformatf("of px_col in cycle %0d", trigger_cycle) : "none"));
    expect_trigger.delete(n);

    if (sts_done !== expect_done.exists(n) || sts_pass !== (expect_done.exists(n) && expect_done[n]))
      fail($sformatf("sts_done %b sts_pass %b in cycle %0d, expected %b %b (window %0d from cycle %0d, lit %016h, thresholds %0d %0d %0d)",
                     sts_done, sts_pass, n, expect_done.exists(n), expect_done.exists(n) && expect_done[n], window,
                     trigger_cycle, lit, t_group, t_quad, t_pixel));
    expect_done.delete(n);

    if (stamp_valid && n >= stamp_from && sts_timestamp !== timestamp)
      fail($sformatf("sts_timestamp %06h in cycle %0d, expected %06h from the trigger in cycle %0d", sts_timestamp, n,
                     timestamp, trigger_cycle));

    expect_valid = earlier_ready && beats.size() > 0 && n >= beats_from;
    if (res_valid !== expect_valid)
      fail($sformatf("res_valid %b in cycle %0d, expected %b (res_ready in cycle %0d %b, %0d beats waiting from cycle %0d)",
                     res_valid, n, expect_valid, n - 2, earlier_ready, beats.size(), beats_from));
    if (expect_valid) begin
      bit [63:0] expected = beats.pop_front();
      int index = RESULT_BEATS - 1 - beats.size();
      if (res_data !== expected)
        fail($sformatf("result beat %0d of the readout in cycle %0d: res_data %016h, expected %016h", index, readout,
                       res_data, expected));
      beats_seen++;
      if (beats.size() == 0) log_status(n);
    end

    if (read_addr.exists(n)) begin
      bit [5:0] addr = read_addr[n];
      if (addr == 0 || addr > 3) begin
        bit [31:0] expected = addr == 0 ? read_config[n] : 0;
        if (cfg_rdata !== expected)
          fail($sformatf("cfg_rdata %08h in cycle %0d for the read of word %0d, expected %08h", cfg_rdata, n, addr, expected));
        reads_checked++;
      end else begin
        late_cycle.push_back(n - 1);
        late_addr.push_back(addr);
        late_data.push_back(cfg_rdata);
      end
      held_rdata = cfg_rdata;
      read_addr.delete(n);
      read_config.delete(n);
    end else if (cfg_rdata !== held_rdata) begin
      fail($sformatf("cfg_rdata changed from %08h to %08h in cycle %0d with no read two cycles before", held_rdata, cfg_rdata, n));
    end
    judge_late_reads(n, 0);
  endfunction

  // Judge the outputs 1 ns after each rising edge, then drive the inputs
  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      #1;
      earlier_ready = previous_ready;
      previous_strobes = 0;
      previous_ready = 0;
      if (active(cycle - 1)) begin
        take_inputs(cycle - 1);
        previous_strobes = {ctl_abort, ctl_read, ctl_recharge};
        previous_ready = res_ready;
      end
      check_outputs(cycle);
      if ((cycle & 255) == 0) begin
        status_log.prune(cycle - 64);
        trigger_log.prune(cycle - 64);
        time_log.prune(cycle - 64);
      end
      ->drive_point;
    end
  end

  // Reset acts at once, before any clock edge
  always @(negedge rst_n) begin
    release_cycle = FOREVER;
    resets_seen++;
    judge_late_reads(cycle, 1);
    model_reset();
    #0.1;
    check_reset_outputs("0.1 ns after rst_n fell");
  end

  always @(posedge rst_n) release_cycle = cycle;

  always @(posedge clk) begin
    if (release_cycle == FOREVER || cycle < release_cycle + release_delay) begin
      #0.1;
      if (in_reset_window(cycle)) check_reset_outputs("0.1 ns after a clock edge in reset");
    end
  end

  // Credit and configuration settings
  ready_e ready_mode = READY_HIGH;
  int ready_percent = 50;
  bit ready_state = 1;
  bit force_ready = 0;
  bit random_reads = 0;
  int read_percent = 10;
  bit [38:0] cfg_queue[$];

  // Skid buffer and correction lane of the top
  int skid_beats = 0;
  int lane_busy = 0;
  int lane_beat = 0;

  // Take beats into an 8-entry skid buffer and correct one bin per cycle, as the top does
  function automatic bit top_credit();
    if (res_valid === 1'b1) skid_beats++;
    if (skid_beats > 8) fail($sformatf("top skid buffer overrun by a beat in cycle %0d", cycle));
    if (lane_busy > 0) begin
      lane_busy--;
    end else if (skid_beats > 0) begin
      skid_beats--;
      lane_busy = lane_beat < 2 ? 0 : BINS_PER_BEAT - 1;
      lane_beat = (lane_beat + 1) % RESULT_BEATS;
    end
    return 8 - skid_beats >= 4;
  endfunction

  function automatic bit ready_value();
    if (force_ready) return 1;
    case (ready_mode)
      READY_HIGH: return 1;
      READY_LOW: return 0;
      READY_RANDOM: return random.chance(ready_percent);
      READY_TOP: return top_credit();
      default: begin
        if (random.below(12) == 0) ready_state = !ready_state;
        return ready_state;
      end
    endcase
  endfunction

  // Drive the top's registers of time base, credit and configuration
  always @(drive_point) begin
    bit [38:0] access;
    if (!rst_n) begin
      ctl_time = 0;
      res_ready = 0;
      cfg_sel = 0;
      cfg_we = 0;
    end else begin
      ctl_time = ctl_time + 16'd1;
      res_ready = ready_value();
      cfg_sel = 0;
      cfg_we = random.chance(50);
      cfg_addr = 6'(random.below(64));
      cfg_wdata = random.word();
      if (cycle >= release_cycle + release_delay && cfg_queue.size() > 0) begin
        access = cfg_queue.pop_front();
        cfg_sel = 1;
        cfg_we = access[38];
        cfg_addr = access[37:32];
        cfg_wdata = access[31:0];
      end else if (cycle >= release_cycle + release_delay && random_reads && random.chance(read_percent)) begin
        cfg_sel = 1;
        cfg_we = random.chance(15);
        cfg_addr = random.chance(50) ? 6'(random.below(4)) : 6'(random.below(64));
        if (cfg_we && cfg_addr == 0) cfg_addr = 6'(random.range(1, 63));
      end
    end
  end

  // Stimulus steps, which end the running task at a reset
  `define TICK begin tick(); if (cut) return; end

  task automatic tick();
    @(drive_point);
  endtask

  task automatic cfg_access(bit we, bit [5:0] addr, bit [31:0] data);
    cfg_queue.push_back({we, addr, data});
    while (cfg_queue.size() > 0 && !cut) tick();
  endtask

  function automatic bit [63:0] sparse(int per_mille);
    return random.sparse(per_mille);
  endfunction

  function automatic bit [127:0] noise();
    return {random.next(), random.next()};
  endfunction

  // Array and mask buses between readouts, held still when the array is steady
  bit steady_array = 0;

  function automatic bit [127:0] spare_bits(bit [127:0] held);
    return steady_array ? held : noise();
  endfunction

  function automatic bit spare_valid();
    return steady_array ? 1'b0 : random.chance(30);
  endfunction

  // Array inputs outside a frame, where cells may fire while the pixel is disarmed
  task automatic drive_idle(bit quiet);
    ctl_accept = 0;
    ctl_abort = 0;
    ctl_read = 0;
    ctl_recharge = 0;
    px_col = quiet ? 64'b0 : (random.chance(30) ? sparse(20) : 64'b0);
    px_tdc = spare_bits(px_tdc);
    px_row = spare_bits(px_row);
    px_row_valid = spare_valid();
    mask_bits = spare_bits(mask_bits);
  endtask

  task automatic idle_cycles(int count);
    repeat (count) begin
      drive_idle(ctl_arm);
      `TICK
    end
  endtask

  // Frame plan, in cycles from the arming cycle
  int plan_recharge;
  int plan_idle;
  bit plan_trigger;
  int plan_spread;
  int plan_coinc;
  int plan_extra;
  bit plan_others;
  bit [63:0] plan_col[16];
  bit [63:0] plan_rows[64];
  bit [63:0] plan_masks[64];
  bit [127:0] plan_tdc;
  int plan_noise;
  bit recharge_due = 1;
  int last_recharge = -FOREVER;
  bit [9:0] bench_config = 10'd7;

  // Lit columns at the edge of each threshold
  function automatic bit [63:0] lit_pattern(bit pass);
    int tg = bench_config[5:4] + 1;
    int tq = bench_config[7:6] + 1;
    int tp = bench_config[9:8] + 1;
    bit [63:0] pattern = 0;
    int quads = pass ? tp : tp - 1;
    int order[4] = '{0, 1, 2, 3};
    for (int i = 3; i > 0; i--) begin
      int j = random.below(i + 1);
      int swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int i = 0; i < 4; i++) begin
      int q = order[i];
      int groups = i < quads ? tq : tq - 1;
      for (int g = 0; g < 4; g++) begin
        int cols = g < groups ? tg : tg - 1;
        int base = 16 * q + 4 * ((g + q) % 4);
        for (int c = 0; c < cols; c++) pattern[base + (c + g) % 4] = 1;
      end
    end
    if (pattern == 0) pattern[random.below(64)] = 1;
    return pattern;
  endfunction

  // Spread the lit columns over the window, the first cycle holding at least one
  function automatic void plan_window(bit [63:0] pattern, int cycles);
    int first = -1;
    for (int i = 0; i < 16; i++) plan_col[i] = 0;
    for (int c = 0; c < 64; c++)
      if (pattern[c]) begin
        int at = random.below(cycles);
        int length = random.range(1, cycles - at);
        if (first < 0) begin
          first = c;
          at = 0;
        end
        for (int i = at; i < at + length; i++) plan_col[i][c] = 1;
      end
  endfunction

  function automatic void make_plan(int pass_percent, int density);
    int cycles = bench_config[3:0] + 1;
    plan_recharge = random.chance(70) ? 4 : random.range(0, 20);
    plan_idle = random.chance(40) ? 0 : random.range(1, 6);
    plan_trigger = random.chance(95);
    plan_coinc = random.range(1, 16);
    plan_spread = random.below(min2(plan_idle, max2(plan_coinc, 4) - 1) + 1);
    plan_extra = random.chance(60) ? 0 : random.range(1, 5);
    plan_others = random.chance(50);
    plan_window(lit_pattern(random.chance(pass_percent)), cycles);
    plan_tdc = random.chance(50) ? (128'b1 << random.below(128)) - 128'b1 : noise();
    if (random.chance(10)) plan_tdc = '1;
    plan_noise = random.range(0, 40);
    for (int r = 0; r < 64; r++) begin
      case (density)
        0: plan_rows[r] = 0;
        1: plan_rows[r] = '1;
        2: plan_rows[r] = sparse(30);
        default: plan_rows[r] = sparse(random.range(0, 1000));
      endcase
      plan_masks[r] = random.chance(30) ? 64'b0 : sparse(random.range(0, 500));
    end
  endfunction

  // Recharge strobe, blind cycles, and a hold while results of the last readout wait
  task automatic arm_when_free(int recharge);
    int length = recharge < 4 ? 4 : recharge;
    while (cycle < release_cycle + release_delay) `TICK
    forever begin
      if (recharge_due) begin
        drive_idle(0);
        ctl_arm = 0;
        ctl_recharge = 1;
        last_recharge = cycle;
        recharge_due = 0;
        `TICK
      end
      while (cycle < last_recharge + length) begin
        drive_idle(1);
        `TICK
      end
      if (beats.size() == 0 && !reading) return;
      while (beats.size() > 0 || reading) begin
        if (cycle > last_recharge + length + 300) force_ready = 1;
        drive_idle(0);
        `TICK
      end
      force_ready = 0;
      recharge_due = 1;
    end
  endtask

  // One frame as the top runs it, seen from one pixel
  task automatic play_frame();
    int arm_at;
    int t;
    int t0;
    int disarm_at;
    int cycles;
    int decision_at;
    int x;
    int end_at;
    bit pass;
    bit accept;

    arm_when_free(plan_recharge);
    if (cut) return;
    arm_at = cycle;
    frames_run++;
    if (!plan_trigger) begin
      for (int n = arm_at; n < arm_at + plan_idle + 3; n++) begin
        drive_idle(1);
        ctl_arm = 1;
        `TICK
      end
      ctl_arm = 0;
      recharge_due = 1;
      drive_idle(1);
      `TICK
      return;
    end

    t = arm_at + plan_idle;
    t0 = t - plan_spread;
    disarm_at = t0 + max2(plan_coinc, 4);
    cycles = bench_config[3:0] + 1;
    pass = pixel_passes(plan_window_lit(cycles), bench_config[5:4] + 1, bench_config[7:6] + 1, bench_config[9:8] + 1);
    accept = pass && plan_spread < plan_coinc;
    decision_at = t + cycles + 5;
    x = max2(t0 + plan_coinc + 4, t + cycles + 7) + plan_extra;
    end_at = (accept || plan_others) ? x + 33 : x - 1;

    for (int n = arm_at; n <= end_at; n++) begin
      ctl_arm = n < disarm_at;
      ctl_accept = n == decision_at && accept;
      ctl_abort = n == decision_at && !accept;
      ctl_read = n == x - 1 && accept;
      ctl_recharge = n == end_at;
      if (n < t) px_col = 0;
      else if (n < t + cycles) px_col = plan_col[n - t];
      else px_col = random.chance(plan_noise) ? sparse(100) : 64'b0;
      px_tdc = n > t ? plan_tdc : spare_bits(px_tdc);
      if (accept && n >= x + 2 && n <= x + 33) begin
        px_row = {plan_rows[2 * (n - x - 2) + 1], plan_rows[2 * (n - x - 2)]};
        mask_bits = {plan_masks[2 * (n - x - 2) + 1], plan_masks[2 * (n - x - 2)]};
        px_row_valid = 1;
      end else begin
        px_row = spare_bits(px_row);
        mask_bits = spare_bits(mask_bits);
        px_row_valid = spare_valid();
      end
      `TICK
    end
    last_recharge = end_at;
    ctl_arm = 0;
    drive_idle(0);
  endtask

  function automatic bit [63:0] plan_window_lit(int cycles);
    bit [63:0] pattern = 0;
    for (int i = 0; i < cycles; i++) pattern |= plan_col[i];
    return pattern;
  endfunction

  task automatic write_config(bit [9:0] word);
    bench_config = word;
    cfg_access(1, 0, {random.word() & 32'hFFFF_FC00} | 32'(word));
  endtask

  function automatic bit [9:0] random_config(int max_window);
    return {2'(random.below(4)), 2'(random.below(4)), 2'(random.below(4)), 4'(random.below(max_window))};
  endfunction

  // Assert rst_n inside a cycle, release it after an edge
  task automatic pulse_reset(realtime length = RESET_NS);
    realtime fall;
    realtime offset = 0.2 + (period - 0.4) * real'(random.below(1000)) / 1000.0;
    if (offset > 0.8 && offset < 1.4) offset += 0.7;
    @(posedge clk);
    #(offset);
    fall = $realtime;
    rst_n = 0;
    cut = 1;
    ctl_arm = 0;
    ctl_accept = 0;
    ctl_abort = 0;
    ctl_read = 0;
    ctl_recharge = 0;
    ctl_time = 0;
    res_ready = 0;
    cfg_sel = 0;
    cfg_queue.delete();
    while ($realtime < fall + length) @(drive_point);
    rst_n = 1;
    force_ready = 0;
    recharge_due = 1;
    bench_config = 10'd7;
    ctl_time = 16'(random.word());
    @(drive_point);
    cut = 0;
  endtask

  // Array inputs run on through a reset
  task automatic ride_reset();
    while (cut) begin
      drive_idle(0);
      @(drive_point);
    end
  endtask

  // Reset in every cycle of one fixed frame, starting from a read of a non-zero word
  task automatic reset_sweep(string what, bit pass, int lengths, int density);
    bit [9:0] word = random_config(6) | 10'h001;
    note_progress($sformatf("reset sweep over %0d cycles of %s", lengths, what));
    bench_config = word;
    make_plan(pass ? 100 : 0, density);
    plan_trigger = 1;
    plan_recharge = 4;
    plan_extra = 0;
    plan_others = 0;
    plan_spread = 0;
    plan_idle = 1;
    plan_coinc = 8;
    for (int k = 0; k < lengths; k++) begin
      int start;
      write_config(word);
      cfg_queue.push_back({1'b0, 6'd0, 32'b0});
      tick();
      start = cycle;
      fork
        begin
          while (cycle < start + k) @(drive_point);
          pulse_reset();
        end
      join_none
      play_frame();
      while (!cut) begin
        drive_idle(0);
        tick();
      end
      ride_reset();
      cfg_queue.push_back({1'b0, 6'(random.below(5)), 32'b0});
      idle_cycles(3);
    end
  endtask

  function automatic void note_progress(string text);
    $display("spc_pixel_tb %0.0f ns, cycle %0d: %s", $realtime, cycle, text);
  endfunction

  // Tests
  task automatic test_reset();
    reset_sweep("an accepted frame", 1, 80, 3);
    reset_sweep("an aborted frame", 0, 30, 3);
    note_progress("frames after the sweeps");
    for (int i = 0; i < 3; i++) begin
      make_plan(80, 3);
      play_frame();
    end
  endtask

  task automatic test_frames();
    for (int i = 0; i < 40; i++) begin
      if (i % 4 == 0) begin
        write_config(random_config(16));
        cfg_access(0, 0, 0);
      end
      make_plan(70, i % 5);
      play_frame();
      if (i % 10 == 9) note_progress($sformatf("%0d frames, %0d read out", frames_run, frames_read));
    end
  endtask

  task automatic test_config();
    bit [9:0] word;
    bit [31:0] data;
    note_progress("every word of the window, writes to read-only and spare words");
    for (int w = 0; w < 64; w++) begin
      cfg_access(0, 6'(w), 0);
      data = random.word();
      if (w == 0) bench_config = data[9:0];
      cfg_access(1, 6'(w), data);
      cfg_access(0, 6'(w), 0);
    end
    cfg_access(0, 0, 0);
    for (int i = 0; i < 20; i++) begin
      word = random_config(16);
      write_config(word);
      cfg_access(0, 0, 0);
      idle_cycles(random.below(3));
      cfg_access(0, 6'(random.range(4, 63)), 0);
    end
    note_progress("back-to-back accesses");
    for (int i = 0; i < 40; i++) cfg_queue.push_back({random.chance(40) ? 1'b1 : 1'b0, 6'(random.below(6)), random.word()});
    foreach (cfg_queue[i])
      if (cfg_queue[i][38] && cfg_queue[i][37:32] == 0) bench_config = cfg_queue[i][9:0];
    while (cfg_queue.size() > 0) tick();
    note_progress("status words through frames");
    random_reads = 1;
    read_percent = 30;
    for (int i = 0; i < 12; i++) begin
      make_plan(70, 3);
      ready_mode = i % 2 ? READY_BURSTS : READY_HIGH;
      play_frame();
    end
    random_reads = 0;
    ready_mode = READY_LOW;
    make_plan(100, 2);
    plan_trigger = 1;
    play_frame();
    idle_cycles(60);
    cfg_access(0, 1, 0);
    cfg_access(0, 2, 0);
    cfg_access(0, 3, 0);
    ready_mode = READY_HIGH;
    idle_cycles(20);
  endtask

  task automatic test_credit();
    ready_e modes[4] = '{READY_RANDOM, READY_BURSTS, READY_LOW, READY_HIGH};
    for (int i = 0; i < 24; i++) begin
      ready_mode = modes[i % 4];
      ready_percent = random.range(5, 95);
      make_plan(90, 3);
      play_frame();
    end
    ready_mode = READY_HIGH;
  endtask

  // Trigger strobes seen at the ports
  bit counting_triggers = 0;
  int trigger_strobes = 0;
  int first_strobe;
  int last_strobe;

  always @(drive_point)
    if (counting_triggers && sts_trigger === 1'b1) begin
      if (trigger_strobes == 0) first_strobe = cycle;
      last_strobe = cycle;
      trigger_strobes++;
    end

  // Hot cells of the four temperature bands
  bit [63:0] hot_cells[4][64];

  // Shortest frame with every pixel triggering at once and about half the cells fired
  function automatic void make_workload_plan(int band);
    bit [63:0] fired = 0;
    plan_recharge = 16;
    plan_idle = 0;
    plan_trigger = 1;
    plan_spread = 0;
    plan_coinc = 8;
    plan_extra = 0;
    plan_others = 0;
    plan_noise = 5;
    for (int r = 0; r < 64; r++) begin
      plan_rows[r] = sparse(random.range(400, 600));
      plan_masks[r] = hot_cells[band][r];
      fired |= plan_rows[r];
    end
    plan_window(fired, bench_config[3:0] + 1);
    plan_tdc = (128'b1 << random.below(129)) - 128'b1;
  endfunction

  task automatic test_workload();
    int frames = 100;
    int idle_length = 2000;
    int band = 0;
    int passes_before;
    int read_before;
    real cycles_per_event;

    // Set an 8-cycle window with random thresholds
    write_config({2'(random.below(4)), 2'(random.below(4)), 2'(random.below(4)), 4'd7});
    cfg_access(0, 0, 0);

    // Draw hot cells, most rows with none
    for (int b = 0; b < 4; b++)
      for (int r = 0; r < 64; r++) hot_cells[b][r] = random.chance(60) ? 64'b0 : sparse(random.range(5, 60 + 20 * b));

    // Run back-to-back frames at the top's credit
    steady_array = 1;
    ready_mode = READY_TOP;
    skid_beats = 0;
    lane_busy = 0;
    lane_beat = 0;
    passes_before = passes_seen;
    read_before = frames_read;
    counting_triggers = 1;
    note_progress($sformatf("%0d frames at the shortest frame, thresholds %0d %0d %0d", frames, bench_config[5:4] + 1,
                            bench_config[7:6] + 1, bench_config[9:8] + 1));
    for (int i = 0; i < frames; i++) begin
      if (i % 25 == 0) band = random.below(4);
      make_workload_plan(band);
      play_frame();
      if (i % 25 == 24) note_progress($sformatf("%0d frames, %0d read out, %0d beats", frames_run, frames_read, beats_seen));
    end

    // Hold the pixel armed with no column high
    arm_when_free(16);
    ctl_arm = 1;
    note_progress($sformatf("armed idle for %0d cycles", idle_length));
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    repeat (idle_length) begin
      drive_idle(1);
      `TICK
    end
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    ctl_arm = 0;
    recharge_due = 1;
    drive_idle(1);
    `TICK
    counting_triggers = 0;

    // Judge the throughput from the trigger strobes
    if (trigger_strobes != frames)
      fail($sformatf("%0d trigger strobes in %0d frames", trigger_strobes, frames));
    if (passes_seen - passes_before != frames || frames_read - read_before != frames)
      fail($sformatf("%0d of %0d frames passed and %0d were read out", passes_seen - passes_before, frames,
                     frames_read - read_before));
    if (trigger_strobes > 1) begin
      cycles_per_event = real'(last_strobe - first_strobe) / real'(trigger_strobes - 1);
      $display("FIGURE cycles_per_event %0.2f", cycles_per_event);
      if (cycles_per_event > 64.0)
        fail($sformatf("%0.2f cycles from one trigger to the next, above the shortest frame of 64", cycles_per_event));
    end
    steady_array = 0;
    ready_mode = READY_HIGH;
  endtask

  task automatic test_random();
    random_reads = 1;
    for (int i = 0; i < 60; i++) begin
      ready_mode = ready_e'(random.below(4));
      ready_percent = random.range(10, 90);
      read_percent = random.range(0, 30);
      if (random.chance(25) && !triggered) write_config(random_config(16));
      make_plan(random.range(20, 90), random.below(5));
      if (random.chance(15)) begin
        int start = cycle;
        int delay = random.range(0, 120);
        fork
          begin
            while (cycle < start + delay) @(drive_point);
            pulse_reset(RESET_NS + (random.chance(30) ? real'(random.below(200)) : 0.0));
          end
        join_none
        play_frame();
        while (!cut && cycle < start + delay + 2) begin
          drive_idle(0);
          tick();
        end
        ride_reset();
      end else begin
        play_frame();
      end
      if (i % 20 == 19) note_progress($sformatf("%0d frames, %0d read out, %0d resets", frames_run, frames_read, resets_seen));
    end
    random_reads = 0;
    ready_mode = READY_HIGH;
  endtask

  // Run
  initial begin
    real period_value;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%f", period_value)) period = period_value;

    // With test_mode high the reset synchronizer is bypassed
    if ($test$plusargs("test_mode")) begin
      test_mode = 1;
      release_delay = 0;
    end
    random = new(64'(seed) * 64'd7919 + 64'(test_name.len()));
    model_reset();
    note_progress($sformatf("test %s, seed %0d, clk %0.1f ns, %0d bins, test_mode %b", test_name, seed, period, BINS, test_mode));

    fork
      forever #(period / 2) clk = ~clk;
      begin
        #(2.0e6);
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
      end
    join_none

    // Power-up reset, asserted before the first clock edge
    #0.1;
    rst_n = 0;
    #(RESET_NS);
    @(drive_point);
    rst_n = 1;
    ctl_time = 16'(random.word());
    cfg_queue.push_back({1'b0, 6'd0, 32'b0});
    idle_cycles(4);

    case (test_name)
      "reset": test_reset();
      "frames": test_frames();
      "config": test_config();
      "credit": test_credit();
      "random": test_random();
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    force_ready = 1;
    while (beats.size() > 0 || reading) tick();
    idle_cycles(8);
    judge_late_reads(cycle, 1);
    note_progress($sformatf("%0d frames, %0d triggers, %0d passed, %0d read out, %0d beats, %0d reads checked, %0d resets, %0d reset checks",
                            frames_run, triggers_seen, passes_seen, frames_read, beats_seen, reads_checked, resets_seen,
                            reset_checks));
    if (frames_run == 0 && test_name != "config") fail("no frame ran");
    if (failed) fail("errors seen");
    $display("BENCH PASS");
    $finish;
  end

  `undef TICK

endmodule
