// Saturation correction

module saturation_correction
  import spc_pkg::*;
#(
  localparam int RECORD_BEATS = 2 + EVENT_BIN_BEATS
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [3:0]                         res_valid,
  input  logic [3:0][63:0]                   res_data,
  output logic [3:0]                         res_ready,
  output logic [3:0]                         result_received,
  input  logic                               table_write,
  input  logic [4:0]                         table_address,
  input  logic [31:0]                        table_write_data,
  output logic [31:0]                        table_read_data,
  output logic [3:0]                         record_valid,
  output logic [3:0][RECORD_BEATS-1:0][63:0] record_beats,
  input  logic [3:0]                         record_release
);

  logic [3:0][7:0][31:0] table_words;
  logic                  read_clk;
  logic [4:0]            read_address;

  // One lane per pixel
  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_lane
    correction_lane #(
      .PIXEL (2'(pixel))
    ) u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .res_valid        (res_valid[pixel]),
      .res_data         (res_data[pixel]),
      .res_ready        (res_ready[pixel]),
      .result_received  (result_received[pixel]),
      .table_write      (table_write && table_address[4:3] == 2'(pixel)),
      .table_segment    (table_address[2:0]),
      .table_write_data (table_write_data),
      .table_words      (table_words[pixel]),
      .record_valid     (record_valid[pixel]),
      .record_beats     (record_beats[pixel]),
      .record_release   (record_release[pixel])
    );
  end

  // Table read address
  // The address register is clocked only when the address changes, so that it stays quiet in
  // armed idle. The word itself is read through the mux, so a write shows in the next cycle.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((table_address != read_address) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= 5'd0;
    end else begin
      read_address <= table_address;
    end
  end

  assign table_read_data = table_words[read_address[4:3]][read_address[2:0]];

endmodule
