// Result beat port

module result_port
  import spc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               results_done,
  input  logic                               res_ready,
  input  logic [23:0]                        timestamp,
  input  logic [NUM_BINS-1:0][BIN_WIDTH-1:0] bin_count,
  input  logic [12:0]                        total,
  input  logic [17:0]                        column_moment,
  input  logic [17:0]                        row_moment,
  output logic                               res_valid,
  output logic [63:0]                        res_data,
  output logic                               results_pending,
  output logic                               last_beat
);

  localparam int BEAT_INDEX_WIDTH = $clog2(RESULT_BEATS);

  logic [2**BEAT_INDEX_WIDTH-1:0][63:0] beat;
  logic [BEAT_INDEX_WIDTH-1:0]          beat_index;
  logic                                 ready;
  logic                                 send;

  // Summary beats, then the bins packed from the lowest bits, beats past the last reading zero
  always_comb begin
    beat = '0;
    beat[0][23:0] = timestamp;
    beat[0][36:24] = total;
    beat[1][17:0] = row_moment;
    beat[1][35:18] = column_moment;
    for (int n = 0; n < NUM_BINS; n++) begin
      beat[2 + n / BINS_PER_BEAT][BIN_WIDTH * (n % BINS_PER_BEAT) +: BIN_WIDTH] = bin_count[n];
    end
  end

  // Send a beat in every cycle with a credit
  assign send = results_pending & ready;
  assign last_beat = send & (beat_index == BEAT_INDEX_WIDTH'(RESULT_BEATS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      results_pending <= 1'b0;
      beat_index <= '0;
      res_valid <= 1'b0;
    end else begin
      ready <= res_ready;
      res_valid <= send;
      if (results_done) begin
        results_pending <= 1'b1;
      end else if (last_beat) begin
        results_pending <= 1'b0;
      end
      if (last_beat) begin
        beat_index <= '0;
      end else if (send) begin
        beat_index <= beat_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      res_data <= beat[beat_index];
    end
  end

endmodule
