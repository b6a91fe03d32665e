// Top clock gating rules

module spc_top_gating (
  input logic       clk,
  input logic       rst_n,
  input logic       reg_rst_n,
  input logic [3:0] column_high,
  input logic [3:0] read_strobe,
  input logic [3:0] other_strobe,
  input logic       ev_valid,
  input logic       reg_req,
  input logic       reg_ack
);

  import spc_gating_pkg::*;

  typedef enum int {
    ALWAYS_ON,
    TRANSFER,
    READOUT,
    FRAME,
    ANY
  } window_e;

  typedef struct {
    string   part;
    window_e window;
  } rule_t;

  // Gates by the unit that holds them, first match on the instance path. A gate that matches no row,
  // the partitions' gates among them, is held by the idle rule alone.
  rule_t rules[] = '{
    '{"u_gate_always.", ALWAYS_ON},
    '{"u_register_port.", TRANSFER},
    '{"u_control.u_gate_control.", TRANSFER},
    '{"u_control.u_gate_access.", TRANSFER},
    '{"u_control.u_gate_window_read.", TRANSFER},
    '{"u_mask_store.", READOUT},
    '{"u_validation.", FRAME},
    '{"u_sorter.", FRAME}
  };

  // Enables are judged two cycles late, because the mask memory starts a cycle before px_read shows
  localparam int LAG = 2;

  // Cycles that each kind of work may keep its gates open, counted from its last sign at the ports
  localparam int CORE_RESET_TAIL = 6;
  localparam int REGISTER_RESET_TAIL = 16;
  localparam int TRANSFER_TAIL = 16;
  localparam int READ_TAIL = 36;
  localparam int FRAME_TAIL = 96;

  // RECHARGE is at most 255 cycles, and the result path drains well within the rest
  localparam int IDLE_CYCLES = 300;

  localparam int FAR = 1 << 20;

  string block;
  bit found = 0;
  int gates[$];
  window_e gate_window[$];
  bit open_history[LAG + 1][$];

  int cycle = 0;
  bit reset_seen = 0;
  bit core_reset_fell = 0;
  bit register_reset_fell = 0;
  int core_reset_age = FAR;
  int register_reset_age = FAR;
  int transfer_age = FAR;
  int read_age = FAR;
  int column_age = FAR;
  int strobe_age = FAR;
  int event_age = FAR;
  bit was_idle = 0;

  function automatic int older(int age);
    return age < FAR ? age + 1 : FAR;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  function automatic window_e window_of(string name);
    foreach (rules[r])
      if (contains(name, rules[r].part)) return rules[r].window;
    return ANY;
  endfunction

  // Gates that sit behind another gate of their unit, and the part of the path that names that gate
  typedef struct {
    string child;
    string parent;
  } nest_t;

  nest_t nests[] = '{
    '{"u_mask_store.u_gate_pins.", "u_mask_store.u_gate_stage."},
    '{"u_mask_store.g_capture", "u_mask_store.u_gate_stage."},
    '{"u_fifo.g_store", "u_fifo.u_control_gate."},
    '{"u_builder.g_slot", "u_builder.u_control_gate."},
    '{"u_builder.u_data_gate.", "u_builder.u_control_gate."},
    '{"u_lane.g_", "u_lane.u_lane_gate."},
    '{"u_lane.u_summary", "u_lane.u_lane_gate."},
    '{"u_lane.u_total_gate.", "u_lane.u_lane_gate."}
  };
  int child_gates[$];
  int parent_gates[$];

  // Position just after the first occurrence of a part, or -1
  function automatic int after(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return i + part.len();
    return -1;
  endfunction

  // Pair each nested gate with its parent, which shares the path up to the nest's common part
  function automatic void find_nests();
    foreach (gates[i]) begin
      string name = gate_name[gates[i]];
      foreach (nests[n]) begin
        int at = after(name, nests[n].child);
        string scope;
        int parent = -1;
        if (at < 0) continue;
        scope = name.substr(0, at - nests[n].child.len() - 1);
        foreach (gates[j])
          if (after(gate_name[gates[j]], {scope, nests[n].parent}) == scope.len() + nests[n].parent.len())
            parent = gates[j];
        if (parent < 0) $fatal(1, "gating: no gate %s%s in front of %s", scope, nests[n].parent, name);
        child_gates.push_back(gates[i]);
        parent_gates.push_back(parent);
        break;
      end
    end
    $display("gating: %s has %0d gates behind another gate", block, child_gates.size());
    if (child_gates.size() == 0) $fatal(1, "gating: no nested gate found below %s", block);
  endfunction

  initial block = parent_of($sformatf("%m"));

  always @(negedge rst_n) core_reset_fell = 1;
  always @(negedge reg_rst_n) register_reset_fell = 1;

  always @(negedge clk) begin
    bit allowed[ANY + 1];
    bit idle;
    bit exempt;
    cycle++;

    // Take every probed gate below the top, the partitions' included
    if (!found) begin
      find_gates(block, "", gates);
      foreach (gates[i]) gate_window.push_back(window_of(gate_name[gates[i]]));
      for (int h = 0; h <= LAG; h++)
        foreach (gates[i]) open_history[h].push_back(1'b0);
      found = 1;
      if (gates.size() == 0) $fatal(1, "gating: no clock gate probed below %s", block);
      else $display("gating: %s checked with %0d gates", block, gates.size());
      find_nests();
    end

    // A gate behind another may open only with it, or its registers would miss the edge
    foreach (child_gates[k]) begin
      nested_in_parent : assert (!gate_open[child_gates[k]] || gate_open[parent_gates[k]])
        else $fatal(1, "gating: gate %s open in cycle %0d while %s in front of it is closed",
                    gate_name[child_gates[k]], cycle, gate_name[parent_gates[k]]);
    end

    // Ages of the last reset, transfer, readout, column line, strobe and event beat
    if (!rst_n || core_reset_fell) begin
      core_reset_age = 0;
      reset_seen = 1;
    end else begin
      core_reset_age = older(core_reset_age);
    end
    register_reset_age = !reg_rst_n || register_reset_fell ? 0 : older(register_reset_age);
    core_reset_fell = 0;
    register_reset_fell = 0;
    transfer_age = reg_req || reg_ack ? 0 : older(transfer_age);
    read_age = read_strobe != 4'd0 ? 0 : older(read_age);
    column_age = column_high != 4'd0 ? 0 : older(column_age);
    strobe_age = read_strobe != 4'd0 || other_strobe != 4'd0 ? 0 : older(strobe_age);
    event_age = ev_valid ? 0 : older(event_age);

    // Shift the enables
    for (int h = LAG; h > 0; h--) open_history[h] = open_history[h - 1];
    foreach (gates[i]) open_history[0][i] = gate_open[gates[i]];

    // Windows in which each kind of gate may run, for the cycle LAG back
    exempt = core_reset_age <= CORE_RESET_TAIL + LAG;
    allowed[ALWAYS_ON] = 1;
    allowed[TRANSFER] = exempt || transfer_age <= TRANSFER_TAIL + LAG
                     || register_reset_age <= REGISTER_RESET_TAIL + LAG;
    allowed[READOUT] = exempt || allowed[TRANSFER] || read_age <= READ_TAIL + LAG;
    allowed[FRAME] = exempt || column_age <= FRAME_TAIL + LAG;
    allowed[ANY] = 1;
    idle = core_reset_age > IDLE_CYCLES + LAG && register_reset_age > IDLE_CYCLES + LAG
        && transfer_age > IDLE_CYCLES + LAG && column_age > IDLE_CYCLES + LAG
        && strobe_age > IDLE_CYCLES + LAG && event_age > IDLE_CYCLES + LAG;

    // A failure stops the run, since after an $error the simulator may run on to BENCH PASS
    if (reset_seen && cycle > LAG + 1) begin
      if (idle && !was_idle)
        $display("gating: %s idle from cycle %0d, only the always-on branches may run", block, cycle - LAG);
      was_idle = idle;
      foreach (gates[i]) begin

        // Always-on branches
        if (gate_window[i] == ALWAYS_ON) begin
          always_on_runs : assert (open_history[0][i])
            else $fatal(1, "gating: always-on gate %s stopped in cycle %0d", gate_name[gates[i]], cycle);
          continue;
        end

        // Gates of a unit outside its work
        unit_in_window : assert (!open_history[LAG][i] || allowed[gate_window[i]])
          else $fatal(1, "gating: gate %s open in cycle %0d outside its %s window", gate_name[gates[i]], cycle - LAG,
                      gate_window[i].name());

        // Armed or stopped idle, where only the always-on branches run
        closed_in_idle : assert (!open_history[LAG][i] || !idle)
          else $fatal(1, "gating: gate %s open in cycle %0d of an idle die", gate_name[gates[i]], cycle - LAG);
      end
    end
  end

endmodule

bind spc_top spc_top_gating u_gating (
  .clk          (clk),
  .rst_n        (rst_n),
  .reg_rst_n    (reg_rst_n),
  .column_high  ({|px3_col, |px2_col, |px1_col, |px0_col}),
  .read_strobe  ({px3_read, px2_read, px1_read, px0_read}),
  .other_strobe ({px3_abort | px3_recharge, px2_abort | px2_recharge,
                  px1_abort | px1_recharge, px0_abort | px0_recharge}),
  .ev_valid     (ev_valid),
  .reg_req      (reg_req),
  .reg_ack      (reg_ack)
);
