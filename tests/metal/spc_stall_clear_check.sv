// STATUS.STALL against its clearing write

// Bound into spc_top. The write strobe and the register are those of control_regs (u_control):
// stall_clear is high in the cycle in which a write of STATUS with bit 3 set takes effect, and
// status_stall is the flop that holds STALL.
module spc_stall_clear_check (
  input logic clk,
  input logic rst_n,
  input logic ev_valid,
  input logic ev_ready,
  input logic stall_clear,
  input logic status_stall
);

  import spc_stall_clear_pkg::*;

  logic meeting;
  int cycle = 0;

  assign meeting = stall_clear && ev_valid && !ev_ready;

  // Stall wins over the clear
  stall_wins: assert property (@(posedge clk) disable iff (!rst_n) meeting |=> status_stall)
    else $error("stall_wins: a stall in the clearing cycle of STATUS left STALL clear");

  stall_meets_clear: cover property (@(posedge clk) disable iff (!rst_n) meeting);

  // Record clearing cycles and meetings for the bench. Verilator runs the action of a cover only
  // with --coverage-user, which the sign-off build does not give, so the hits are counted here.
  always @(posedge clk) begin
    if (rst_n && stall_clear) clear_cycles.push_back(cycle);
    if (rst_n && meeting) meetings++;
    cycle++;
  end

endmodule

bind spc_top spc_stall_clear_check u_stall_clear_check (
  .clk(clk),
  .rst_n(core_rst_n),
  .ev_valid(ev_valid),
  .ev_ready(ev_ready),
  .stall_clear(u_control.stall_clear),
  .status_stall(u_control.status_stall)
);
