// Column and arm capture

module pixel_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] px_col,
  input  logic        ctl_arm,
  output logic [63:0] col_sample,
  output logic        arm
);

  // Sample the column lines every cycle
  always_ff @(posedge clk) begin
    col_sample <= px_col;
  end

  // Register the arm level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm <= 1'b0;
    end else begin
      arm <= ctl_arm;
    end
  end

endmodule
