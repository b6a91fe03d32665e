// Row and mask alignment

module row_mask (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] px_row,
  input  logic         px_row_valid,
  input  logic         row_window,
  input  logic [127:0] mask_bits,
  output logic [127:0] masked_row,
  output logic         masked_valid
);

  logic [127:0] row;
  logic [127:0] mask;
  logic         row_valid;

  // Input registers and masked row
  always_ff @(posedge clk) begin
    row <= px_row;
    mask <= mask_bits;
    masked_row <= row & ~mask & {128{row_valid}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      masked_valid <= 1'b0;
    end else begin
      row_valid <= px_row_valid && row_window;
      masked_valid <= row_valid;
    end
  end

endmodule
