// Bin, total and moment accumulators

module bin_accumulator
  import spc_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       clear,
  input  logic                                       accumulate,
  input  logic [BIN_GROUPS-1:0][GROUP_SUM_WIDTH-1:0] group_sum,
  input  logic [7:0]                                 pair_total,
  input  logic [11:0]                                column_term,
  input  logic [12:0]                                row_term,
  input  logic [1:0]                                 band,
  output logic [NUM_BINS-1:0][BIN_WIDTH-1:0]         bin_count,
  output logic [12:0]                                total,
  output logic [17:0]                                column_moment,
  output logic [17:0]                                row_moment
);

  // Clear on accept, then add one pair per cycle of the readout
  always_ff @(posedge clk) begin
    if (clear) begin
      bin_count <= '0;
      total <= '0;
      column_moment <= '0;
      row_moment <= '0;
    end else if (accumulate) begin
      for (int b = 0; b < 4; b++) begin
        for (int g = 0; g < BIN_GROUPS; g++) begin
          if (band == 2'(b)) begin
            bin_count[b*BIN_GROUPS + g] <= bin_count[b*BIN_GROUPS + g] + BIN_WIDTH'(group_sum[g]);
          end
        end
      end
      total <= total + 13'(pair_total);
      column_moment <= column_moment + 18'(column_term);
      row_moment <= row_moment + 18'(row_term);
    end
  end

endmodule
