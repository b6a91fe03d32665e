// Timestamp insertion list

module timestamp_sorter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             frame_start,
  input  logic [15:0]      coarse0,
  input  logic [3:0]       insert,
  input  logic [3:0][23:0] timestamp,
  output logic [3:0][1:0]  order_pixel,
  output logic [3:0][23:0] order_timestamp,
  output logic [2:0]       order_count,
  output logic             busy
);

  // Entry order, split into parts so that no compare chain is longer than 9 bits
  function automatic logic later(input logic [26:0] left, input logic [26:0] right);
    logic high_later;
    logic high_equal;
    logic middle_later;
    logic middle_equal;
    logic low_later;
    high_later = left[26:18] > right[26:18];
    high_equal = left[26:18] == right[26:18];
    middle_later = left[17:9] > right[17:9];
    middle_equal = left[17:9] == right[17:9];
    low_later = left[8:0] > right[8:0];
    return high_later || (high_equal && (middle_later || (middle_equal && low_later)));
  endfunction

  logic             sorter_enable;
  logic             sorter_clk;
  logic [15:0]      frame_coarse;
  logic [3:0]       pending;
  logic [1:0]       selected_pixel;
  logic [23:0]      selected_timestamp;
  logic             candidate_valid;
  logic [1:0]       candidate_pixel;
  logic [24:0]      candidate_key;
  logic [3:0]       entry_valid;
  logic [3:0][1:0]  entry_pixel;
  logic [3:0][24:0] entry_key;
  logic [3:0]       goes_before;
  logic [3:0]       shift_in;
  logic [3:0]       neighbour_valid;
  logic [3:0][1:0]  neighbour_pixel;
  logic [3:0][24:0] neighbour_key;

  // Gate the sorter clock
  // Every register of the sorter holds its value unless a frame starts, an insert arrives or the
  // queue or candidate holds work. The gate opens for exactly those cycles.
  assign sorter_enable = frame_start || insert != 4'd0 || pending != 4'd0 || candidate_valid;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (sorter_enable),
    .test_enable (scan_en),
    .gated_clk   (sorter_clk)
  );

  // Frame origin
  always_ff @(posedge sorter_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_coarse <= 16'd0;
    end else if (frame_start) begin
      frame_coarse <= coarse0;
    end
  end

  // Pick the lowest pending pixel
  always_comb begin
    if (pending[0]) begin
      selected_pixel = 2'd0;
    end else if (pending[1]) begin
      selected_pixel = 2'd1;
    end else if (pending[2]) begin
      selected_pixel = 2'd2;
    end else begin
      selected_pixel = 2'd3;
    end
  end

  assign selected_timestamp = timestamp[selected_pixel];

  // Queue inserts, one candidate per cycle
  always_ff @(posedge sorter_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 4'd0;
      candidate_valid <= 1'b0;
    end else if (frame_start) begin
      pending <= insert;
      candidate_valid <= 1'b0;
    end else begin
      pending <= (pending & ~(4'd1 << selected_pixel)) | insert;
      candidate_valid <= pending != 4'd0;
    end
  end

  // Key on the offset from the frame origin
  // A timestamp below {coarse0, 8'h00} has wrapped, and ordering by {wrapped, timestamp} equals
  // ordering by the offset modulo 2^24 without a subtraction. The candidate has a reset so that
  // no unknown key reaches the list selects after power-up.
  always_ff @(posedge sorter_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_pixel <= 2'd0;
      candidate_key <= 25'd0;
    end else if (pending != 4'd0) begin
      candidate_pixel <= selected_pixel;
      candidate_key <= {selected_timestamp[23:8] < frame_coarse, selected_timestamp};
    end
  end

  // Compare each entry with the candidate
  // Pixel index breaks ties, and an empty entry sorts after every key.
  for (genvar entry = 0; entry < 4; entry++) begin : g_compare
    assign goes_before[entry] = !entry_valid[entry]
                             || later({entry_key[entry], entry_pixel[entry]},
                                      {candidate_key, candidate_pixel});
  end

  // Keep, load or shift from the neighbour
  assign shift_in = {goes_before[2:0], 1'b0};
  assign neighbour_valid = {entry_valid[2:0], 1'b0};
  assign neighbour_pixel = {entry_pixel[2:0], 2'd0};
  assign neighbour_key = {entry_key[2:0], 25'd0};

  always_ff @(posedge sorter_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 4'd0;
      entry_pixel <= '0;
    end else if (frame_start) begin
      entry_valid <= 4'd0;
    end else if (candidate_valid) begin
      for (int entry = 0; entry < 4; entry++) begin
        if (shift_in[entry]) begin
          entry_valid[entry] <= neighbour_valid[entry];
          entry_pixel[entry] <= neighbour_pixel[entry];
        end else if (goes_before[entry]) begin
          entry_valid[entry] <= 1'b1;
          entry_pixel[entry] <= candidate_pixel;
        end
      end
    end
  end

  always_ff @(posedge sorter_clk) begin
    if (candidate_valid && !frame_start) begin
      for (int entry = 0; entry < 4; entry++) begin
        if (shift_in[entry]) begin
          entry_key[entry] <= neighbour_key[entry];
        end else if (goes_before[entry]) begin
          entry_key[entry] <= candidate_key;
        end
      end
    end
  end

  // Ordered outputs
  for (genvar entry = 0; entry < 4; entry++) begin : g_order
    assign order_pixel[entry] = entry_pixel[entry];
    assign order_timestamp[entry] = entry_key[entry][23:0];
  end

  // Valid entries fill from entry 0, so their count is a thermometer code
  always_comb begin
    if (entry_valid[3]) begin
      order_count = 3'd4;
    end else if (entry_valid[2]) begin
      order_count = 3'd3;
    end else if (entry_valid[1]) begin
      order_count = 3'd2;
    end else if (entry_valid[0]) begin
      order_count = 3'd1;
    end else begin
      order_count = 3'd0;
    end
  end

  assign busy = insert != 4'd0 || pending != 4'd0 || candidate_valid;

  // List rules

  list_not_full: assert property (@(posedge clk) disable iff (!rst_n)
    candidate_valid && !frame_start |-> !entry_valid[3]);

  for (genvar entry = 1; entry < 4; entry++) begin : g_fill
    list_filled_in_order: assert property (@(posedge clk) disable iff (!rst_n)
      entry_valid[entry] |-> entry_valid[entry - 1]);
  end

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_stable
    timestamp_held: assert property (@(posedge clk) disable iff (!rst_n)
      pending[pixel] |-> $stable(timestamp[pixel]));
  end

endmodule
