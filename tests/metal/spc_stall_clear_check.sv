// STATUS.STALL against its clearing write

module spc_stall_clear_check (
  input logic clk,
  input logic rst_n,
  input logic link_stall,
  input logic stall_clear,
  input logic status_stall
);

  import spc_stall_clear_pkg::*;

  logic meeting;

  assign meeting = stall_clear && link_stall;

  initial checkers++;

  // Stall wins over the clear
  stall_wins: assert property (@(posedge clk) disable iff (!rst_n) meeting |=> status_stall)
    else $error("stall_wins: a stall in the clearing cycle of STATUS left STALL clear");

  stall_meets_clear: cover property (@(posedge clk) disable iff (!rst_n) meeting);

  // Record clearing cycles and meetings for the bench. Verilator runs the action of a cover only
  // with --coverage-user, which the sign-off build does not give, so the hits are counted here.
  always @(posedge clk) begin
    if (rst_n && stall_clear) clear_times.push_back($realtime);
    if (rst_n && meeting) meetings++;
  end

endmodule

// control_regs holds STATUS. Its strobe stall_clear is high in the cycle in which a write of STATUS
// with bit 3 set takes effect, status_stall is the STALL flop on the always-on clock, and spc_top
// drives link_stall with ev_valid && !ev_ready from its pins. Sign-off's mutant runs simulate the top
// flat, where control_regs has no instance and the checker is left out.
bind control_regs spc_stall_clear_check u_stall_clear_check (
  .clk(clk_always),
  .rst_n(rst_n),
  .link_stall(link_stall),
  .stall_clear(stall_clear),
  .status_stall(status_stall)
);
