// Tidewater-SPC testbench package

`timescale 1ns / 1ps

package spc_tb_pkg;

  // Sizes
  localparam int PIXELS = 4;
  localparam int BINS = spc_pkg::NUM_BINS;
  localparam int GROUPS = BINS / 4;
  localparam int GROUP_COLS = 64 / GROUPS;
  localparam int BIN_CELLS = 4096 / BINS;
  localparam int SEGMENT = BIN_CELLS / 8;
  localparam int BIN_BEATS = BINS / 4;
  localparam int PIXEL_BEATS = 2 + BIN_BEATS;
  localparam int FOREVER = 32'h3fff_ffff;

  // Register map
  localparam bit [15:0] ADDR_CTRL = 16'h0000;
  localparam bit [15:0] ADDR_TEMP_BAND = 16'h0001;
  localparam bit [15:0] ADDR_COINC = 16'h0002;
  localparam bit [15:0] ADDR_RECHARGE = 16'h0003;
  localparam bit [15:0] ADDR_STATUS = 16'h0008;
  localparam bit [15:0] ADDR_FRAME_COUNT = 16'h0009;
  localparam bit [15:0] ADDR_EVENT_COUNT = 16'h000A;
  localparam bit [15:0] ADDR_ABORT_COUNT = 16'h000B;
  localparam bit [15:0] ADDR_DEAD_COUNT = 16'h000C;
  localparam bit [15:0] ADDR_TIME = 16'h000D;
  localparam bit [15:0] ADDR_TABLE = 16'h0100;
  localparam bit [15:0] ADDR_PIXEL = 16'h0200;
  localparam bit [15:0] ADDR_MASK = 16'h0800;

  function automatic bit [15:0] table_addr(int p, int s);
    return ADDR_TABLE + 16'(8 * p + s);
  endfunction

  function automatic bit [15:0] pixel_addr(int p, int w);
    return ADDR_PIXEL + 16'(64 * p + w);
  endfunction

  function automatic bit [15:0] mask_addr(int m, int set, int row);
    return ADDR_MASK | 16'(m << 8) | 16'(set << 6) | 16'(row);
  endfunction

  function automatic bit is_mask(bit [15:0] addr);
    return addr[15:11] == 5'b00001;
  endfunction

  function automatic bit [31:0] table_reset(int s);
    return {16'd256, 16'(s * SEGMENT)};
  endfunction

  // Reporting
  bit failed = 0;
  bit trace = 0;
  int error_limit = 1;
  int errors = 0;

  // Stop at the first error unless +errors=N asks for more
  function automatic void fail(string reason);
    errors++;
    if (errors <= error_limit) $display("BENCH FAIL %s", reason);
    failed = 1;
    if (errors >= error_limit) $finish;
  endfunction

  function automatic void trace_note(string text);
    if (trace) $display("spc_tb trace %0.0f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("spc_tb %0.0f ns: %s", $realtime, text);
  endfunction

  function automatic string pick(bit condition, string if_true, string if_false);
    return condition ? if_true : if_false;
  endfunction

  function automatic int max2(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic int min2(int a, int b);
    return a < b ? a : b;
  endfunction

  // Random numbers, independent of the simulator's own generator
  class rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int n);
      bit [63:0] value = next();
      if (n <= 1) return 0;
      return int'(value[62:0] % 63'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [31:0] word();
      bit [63:0] value = next();
      return value[63:32];
    endfunction

    // Return a row with roughly per_mille cells set
    function bit [63:0] sparse(int per_mille);
      bit [63:0] row = 0;
      if (per_mille >= 1000) return '1;
      if (per_mille <= 0) return 0;
      for (int c = 0; c < 64; c++)
        if (below(1000) < per_mille) row[c] = 1;
      return row;
    endfunction
  endclass

  // Value history of a register, for reads whose sampling cycle is unknown.
  // Each update becomes visible somewhere between its early and late cycle.
  class value_log;
    bit [31:0] base_value;
    bit [31:0] base_care;
    int early_q[$];
    int late_q[$];
    bit [31:0] value_q[$];
    bit [31:0] care_q[$];

    function new(bit [31:0] value);
      base_value = value;
      base_care = '1;
    endfunction

    function bit [31:0] current();
      return value_q.size() ? value_q[$] : base_value;
    endfunction

    function void set(int early, int late, bit [31:0] value, bit [31:0] care = '1);
      if (value_q.size() && value_q[$] == value && care_q[$] == care) return;
      early_q.push_back(early);
      late_q.push_back(late);
      value_q.push_back(value);
      care_q.push_back(care);
    endfunction

    function void add(int early, int late);
      set(early, late, current() + 1);
    endfunction

    function bit accepts(int w0, int w1, bit [31:0] value);
      for (int i = -1; i < value_q.size(); i++) begin
        bit [31:0] candidate = i < 0 ? base_value : value_q[i];
        bit [31:0] care = i < 0 ? base_care : care_q[i];
        int from = i < 0 ? -FOREVER : early_q[i];
        int last_cycle = (i + 1 < value_q.size()) ? late_q[i + 1] : FOREVER;
        if (from <= w1 && last_cycle >= w0 && ((candidate ^ value) & care) == 0) return 1;
      end
      return 0;
    endfunction

    // One certain value from cycle n on
    function bit settled(int n);
      bit [31:0] care = care_q.size() ? care_q[$] : base_care;
      return (late_q.size() == 0 || late_q[$] < n) && care == '1;
    endfunction

    // Fold updates that no read window can reach any more
    function void prune(int horizon);
      while (late_q.size() > 0 && late_q[0] < horizon) begin
        base_value = value_q.pop_front();
        base_care = care_q.pop_front();
        void'(early_q.pop_front());
        void'(late_q.pop_front());
      end
    endfunction
  endclass

  // Registers of the core, cleared by rst_n
  class register_file;
    bit run;
    bit mask_en;
    bit [3:0] pixel_en;
    bit [1:0] band;
    bit [3:0] coinc_field;
    bit [7:0] recharge;
    bit [31:0] table_word[PIXELS][8];
    bit [9:0] config_word[PIXELS];
    value_log frame_count;
    value_log event_count;
    value_log abort_count;
    value_log status;
    value_log triggers[PIXELS];
    value_log last_time[PIXELS];
    value_log pixel_status[PIXELS];
    int held_from[$];
    int held_to[$];
    bit held_sure[$];
    int time_origin;
    int time_delay;

    function new();
      run = 0;
      mask_en = 0;
      pixel_en = 4'hF;
      band = 0;
      coinc_field = 7;
      recharge = 16;
      for (int p = 0; p < PIXELS; p++) begin
        for (int s = 0; s < 8; s++) table_word[p][s] = table_reset(s);
        config_word[p] = 10'd7;
        triggers[p] = new(0);
        last_time[p] = new(0);
        pixel_status[p] = new(0);
      end
      frame_count = new(0);
      event_count = new(0);
      abort_count = new(0);
      status = new(0);
      time_origin = -FOREVER;
      time_delay = 2;
    endfunction

    function bit [31:0] ctrl();
      return {24'b0, pixel_en, 2'b0, mask_en, run};
    endfunction

    function bit [15:0] time_at(int n);
      return 16'(n - time_origin - time_delay);
    endfunction

    // Bounds of DEAD_COUNT as sampled in cycle n, one cycle of doubt at each end of a hold
    function int dead_low(int n);
      int sum = 0;
      foreach (held_from[i])
        if (held_sure[i]) sum += max2(0, min2(held_to[i] - 2, n - 3) - held_from[i] + 1);
      return sum;
    endfunction

    function int dead_high(int n);
      int sum = 0;
      foreach (held_from[i]) sum += max2(0, min2(held_to[i] - 1, n + 1) - (held_from[i] - 1) + 1);
      return sum;
    endfunction

    // Value that a read returns after this write
    function bit [31:0] written_value(bit [15:0] addr, bit [31:0] data);
      if (addr == ADDR_CTRL) return data & 32'hF3;
      if (addr == ADDR_TEMP_BAND) return data & 32'h3;
      if (addr == ADDR_COINC) return data & 32'hF;
      if (addr == ADDR_RECHARGE) return data & 32'hFF;
      if (addr >= ADDR_PIXEL && addr < ADDR_PIXEL + 16'h100) return data & 32'h3FF;
      return data;
    endfunction

    // Apply a write to a read-write register, false for others
    function bit write(bit [15:0] addr, bit [31:0] data);
      if (addr == ADDR_CTRL) begin
        run = data[0];
        mask_en = data[1];
        pixel_en = data[7:4];
        return 1;
      end
      if (addr == ADDR_TEMP_BAND) begin
        band = data[1:0];
        return 1;
      end
      if (addr == ADDR_COINC) begin
        coinc_field = data[3:0];
        return 1;
      end
      if (addr == ADDR_RECHARGE) begin
        recharge = data[7:0];
        return 1;
      end
      if (addr >= ADDR_TABLE && addr < ADDR_TABLE + 16'h20) begin
        table_word[addr[4:3]][addr[2:0]] = data;
        return 1;
      end
      if (addr >= ADDR_PIXEL && addr < ADDR_PIXEL + 16'h100 && addr[5:0] == 0) begin
        config_word[addr[7:6]] = data[9:0];
        return 1;
      end
      return 0;
    endfunction

    // Check read data sampled somewhere in cycles w0 to w1
    function bit read_ok(bit [15:0] addr, int w0, int w1, bit [31:0] data, output string expected);
      expected = "";
      if (addr == ADDR_CTRL) begin
        expected = $sformatf("%08h", ctrl());
        return data == ctrl();
      end
      if (addr == ADDR_TEMP_BAND) begin
        expected = $sformatf("%08h", 32'(band));
        return data == 32'(band);
      end
      if (addr == ADDR_COINC) begin
        expected = $sformatf("%08h", 32'(coinc_field));
        return data == 32'(coinc_field);
      end
      if (addr == ADDR_RECHARGE) begin
        expected = $sformatf("%08h", 32'(recharge));
        return data == 32'(recharge);
      end
      if (addr == ADDR_STATUS) begin
        expected = $sformatf("status %0h with mask %0h", status.current(), status.value_q.size() ? status.care_q[$] : status.base_care);
        return status.accepts(w0, w1, data);
      end
      if (addr == ADDR_FRAME_COUNT) begin
        expected = $sformatf("%0d", frame_count.current());
        return frame_count.accepts(w0, w1, data);
      end
      if (addr == ADDR_EVENT_COUNT) begin
        expected = $sformatf("%0d", event_count.current());
        return event_count.accepts(w0, w1, data);
      end
      if (addr == ADDR_ABORT_COUNT) begin
        expected = $sformatf("%0d", abort_count.current());
        return abort_count.accepts(w0, w1, data);
      end
      if (addr == ADDR_DEAD_COUNT) begin
        expected = $sformatf("%0d to %0d", dead_low(w0), dead_high(w1));
        return int'(data) >= dead_low(w0) && int'(data) <= dead_high(w1);
      end
      if (addr == ADDR_TIME) begin
        bit [15:0] offset = 16'(data[15:0] - time_at(w0 - 1));
        expected = $sformatf("%04h to %04h", time_at(w0 - 1), time_at(w1 + 1));
        return data[31:16] == 0 && int'(offset) <= (w1 + 1) - (w0 - 1);
      end
      if (addr >= ADDR_TABLE && addr < ADDR_TABLE + 16'h20) begin
        expected = $sformatf("%08h", table_word[addr[4:3]][addr[2:0]]);
        return data == table_word[addr[4:3]][addr[2:0]];
      end
      if (addr >= ADDR_PIXEL && addr < ADDR_PIXEL + 16'h100) begin
        int p = addr[7:6];
        case (addr[5:0])
          0: begin
            expected = $sformatf("%08h", 32'(config_word[p]));
            return data == 32'(config_word[p]);
          end
          1: begin
            expected = $sformatf("pixel status %0h", pixel_status[p].current());
            return pixel_status[p].accepts(w0, w1, data);
          end
          2: begin
            expected = $sformatf("%0d", triggers[p].current());
            return triggers[p].accepts(w0, w1, data);
          end
          3: begin
            expected = $sformatf("%06h", last_time[p].current());
            return last_time[p].accepts(w0, w1, data);
          end
          default: begin
            expected = "00000000";
            return data == 0;
          end
        endcase
      end
      expected = "00000000";
      return data == 0;
    endfunction

    function void prune(int horizon);
      frame_count.prune(horizon);
      event_count.prune(horizon);
      abort_count.prune(horizon);
      status.prune(horizon);
      for (int p = 0; p < PIXELS; p++) begin
        triggers[p].prune(horizon);
        last_time[p].prune(horizon);
        pixel_status[p].prune(horizon);
      end
    endfunction
  endclass

  // Photon on one row of a pixel, one cell per set bit of cols
  typedef struct {
    int cycle;
    int row;
    bit [63:0] cols;
    int fine;
    int pulse;
  } photon_t;

  // SPAD array of one pixel as seen at its pins
  class pixel_array;
    int index;
    bit [63:0] fired[64];
    int line_end[64];
    bit tdc_stopped;
    int tdc_fine;
    int tdc_from;
    int blind_until;
    int read_at;
    bit [63:0] shifted[64];
    bit quiet;
    int stray_percent;
    bit stray_edges;
    int die_readout;
    int stray_count;
    photon_t photons[int][$];
    rng noise;

    function new(int index, rng noise);
      this.index = index;
      this.noise = noise;
      quiet = 0;
      stray_percent = 0;
      stray_edges = 0;
      die_readout = -FOREVER;
      stray_count = 0;
      blind_until = -FOREVER;
      read_at = -FOREVER;
      tdc_fine = 0;
      tdc_from = 0;
      clear();
    endfunction

    function void clear();
      for (int r = 0; r < 64; r++) fired[r] = 0;
      for (int c = 0; c < 64; c++) line_end[c] = -FOREVER;
      tdc_stopped = 0;
    endfunction

    function void add(photon_t photon);
      photons[photon.cycle].push_back(photon);
    endfunction

    function bit idle_after(int n);
      foreach (photons[cycle]) if (cycle >= n) return 0;
      return 1;
    endfunction

    // Strobes in pin cycle n act from that cycle on
    function void strobe(int n, bit abort, bit recharge, bit read, int recharge_cycles);
      if (abort || recharge) begin
        clear();
        blind_until = n + recharge_cycles - 2;
      end
      if (read) begin
        read_at = n;
        shifted = fired;
      end
    endfunction

    function bit [127:0] noise_word();
      if (quiet) return '0;
      return {noise.next(), noise.next()};
    endfunction

    // Row beats outside this pixel's own readout, which the block must ignore
    function bit stray_beat(int n);
      if (stray_edges && n >= die_readout - 6 && n <= die_readout + 1) return 1;
      if (stray_edges && n >= die_readout + 34 && n <= die_readout + 45) return 1;
      return stray_percent > 0 && noise.below(100) < stray_percent;
    endfunction

    function void drive(int n, output bit [63:0] col, output bit [127:0] tdc, output bit [127:0] row, output bit row_valid);
      if (photons.exists(n)) begin
        int first_fine = FOREVER;
        foreach (photons[n][i]) begin
          photon_t photon = photons[n][i];
          if (n <= blind_until || photon.cols == 0) continue;
          fired[photon.row] |= photon.cols;
          for (int c = 0; c < 64; c++)
            if (photon.cols[c] && line_end[c] < n + photon.pulse - 1) line_end[c] = n + photon.pulse - 1;
          if (photon.fine < first_fine) first_fine = photon.fine;
        end
        if (!tdc_stopped && first_fine != FOREVER) begin
          tdc_stopped = 1;
          tdc_fine = first_fine;
          tdc_from = n + 1;
        end
        photons.delete(n);
      end
      foreach (photons[cycle])
        if (cycle < n) fail($sformatf("bench scheduled a photon of pixel %0d in past cycle %0d", index, cycle));

      col = 0;
      for (int c = 0; c < 64; c++) col[c] = line_end[c] >= n;

      if (tdc_stopped && n >= tdc_from)
        tdc = tdc_fine >= 128 ? '1 : (128'b1 << tdc_fine) - 128'b1;
      else
        tdc = noise_word();

      if (n >= read_at + 2 && n <= read_at + 33) begin
        int k = n - read_at - 2;
        row = {shifted[2 * k + 1], shifted[2 * k]};
        row_valid = 1;
      end else if (stray_beat(n)) begin
        row = {noise.next(), noise.next()};
        row_valid = 1;
        stray_count++;
      end else begin
        row = noise_word();
        row_valid = 0;
      end
    endfunction
  endclass

  // One expected event
  class event_record;
    int frame_t0;
    int readout;
    bit [15:0] number;
    bit [3:0] accepted;
    int order[$];
    bit [63:0] beats[$];
    int total;
    int taken;
    bit body_ready;

    function string describe(int index);
      if (index == 0) return $sformatf("header of frame %0d (trigger cycle %0d)", number, frame_t0);
      begin
        int slot = (index - 1) / PIXEL_BEATS;
        int part = (index - 1) % PIXEL_BEATS;
        string kind = pick(part == 0, "summary beat 0", pick(part == 1, "summary beat 1", $sformatf("bin beat %0d", part - 2)));
        return $sformatf("%s of pixel %0d in frame %0d (readout cycle %0d)", kind, order[slot], number, readout);
      end
    endfunction
  endclass

  // Expected event stream
  class event_checker;
    event_record due[$];
    int beats_taken;
    int events_taken;
    int header_cycles[$];

    function new();
      beats_taken = 0;
      events_taken = 0;
    endfunction

    function void flush();
      due.delete();
    endfunction

    function bit idle();
      return due.size() == 0;
    endfunction

    function string fields(int index, bit [63:0] data);
      if (index == 0)
        return $sformatf("number %0d, pixels %b, beats %0d, zero %h, timestamp %06h",
                         data[63:48], data[47:44], data[43:38], data[37:24], data[23:0]);
      case ((index - 1) % PIXEL_BEATS)
        0: return $sformatf("pixel %0d, zero %b, total %0d, timestamp %06h, corrected total %0d",
                            data[63:62], data[61], data[60:48], data[47:24], data[23:0]);
        1: return $sformatf("pixel %0d, zero %h, column moment %0d, row moment %0d",
                            data[63:62], data[61:36], data[35:18], data[17:0]);
        default: return $sformatf("bins %0d %0d %0d %0d (low first)",
                                  data[15:0], data[31:16], data[47:32], data[63:48]);
      endcase
    endfunction

    // Return the event that this beat completes, or null
    function event_record beat(int n, bit [63:0] data);
      event_record head;
      bit [63:0] expected;
      if (due.size() == 0) begin
        fail($sformatf("event beat %016h taken in cycle %0d with no event due", data, n));
        return null;
      end
      head = due[0];
      if (head.taken > 0 && !head.body_ready) begin
        fail($sformatf("%s taken in cycle %0d, before its row data was complete", head.describe(head.taken), n));
        return null;
      end
      expected = head.beats[head.taken];
      if (data != expected) begin
        fail($sformatf("%s in cycle %0d: got %016h (%s), expected %016h (%s)", head.describe(head.taken), n,
                       data, fields(head.taken, data), expected, fields(head.taken, expected)));
        return null;
      end
      if (head.taken == 0) header_cycles.push_back(n);
      head.taken++;
      beats_taken++;
      if (head.taken == head.total) begin
        void'(due.pop_front());
        events_taken++;
        return head;
      end
      return null;
    endfunction
  endclass

  // State of one frame
  class frame_record;
    int t0;
    int coinc;
    bit [15:0] number;
    bit [3:0] armed;
    bit [3:0] triggered;
    int t[PIXELS];
    bit [3:0] takes_part;
    int window[PIXELS];
    int t_group[PIXELS];
    int t_quad[PIXELS];
    int t_pixel[PIXELS];
    bit [63:0] lit[PIXELS];
    bit [3:0] closed;
    bit [3:0] accepted;
    bit [3:0] aborted;
    bit [23:0] timestamp[PIXELS];
    bit decided;
    bit read;
    int readout;
    bit [31:0] table_word[PIXELS][8];
    bit [63:0] mask[PIXELS][64];
    bit [63:0] rows[PIXELS][64];
    event_record event_due;

    function new(int t0);
      this.t0 = t0;
      triggered = 0;
      takes_part = 0;
      closed = 0;
      accepted = 0;
      aborted = 0;
      decided = 0;
      read = 0;
      readout = FOREVER;
      event_due = null;
    endfunction
  endclass

  typedef struct packed {
    bit [3:0] abort;
    bit [3:0] read;
    bit [3:0] recharge;
  } strobes_t;

  typedef enum int {DIE_OFF, DIE_STOPPED, DIE_RECHARGE, DIE_ARMED, DIE_UNSURE, DIE_HELD, DIE_FRAME} die_e;

  function automatic string die_name(die_e die);
    case (die)
      DIE_OFF: return "before reset";
      DIE_STOPPED: return "stopped";
      DIE_RECHARGE: return "recharging";
      DIE_ARMED: return "armed";
      DIE_UNSURE: return "armed or held";
      DIE_HELD: return "held";
      default: return "in a frame";
    endcase
  endfunction

  function automatic bit pixel_passes(bit [63:0] lit, int t_group, int t_quad, int t_pixel);
    int quads = 0;
    for (int q = 0; q < 4; q++) begin
      int groups = 0;
      for (int g = 4 * q; g < 4 * q + 4; g++)
        if ($countones(lit[4 * g +: 4]) >= t_group) groups++;
      if (groups >= t_quad) quads++;
    end
    return quads >= t_pixel;
  endfunction

  function automatic int corrected(int x, bit [31:0] table_word[8]);
    int s = min2(x / SEGMENT, 7);
    longint base = table_word[s][15:0];
    longint slope = table_word[s][31:16];
    longint value = base + (slope * (x - s * SEGMENT)) / 256;
    return value > 65535 ? 65535 : int'(value);
  endfunction

  // Reference model of spc_top at its ports
  class spc_model;
    register_file regs;
    register_file before_reset;
    bit [31:0] mask_word[8][4][64];
    bit mask_known[8][4][64];
    bit [31:0] alternative[bit [15:0]];

    die_e die;
    bit in_reset;
    int reset_fall;
    int arm_at;
    int recharge_cycles;
    bit after_hold;
    bit [3:0] armed_pixels;
    bit start_pending;
    int start_deadline;
    bit disarm_pending;
    int ready_run;
    int now;

    frame_record frame;
    frame_record last_frame;
    strobes_t schedule[int];
    string reason[int];
    event_checker events;
    bit pixel_results[PIXELS];
    int mask_busy_from;
    int mask_busy_to;
    bit busy_mask_en;

    bit access_open;
    bit access_we;
    bit [15:0] access_addr;
    bit [31:0] access_data;
    int access_from;
    bit access_reset_seen;
    bit access_applied;
    int access_count;
    int frames_seen;
    int holds_seen;
    int mask_waits;
    bit at_rest;
    bit dead_offset_known;
    int dead_offset;
    int test_mode_resets;

    function new();
      regs = new();
      before_reset = regs;
      events = new();
      for (int m = 0; m < 8; m++)
        for (int s = 0; s < 4; s++)
          for (int r = 0; r < 64; r++) begin
            mask_word[m][s][r] = 0;
            mask_known[m][s][r] = 0;
          end
      die = DIE_OFF;
      in_reset = 0;
      reset_fall = 0;
      arm_at = FOREVER;
      recharge_cycles = 16;
      after_hold = 0;
      armed_pixels = 0;
      start_pending = 0;
      start_deadline = FOREVER;
      disarm_pending = 0;
      ready_run = 0;
      now = 0;
      frame = null;
      last_frame = null;
      access_open = 0;
      access_reset_seen = 0;
      access_applied = 0;
      access_count = 0;
      frames_seen = 0;
      holds_seen = 0;
      mask_waits = 0;
      at_rest = 0;
      dead_offset_known = 0;
      dead_offset = 0;
      test_mode_resets = 0;
      mask_busy_from = -FOREVER;
      mask_busy_to = -FOREVER;
      busy_mask_en = 0;
      for (int p = 0; p < PIXELS; p++) pixel_results[p] = 0;
    endfunction

    // Status histories
    function void log_status(int n);
      bit [31:0] value = 0;
      bit [31:0] care = '1;
      case (die)
        DIE_ARMED: value = 1;
        DIE_UNSURE: care = ~32'h5;
        DIE_HELD: value = 4;
        DIE_FRAME: begin
          value = 2;
          care = ~32'h1;
        end
        default: value = 0;
      endcase
      regs.status.set(n - 2, n + 5, value, care);
    endfunction

    function void log_pixel(int p, int n);
      bit [31:0] value = 0;
      bit [31:0] care = '1;
      bit armed = 0;
      bit triggered = 0;
      if (die == DIE_ARMED || die == DIE_UNSURE) armed = armed_pixels[p];
      if (die == DIE_UNSURE) care[0] = 0;
      if (die == DIE_FRAME && frame != null) begin
        triggered = frame.triggered[p] && !frame.aborted[p];
        armed = frame.armed[p] && !frame.triggered[p] && n <= frame.t0 + max2(frame.coinc, 4) - 1;
        if (frame.aborted[p]) care[1] = 0;
      end
      if (pixel_results[p]) care[2] = 0;
      value = {29'b0, 1'b0, triggered, armed};
      regs.pixel_status[p].set(n - 2, n + 5, value, care);
    endfunction

    function void log_all(int n);
      log_status(n);
      for (int p = 0; p < PIXELS; p++) log_pixel(p, n);
    endfunction

    // Stimulus races are bench faults, not design faults
    function void race(string what, bit condition);
      if (condition) fail($sformatf("bench stimulus race in cycle %0d: %s", now, what));
    endfunction

    function bit write_pending(bit [15:0] addr);
      return access_open && access_we && access_addr == addr;
    endfunction

    function bit mask_write_pending();
      return access_open && access_we && is_mask(access_addr);
    endfunction

    function void unresolved(bit [15:0] addr, string purpose);
      race($sformatf("%s used while a cut write to %04h is unresolved", purpose, addr), alternative.exists(addr));
    endfunction

    // Core reset
    function void core_reset_fall(int n);
      trace_note($sformatf("rst_n falls, seen in cycle %0d", n));
      in_reset = 1;
      reset_fall = n;
      foreach (regs.held_to[i]) if (regs.held_to[i] == FOREVER) regs.held_to[i] = n;
      before_reset = regs;
      regs = new();
      schedule.delete();
      reason.delete();
      events.flush();
      frame = null;
      last_frame = null;
      die = DIE_STOPPED;
      start_pending = 0;
      start_deadline = FOREVER;
      disarm_pending = 0;
      armed_pixels = 0;
      arm_at = FOREVER;
      mask_busy_from = -FOREVER;
      mask_busy_to = -FOREVER;
      for (int p = 0; p < PIXELS; p++) pixel_results[p] = 0;
      foreach (alternative[addr]) if (!is_mask(addr)) alternative.delete(addr);
      if (access_open) access_reset_seen = 1;
    endfunction

    // The synchronizers are bypassed in test_mode, so the time base starts two cycles earlier
    function void core_reset_rise(int first_high, bit bypass);
      trace_note($sformatf("rst_n first high in cycle %0d%s", first_high, pick(bypass, " with test_mode high", "")));
      in_reset = 0;
      regs.time_origin = first_high;
      regs.time_delay = bypass ? 0 : 2;
      if (bypass) test_mode_resets++;
      if (access_open && access_we && access_addr == ADDR_CTRL && access_data[0]) begin
        start_pending = 1;
        start_deadline = FOREVER;
      end
    endfunction

    // Register port
    function void access_begin(int n, bit we, bit [15:0] addr, bit [31:0] data);
      trace_note($sformatf("%s of %04h (%08h) raised in cycle %0d", pick(we, "write", "read"), addr, data, n));
      access_open = 1;
      access_we = we;
      access_addr = addr;
      access_data = data;
      access_from = n;
      access_reset_seen = 0;
      access_applied = 0;
      if (we && addr == ADDR_CTRL && !in_reset) begin
        if (data[0] && !regs.run && die == DIE_STOPPED) begin
          start_pending = 1;
          start_deadline = FOREVER;
        end
        if (!data[0] && regs.run && die == DIE_ARMED) disarm_pending = 1;
        race("RUN cleared while the die may be held", !data[0] && regs.run && (die == DIE_UNSURE || die == DIE_HELD));
      end
    endfunction

    function bit [31:0] mask_value(bit [15:0] addr);
      return mask_word[addr[10:8]][addr[7:6]][addr[5:0]];
    endfunction

    function void mask_store(bit [15:0] addr, bit [31:0] data);
      mask_word[addr[10:8]][addr[7:6]][addr[5:0]] = data;
      mask_known[addr[10:8]][addr[7:6]][addr[5:0]] = 1;
    endfunction

    // Only a mask word that was never written may read back unknown
    function bit unknown_allowed(bit [15:0] addr);
      return is_mask(addr) && !mask_known[addr[10:8]][addr[7:6]][addr[5:0]];
    endfunction

    function void apply_write(int n, bit [15:0] addr, bit [31:0] data);
      if (is_mask(addr)) begin
        mask_store(addr, data);
        return;
      end
      if (!regs.write(addr, data)) return;
      if (addr == ADDR_CTRL) begin
        if (start_pending) start_deadline = n + 8;
        if (disarm_pending) begin
          disarm_pending = 0;
          if (die == DIE_ARMED) begin
            die = DIE_STOPPED;
            regs.status.set(access_from - 2, n + 5, 0);
            for (int p = 0; p < PIXELS; p++) regs.pixel_status[p].set(access_from - 2, n + 5, 0);
          end
        end
      end
    endfunction

    // Reason why a status or counter read in cycle n would not be exact, empty when it would be
    function string unsettled(int n);
      if (die != DIE_ARMED && die != DIE_STOPPED) return $sformatf("die %s", die_name(die));
      if (frame != null || !events.idle()) return "a frame or an event is in progress";
      if (access_open && access_we) return "a write is open";
      if (!regs.status.settled(n)) return "STATUS";
      if (!regs.frame_count.settled(n)) return "FRAME_COUNT";
      if (!regs.event_count.settled(n)) return "EVENT_COUNT";
      if (!regs.abort_count.settled(n)) return "ABORT_COUNT";
      foreach (regs.held_from[i])
        if (!regs.held_sure[i] || regs.held_to[i] == FOREVER) return "a hold that is not resolved";
      for (int p = 0; p < PIXELS; p++) begin
        if (!regs.pixel_status[p].settled(n)) return $sformatf("STATUS of pixel %0d", p);
        if (!regs.triggers[p].settled(n)) return $sformatf("TRIGGERS of pixel %0d", p);
        if (!regs.last_time[p].settled(n)) return $sformatf("LAST_TIME of pixel %0d", p);
      end
      return "";
    endfunction

    // Each resolved hold counts its waiting cycles plus one fixed offset, taken from the first read.
    // The offset stands for the design's choice at the two ends of a hold and must stay within one cycle.
    function void check_dead_count(int n, bit [31:0] data);
      int waited = 0;
      int holds = regs.held_from.size();
      int expected;
      foreach (regs.held_from[i]) waited += regs.held_to[i] - regs.held_from[i];
      if (holds > 0 && !dead_offset_known) begin
        int spare = int'(data) - waited;
        if (spare % holds != 0 || spare / holds < -1 || spare / holds > 1) begin
          fail($sformatf("DEAD_COUNT %0d in cycle %0d after %0d holds of %0d waiting cycles in all, not one fixed offset of at most one cycle per hold",
                         data, n, holds, waited));
          return;
        end
        dead_offset = spare / holds;
        dead_offset_known = 1;
        note($sformatf("DEAD_COUNT per hold: cycles from the arming point to the next px_recharge%s",
                       pick(dead_offset == 0, "", pick(dead_offset < 0, ", less one", ", plus one"))));
      end
      expected = waited + holds * dead_offset;
      if (int'(data) != expected)
        fail($sformatf("DEAD_COUNT %0d at rest in cycle %0d, expected %0d after %0d holds", data, n, expected, holds));
    endfunction

    function void check_read(int w0, int w1, bit [15:0] addr, bit [31:0] data, register_file file);
      string expected;
      if (at_rest && addr == ADDR_DEAD_COUNT && file == regs && !alternative.exists(addr)) begin
        check_dead_count(w1, data);
        return;
      end
      if (alternative.exists(addr)) begin
        bit [31:0] other = alternative[addr];
        bit [31:0] old_value = is_mask(addr) ? mask_value(addr) : data;
        alternative.delete(addr);
        if (is_mask(addr)) begin
          if (data != old_value && data != other)
            fail($sformatf("read of %04h after a cut write gave %08h, expected the old %08h or the new %08h",
                           addr, data, old_value, other));
          mask_store(addr, data);
          return;
        end
        if (data == file.written_value(addr, other)) begin
          void'(file.write(addr, other));
          return;
        end
      end
      if (is_mask(addr)) begin
        if (mask_known[addr[10:8]][addr[7:6]][addr[5:0]] && data != mask_value(addr))
          fail($sformatf("read of mask word %04h gave %08h, expected %08h", addr, data, mask_value(addr)));
        return;
      end
      if (!file.read_ok(addr, w0, w1, data, expected))
        fail($sformatf("read of %04h between cycles %0d and %0d gave %08h, expected %s", addr, w0, w1, data, expected));
    endfunction

    // Acknowledge seen by the host in cycle n
    function void access_end(int n, bit [31:0] rdata);
      trace_note($sformatf("reg_ack for %04h in cycle %0d, data %08h%s", access_addr, n, rdata,
                           pick(access_reset_seen, pick(in_reset, ", completed before rst_n", ", taken again after rst_n"), "")));
      access_open = 0;
      access_count++;
      if (access_reset_seen && in_reset) begin
        // A write completed before rst_n fell is cleared by the reset, except in the mask memory
        if (access_we) begin
          if (is_mask(access_addr)) mask_store(access_addr, access_data);
        end else begin
          check_read(access_from, reset_fall, access_addr, rdata, before_reset);
        end
        return;
      end
      if (access_reset_seen) access_from = regs.time_origin;
      if (access_we) apply_write(n, access_addr, access_data);
      else check_read(access_from, n, access_addr, rdata, regs);
      if (is_mask(access_addr) && access_from >= mask_busy_from && access_from <= mask_busy_to && busy_mask_en) begin
        mask_waits++;
        if (n <= mask_busy_to + 1)
          fail($sformatf("mask access %04h raised in cycle %0d was acknowledged in cycle %0d, during the readout that uses the mask memory until cycle %0d",
                         access_addr, access_from, n, mask_busy_to));
      end
    endfunction

    // Transfer cut by reg_rst_n; taken tells whether a reg_clk edge saw the request
    function void access_cut(int n, bit taken);
      trace_note($sformatf("transfer of %04h cut by reg_rst_n in cycle %0d, %s", access_addr, n,
                           pick(taken, "seen by the port", "never seen by the port")));
      access_open = 0;
      if (!access_we) return;
      if (access_addr == ADDR_CTRL) begin
        race("CTRL write cut by a reset", taken);
        start_pending = 0;
        disarm_pending = 0;
        return;
      end
      if (!taken) return;
      if (access_reset_seen) begin
        if (is_mask(access_addr)) alternative[access_addr] = access_data;
        return;
      end
      if (is_mask(access_addr) || regs_writable(access_addr)) alternative[access_addr] = access_data;
    endfunction

    function bit regs_writable(bit [15:0] addr);
      register_file scratch = new();
      return scratch.write(addr, 0);
    endfunction

    // Arming decision at the end of a recharge count
    function void arm(int n);
      race("CTRL written at an arming", write_pending(ADDR_CTRL) && !access_applied);
      unresolved(ADDR_CTRL, "CTRL");
      if (!regs.run) begin
        die = DIE_STOPPED;
        log_all(n);
        return;
      end
      armed_pixels = regs.pixel_en;
      if (after_hold || events.idle()) begin
        die = DIE_ARMED;
      end else if (last_frame != null && last_frame.read && n <= last_frame.readout + 40) begin
        die = DIE_HELD;
      end else if (ready_run >= 256 && (last_frame == null || !last_frame.read || recharge_cycles >= 16)) begin
        die = DIE_ARMED;
      end else begin
        die = DIE_UNSURE;
      end
      if (die == DIE_HELD || die == DIE_UNSURE) begin
        regs.held_from.push_back(n);
        regs.held_to.push_back(FOREVER);
        regs.held_sure.push_back(die == DIE_HELD);
      end
      if (die == DIE_HELD) holds_seen++;
      trace_note($sformatf("arming point in cycle %0d: %s", n, die_name(die)));
      log_all(n);
    endfunction

    function void begin_recharge(int n, bit held);
      race("RECHARGE written at a recharge strobe", write_pending(ADDR_RECHARGE));
      unresolved(ADDR_RECHARGE, "RECHARGE");
      recharge_cycles = max2(4, regs.recharge);
      arm_at = n + recharge_cycles - 1;
      trace_note($sformatf("recharge strobe in cycle %0d, judged from cycle %0d", n, arm_at));
      after_hold = held;
      die = DIE_RECHARGE;
      armed_pixels = 0;
      log_all(n);
    endfunction

    function void end_frame(int n);
      last_frame = frame;
      frame = null;
    endfunction

    function void add_strobe(int n, int kind, bit [3:0] pixels, string why);
      strobes_t entry = schedule.exists(n) ? schedule[n] : '0;
      case (kind)
        0: entry.abort |= pixels;
        1: entry.read |= pixels;
        default: entry.recharge |= pixels;
      endcase
      schedule[n] = entry;
      reason[n] = reason.exists(n) ? {reason[n], "; ", why} : why;
    endfunction

    function string strobe_text(strobes_t value);
      return $sformatf("abort %b read %b recharge %b", value.abort, value.read, value.recharge);
    endfunction

    // Outputs of pin cycle n
    function void outputs(int n, strobes_t seen, bit ev_valid);
      strobes_t expected;
      bit scheduled_recharge;
      now = n;
      if (die == DIE_OFF) return;
      if (in_reset) begin
        if (seen != 0) fail($sformatf("strobes %s in cycle %0d while rst_n is asserted", strobe_text(seen), n));
        if (ev_valid) fail($sformatf("ev_valid high in cycle %0d while rst_n is asserted", n));
        return;
      end

      expected = schedule.exists(n) ? schedule[n] : '0;
      scheduled_recharge = expected.recharge != 0;

      // Recharge strobes whose cycle the specification leaves open
      if (seen.recharge != 0 && !scheduled_recharge) begin
        if (seen.recharge != 4'hF)
          fail($sformatf("px_recharge %b in cycle %0d is not on every pixel", seen.recharge, n));
        if (start_pending) begin
          // The strobe shows that the CTRL write has taken effect in the core
          start_pending = 0;
          if (access_open && access_we && access_addr == ADDR_CTRL) begin
            void'(regs.write(ADDR_CTRL, access_data));
            access_applied = 1;
          end
          expected.recharge = 4'hF;
          begin_recharge(n, 0);
        end else if (die == DIE_HELD || die == DIE_UNSURE) begin
          if (last_frame != null && last_frame.read && n <= last_frame.readout + 40)
            fail($sformatf("px_recharge in cycle %0d ends a hold before the results of the readout in cycle %0d can have left the partitions",
                           n, last_frame.readout));
          regs.held_to[$] = n;
          regs.held_sure[$] = 1;
          if (die == DIE_UNSURE) holds_seen++;
          expected.recharge = 4'hF;
          begin_recharge(n, 1);
        end else begin
          fail($sformatf("px_recharge in cycle %0d with none due (die %s, armed from cycle %0d)", n, die_name(die), arm_at));
        end
      end

      if (start_pending && n > start_deadline)
        fail($sformatf("no px_recharge by cycle %0d after CTRL.RUN was set", n));

      // Abort latency bound of the specification
      if (frame != null)
        for (int p = 0; p < PIXELS; p++)
          if (frame.closed[p] && !frame.accepted[p] && !frame.aborted[p] &&
              n > frame.t[p] + frame.window[p] + 8)
            fail($sformatf("px%0d_abort not seen by cycle %0d, over the bound of 8 cycles after the window ending in cycle %0d",
                           p, n, frame.t[p] + frame.window[p] - 1));

      for (int p = 0; p < PIXELS; p++) begin
        if (seen.abort[p] != expected.abort[p] || seen.read[p] != expected.read[p] || seen.recharge[p] != expected.recharge[p])
          fail($sformatf("pixel %0d strobes in cycle %0d: got %s, expected %s (%s; die %s)", p, n,
                         strobe_text(seen), strobe_text(expected),
                         reason.exists(n) ? reason[n] : "nothing due", die_name(die)));
      end

      if (frame != null)
        for (int p = 0; p < PIXELS; p++)
          if (expected.abort[p]) begin
            frame.aborted[p] = 1;
            log_pixel(p, n);
          end

      if (scheduled_recharge) begin
        end_frame(n);
        begin_recharge(n, 0);
      end
      schedule.delete(n);
      reason.delete(n);

      if (ev_valid && events.idle())
        fail($sformatf("ev_valid high in cycle %0d with no event due", n));
    endfunction

    function int blind_cycles();
      return recharge_cycles;
    endfunction

    function void start_frame(int n);
      race("COINC written at a first trigger", write_pending(ADDR_COINC));
      unresolved(ADDR_COINC, "COINC");
      frame = new(n);
      frame.coinc = regs.coinc_field + 1;
      frame.number = 16'(regs.frame_count.current());
      frame.armed = armed_pixels;
      regs.frame_count.add(n, n + 6);
      frames_seen++;
      trace_note($sformatf("frame %0d starts in cycle %0d, COINC %0d", frame.number, n, frame.coinc));
      die = DIE_FRAME;
      log_status(n);
    endfunction

    function void trigger(int p, int n, bit [63:0] col);
      bit [9:0] config_word;
      race($sformatf("CONFIG of pixel %0d written while armed", p), write_pending(pixel_addr(p, 0)));
      unresolved(pixel_addr(p, 0), "CONFIG");
      config_word = regs.config_word[p];
      frame.triggered[p] = 1;
      frame.t[p] = n;
      frame.takes_part[p] = (n - frame.t0) < frame.coinc;
      frame.window[p] = config_word[3:0] + 1;
      frame.t_group[p] = config_word[5:4] + 1;
      frame.t_quad[p] = config_word[7:6] + 1;
      frame.t_pixel[p] = config_word[9:8] + 1;
      frame.lit[p] = col;
      regs.triggers[p].set(n, n + 6, 32'(16'(regs.triggers[p].current() + 1)));
      trace_note($sformatf("pixel %0d triggers in cycle %0d, window %0d, thresholds %0d %0d %0d", p, n,
                           frame.window[p], frame.t_group[p], frame.t_quad[p], frame.t_pixel[p]));
      if (frame.decided && !frame.read)
        race($sformatf("pixel %0d triggered in cycle %0d outside the coincidence window of a frame with no accepted pixel", p, n), 1);
      log_pixel(p, n);
    endfunction

    function void close_window(int p, int n);
      bit pass = pixel_passes(frame.lit[p], frame.t_group[p], frame.t_quad[p], frame.t_pixel[p]);
      frame.closed[p] = 1;
      frame.accepted[p] = pass && frame.takes_part[p];
      if (!frame.accepted[p]) begin
        int at = frame.t[p] + frame.window[p] + 6;
        add_strobe(at, 0, 4'(1 << p), $sformatf("pixel %0d %s, trigger cycle %0d, window %0d",
                   p, pick(frame.takes_part[p], "failed validation", "outside the coincidence window"),
                   frame.t[p], frame.window[p]));
        regs.abort_count.add(at - 2, at + 2);
      end
    endfunction

    function void decide(int n);
      int x = frame.t0 + frame.coinc + 4;
      bit ready = n >= frame.t0 + max2(frame.coinc, 4) - 1;
      for (int p = 0; p < PIXELS; p++)
        if (frame.triggered[p]) begin
          if (!frame.closed[p] || n < frame.t[p] + 1) ready = 0;
          x = max2(x, frame.t[p] + frame.window[p] + 7);
        end
      if (!ready) return;
      frame.decided = 1;
      frame.readout = x;
      trace_note($sformatf("frame %0d decided in cycle %0d: accepted %b, readout or recharge in cycle %0d",
                           frame.number, n, frame.accepted, x));
      if (frame.accepted != 0) begin
        frame.read = 1;
        add_strobe(x, 1, frame.accepted, $sformatf("readout of frame %0d, first trigger in cycle %0d", frame.number, frame.t0));
        add_strobe(x + 34, 2, 4'hF, $sformatf("end of the readout from cycle %0d", x));
        regs.event_count.add(x - 2, x + 36);
        frame.event_due = make_header();
        events.due.push_back(frame.event_due);
      end else begin
        for (int p = 0; p < PIXELS; p++)
          if (frame.triggered[p] && !frame.takes_part[p] && frame.t[p] + frame.window[p] + 6 >= x)
            race($sformatf("late trigger of pixel %0d in a frame with no accepted pixel", p), 1);
        add_strobe(x, 2, 4'hF, $sformatf("frame %0d, first trigger in cycle %0d, with every pixel aborted", frame.number, frame.t0));
      end
    endfunction

    function event_record make_header();
      event_record record = new();
      bit [15:0] coarse0 = regs.time_at(frame.t0 + 1);
      bit [23:0] key[PIXELS];
      int count = 0;
      record.frame_t0 = frame.t0;
      record.readout = frame.readout;
      record.number = frame.number;
      record.accepted = frame.accepted;
      for (int p = 0; p < PIXELS; p++)
        if (frame.accepted[p]) begin
          int slot;
          key[p] = 24'(frame.timestamp[p] - {coarse0, 8'h00});
          slot = record.order.size();
          while (slot > 0 && key[record.order[slot - 1]] > key[p]) slot--;
          record.order.insert(slot, p);
          count++;
        end
      record.total = 1 + count * PIXEL_BEATS;
      record.beats.push_back({frame.number, frame.accepted, 6'(record.total), 14'b0, frame.timestamp[record.order[0]]});
      record.taken = 0;
      record.body_ready = 0;
      return record;
    endfunction

    function void latch_readout();
      race("TEMP_BAND written at a readout start", write_pending(ADDR_TEMP_BAND) && regs.mask_en);
      race("MASK_EN written at a readout start", write_pending(ADDR_CTRL) && access_data[1] != regs.mask_en);
      race("mask word written at a readout start", mask_write_pending() && regs.mask_en);
      for (int p = 0; p < PIXELS; p++)
        for (int s = 0; s < 8; s++) race("correction table written during a readout", write_pending(table_addr(p, s)));
      frame.table_word = regs.table_word;
      for (int p = 0; p < PIXELS; p++)
        for (int r = 0; r < 64; r++) begin
          frame.mask[p][r] = 0;
          if (frame.accepted[p] && regs.mask_en) begin
            int m = 2 * p;
            if (!mask_known[m][regs.band][r] || !mask_known[m + 1][regs.band][r])
              race($sformatf("mask set %0d of pixel %0d used before it was written", regs.band, p), 1);
            frame.mask[p][r] = {mask_word[m + 1][regs.band][r], mask_word[m][regs.band][r]};
          end
        end
      mask_busy_from = frame.readout - 1;
      mask_busy_to = frame.readout + 32;
      busy_mask_en = regs.mask_en;
    endfunction

    function void finish_counts();
      event_record record = frame.event_due;
      foreach (record.order[i]) begin
        int p = record.order[i];
        int total = 0;
        int column_moment = 0;
        int row_moment = 0;
        int bin_count[BINS];
        int corrected_total = 0;
        int fixed[BINS];
        for (int b = 0; b < BINS; b++) bin_count[b] = 0;
        for (int r = 0; r < 64; r++) begin
          bit [63:0] bits = frame.rows[p][r] & ~frame.mask[p][r];
          int ones = $countones(bits);
          total += ones;
          row_moment += r * ones;
          for (int g = 0; g < GROUPS; g++)
            bin_count[(r / 16) * GROUPS + g] += $countones(bits[g * GROUP_COLS +: GROUP_COLS]);
          while (bits != 0) begin
            column_moment += $clog2(bits & (~bits + 64'b1));
            bits &= bits - 64'b1;
          end
        end
        for (int b = 0; b < BINS; b++) begin
          fixed[b] = corrected(bin_count[b], frame.table_word[p]);
          corrected_total += fixed[b];
        end
        record.beats.push_back({2'(p), 1'b0, 13'(total), frame.timestamp[p], 24'(corrected_total)});
        record.beats.push_back({2'(p), 26'b0, 18'(column_moment), 18'(row_moment)});
        for (int j = 0; j < BIN_BEATS; j++)
          record.beats.push_back({16'(fixed[4 * j + 3]), 16'(fixed[4 * j + 2]), 16'(fixed[4 * j + 1]), 16'(fixed[4 * j])});
      end
      record.body_ready = 1;
    endfunction

    // Inputs of pin cycle n as driven by the bench
    function void inputs(int n, bit [63:0] col[PIXELS], bit [127:0] tdc[PIXELS], bit [127:0] row[PIXELS], bit ev_ready);
      if (die == DIE_OFF || in_reset) begin
        ready_run = ev_ready ? ready_run + 1 : 0;
        return;
      end

      // Arming
      if (die == DIE_RECHARGE && n == arm_at) arm(n);
      if (die == DIE_UNSURE && ready_run >= 256 && n >= arm_at + 256) begin
        void'(regs.held_from.pop_back());
        void'(regs.held_to.pop_back());
        void'(regs.held_sure.pop_back());
        die = DIE_ARMED;
        log_all(n);
      end

      // Triggers
      for (int p = 0; p < PIXELS; p++) begin
        bit armed_now = 0;
        if (die == DIE_ARMED || die == DIE_UNSURE) armed_now = armed_pixels[p];
        if (die == DIE_FRAME) armed_now = frame.armed[p] && !frame.triggered[p] && n <= frame.t0 + max2(frame.coinc, 4) - 1;
        if (armed_now && col[p] != 0) begin
          race($sformatf("photon on pixel %0d while the die may be held", p), die == DIE_UNSURE);
          race($sformatf("photon on pixel %0d while RUN is being cleared", p), disarm_pending);
          if (die == DIE_ARMED) start_frame(n);
          trigger(p, n, col[p]);
        end
      end

      if (frame != null) begin
        for (int p = 0; p < PIXELS; p++) begin
          if (!frame.triggered[p]) continue;
          if (n > frame.t[p] && n <= frame.t[p] + frame.window[p] - 1) frame.lit[p] |= col[p];
          if (n == frame.t[p] + 1) begin
            frame.timestamp[p] = {regs.time_at(n), 8'($countones(tdc[p]))};
            regs.last_time[p].set(n, n + 8, {8'b0, frame.timestamp[p]});
          end
          if (n == frame.t[p] + frame.window[p] - 1) close_window(p, n);
        end
        if (n == frame.t0 + max2(frame.coinc, 4) - 1) log_all(n);
        if (!frame.decided && n >= frame.t0 + frame.coinc - 1) decide(n);
        if (frame.read) begin
          if (n == frame.readout - 1) latch_readout();
          if (n == frame.readout)
            for (int p = 0; p < PIXELS; p++)
              if (frame.accepted[p]) begin
                pixel_results[p] = 1;
                log_pixel(p, n);
              end
          if (n >= frame.readout + 2 && n <= frame.readout + 33) begin
            int k = n - frame.readout - 2;
            for (int p = 0; p < PIXELS; p++) begin
              frame.rows[p][2 * k] = row[p][63:0];
              frame.rows[p][2 * k + 1] = row[p][127:64];
            end
          end
          if (n == frame.readout + 33) finish_counts();
        end
      end

      ready_run = ev_ready ? ready_run + 1 : 0;
      if ((n & 1023) == 0) regs.prune(n - 4000);
    endfunction

    // Beat taken at the rising edge that ends pin cycle n
    function void beat(int n, bit [63:0] data);
      event_record done = events.beat(n, data);
      if (done != null) begin
        for (int p = 0; p < PIXELS; p++)
          if (done.accepted[p]) begin
            pixel_results[p] = 0;
            log_pixel(p, n + 4);
          end
      end
    endfunction
  endclass

  // Model shared by the bench
  spc_model model;

  // Register port host, a four-phase master on reg_clk
  class reg_host;
    virtual spc_bench_if bus;
    rng random;
    bit busy;
    int transfer_cycles;

    function new(virtual spc_bench_if bus, rng random);
      this.bus = bus;
      this.random = random;
      busy = 0;
      transfer_cycles = 0;
    endfunction

    task automatic transfer(input bit we, input bit [15:0] addr, input bit [31:0] data,
                            output bit [31:0] rdata, output bit done);
      int raise_edges;
      int raise_cycle;
      int waited = 0;
      rdata = 0;
      done = 0;
      if (busy) fail("bench used the register host twice at once");
      busy = 1;
      @(negedge bus.reg_clk);
      bus.reg_we = we;
      bus.reg_addr = addr;
      bus.reg_wdata = we ? data : random.word();
      bus.reg_req = 1;
      raise_edges = bus.reg_edges;
      raise_cycle = bus.cycle;
      model.access_begin(bus.cycle, we, addr, data);
      forever begin
        @(negedge bus.reg_clk);
        if (!bus.reg_rst_n) begin
          model.access_cut(bus.cycle, bus.register_fall_edges > raise_edges);
          busy = 0;
          return;
        end
        if (bus.reg_ack === 1'b1) break;
        waited++;
        if (waited > 600)
          fail($sformatf("no reg_ack for the %s of %04h within 600 reg_clk cycles", pick(we, "write", "read"), addr));
      end
      if (!we && $isunknown(bus.reg_rdata) && !model.unknown_allowed(addr))
        fail($sformatf("reg_rdata %08h unknown for the read of %04h", bus.reg_rdata, addr));
      rdata = bus.reg_rdata;
      model.access_end(bus.cycle, rdata);
      bus.reg_req = 0;
      waited = 0;
      forever begin
        @(negedge bus.reg_clk);
        if (bus.reg_ack !== 1'b1 || !bus.reg_rst_n) break;
        waited++;
        if (waited > 600) fail($sformatf("reg_ack stayed high after the request for %04h was lowered", addr));
      end
      transfer_cycles = bus.cycle - raise_cycle;
      done = 1;
      busy = 0;
    endtask

    task automatic write(bit [15:0] addr, bit [31:0] data);
      bit [31:0] rdata;
      bit done;
      transfer(1, addr, data, rdata, done);
    endtask

    task automatic read(bit [15:0] addr, output bit [31:0] data);
      bit done;
      transfer(0, addr, 0, data, done);
    endtask

    // Read and leave the check to the model
    task automatic look(bit [15:0] addr);
      bit [31:0] data;
      read(addr, data);
    endtask
  endclass

endpackage
