// Validation words written across a frame

`timescale 1ns / 1ps

module spc_config_window_tb;
  import spc_config_window_pkg::*;

  localparam realtime REG_PERIOD = 40.0;
  localparam int MAX_FRAMES = 4000;
  localparam int MAX_WRITES = 2000;
  localparam int MAX_PHASES = 64;

  // Clocks and resets
  realtime clk_period = 12.0;
  realtime reg_phase = 2.45;
  realtime reg_stretch = 0.0;
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 1;
  logic reg_rst_n = 1;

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
  logic ev_ready = 1;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire reg_ack;
  wire [31:0] reg_rdata;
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // Case settings
  string case_name = "A";
  int pixel = 1;
  bit inhibit_case = 0;
  bit [31:0] config_fixed = 0;
  bit [31:0] old_value = 0;
  bit [31:0] new_value = 0;
  bit [15:0] target_addr = 0;
  int offset_low = 0;
  int offset_high = 0;
  int decision_span = 0;
  photon_t photons[$];
  outcome_t old_outcome;
  outcome_t new_outcome;

  // Bench state
  int cycle = 0;
  int reset_cycle = 0;
  bit judging = 0;
  bit failed = 0;
  bit arming_expected = 0;
  int run_cycle = 0;
  int planned_t = NONE;
  int stimulus_t = NONE;
  int readout_x = NONE;
  int ack_rise_cycle = 0;
  bit transfer_open = 0;
  bit stopping = 0;

  // Frames, one for each trigger
  int frame_count = 0;
  int evaluated_frames = 0;
  int frame_t[MAX_FRAMES];
  int frame_aborts[MAX_FRAMES];
  int frame_abort_at[MAX_FRAMES];
  int frame_reads[MAX_FRAMES];
  int frame_read_at[MAX_FRAMES];
  bit frame_accepted[MAX_FRAMES];

  // Writes of the swept word after the set-up, in order
  int write_count = 0;
  int write_raise[MAX_WRITES];
  int write_ack[MAX_WRITES];
  bit [31:0] write_before[MAX_WRITES];
  bit [31:0] write_after[MAX_WRITES];
  int write_offset[MAX_WRITES];
  int write_phase[MAX_WRITES];

  // Sweep write of each frame, by trigger cycle
  int sweep_of_t[int];

  // Phases of reg_req within its pin cycle
  int phase_total = 0;
  realtime phase_ns[MAX_PHASES];
  int phase_writes[MAX_PHASES];
  int phase_old[MAX_PHASES];
  int phase_new[MAX_PHASES];
  int phase_mixed[MAX_PHASES];
  int mixed_unswept = 0;
  bit survey = 0;

  // Events due, one for each accepted frame
  int due_frame[$];
  int due_deadline[$];
  int beat_index = 0;
  bit [63:0] beat_data[$];
  int beat_cycle[$];
  int events_seen = 0;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s", reason);
      $fatal(1, "config_window: %s", reason);
    end
  endfunction

  function automatic void note(string text);
    $display("config_window: %s", text);
  endfunction

  bit trace = 0;

  function automatic void trace_note(string text);
    if (trace) $display("config_window: [%0d] %s", cycle, text);
  endfunction

  function automatic string signed_text(int value);
    return value >= 0 ? $sformatf("+%0d", value) : $sformatf("%0d", value);
  endfunction

  function automatic string value_text(bit [31:0] value);
    return inhibit_case ? $sformatf("COL_INHIBIT_LO %08h", value) : $sformatf("CONFIG %03h", value[9:0]);
  endfunction

  function automatic outcome_t outcome_for(bit [31:0] value);
    if (inhibit_case) return outcome_of(config_fixed, {32'b0, value}, photons);
    return outcome_of(value, 64'b0, photons);
  endfunction

  // Pin cycle that holds a time between clk edges, and the time's place in that cycle
  function automatic int cycle_of(realtime when);
    return $rtoi($floor(when / clk_period + 0.5));
  endfunction

  function automatic realtime position_of(realtime when);
    return when - (cycle_of(when) - 0.5) * clk_period;
  endfunction

  function automatic realtime wrap(realtime value);
    realtime result = value;
    while (result < 0) result += clk_period;
    while (result >= clk_period) result -= clk_period;
    return result;
  endfunction

  function automatic realtime distance(realtime a, realtime b);
    realtime d = wrap(a - b);
    return d < clk_period - d ? d : clk_period - d;
  endfunction

  function automatic bit [23:0] timestamp_of(int t);
    return {16'(t + 1 - reset_cycle - 2), 8'(FINE)};
  endfunction

  // Judge a frame once its recharge strobe has come
  function automatic void evaluate(int f, int recharge_cycle);
    int t = frame_t[f];
    int bound = t + decision_span;
    int sweep = sweep_of_t.exists(t) ? sweep_of_t[t] : NONE;
    outcome_t seen;
    bit [31:0] settled = old_value;
    bit [31:0] values[$];
    bit allowed[$];
    bit matched = 0;
    bit out_of_order = 0;
    string where;
    string words;

    seen.accepted = frame_reads[f] > 0;
    seen.abort_at = frame_aborts[f] > 0 ? frame_abort_at[f] - t : NONE;
    seen.read_at = frame_reads[f] > 0 ? frame_read_at[f] - t : NONE;
    seen.recharge_at = recharge_cycle - t;

    // The word standing at the trigger, and every write that meets the frame. A trigger sample
    // that ends before reg_req rises takes the old inhibit word for the whole frame.
    for (int i = 0; i < write_count; i++)
      if (write_ack[i] < t) settled = write_after[i];
    values.push_back(settled);
    allowed.push_back(1);
    for (int i = 0; i < write_count; i++)
      if (write_ack[i] >= t && write_raise[i] <= bound) begin
        values.push_back(write_after[i]);
        allowed.push_back(!(inhibit_case && write_raise[i] > t));
      end

    foreach (values[i])
      if (frame_aborts[f] <= 1 && frame_reads[f] <= 1 && same_outcome(seen, outcome_for(values[i]))) begin
        if (allowed[i]) matched = 1;
        else out_of_order = 1;
      end

    if (sweep != NONE)
      where = $sformatf("case %s, offset %s, phase %0.2f ns, frame %0d (trigger cycle t = %0d, reg_req in %s, reg_ack in %s)",
                        case_name, signed_text(write_offset[sweep]), phase_ns[write_phase[sweep]], f, t,
                        at_text(write_raise[sweep] - t),
                        write_ack[sweep] == FAR ? "a later cycle" : at_text(write_ack[sweep] - t));
    else if (values.size() > 1)
      where = $sformatf("case %s, frame %0d (trigger cycle t = %0d), restoring write across the trigger", case_name, f, t);
    else
      where = $sformatf("case %s, frame %0d (trigger cycle t = %0d), no write in the frame", case_name, f, t);

    words = "";
    foreach (values[i]) begin
      automatic string role = i == 0 ? "the word before the write" : "the word written";
      words = {words, $sformatf("; %s, %s, alone gives %s", role, value_text(values[i]), outcome_text(outcome_for(values[i])))};
    end

    if (!matched) begin
      string extra = "";
      string kind = out_of_order ? "order" : "mix";
      if (frame_aborts[f] > 1 || frame_reads[f] > 1)
        extra = $sformatf(" (%0d px_abort and %0d px_read strobes)", frame_aborts[f], frame_reads[f]);
      if (out_of_order) extra = {extra, ", which only the new word gives, but reg_req rose after the trigger sample"};
      if (!survey) begin
        fail($sformatf("%s: %s: seen %s%s%s", kind, where, outcome_text(seen), extra, words));
        return;
      end
      note($sformatf("%s: %s: seen %s%s%s", kind, where, outcome_text(seen), extra, words));
      if (sweep != NONE) phase_mixed[write_phase[sweep]]++;
      else mixed_unswept++;
    end

    // Count the sweep, and expect the event of an accepted frame
    if (sweep != NONE) begin
      int g = write_phase[sweep];
      phase_writes[g]++;
      if (same_outcome(seen, outcome_for(write_before[sweep]))) phase_old[g]++;
      if (same_outcome(seen, outcome_for(write_after[sweep]))) phase_new[g]++;
    end
    frame_accepted[f] = seen.accepted;
    if (seen.accepted) begin
      due_frame.push_back(f);
      due_deadline.push_back(recharge_cycle + 300);
    end
    evaluated_frames = f + 1;
  endfunction

  // Count pin cycles
  always @(posedge clk) cycle++;

  always @(posedge reg_ack) begin
    ack_rise_cycle = cycle;
    if (transfer_open && write_count > 0 && write_ack[write_count - 1] == FAR) write_ack[write_count - 1] = cycle;
  end

  // Sample every output mid-cycle, then drive the inputs of the same pin cycle 1 ns later
  always @(negedge clk) begin
    int n;
    bit open;
    bit [63:0] col;
    bit [127:0] row;
    bit row_valid;
    n = cycle;
    open = frame_count > 0 && evaluated_frames < frame_count;

    if (judging && !failed) begin
      if ($isunknown({px_abort, px_read, px_recharge, ev_valid}))
        fail($sformatf("unknown strobe or ev_valid in cycle %0d", n));
      if (ev_valid === 1'b1 && $isunknown(ev_data)) fail($sformatf("unknown ev_data in cycle %0d", n));

      // Strobes of the pixel under test, and none on the quiet pixels
      for (int q = 0; q < PIXELS; q++)
        if (q != pixel && (px_abort[q] === 1'b1 || px_read[q] === 1'b1))
          fail($sformatf("case %s: px_abort or px_read on pixel %0d, which never triggers, in cycle %0d", case_name, q, n));
      if (px_abort[pixel] === 1'b1) begin
        trace_note("px_abort");
        if (!open) fail($sformatf("case %s: px_abort in cycle %0d outside a frame", case_name, n));
        else begin
          if (frame_aborts[frame_count - 1] == 0) frame_abort_at[frame_count - 1] = n;
          frame_aborts[frame_count - 1]++;
        end
      end
      if (px_read[pixel] === 1'b1) begin
        trace_note("px_read");
        if (!open) fail($sformatf("case %s: px_read in cycle %0d outside a frame", case_name, n));
        else begin
          if (frame_reads[frame_count - 1] == 0) frame_read_at[frame_count - 1] = n;
          frame_reads[frame_count - 1]++;
          readout_x = n;
        end
      end
      if (px_recharge !== 4'b0000) begin
        trace_note("px_recharge");
        if (px_recharge !== 4'b1111)
          fail($sformatf("case %s: px_recharge %b in cycle %0d, not on every pixel", case_name, px_recharge, n));
        if (open) evaluate(frame_count - 1, n);
        else if (arming_expected) arming_expected = 0;
        else fail($sformatf("case %s: px_recharge in cycle %0d with no frame and no arming", case_name, n));
        if (planned_t != NONE && stimulus_t != planned_t)
          fail($sformatf("case %s: a second px_recharge in cycle %0d before the trigger planned in cycle %0d",
                         case_name, n, planned_t));
        planned_t = n + RECHARGE_CYCLES - 1 + 2;
      end

      // Deadlines
      if (open && n > frame_t[frame_count - 1] + 200)
        fail($sformatf("case %s: no px_recharge within 200 cycles of the trigger in cycle %0d", case_name,
                       frame_t[frame_count - 1]));
      if (arming_expected && n > run_cycle + 400)
        fail($sformatf("case %s: no px_recharge within 400 cycles of setting CTRL.RUN", case_name));

      // Event beats, with ev_ready held high, held until their frame is judged
      if (ev_valid === 1'b1) begin
        trace_note($sformatf("event beat %016h", ev_data));
        beat_data.push_back(ev_data);
        beat_cycle.push_back(n);
      end
      while (!failed && beat_data.size() > 0 && due_frame.size() > 0) begin
        bit [63:0] beats[EVENT_BEATS];
        automatic int f = due_frame[0];
        event_beats(pixel, 16'(f), timestamp_of(frame_t[f]), photons, beats);
        if (beat_data[0] !== beats[beat_index])
          fail($sformatf("case %s: beat %0d of the event of frame %0d (trigger cycle %0d) in cycle %0d is %016h, expected %016h",
                         case_name, beat_index, f, frame_t[f], beat_cycle[0], beat_data[0], beats[beat_index]));
        void'(beat_data.pop_front());
        void'(beat_cycle.pop_front());
        beat_index++;
        if (beat_index == EVENT_BEATS) begin
          beat_index = 0;
          events_seen++;
          void'(due_frame.pop_front());
          void'(due_deadline.pop_front());
        end
      end
      open = frame_count > 0 && evaluated_frames < frame_count;
      if (!failed && beat_data.size() > 0 && due_frame.size() == 0 && !(open && frame_reads[frame_count - 1] > 0))
        fail($sformatf("case %s: event beat %016h in cycle %0d with no accepted frame", case_name, beat_data[0],
                       beat_cycle[0]));
      if (due_deadline.size() > 0 && n > due_deadline[0])
        fail($sformatf("case %s: no whole event for frame %0d (trigger cycle %0d) by cycle %0d", case_name,
                       due_frame[0], frame_t[due_frame[0]], n));
    end

    // Photons of the frame: a trigger two cycles after the first judged cycle
    if (planned_t != NONE && n == planned_t && stimulus_t != planned_t && !stopping) begin
      stimulus_t = planned_t;
      if (frame_count >= MAX_FRAMES) fail("too many frames");
      else begin
        frame_t[frame_count] = n;
        trace_note($sformatf("frame %0d triggers", frame_count));
        frame_aborts[frame_count] = 0;
        frame_abort_at[frame_count] = NONE;
        frame_reads[frame_count] = 0;
        frame_read_at[frame_count] = NONE;
        frame_accepted[frame_count] = 0;
        frame_count++;
      end
    end
    col = 0;
    if (stimulus_t != NONE)
      foreach (photons[i])
        if (n == stimulus_t + photons[i].at) col[photons[i].column] = 1;

    // Fired map of the readout, row pair k in cycle X + 2 + k
    row = 0;
    row_valid = 0;
    if (readout_x != NONE && n >= readout_x + 2 && n <= readout_x + 33) begin
      automatic int k = n - readout_x - 2;
      row = {fired_row(photons, 2 * k + 1), fired_row(photons, 2 * k)};
      row_valid = 1;
    end

    #1;
    px_col[pixel] = col;
    px_row[pixel] = row;
    px_row_valid[pixel] = row_valid;
  end

  // Four-phase transfer raised at the falling edge of reg_clk that the caller waited for
  task automatic transfer(bit we, bit [15:0] address, bit [31:0] data, output int raise_cycle);
    int waited = 0;
    reg_we = we;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    raise_cycle = cycle;
    transfer_open = 1;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 200) fail($sformatf("no reg_ack for address %04h within 200 reg_clk cycles", address));
    end while (reg_ack !== 1'b1);
    reg_req = 0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 200) fail($sformatf("reg_ack for address %04h still high 200 reg_clk cycles on", address));
    end while (reg_ack !== 1'b0);
    transfer_open = 0;
  endtask

  task automatic write(bit [15:0] address, bit [31:0] data);
    int raise_cycle;
    @(negedge reg_clk);
    transfer(1, address, data, raise_cycle);
  endtask

  // A write of the swept word, kept for the frames that it may meet
  task automatic tracked_write(bit [31:0] from_value, bit [31:0] to_value, int offset, int phase, output int index);
    int raise_cycle;
    if (write_count >= MAX_WRITES) fail("too many writes");
    index = write_count;
    write_raise[index] = cycle;
    write_ack[index] = FAR;
    write_before[index] = from_value;
    write_after[index] = to_value;
    write_offset[index] = offset;
    write_phase[index] = phase;
    write_count++;
    trace_note($sformatf("reg_req of %s at %0.2f ns in its cycle", value_text(to_value), position_of($realtime)));
    transfer(1, target_addr, to_value, raise_cycle);
    trace_note($sformatf("write of %s done, reg_ack rose in cycle %0d", value_text(to_value), write_ack[index]));
    if (write_ack[index] == FAR) write_ack[index] = ack_rise_cycle;
  endtask

  task automatic set_case();
    photon_t photon;
    photons.delete();
    case (case_name)
      "A": begin
        pixel = 1;
        old_value = 32'h01A;
        new_value = 32'h029;
        offset_low = -12;
        offset_high = 3;
      end
      "B": begin
        pixel = 2;
        old_value = 32'h117;
        new_value = 32'h027;
        offset_low = -10;
        offset_high = 12;
      end
      "C": begin
        pixel = 3;
        inhibit_case = 1;
        config_fixed = 32'h019;
        old_value = 32'h4;
        new_value = 32'h2;
        offset_low = -10;
        offset_high = 12;
      end
      default: begin
        $display("BENCH FAIL unknown case %s, expected A, B or C", case_name);
        $fatal(1, "config_window: unknown case %s", case_name);
      end
    endcase
    void'($value$plusargs("pixel=%d", pixel));

    // Column 0 (column 4 in case C) is the trigger, column 1 follows, and case C lights column 2 late
    photon.at = 0;
    photon.column = inhibit_case ? 4 : 0;
    photons.push_back(photon);
    photon.at = 1;
    photon.column = 1;
    photons.push_back(photon);
    if (inhibit_case) begin
      photon.at = 8;
      photon.column = 2;
      photons.push_back(photon);
    end

    target_addr = pixel_addr(pixel, inhibit_case ? WORD_COL_INHIBIT_LO : WORD_CONFIG);
    old_outcome = outcome_for(old_value);
    new_outcome = outcome_for(new_value);
    decision_span = 6 + (inhibit_case ? window_of(config_fixed) :
                         max2(window_of(old_value), window_of(new_value)));
  endtask

  // Set-up and sweep
  initial begin
    real value;
    int positions = 6;
    int classes = 0;
    int passes;
    int last_sweep_frame = NONE;
    int restore_ack = -FAR;
    int handled_t = NONE;
    int frames_limit;
    int repeats = 0;
    int waited;
    bit repeated;
    int reachable[$];
    int sweeps_done = 0;
    string text;

    if ($value$plusargs("case=%s", text)) case_name = text;
    trace = $test$plusargs("trace");
    survey = $test$plusargs("survey");
    if ($value$plusargs("period_ns=%f", value)) clk_period = value;
    if ($value$plusargs("reg_phase=%f", value)) reg_phase = value;
    void'($value$plusargs("positions=%d", positions));
    set_case();

    // Falling reg_clk edges fall at this many places of a clk cycle, the phases of one pass
    for (int falls = 1; falls <= 12 && classes == 0; falls++) begin
      real ratio;
      ratio = falls * REG_PERIOD / clk_period;
      if (ratio - $floor(ratio + 0.5) < 0.0001 && $floor(ratio + 0.5) - ratio < 0.0001) begin
        classes = falls;
      end
    end
    if (classes == 0) begin
      $display("BENCH FAIL clk at %0.3f ns and reg_clk at 40 ns have no common period of 12 reg_clk cycles or less",
               clk_period);
      $fatal(1, "config_window: no common period");
    end
    passes = (positions + classes - 1) / classes;
    if (passes * classes > MAX_PHASES) passes = MAX_PHASES / classes;
    note($sformatf("case %s, pixel %0d, clk %0.1f ns, reg_clk 40.0 ns from %0.2f ns, %0d passes of %0d phases",
                   case_name, pixel, clk_period, reg_phase, passes, classes));
    note($sformatf("case %s: old %s alone gives %s; new %s alone gives %s; reg_req from t%s to t%s", case_name,
                   value_text(old_value), outcome_text(old_outcome), value_text(new_value), outcome_text(new_outcome),
                   signed_text(offset_low), signed_text(offset_high)));

    fork
      forever #(clk_period / 2) clk = ~clk;
      begin
        #(reg_phase);
        forever begin
          reg_clk = 1;
          #(REG_PERIOD / 2);
          reg_clk = 0;
          #(REG_PERIOD / 2);
          if (reg_stretch > 0) begin
            #(reg_stretch);
            reg_stretch = 0;
          end
        end
      end
      begin
        #3ms;
        fail($sformatf("watchdog: case %s still running at %0.0f ns", case_name, $realtime));
      end
    join_none

    // Reset both domains for 200 ns, releasing them in a known pin cycle
    #0.1;
    rst_n = 0;
    reg_rst_n = 0;
    for (int p = 0; p < PIXELS; p++) px_tdc[p] = p == pixel ? 128'((128'd1 << FINE) - 1) : 128'd0;
    #200;
    @(negedge clk);
    #1;
    rst_n = 1;
    reg_rst_n = 1;
    reset_cycle = cycle;
    judging = 1;

    // Die settings and the old word, then arm every pixel
    write(COINC, COINC_FIELD);
    write(RECHARGE, RECHARGE_CYCLES);
    write(pixel_addr(pixel, WORD_CONFIG), inhibit_case ? config_fixed : old_value);
    if (inhibit_case) write(target_addr, old_value);
    arming_expected = 1;
    run_cycle = cycle;
    write(CTRL, 32'hF1);

    frames_limit = 4 * passes * classes * (offset_high - offset_low + 1) + 100;
    for (int pass = 0; pass < passes && !failed; pass++) begin
      bit todo[MAX_PHASES][64];
      int remaining;
      automatic int first = phase_total;
      realtime now;

      // Shift reg_clk by a fraction of a clk cycle between passes, with the port idle
      @(negedge reg_clk);
      if (pass > 0) begin
        reg_stretch = clk_period / (classes * passes);
        @(negedge reg_clk);
        @(negedge reg_clk);
      end
      now = $realtime;
      for (int k = 0; k < classes; k++) begin
        automatic realtime falling = wrap(position_of(now + k * REG_PERIOD));
        automatic realtime rising = wrap(falling - REG_PERIOD / 2);
        phase_ns[phase_total] = falling;
        phase_writes[phase_total] = 0;
        phase_old[phase_total] = 0;
        phase_new[phase_total] = 0;
        phase_mixed[phase_total] = 0;
        if (distance(falling, 0) < 0.1 || distance(falling, clk_period / 2) < 0.1 ||
            distance(falling, clk_period / 2 + 1) < 0.1 || distance(rising, 0) < 0.1 ||
            distance(rising, clk_period / 2) < 0.1)
          fail($sformatf("reg_phase %0.2f ns puts a reg_clk edge within 0.1 ns of a clk edge or of the bench's drive point",
                         reg_phase));
        phase_total++;
      end
      remaining = classes * (offset_high - offset_low + 1);
      for (int g = 0; g < classes; g++)
        for (int o = 0; o < 64; o++) todo[g][o] = o <= offset_high - offset_low;

      while (remaining > 0 && !failed) begin
        int t;
        automatic int chosen = NONE;
        automatic int chosen_offset = 0;
        automatic int chosen_phase = 0;
        int index;
        automatic realtime when = 0;

        // Wait for the next frame's trigger cycle
        waited = 0;
        do begin
          @(negedge reg_clk);
          waited++;
          if (waited > 100) fail($sformatf("case %s: no px_recharge, so no frame, within 100 reg_clk cycles", case_name));
        end while (!failed && (planned_t == NONE || planned_t == handled_t));
        t = planned_t;
        handled_t = t;
        if (frame_count > frames_limit) begin
          automatic string missing = "";
          for (int g = 0; g < classes; g++)
            for (int o = offset_low; o <= offset_high; o++)
              if (todo[g][o - offset_low]) missing = {missing, $sformatf(" %0.2f ns at t%s", phase_ns[first + g], signed_text(o))};
          fail($sformatf("case %s: sweep not done after %0d frames, missing%s", case_name, frame_count, missing));
        end

        // A restoring write that was still open at the trigger leaves this frame unswept
        if (restore_ack >= t) continue;

        // Take the earliest falling edge of reg_clk that lands in an offset still to do. Where none
        // does, repeat a done one, taken in turn, so that the frame lengths keep moving reg_clk
        // against the trigger: a run of frames with no write all take the old word's outcome, whose
        // frame length can bring reg_clk back to the same place every frame or two.
        reachable.delete();
        for (int k = 0; k < 64; k++) begin
          automatic realtime falling_time = $realtime + k * REG_PERIOD;
          automatic int o = cycle_of(falling_time) - t;
          if (o > offset_high) break;
          if (o >= offset_low) begin
            automatic realtime place = wrap(position_of(falling_time));
            for (int g = 0; g < classes; g++)
              if (distance(place, phase_ns[first + g]) < 0.01) begin
                reachable.push_back(k);
                if (chosen == NONE && todo[g][o - offset_low]) begin
                  chosen = k;
                  chosen_offset = o;
                  chosen_phase = g;
                  when = falling_time;
                end
              end
          end
          if (chosen != NONE) break;
        end
        repeated = chosen == NONE;
        if (repeated && reachable.size() > 0) begin
          chosen = reachable[repeats % reachable.size()];
          repeats++;
          when = $realtime + chosen * REG_PERIOD;
          chosen_offset = cycle_of(when) - t;
          for (int g = 0; g < classes; g++)
            if (distance(wrap(position_of(when)), phase_ns[first + g]) < 0.01) chosen_phase = g;
        end
        if (chosen == NONE) continue;

        // Write the new word at that edge
        while ($realtime < when - 0.01) @(negedge reg_clk);
        if (planned_t != t) fail($sformatf("case %s: a frame started while a write was planned for cycle %0d", case_name, t));
        if (cycle - t != chosen_offset)
          fail($sformatf("case %s: reg_req rose in cycle t%s, planned at t%s", case_name, signed_text(cycle - t),
                         signed_text(chosen_offset)));
        sweep_of_t[t] = write_count;
        tracked_write(old_value, new_value, chosen_offset, first + chosen_phase, index);
        if (!repeated) begin
          todo[chosen_phase][chosen_offset - offset_low] = 0;
          remaining--;
        end
        sweeps_done++;
        last_sweep_frame = frame_count - 1;

        // Restore the old word once the frame's decision is past
        while (cycle <= t + decision_span) @(negedge reg_clk);
        tracked_write(new_value, old_value, 0, 0, index);
        restore_ack = write_ack[index];
      end

      // Report the pass's phases once their frames are judged
      while (!failed && evaluated_frames <= last_sweep_frame) @(negedge reg_clk);
      for (int g = first; g < phase_total; g++)
        note($sformatf("case %s, phase %0.2f ns: %0d writes at t%s to t%s, %0d with the old word's outcome, %0d with the new word's%s",
                       case_name, phase_ns[g], phase_writes[g], signed_text(offset_low), signed_text(offset_high),
                       phase_old[g], phase_new[g], survey ? $sformatf(", %0d with neither", phase_mixed[g]) : ""));
    end

    // Let the last frame and its event finish, with no further trigger
    stopping = 1;
    while (!failed && (evaluated_frames < frame_count || due_frame.size() > 0 || beat_data.size() > 0))
      @(negedge reg_clk);
    if (!failed) begin
      int old_total = 0;
      int new_total = 0;
      int accepted = 0;
      int mixed_total = 0;
      for (int g = 0; g < phase_total; g++) begin
        old_total += phase_old[g];
        new_total += phase_new[g];
        mixed_total += phase_mixed[g];
      end
      for (int f = 0; f < evaluated_frames; f++) accepted += frame_accepted[f];
      note($sformatf("case %s: %0d writes over %0d phases, %0d with the old word's outcome, %0d with the new word's; %0d frames, %0d accepted, %0d events",
                     case_name, sweeps_done, phase_total, old_total, new_total, evaluated_frames, accepted, events_seen));
      if (mixed_total + mixed_unswept > 0)
        fail($sformatf("mix: case %s: %0d of %0d writes, and %0d frames with no write of their own, gave an outcome of neither word",
                       case_name, mixed_total, sweeps_done, mixed_unswept));
      if (old_outcome.accepted && accepted == 0) fail($sformatf("case %s: no frame was accepted", case_name));
      if (old_total + new_total + mixed_total == 0) fail($sformatf("case %s: no write was judged", case_name));
    end
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
