// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage;
  logic synced_n;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 1'b0;
      synced_n <= 1'b0;
    end else begin
      stage <= 1'b1;
      synced_n <= stage;
    end
  end

  // Bypass in test mode so scan controls the reset from the pin
  assign rst_out_n = test_mode ? rst_in_n : synced_n;

endmodule
