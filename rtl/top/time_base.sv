// Coarse time base

module time_base (
  input  logic        clk,
  input  logic        rst_n,
  output logic [15:0] time_count
);

  // Count from reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_count <= 16'd0;
    end else begin
      time_count <= time_count + 16'd1;
    end
  end

endmodule
