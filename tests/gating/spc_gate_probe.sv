// Clock gate probes

package spc_gating_pkg;

  localparam int MAX_GATES = 1024;

  int gate_count = 0;
  string gate_name[MAX_GATES];
  bit gate_open[MAX_GATES];

  // Register one gate cell under its instance path
  function automatic int add_gate(string name);
    int index = gate_count;
    if (index >= MAX_GATES) $fatal(1, "gating: more than %0d clock gates, %s not probed", MAX_GATES, name);
    gate_name[index] = name;
    gate_count++;
    return index;
  endfunction

  // Gates whose path starts with a block and a branch name
  function automatic void find_gates(string block, string branch, ref int found[$]);
    string prefix = {block, ".", branch};
    found.delete();
    for (int i = 0; i < gate_count; i++)
      if (gate_name[i].len() > prefix.len() && gate_name[i].substr(0, prefix.len() - 1) == prefix) found.push_back(i);
  endfunction

  // Path of the scope that holds an instance
  function automatic string parent_of(string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == ".") return path.substr(0, i - 1);
    return "";
  endfunction

endpackage

module spc_gate_probe (
  input logic GATE,
  input logic SCE
);

  int index = -1;

  // Register, then mirror the latch input: GATE or SCE high lets the next rising edge through
  initial begin
    index = spc_gating_pkg::add_gate(spc_gating_pkg::parent_of($sformatf("%m")));
    if (index >= 0) spc_gating_pkg::gate_open[index] = GATE || SCE;
  end

  always @(GATE or SCE)
    if (index >= 0) spc_gating_pkg::gate_open[index] = GATE || SCE;

endmodule

// The clock_gate wrapper places the 1x cell. A bind to a cell that the simulation does not load is an
// error, so a gate that the router has resized in a netlist is not probed.
bind sky130_fd_sc_hd__sdlclkp_1 spc_gate_probe u_gating_probe (.GATE(GATE), .SCE(SCE));
