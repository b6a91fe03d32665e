// TDC decoder and timestamp

module tdc_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         trigger,
  input  logic         sts_trigger,
  input  logic [15:0]  ctl_time,
  input  logic [127:0] px_tdc,
  output logic [23:0]  sts_timestamp,
  output logic         timestamp_busy
);

  logic [15:0]      coarse;
  logic [127:0]     snapshot;
  logic [15:0][3:0] tap_sum;
  logic [3:0][5:0]  quarter_sum;
  logic [7:0]       fine;
  logic             tap_valid;
  logic             quarter_valid;
  logic             fine_valid;

  // Take ctl_time without an input register, so that nothing toggles with the time base in idle
  always_ff @(posedge clk) begin
    if (trigger) begin
      coarse <= ctl_time;
    end
  end

  // Snapshot and ones count, read when their stage is valid
  always_ff @(posedge clk) begin
    snapshot <= px_tdc;
    for (int i = 0; i < 16; i++) begin
      tap_sum[i] <= ones8(snapshot[8*i +: 8]);
    end
    for (int j = 0; j < 4; j++) begin
      quarter_sum[j] <= 6'(tap_sum[4*j]) + 6'(tap_sum[4*j+1]) + 6'(tap_sum[4*j+2]) + 6'(tap_sum[4*j+3]);
    end
    fine <= 8'(quarter_sum[0]) + 8'(quarter_sum[1]) + 8'(quarter_sum[2]) + 8'(quarter_sum[3]);
  end

  // Stage markers and timestamp
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      quarter_valid <= 1'b0;
      fine_valid <= 1'b0;
      sts_timestamp <= 24'd0;
    end else begin
      tap_valid <= sts_trigger;
      quarter_valid <= tap_valid;
      fine_valid <= quarter_valid;
      if (fine_valid) begin
        sts_timestamp <= {coarse, fine};
      end
    end
  end

  assign timestamp_busy = tap_valid | quarter_valid | fine_valid;

  function automatic logic [3:0] ones8(input logic [7:0] bits);
    logic [1:0] pair0;
    logic [1:0] pair1;
    logic [1:0] pair2;
    logic [1:0] pair3;
    pair0 = 2'(bits[0]) + 2'(bits[1]);
    pair1 = 2'(bits[2]) + 2'(bits[3]);
    pair2 = 2'(bits[4]) + 2'(bits[5]);
    pair3 = 2'(bits[6]) + 2'(bits[7]);
    return (4'(pair0) + 4'(pair1)) + (4'(pair2) + 4'(pair3));
  endfunction

endmodule
