// Tidewater-SPC tests

`timescale 1ns / 1ps

package spc_tests_pkg;
  import spc_tb_pkg::*;

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_BURSTS, READY_PULSES} ready_e;

  class spc_bench;
    virtual spc_bench_if bus;
    reg_host host;
    rng random;
    pixel_array array[PIXELS];
    string test_name;
    int seed;

    // ev_ready pattern
    ready_e ready_mode;
    int ready_percent;
    int burst_length;
    bit burst_state;
    int pulse_high;
    int pulse_gap;
    int pulse_left;
    bit pulse_state;
    bit force_ready;

    // Background frames
    bit pump_on;
    bit pump_done;

    function new(virtual spc_bench_if bus, string test_name, int seed, rng random);
      this.bus = bus;
      this.test_name = test_name;
      this.seed = seed;
      this.random = random;
      host = new(bus, random);
      for (int p = 0; p < PIXELS; p++) array[p] = new(p, random);
      ready_mode = READY_HIGH;
      ready_percent = 50;
      burst_length = 20;
      burst_state = 1;
      pulse_high = 1;
      pulse_gap = 6;
      pulse_left = 0;
      pulse_state = 0;
      force_ready = 0;
      pump_on = 0;
      pump_done = 1;
    endfunction

    function bit ready_now(int n);
      if (force_ready) return 1;
      if (model.die == DIE_UNSURE && n > model.arm_at + 64) return 1;
      case (ready_mode)
        READY_HIGH: return 1;
        READY_LOW: return 0;
        READY_RANDOM: return random.chance(ready_percent);
        READY_PULSES: begin
          if (pulse_left == 0) begin
            pulse_state = !pulse_state;
            pulse_left = pulse_state ? random.range(1, pulse_high) : random.range(1, pulse_gap);
          end
          pulse_left--;
          return pulse_state;
        end
        default: begin
          if (random.below(burst_length) == 0) burst_state = !burst_state;
          return burst_state;
        end
      endcase
    endfunction

    // Waiting
    task step(int count = 1);
      repeat (count) @(negedge bus.clk);
      #2;
    endtask

    task wait_cycle(int target);
      while (bus.cycle < target) step(1);
    endtask

    // Earliest cycle from which the die is surely armed, scheduling photons there
    task wait_armed(output int base, input int limit = 6000);
      int start = bus.cycle;
      base = -1;
      forever begin
        if (model.die == DIE_ARMED) begin
          base = max2(model.arm_at, bus.cycle + 2);
          return;
        end
        if (model.die == DIE_RECHARGE && !model.access_open && model.regs.run) begin
          bit sure = model.after_hold || model.events.idle();
          if (!sure && ready_mode == READY_HIGH &&
              !(model.last_frame != null && model.last_frame.read && model.arm_at <= model.last_frame.readout + 40))
            sure = model.ready_run + (model.arm_at - bus.cycle) >= 260 &&
                   (model.last_frame == null || !model.last_frame.read || model.recharge_cycles >= 16);
          if (sure && model.arm_at >= bus.cycle + 2) begin
            base = model.arm_at;
            return;
          end
        end
        if (bus.cycle - start > limit)
          fail($sformatf("die not armed within %0d cycles (die %s)", limit, die_name(model.die)));
        step(1);
      end
    endtask

    // Wait until every photon is out and the frame that they started is over
    task settle(int limit = 6000);
      int start = bus.cycle;
      bit busy = 1;
      while (busy) begin
        busy = model.frame != null;
        for (int p = 0; p < PIXELS; p++) if (!array[p].idle_after(bus.cycle)) busy = 1;
        if (bus.cycle - start > limit) fail($sformatf("frame not finished within %0d cycles", limit));
        if (busy) step(1);
      end
    endtask

    task wait_readout(int limit = 400);
      int start = bus.cycle;
      while (!(model.frame != null && model.frame.read && bus.cycle >= model.frame.readout)) begin
        if (bus.cycle - start > limit) fail("no readout started");
        step(1);
      end
    endtask

    task drain(int limit = 20000);
      int start = bus.cycle;
      force_ready = 1;
      settle(limit);
      while (!model.events.idle()) begin
        if (bus.cycle - start > limit) fail($sformatf("events still due after %0d cycles with ev_ready high", limit));
        step(1);
      end
      step(4);
      force_ready = 0;
    endtask

    function int stray_total();
      int sum = 0;
      for (int p = 0; p < PIXELS; p++) sum += array[p].stray_count;
      return sum;
    endfunction

    // Row beats outside the readout on every pixel
    function void stray_rows(int percent, bit edges);
      for (int p = 0; p < PIXELS; p++) begin
        array[p].stray_percent = percent;
        array[p].stray_edges = edges;
      end
    endfunction

    // Read STATUS, the counters and every partition's status words where each has one certain value
    task check_at_rest(string where);
      bit [15:0] words[$] = '{ADDR_STATUS, ADDR_FRAME_COUNT, ADDR_EVENT_COUNT, ADDR_ABORT_COUNT, ADDR_DEAD_COUNT};
      drain();
      if (model.regs.run) begin
        force_ready = 1;
        wait_armed_now();
        force_ready = 0;
      end
      while (model.die != DIE_ARMED && model.die != DIE_STOPPED) step(1);
      step(8);
      for (int p = 0; p < PIXELS; p++)
        for (int w = 1; w < 4; w++) words.push_back(pixel_addr(p, w));
      note($sformatf("%s: status and counters at rest, die %s", where, die_name(model.die)));
      foreach (words[i]) begin
        string why = model.unsettled(bus.cycle);
        if (why != "") fail($sformatf("bench read %04h at rest in cycle %0d while %s", words[i], bus.cycle, why));
        model.at_rest = 1;
        host.look(words[i]);
        model.at_rest = 0;
      end
    endtask

    // Photons
    function void hit(int p, int at, int row, bit [63:0] cols, int fine = 0, int pulse = 1);
      photon_t photon;
      if (at <= bus.cycle) fail($sformatf("bench scheduled a photon for cycle %0d in cycle %0d", at, bus.cycle));
      photon.cycle = at;
      photon.row = row;
      photon.cols = cols;
      photon.fine = fine;
      photon.pulse = pulse;
      array[p].add(photon);
    endfunction

    function void scatter(int p, int first, int last, int per_mille);
      for (int r = 0; r < 64; r++) begin
        bit [63:0] cols = random.sparse(per_mille);
        if (cols != 0) hit(p, random.range(first, last), r, cols, random.range(0, 128), random.range(1, 3));
      end
    endfunction

    function int density();
      int choice = random.below(10);
      if (choice < 4) return random.range(2, 30);
      if (choice < 8) return random.range(60, 250);
      return random.range(500, 1000);
    endfunction

    function void shuffle(inout int values[4]);
      for (int i = 3; i > 0; i--) begin
        int j = random.below(i + 1);
        int keep = values[i];
        values[i] = values[j];
        values[j] = keep;
      end
    endfunction

    // Trigger pixel p in cycle at, then fire a random map up to cycle at + span
    function void shoot(int p, int at, int fine, int per_mille, int span);
      hit(p, at, random.below(64), 64'b1 << random.below(64), fine, random.range(1, 4));
      if (per_mille > 0) scatter(p, at + 1, at + span, per_mille);
    endfunction

    // Die control
    function bit [31:0] ctrl_word(bit [3:0] pixel_en, bit mask_en, bit run);
      return {24'b0, pixel_en, 2'b0, mask_en, run};
    endfunction

    task wait_armed_now();
      int base;
      wait_armed(base);
      wait_cycle(base);
      if (model.die != DIE_ARMED) fail($sformatf("die %s in cycle %0d, expected armed", die_name(model.die), bus.cycle));
    endtask

    task stop_die();
      drain();
      if (model.regs.run) begin
        force_ready = 1;
        if (model.die != DIE_STOPPED) wait_armed_now();
        host.write(ADDR_CTRL, ctrl_word(model.regs.pixel_en, model.regs.mask_en, 0));
        force_ready = 0;
      end
      while (model.die != DIE_STOPPED) step(1);
    endtask

    task start_die(bit [3:0] pixel_en, bit mask_en);
      host.write(ADDR_CTRL, ctrl_word(pixel_en, mask_en, 1));
    endtask

    task pulse_reset(bit core, bit register, realtime length = 160.0);
      @(posedge bus.clk);
      #3;
      if (core) bus.rst_n = 0;
      if (register) bus.reg_rst_n = 0;
      #(length);
      if (core) bus.rst_n = 1;
      if (register) bus.reg_rst_n = 1;
    endtask

    task write_mask_set(int set, bit [3:0] pixels, int per_mille);
      for (int p = 0; p < PIXELS; p++)
        if (pixels[p])
          for (int half = 0; half < 2; half++)
            for (int r = 0; r < 64; r++) begin
              bit [31:0] word = 0;
              if (random.chance(3)) word = '1;
              else for (int i = 0; i < 32; i++) word[i] = random.below(1000) < per_mille;
              host.write(mask_addr(2 * p + half, set, r), word);
            end
    endtask

    task read_status_registers();
      host.look(ADDR_CTRL);
      host.look(ADDR_STATUS);
      host.look(ADDR_FRAME_COUNT);
      host.look(ADDR_EVENT_COUNT);
      host.look(ADDR_ABORT_COUNT);
      host.look(ADDR_DEAD_COUNT);
      host.look(ADDR_TIME);
      for (int p = 0; p < PIXELS; p++)
        for (int w = 0; w < 4; w++) host.look(pixel_addr(p, w));
    endtask

    task read_all_registers();
      read_status_registers();
      host.look(ADDR_TEMP_BAND);
      host.look(ADDR_COINC);
      host.look(ADDR_RECHARGE);
      for (int p = 0; p < PIXELS; p++)
        for (int s = 0; s < 8; s++) host.look(table_addr(p, s));
    endtask

    // Frame building
    function bit [63:0] passing_pattern(int t_group, int t_quad, int t_pixel);
      bit [63:0] lit = 0;
      int quads[4] = '{0, 1, 2, 3};
      shuffle(quads);
      for (int qi = 0; qi < t_pixel; qi++) begin
        int groups[4] = '{0, 1, 2, 3};
        shuffle(groups);
        for (int gi = 0; gi < t_quad; gi++) begin
          int g = 4 * quads[qi] + groups[gi];
          int placed = 0;
          while (placed < t_group) begin
            int c = 4 * g + random.below(4);
            if (!lit[c]) begin
              lit[c] = 1;
              placed++;
            end
          end
        end
      end
      return lit;
    endfunction

    // Light a column pattern in the window of a pixel triggered in cycle t.
    // A passing pattern is exact, so its hit in the window's last cycle decides it.
    // A failing one misses by one column, which is hit one cycle after the window.
    function bit fire_pattern(int p, int t, bit pass);
      bit [9:0] config_word = model.regs.config_word[p];
      int window = config_word[3:0] + 1;
      bit [63:0] lit = passing_pattern(config_word[5:4] + 1, config_word[7:6] + 1, config_word[9:8] + 1);
      int columns[$];
      int missing = -1;
      for (int c = 0; c < 64; c++) if (lit[c]) columns.push_back(c);
      for (int i = columns.size() - 1; i > 0; i--) begin
        int j = random.below(i + 1);
        int keep = columns[i];
        columns[i] = columns[j];
        columns[j] = keep;
      end
      if (!pass) begin
        if (columns.size() < 2) return 0;
        missing = columns.pop_back();
      end
      hit(p, t, random.below(64), 64'b1 << columns[0], random.range(0, 127), 1);
      for (int i = 1; i < columns.size(); i++) begin
        int at = (i == 1) ? t + window - 1 : random.range(t, t + window - 1);
        hit(p, at, random.below(64), 64'b1 << columns[i], random.range(0, 127), (i == 1) ? 1 : random.range(1, 2));
      end
      if (missing >= 0) hit(p, t + window, random.below(64), 64'b1 << missing, random.range(0, 127), 1);
      if (pixel_passes(lit & ~(missing >= 0 ? 64'b1 << missing : 64'b0), config_word[5:4] + 1, config_word[7:6] + 1,
                       config_word[9:8] + 1) != pass)
        fail("bench built a wrong validation pattern");
      return 1;
    endfunction

    task config_pixel(int p, int window, int t_group, int t_quad, int t_pixel);
      host.write(pixel_addr(p, 0), {22'b0, 2'(t_pixel - 1), 2'(t_quad - 1), 2'(t_group - 1), 4'(window - 1)});
    endtask

    task random_frame(int shot_percent, int max_spread, int validation_percent);
      int base;
      int coinc = model.regs.coinc_field + 1;
      wait_armed(base);
      for (int p = 0; p < PIXELS; p++) begin
        int at = base + random.below(min2(max_spread, coinc - 1) + 1);
        if (!random.chance(shot_percent)) continue;
        if (random.chance(validation_percent)) void'(fire_pattern(p, at, random.chance(60)));
        else shoot(p, at, random.range(0, 128), density(), 12);
      end
      wait_cycle(base + 1);
    endtask

    // Transfer with resets asserted delay clk cycles after the request rises
    task transfer_with_reset(bit core, bit register, bit we, bit [15:0] addr, bit [31:0] data, int delay);
      bit [31:0] rdata;
      bit done;
      fork
        host.transfer(we, addr, data, rdata, done);
        begin
          wait (bus.reg_req === 1'b1);
          repeat (delay) @(posedge bus.clk);
          pulse_reset(core, register);
        end
      join
    endtask

    // Background frames
    task pump();
      int base;
      pump_done = 0;
      while (pump_on) begin
        wait_armed(base);
        if (!pump_on) break;
        for (int p = 0; p < PIXELS; p++)
          if (random.chance(80)) shoot(p, base + random.below(2), random.range(0, 127), density(), 10);
        wait_cycle(base + 2);
        settle();
      end
      pump_done = 1;
    endtask

    task stop_pump();
      pump_on = 0;
      while (!pump_done) step(1);
    endtask

    // Move every read-write register away from its reset value, keeping frames valid
    task set_registers_away();
      host.write(ADDR_TEMP_BAND, random.range(1, 3));
      host.write(ADDR_COINC, random.range(8, 15));
      host.write(ADDR_RECHARGE, random.range(17, 40));
      for (int p = 0; p < PIXELS; p++) begin
        config_pixel(p, random.range(9, 16), 1, 1, 1);
        host.write(table_addr(p, random.below(8)), random.word());
      end
    endtask

    function realtime watchdog_ns(string name);
      if (name == "order") return 1.6e6;
      return 1.2e6;
    endfunction

    // Runs
    task test_workload();
      int base;
      int frames = 110;
      int first = 5;
      int last;
      real per_event;
      realtime load_start;
      realtime load_end;
      realtime idle_start;
      for (int p = 0; p < PIXELS; p++) array[p].quiet = 1;
      note("workload: writing mask set 0 of every pixel");
      write_mask_set(0, 4'hF, 30);
      note("workload: 110 frames on every pixel, masks on, ev_ready high");
      ready_mode = READY_HIGH;
      start_die(4'hF, 1);
      load_start = $realtime;
      for (int f = 0; f < frames; f++) begin
        wait_armed(base);
        for (int p = 0; p < PIXELS; p++) shoot(p, base, random.range(0, 127), density(), 14);
        wait_cycle(base + 1);
        if (f % 20 == 19) note($sformatf("workload: %0d frames", f + 1));
      end
      drain();
      load_end = $realtime;
      last = model.events.header_cycles.size() - 1;
      if (last - first < 100) fail($sformatf("workload: only %0d events", last + 1));
      per_event = real'(model.events.header_cycles[last] - model.events.header_cycles[first]) / real'(last - first);
      $display("FIGURE cycles_per_event %0.2f", per_event);
      $display("FIGURE load_start_ns %0.1f", load_start);
      $display("FIGURE load_end_ns %0.1f", load_end);
      if (per_event > 64.0) fail($sformatf("workload: %0.2f cycles per event, over the limit of 64", per_event));

      note("workload: armed idle");
      wait_armed(base);
      wait_cycle(base);
      idle_start = $realtime;
      step(2000);
      $display("FIGURE idle_start_ns %0.1f", idle_start);
      $display("FIGURE idle_end_ns %0.1f", $realtime);
      host.look(ADDR_DEAD_COUNT);
    endtask

    task test_stalls();
      int base;
      note("stalls: ev_ready toggling, frames as soon as the die is armed");
      start_die(4'hF, 0);
      for (int f = 0; f < 24; f++) begin
        if (f % 6 == 0) begin
          ready_mode = READY_RANDOM;
          ready_percent = 20 + 30 * random.below(3);
        end
        if (f % 6 == 3) begin
          ready_mode = READY_BURSTS;
          burst_length = random.range(4, 60);
        end
        wait_armed(base);
        for (int p = 0; p < PIXELS; p++)
          if (f % 4 == 0 || random.chance(85)) shoot(p, base + random.below(3), random.range(0, 128), density(), 12);
        wait_cycle(base + 3);
      end
      drain();
      host.look(ADDR_DEAD_COUNT);

      note("stalls: RECHARGE 4, so the result path holds the die after every readout");
      stop_die();
      host.write(ADDR_RECHARGE, 4);
      ready_mode = READY_HIGH;
      start_die(4'hF, 0);
      for (int f = 0; f < 6; f++) begin
        wait_armed(base);
        for (int p = 0; p < PIXELS; p++) shoot(p, base, random.range(0, 127), density(), 12);
        wait_cycle(base + 1);
      end
      drain();
      host.look(ADDR_DEAD_COUNT);
      if (model.holds_seen < 6) fail($sformatf("stalls: only %0d holds with RECHARGE 4", model.holds_seen));

      note("stalls: long stall with dark counts while the die is held");
      ready_mode = READY_LOW;
      begin
        bit stuck = 0;
        for (int f = 0; f < 8 && !stuck; f++) begin
          int start;
          wait_armed(base);
          for (int p = 0; p < PIXELS; p++) shoot(p, base, random.range(0, 127), density(), 12);
          wait_cycle(base + 1);
          settle();
          start = bus.cycle;
          while (model.die != DIE_ARMED && bus.cycle - start < 300) step(1);
          stuck = model.die == DIE_HELD;
        end
        if (!stuck) fail("stalls: the die was never held for 300 cycles in 8 frames with ev_ready low");
      end
      step(10);
      host.look(ADDR_STATUS);
      for (int p = 0; p < PIXELS; p++) begin
        hit(p, bus.cycle + 30 + 5 * p, random.below(64), 64'b1 << random.below(64), random.range(0, 127), random.range(1, 4));
        hit(p, bus.cycle + 200 + 5 * p, random.below(64), 64'b1 << random.below(64), random.range(0, 127), 1);
      end
      step(1500);
      host.look(ADDR_DEAD_COUNT);
      host.look(ADDR_STATUS);
      note("stalls: ev_ready high again, the next frame must carry the real photons");
      ready_mode = READY_HIGH;
      wait_armed(base);
      for (int p = 0; p < PIXELS; p++) shoot(p, base + p, random.range(0, 127), density(), 10);
      wait_cycle(base + 4);
      drain();
      host.look(ADDR_DEAD_COUNT);
      host.look(ADDR_ABORT_COUNT);
      check_at_rest("stalls");

      note("stalls: ev_ready low until the event FIFO and everything behind it are full");
      ready_mode = READY_LOW;
      begin
        int frames = 0;
        forever begin
          int start = bus.cycle;
          while (model.die != DIE_ARMED && bus.cycle - start < 800) step(1);
          if (model.die != DIE_ARMED) break;
          if (frames == 6) fail("stalls: the die is still armed after 6 frames with ev_ready low");
          base = bus.cycle + 2;
          for (int p = 0; p < PIXELS; p++) shoot(p, base, random.range(0, 127), density(), 12);
          wait_cycle(base + 1);
          settle();
          frames++;
        end
        note($sformatf("stalls: held after %0d frames with %0d events waiting", frames, model.events.due.size()));
        if (model.die != DIE_HELD) fail($sformatf("stalls: die %s with ev_ready low, expected held", die_name(model.die)));
        if (model.events.due.size() < 2)
          fail($sformatf("stalls: only %0d events waiting behind a stalled stream", model.events.due.size()));
      end
      step(400);
      read_status_registers();

      note("stalls: single-cycle ev_ready pulses");
      ready_mode = READY_PULSES;
      pulse_high = 1;
      pulse_gap = 6;
      for (int f = 0; f < 4; f++) begin
        wait_armed(base);
        for (int p = 0; p < PIXELS; p++) shoot(p, base, random.range(0, 127), density(), 12);
        wait_cycle(base + 1);
      end
      settle();
      while (model.events.due.size() > 1) step(1);

      note("stalls: ev_ready in bursts");
      pulse_high = 12;
      pulse_gap = 24;
      for (int f = 0; f < 4; f++) begin
        wait_armed(base);
        for (int p = 0; p < PIXELS; p++) shoot(p, base + random.below(2), random.range(0, 127), density(), 12);
        wait_cycle(base + 2);
      end
      settle();
      ready_mode = READY_HIGH;
      check_at_rest("stalls after the full stall");
    endtask

    task test_registers();
      int base;
      int q;
      bit [15:0] unused[$] = '{16'h0004, 16'h0005, 16'h0006, 16'h0007, 16'h000E, 16'h000F, 16'h0010, 16'h0080,
                               16'h00FF, 16'h0120, 16'h0180, 16'h01FF, 16'h0300, 16'h0400, 16'h07FF, 16'h1000,
                               16'h4321, 16'h8000, 16'hFFFF};
      bit [15:0] read_only[$] = '{ADDR_STATUS, ADDR_FRAME_COUNT, ADDR_EVENT_COUNT, ADDR_ABORT_COUNT, ADDR_DEAD_COUNT, ADDR_TIME};
      note("registers: reset values");
      read_all_registers();
      for (int p = 0; p < PIXELS; p++) begin
        host.look(pixel_addr(p, 4));
        host.look(pixel_addr(p, 31));
        host.look(pixel_addr(p, 63));
      end

      note("registers: unused addresses and spare partition words read zero");
      foreach (unused[i]) begin
        host.write(unused[i], random.word());
        host.look(unused[i]);
      end
      for (int p = 0; p < PIXELS; p++)
        for (int w = 4; w < 64; w += 9) begin
          host.write(pixel_addr(p, w), random.word());
          host.look(pixel_addr(p, w));
        end

      note("registers: every word of every partition window");
      for (int p = 0; p < PIXELS; p++)
        config_pixel(p, random.range(1, 16), random.range(1, 4), random.range(1, 4), random.range(1, 4));
      for (int p = 0; p < PIXELS; p++)
        for (int w = 1; w < 64; w++) host.write(pixel_addr(p, w), random.word());
      for (int p = 0; p < PIXELS; p++)
        for (int w = 0; w < 64; w++) host.look(pixel_addr(p, w));

      note("registers: CONFIG read right after rst_n, before any write");
      for (int p = 0; p < PIXELS; p++) host.write(pixel_addr(p, 0), 32'hFFFF_FFFF);
      pulse_reset(1, 0);
      for (int p = 0; p < PIXELS; p++) host.look(pixel_addr(p, 0));
      read_all_registers();

      note("registers: read-only registers ignore writes");
      foreach (read_only[i]) begin
        host.write(read_only[i], random.word());
        host.look(read_only[i]);
      end
      for (int p = 0; p < PIXELS; p++)
        for (int w = 1; w < 4; w++) begin
          host.write(pixel_addr(p, w), random.word());
          host.look(pixel_addr(p, w));
        end

      note("registers: write and read back");
      for (int i = 0; i < 4; i++) begin
        host.write(ADDR_TEMP_BAND, random.word());
        host.look(ADDR_TEMP_BAND);
        host.write(ADDR_COINC, random.word());
        host.look(ADDR_COINC);
        host.write(ADDR_RECHARGE, random.word());
        host.look(ADDR_RECHARGE);
        host.write(ADDR_CTRL, random.word() & ~32'h1);
        host.look(ADDR_CTRL);
      end
      for (int p = 0; p < PIXELS; p++) begin
        for (int s = 0; s < 8; s++) host.write(table_addr(p, s), random.word());
        host.write(pixel_addr(p, 0), random.word());
      end
      for (int p = 0; p < PIXELS; p++) begin
        for (int s = 0; s < 8; s++) host.look(table_addr(p, s));
        host.look(pixel_addr(p, 0));
      end
      for (int i = 0; i < 24; i++) begin
        bit [15:0] addr = mask_addr(random.below(8), random.below(4), random.below(64));
        host.write(addr, random.word());
        host.look(addr);
      end
      read_all_registers();

      note("registers: non-identity correction tables on frames");
      host.write(ADDR_TEMP_BAND, 0);
      host.write(ADDR_COINC, 7);
      host.write(ADDR_RECHARGE, 16);
      for (int p = 0; p < PIXELS; p++) begin
        config_pixel(p, 8, 1, 1, 1);
        for (int s = 0; s < 8; s++)
          host.write(table_addr(p, s), {16'(random.range(0, 1023)), 16'(random.range(0, 60000))});
      end
      start_die(4'hF, 0);
      for (int f = 0; f < 12; f++) random_frame(90, 3, 0);
      drain();

      note("registers: status and partition windows while armed");
      wait_armed(base);
      wait_cycle(base + 8);
      read_status_registers();

      note("registers: mask accesses during a readout wait for its end");
      stop_die();
      check_at_rest("registers with RUN cleared");
      q = random.below(PIXELS);
      write_mask_set(0, 4'(1 << q), 80);
      start_die(4'(1 << q), 1);
      for (int f = 0; f < 4; f++) begin
        bit [15:0] addr = mask_addr(2 * q + random.below(2), 0, random.below(64));
        wait_armed(base);
        shoot(q, base, random.range(0, 127), 400, 12);
        wait_readout();
        if (f % 2 == 0) host.write(addr, random.word());
        else host.look(addr);
        settle();
      end
      random_frame(100, 0, 0);
      settle();
      read_status_registers();
      check_at_rest("registers");
    endtask

    task test_bands();
      int base;
      int q = random.below(PIXELS);
      int order[4] = '{0, 1, 2, 3};
      note($sformatf("bands: writing the four mask sets of pixel %0d", q));
      for (int set = 0; set < 4; set++) write_mask_set(set, 4'(1 << q), 100 + 200 * set);

      note("bands: MASK_EN off");
      start_die(4'(1 << q), 0);
      for (int f = 0; f < 2; f++) begin
        wait_armed(base);
        shoot(q, base, random.range(0, 127), 600, 12);
        wait_cycle(base + 1);
      end
      stop_die();

      note("bands: MASK_EN on, TEMP_BAND written while armed");
      start_die(4'(1 << q), 1);
      shuffle(order);
      for (int i = 0; i < 4; i++) begin
        wait_armed(base);
        host.write(ADDR_TEMP_BAND, order[i]);
        wait_armed(base);
        shoot(q, base, random.range(0, 127), 600, 12);
        wait_cycle(base + 1);
        settle();
      end

      note("bands: TEMP_BAND written during a readout applies from the next readout");
      for (int i = 0; i < 3; i++) begin
        wait_armed(base);
        shoot(q, base, random.range(0, 127), 500, 12);
        wait_readout();
        host.write(ADDR_TEMP_BAND, random.below(4));
        settle();
      end

      note("bands: TEMP_BAND written during the recharge after a frame");
      for (int i = 0; i < 2; i++) begin
        wait_armed(base);
        shoot(q, base, random.range(0, 127), 500, 12);
        wait_cycle(base + 1);
        settle();
        if (model.die == DIE_RECHARGE) host.write(ADDR_TEMP_BAND, random.below(4));
      end

      note("bands: mask write to the active set applies from the next readout");
      for (int i = 0; i < 4; i++) begin
        wait_armed(base);
        host.write(mask_addr(2 * q + random.below(2), model.regs.band, random.below(64)), random.word());
        wait_armed(base);
        shoot(q, base, random.range(0, 127), 800, 12);
        wait_cycle(base + 1);
        settle();
      end

      note("bands: MASK_EN off and on again across a stop");
      stop_die();
      check_at_rest("bands with RUN cleared");
      start_die(4'(1 << q), 0);
      random_frame(100, 0, 0);
      settle();
      stop_die();
      start_die(4'(1 << q), 1);
      random_frame(100, 0, 0);
      settle();
    endtask

    task test_validation();
      int base;
      int configs[3][4][4] = '{
        '{'{1, 1, 1, 1}, '{8, 2, 1, 1}, '{16, 1, 3, 1}, '{8, 1, 1, 4}},
        '{'{16, 4, 4, 4}, '{1, 3, 2, 2}, '{8, 2, 2, 2}, '{16, 1, 1, 2}},
        '{'{8, 1, 2, 3}, '{16, 2, 1, 1}, '{1, 2, 2, 1}, '{5, 3, 1, 2}}};
      note("validation: row beats with px_row_valid high outside every readout");
      stray_rows(100, 1);
      for (int set = 0; set < 4; set++) begin
        note($sformatf("validation: thresholds and windows, set %0d", set));
        stop_die();
        for (int p = 0; p < PIXELS; p++) begin
          if (set < 3)
            config_pixel(p, configs[set][p][0], configs[set][p][1], configs[set][p][2], configs[set][p][3]);
          else
            config_pixel(p, random.range(1, 16), random.range(1, 4), random.range(1, 4), random.range(1, 4));
        end
        start_die(4'hF, 0);
        for (int f = 0; f < 8; f++) begin
          wait_armed(base);
          for (int p = 0; p < PIXELS; p++) begin
            bit pass = f == 3 ? 0 : random.chance(55);
            void'(fire_pattern(p, base + random.below(3), pass));
          end
          wait_cycle(base + 3);
          settle();
        end
      end
      host.look(ADDR_ABORT_COUNT);

      note("validation: frames where every pixel aborts");
      stop_die();
      for (int p = 0; p < PIXELS; p++) config_pixel(p, 4 + 4 * p, 2, 1, 1);
      start_die(4'hF, 0);
      for (int f = 0; f < 3; f++) begin
        wait_armed(base);
        for (int p = 0; p < PIXELS; p++) void'(fire_pattern(p, base + random.below(4), 0));
        wait_cycle(base + 4);
        settle();
      end
      random_frame(100, 2, 0);
      settle();
      host.look(ADDR_ABORT_COUNT);
      host.look(ADDR_FRAME_COUNT);
      check_at_rest("validation");

      note("validation: disabled pixels");
      stop_die();
      for (int p = 0; p < PIXELS; p++) config_pixel(p, 8, 1, 1, 1);
      start_die(4'b0101, 0);
      for (int f = 0; f < 3; f++) begin
        wait_armed(base);
        for (int p = 0; p < PIXELS; p++) shoot(p, base + p, random.range(0, 127), density(), 10);
        wait_cycle(base + 4);
        settle();
      end

      note("validation: PIXEL_EN written during a frame acts at the next arming");
      wait_armed(base);
      for (int p = 0; p < PIXELS; p++) shoot(p, base, random.range(0, 127), density(), 10);
      wait_cycle(base + 1);
      host.write(ADDR_CTRL, ctrl_word(4'b1010, 0, 1));
      settle();
      for (int f = 0; f < 2; f++) begin
        wait_armed(base);
        for (int p = 0; p < PIXELS; p++) shoot(p, base + p, random.range(0, 127), density(), 10);
        wait_cycle(base + 4);
        settle();
      end

      note("validation: RUN cleared while armed");
      wait_armed_now();
      host.write(ADDR_CTRL, ctrl_word(4'hF, 0, 0));
      host.look(ADDR_STATUS);
      for (int p = 0; p < PIXELS; p++) shoot(p, bus.cycle + 4 + p, random.range(0, 127), 50, 6);
      step(60);
      host.look(ADDR_STATUS);
      check_at_rest("validation after RUN was cleared");
      start_die(4'hF, 0);

      note("validation: RUN cleared during a frame");
      wait_armed(base);
      for (int p = 0; p < PIXELS; p++) shoot(p, base, random.range(0, 127), density(), 10);
      wait_cycle(base + 1);
      host.write(ADDR_CTRL, ctrl_word(4'hF, 0, 0));
      settle();
      while (model.die != DIE_STOPPED) step(1);
      for (int p = 0; p < PIXELS; p++) shoot(p, bus.cycle + 4, random.range(0, 127), 50, 6);
      step(80);
      host.look(ADDR_STATUS);
      check_at_rest("validation after RUN was cleared in a frame");
      start_die(4'hF, 0);
      random_frame(100, 1, 0);
    endtask

    task test_order();
      int base;
      int coincs[6] = '{1, 2, 3, 4, 6, 16};
      int target;
      int pixels[4] = '{0, 1, 2, 3};
      note("order: pixels in one cycle with different or equal fine times");
      start_die(4'hF, 0);
      for (int f = 0; f < 8; f++) begin
        int fine = random.range(0, 128);
        wait_armed(base);
        for (int p = 0; p < PIXELS; p++)
          shoot(p, base, f % 3 == 0 ? fine : (f % 3 == 1 ? random.range(0, 128) : fine + (p % 2)), random.range(0, 40), 8);
        wait_cycle(base + 1);
        settle();
      end

      note("order: triggers spread over several cycles");
      for (int f = 0; f < 8; f++) begin
        wait_armed(base);
        for (int p = 0; p < PIXELS; p++) shoot(p, base + random.below(8), random.range(0, 128), random.range(0, 40), 8);
        wait_cycle(base + 8);
        settle();
      end

      note("order: frame across the wrap of the coarse count");
      target = model.regs.time_origin + 2 + 16'hFFFE - 1;
      while (target < bus.cycle + 100) target += 65536;
      note($sformatf("order: waiting for cycle %0d", target));
      while (bus.cycle < target - 200) step(100);
      wait_armed(base);
      if (base > target) fail("order: die not armed before the wrap");
      shuffle(pixels);
      for (int k = 0; k < PIXELS; k++) shoot(pixels[k], target + k, random.range(0, 128), random.range(0, 40), 6);
      wait_cycle(target + 4);
      settle();
      random_frame(100, 7, 0);
      settle();
      host.look(ADDR_TIME);

      note("order: coincidence window edges");
      foreach (coincs[i]) begin
        int coinc = coincs[i];
        stop_die();
        host.write(ADDR_COINC, coinc - 1);
        start_die(4'hF, 0);
        for (int f = 0; f < 3; f++) begin
          shuffle(pixels);
          wait_armed(base);
          shoot(pixels[0], base, random.range(0, 127), 20, 6);
          shoot(pixels[1], base + coinc - 1, random.range(0, 127), 20, 6);
          shoot(pixels[2], base + coinc, random.range(0, 127), 20, 6);
          shoot(pixels[3], base + max2(coinc, 4) + f, random.range(0, 127), 20, 6);
          wait_cycle(base + max2(coinc, 4) + 4);
          settle();
        end
      end
    endtask

    // Fire exactly the given count of cells in each bin of pixel p, from cycle at on
    function void fill_bins(int p, int at, int counts[BINS], int fine);
      bit [63:0] rows[64];
      for (int r = 0; r < 64; r++) rows[r] = 0;
      for (int b = 0; b < BINS; b++) begin
        int band = b / GROUPS;
        int group = b % GROUPS;
        int left = counts[b];
        for (int r = 16 * band; r < 16 * band + 16 && left > 0; r++)
          for (int c = group * GROUP_COLS; c < (group + 1) * GROUP_COLS && left > 0; c++) begin
            rows[r][c] = 1;
            left--;
          end
      end
      for (int r = 0; r < 64; r++)
        if (rows[r] != 0) hit(p, at + (r == 0 ? 0 : 1 + r % 5), r, rows[r], fine, random.range(1, 3));
    endfunction

    task test_saturation();
      int base;
      int counts[BINS];
      int levels[16] = '{0, 1, SEGMENT - 1, SEGMENT, SEGMENT + 1, 2 * SEGMENT - 1, 2 * SEGMENT, 100 % BIN_CELLS,
                         4 * SEGMENT, 6 * SEGMENT - 1, 7 * SEGMENT - 1, 7 * SEGMENT, 7 * SEGMENT + 1,
                         BIN_CELLS - 1, BIN_CELLS, BIN_CELLS / 2};
      note("saturation: all 4096 cells of every pixel, no mask, stray row beats next to each readout");
      stray_rows(15, 1);
      start_die(4'hF, 0);
      for (int f = 0; f < 2; f++) begin
        wait_armed(base);
        for (int p = 0; p < PIXELS; p++) begin
          for (int b = 0; b < BINS; b++) counts[b] = BIN_CELLS;
          fill_bins(p, base, counts, p == 3 ? 128 : random.range(0, 127));
        end
        wait_cycle(base + 1);
        settle();
      end

      note("saturation: correction tables that saturate at 65535");
      stop_die();
      for (int s = 0; s < 8; s++) begin
        host.write(table_addr(0, s), {16'hFFFF, 16'(65535 - 10 * s)});
        host.write(table_addr(1, s), {16'h4000, 16'(60000 + 500 * s)});
        host.write(table_addr(2, s), {16'h0000, 16'(s * SEGMENT)});
        host.write(table_addr(3, s), random.word());
      end
      start_die(4'hF, 0);
      for (int f = 0; f < 4; f++) begin
        wait_armed(base);
        for (int p = 0; p < PIXELS; p++) begin
          for (int b = 0; b < BINS; b++) counts[b] = f == 3 ? BIN_CELLS : levels[(b + 5 * f + p) % 16];
          fill_bins(p, base, counts, random.range(0, 128));
        end
        wait_cycle(base + 1);
        settle();
      end
    endtask

    task test_reset_core();
      int base;
      bit [15:0] kept[$];
      note("reset_core: mask words that must survive rst_n");
      for (int i = 0; i < 12; i++) begin
        bit [15:0] addr = mask_addr(random.below(8), 3, random.below(64));
        kept.push_back(addr);
        host.write(addr, random.word());
      end
      ready_mode = READY_HIGH;

      note("reset_core: registers away from their reset values");
      set_registers_away();

      note("reset_core: rst_n during a validation window");
      start_die(4'hF, 0);
      wait_armed(base);
      for (int p = 0; p < PIXELS; p++) shoot(p, base, random.range(0, 127), density(), 10);
      wait_cycle(base + 6);
      pulse_reset(1, 0);
      for (int p = 0; p < PIXELS; p++) host.look(pixel_addr(p, 0));
      host.look(ADDR_CTRL);
      read_all_registers();
      foreach (kept[i]) host.look(kept[i]);

      note("reset_core: rst_n during a readout, then a write in the first reg_clk cycle");
      start_die(4'hF, 0);
      wait_armed(base);
      for (int p = 0; p < PIXELS; p++) shoot(p, base, random.range(0, 127), density(), 10);
      wait_readout();
      step(10);
      pulse_reset(1, 0);
      host.write(ADDR_RECHARGE, 12);
      host.look(ADDR_RECHARGE);
      start_die(4'hF, 0);
      for (int f = 0; f < 3; f++) random_frame(100, 2, 0);
      drain();

      note("reset_core: rst_n while an event is on the stream");
      ready_mode = READY_RANDOM;
      ready_percent = 25;
      random_frame(100, 0, 0);
      while (model.events.idle() || model.events.due[0].taken < 3) step(1);
      pulse_reset(1, 0);
      ready_mode = READY_HIGH;
      host.look(ADDR_EVENT_COUNT);
      start_die(4'hF, 0);
      for (int f = 0; f < 3; f++) random_frame(100, 2, 0);
      drain();

      note("reset_core: rst_n at points of register transfers");
      for (int d = 0; d < 36; d += 5) begin
        transfer_with_reset(1, 0, d % 2, d % 3 == 0 ? ADDR_COINC : kept[d % kept.size()], random.word(), d);
        host.look(ADDR_COINC);
        host.look(kept[d % kept.size()]);
      end

      note("reset_core: frames after the resets");
      start_die(4'hF, 0);
      for (int f = 0; f < 4; f++) random_frame(100, 3, 0);
      drain();
      read_all_registers();
    endtask

    task test_reset_register();
      bit [15:0] targets[3];
      note("reset_register: reg_rst_n during transfers while frames run");
      targets[0] = ADDR_TEMP_BAND;
      targets[1] = mask_addr(random.below(8), 2, random.below(64));
      targets[2] = mask_addr(random.below(8), 1, random.below(64));
      host.write(targets[1], random.word());
      host.write(targets[2], random.word());
      start_die(4'hF, 0);
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      pump_on = 1;
      fork
        pump();
      join_none
      for (int d = 0; d < 40; d += 3) begin
        bit [15:0] addr = targets[d % 3];
        transfer_with_reset(0, 1, (d / 3) % 2 == 0, addr, random.word(), d);
        host.look(addr);
        host.write(addr, random.word());
        host.look(addr);
        if (d % 9 == 0) host.look(ADDR_FRAME_COUNT);
      end

      note("reset_register: reg_rst_n during reads of counters");
      for (int d = 2; d < 30; d += 7) begin
        transfer_with_reset(0, 1, 0, ADDR_FRAME_COUNT, 0, d);
        host.look(ADDR_EVENT_COUNT);
      end

      note("reset_register: reg_rst_n with no transfer, then an access in the first reg_clk cycle");
      for (int i = 0; i < 3; i++) begin
        pulse_reset(0, 1);
        host.write(ADDR_TEMP_BAND, random.below(4));
        host.look(ADDR_TEMP_BAND);
      end
      stop_pump();
      ready_mode = READY_HIGH;
      drain();
      read_status_registers();
    endtask

    task test_reset_both();
      int length;
      bit [15:0] word_addr[8];
      int base;
      note("reset_both: both resets during a frame and a transfer");
      start_die(4'hF, 0);
      wait_armed(base);
      for (int p = 0; p < PIXELS; p++) shoot(p, base, random.range(0, 127), density(), 10);
      wait_cycle(base + 12);
      transfer_with_reset(1, 1, 1, ADDR_COINC, 3, 2);
      host.look(ADDR_COINC);
      read_all_registers();

      for (int m = 0; m < 8; m++) begin
        word_addr[m] = mask_addr(m, 1, random.below(64));
        host.write(word_addr[m], random.word());
      end
      host.write(ADDR_COINC, 5);
      length = host.transfer_cycles;
      note($sformatf("reset_both: a transfer takes %0d cycles, sweeping each reset over them", length));
      for (int kind = 0; kind < 3; kind++) begin
        string name = pick(kind == 0, "rst_n", "joint");
        if (kind == 1) name = "reg_rst_n";
        for (int d = 0; d <= length + 3; d++)
          for (int op = 0; op < 2; op++) begin
            bit [15:0] addr = (d + op) % 2 ? word_addr[d % 8] : ADDR_COINC;
            bit [31:0] data = random.word();
            transfer_with_reset(kind != 1, kind != 0, op == 0, addr, data, d);
            host.look(addr);
          end
        note($sformatf("reset_both: %s sweep done", name));
      end

      note("reset_both: each reset alone, then an access in the first reg_clk cycle");
      for (int kind = 0; kind < 3; kind++) begin
        pulse_reset(kind != 1, kind != 0);
        host.look(ADDR_COINC);
        pulse_reset(kind != 1, kind != 0);
        host.write(ADDR_COINC, random.below(16));
        host.look(ADDR_COINC);
      end

      note("reset_both: frames after the resets");
      start_die(4'hF, 0);
      for (int f = 0; f < 4; f++) random_frame(100, 3, 20);
      drain();

      note("reset_both: test_mode high while frames run");
      bus.test_mode = 1;
      for (int f = 0; f < 2; f++) random_frame(100, 3, 0);
      stop_die();
      set_registers_away();
      start_die(4'hF, 0);
      for (int f = 0; f < 2; f++) random_frame(100, 3, 0);

      note("reset_both: rst_n with test_mode high during a frame and a transfer");
      wait_armed(base);
      for (int p = 0; p < PIXELS; p++) shoot(p, base, random.range(0, 127), density(), 10);
      wait_cycle(base + 4);
      transfer_with_reset(1, 0, 1, ADDR_COINC, random.word(), random.range(0, 12));
      for (int p = 0; p < PIXELS; p++) host.look(pixel_addr(p, 0));
      read_all_registers();

      note("reset_both: frames with test_mode high, the time base counting from the pin's release");
      start_die(4'hF, 0);
      for (int f = 0; f < 3; f++) random_frame(100, 3, 0);
      host.look(ADDR_TIME);
      check_at_rest("reset_both with test_mode high");
      for (int p = 0; p < PIXELS; p++) host.look(pixel_addr(p, 3));

      note("reset_both: rst_n with test_mode high and no transfer, then an access in the first reg_clk cycle");
      random_frame(100, 0, 0);
      step(random.range(20, 60));
      pulse_reset(1, 0);
      host.look(ADDR_TIME);
      start_die(4'hF, 0);
      random_frame(100, 3, 0);

      note("reset_both: reg_rst_n with test_mode high during transfers while frames run");
      pump_on = 1;
      fork
        pump();
      join_none
      for (int d = 0; d < 24; d += 4) begin
        transfer_with_reset(0, 1, d % 8 == 0, ADDR_TEMP_BAND, random.word(), d);
        host.look(ADDR_TEMP_BAND);
      end
      pulse_reset(0, 1);
      host.look(ADDR_FRAME_COUNT);
      stop_pump();
      check_at_rest("reset_both after reg_rst_n with test_mode high");

      note("reset_both: test_mode low again inside a reset of both domains");
      stop_die();
      set_registers_away();
      start_die(4'hF, 0);
      random_frame(100, 3, 0);
      @(posedge bus.clk);
      #3;
      bus.rst_n = 0;
      bus.reg_rst_n = 0;
      #80;
      bus.test_mode = 0;
      #80;
      bus.rst_n = 1;
      bus.reg_rst_n = 1;
      for (int p = 0; p < PIXELS; p++) host.look(pixel_addr(p, 0));
      read_all_registers();
      start_die(4'hF, 0);
      for (int f = 0; f < 3; f++) random_frame(100, 3, 20);
      if (model.test_mode_resets < 2) fail($sformatf("reset_both: %0d core resets released with test_mode high", model.test_mode_resets));
    endtask

    task random_config(bit [3:0] masked_pixels);
      bit [3:0] pixel_en = random.chance(70) ? 4'hF : 4'(random.range(1, 15));
      bit mask_en = (pixel_en & ~masked_pixels) == 0 && random.chance(60);
      stop_die();
      host.write(ADDR_COINC, random.chance(50) ? 7 : random.below(16));
      host.write(ADDR_RECHARGE, random.chance(50) ? 16 : random.range(2, 24));
      for (int p = 0; p < PIXELS; p++) begin
        if (random.chance(50)) config_pixel(p, random.range(1, 16), random.range(1, 2), random.range(1, 2), random.range(1, 2));
        if (random.chance(20)) host.write(table_addr(p, random.below(8)), {16'(random.range(0, 700)), 16'(random.below(65536))});
      end
      if (mask_en) host.write(ADDR_TEMP_BAND, 0);
      case (random.below(4))
        0: stray_rows(0, 0);
        1: stray_rows(0, 1);
        2: stray_rows(random.range(5, 40), random.chance(50));
        default: stray_rows(100, 0);
      endcase
      start_die(pixel_en, mask_en);
    endtask

    task test_random();
      int base;
      bit [3:0] masked_pixels = seed % 2 ? 4'b0011 : 4'b1100;
      note($sformatf("random: writing mask set 0 of pixels %b", masked_pixels));
      write_mask_set(0, masked_pixels, 60);
      stray_rows(20, 1);
      start_die(4'hF, 0);
      for (int s = 0; s < 160; s++) begin
        int choice = random.below(100);
        if (s % 20 == 0) note($sformatf("random: step %0d", s));
        if (choice < 50) begin
          random_frame(85, random.below(8), 30);
        end else if (choice < 58) begin
          ready_e modes[4] = '{READY_RANDOM, READY_BURSTS, READY_PULSES, READY_HIGH};
          ready_mode = modes[random.below(4)];
          ready_percent = random.range(10, 90);
          burst_length = random.range(3, 80);
          pulse_high = random.range(1, 16);
          pulse_gap = random.range(1, 30);
        end else if (choice < 61) begin
          check_at_rest($sformatf("random step %0d", s));
        end else if (choice < 68) begin
          bit [15:0] picks[$] = '{ADDR_STATUS, ADDR_FRAME_COUNT, ADDR_EVENT_COUNT, ADDR_ABORT_COUNT, ADDR_DEAD_COUNT,
                                  ADDR_TIME, ADDR_CTRL, ADDR_COINC, pixel_addr(random.below(4), random.below(4))};
          host.look(picks[random.below(picks.size())]);
        end else if (choice < 76) begin
          random_config(masked_pixels);
        end else if (choice < 81) begin
          note("random: rst_n");
          if (random.chance(50)) begin
            random_frame(100, 2, 0);
            step(random.range(0, 60));
          end
          pulse_reset(1, 0);
          start_die(4'hF, 0);
        end else if (choice < 86) begin
          note("random: reg_rst_n");
          transfer_with_reset(0, 1, 0, ADDR_FRAME_COUNT, 0, random.range(0, 30));
        end else if (choice < 91) begin
          note("random: long stall");
          random_frame(100, 2, 0);
          ready_mode = READY_LOW;
          step(random.range(100, 600));
          ready_mode = READY_HIGH;
        end else if (choice < 95 && model.regs.recharge >= 16) begin
          int p = 0;
          while (!model.regs.pixel_en[p]) p++;
          wait_armed(base);
          void'(fire_pattern(p, base, 1));
          wait_cycle(base + 1);
          host.write(ADDR_CTRL, ctrl_word(model.regs.pixel_en, model.regs.mask_en, 0));
          settle();
          while (model.die != DIE_STOPPED) step(1);
          start_die(model.regs.pixel_en, model.regs.mask_en);
        end else begin
          step(random.range(0, 300));
        end
      end
      ready_mode = READY_HIGH;
    endtask

    task run_test();
      // Release both resets 160 ns or more after time zero
      @(posedge bus.clk);
      while ($realtime < 157.0) @(posedge bus.clk);
      #3;
      bus.rst_n = 1;
      bus.reg_rst_n = 1;
      step(2);
      case (test_name)
        "workload": test_workload();
        "stalls": test_stalls();
        "registers": test_registers();
        "bands": test_bands();
        "validation": test_validation();
        "order": test_order();
        "saturation": test_saturation();
        "reset_core": test_reset_core();
        "reset_register": test_reset_register();
        "reset_both": test_reset_both();
        "random": test_random();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      drain();
      read_status_registers();
      check_at_rest(test_name);
      note($sformatf("%0d frames, %0d events, %0d beats, %0d register transfers, %0d holds, %0d mask accesses in readouts",
                     model.frames_seen, model.events.events_taken, model.events.beats_taken, model.access_count,
                     model.holds_seen, model.mask_waits));
      note($sformatf("%0d stray row beats, %0d core resets with test_mode high", stray_total(), model.test_mode_resets));
      if (!failed) $display("BENCH PASS");
      $finish;
    endtask
  endclass

endpackage
