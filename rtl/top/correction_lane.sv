// Saturation correction lane

module correction_lane
  import spc_pkg::*;
#(
  parameter logic [1:0] PIXEL = 2'd0,
  localparam int RECORD_BEATS = 2 + EVENT_BIN_BEATS
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          res_valid,
  input  logic [63:0]                   res_data,
  output logic                          res_ready,
  output logic                          result_received,
  input  logic                          table_write,
  input  logic [2:0]                    table_segment,
  input  logic [31:0]                   table_write_data,
  output logic [7:0][31:0]              table_words,
  output logic                          record_valid,
  output logic [RECORD_BEATS-1:0][63:0] record_beats,
  input  logic                          record_release
);

  localparam int BEAT_BITS = BINS_PER_BEAT * BIN_WIDTH;
  localparam int SKID_DEPTH = 8;
  localparam int SKID_RESERVE = 4;
  localparam int SEGMENT_SHIFT = $clog2(SEGMENT_SIZE);
  localparam int OFFSET_WIDTH = SEGMENT_SHIFT + 1;
  localparam int SUM_WIDTH = 25;
  localparam int RECEIVED_WIDTH = $clog2(RESULT_BEATS);
  localparam int SLOT_WIDTH = $clog2(BINS_PER_BEAT);
  localparam int BIN_INDEX_WIDTH = $clog2(NUM_BINS);

  // Carry-save adder
  function automatic logic [1:0][SUM_WIDTH-1:0] compress(input logic [SUM_WIDTH-1:0] first,
                                                         input logic [SUM_WIDTH-1:0] second,
                                                         input logic [SUM_WIDTH-1:0] third);
    compress[0] = first ^ second ^ third;
    compress[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  logic                                     lane_clk;
  logic                                     lane_enable;
  logic                                     input_clk;
  logic                                     beat_valid;
  logic [BEAT_BITS-1:0]                     beat_data;

  logic [BEAT_BITS-1:0]                     skid [SKID_DEPTH];
  logic [2:0]                               write_pointer;
  logic [2:0]                               read_pointer;
  logic [3:0]                               skid_count;
  logic [3:0]                               skid_count_next;
  logic [RECEIVED_WIDTH-1:0]                received_beats;

  logic                                     control_clk;
  logic                                     control_enable;
  logic [BEAT_BITS-1:0]                     head;
  logic [BINS_PER_BEAT-1:0][BIN_WIDTH-1:0]  head_bins;
  logic [BIN_WIDTH-1:0]                     head_bin;
  logic [RECEIVED_WIDTH-1:0]                beat_index;
  logic [SLOT_WIDTH-1:0]                    bin_slot;
  logic [BIN_INDEX_WIDTH-1:0]               bin_number;
  logic                                     bins_issued;
  logic                                     beat_waiting;
  logic                                     take_summary0;
  logic                                     take_summary1;
  logic                                     issue_bin;
  logic                                     last_bin;
  logic                                     last_in_beat;
  logic                                     pop;

  logic                                     bin_valid;
  logic [BIN_WIDTH-1:0]                     bin_value;
  logic [3:0]                               quotient;
  logic [2:0]                               segment;
  logic [OFFSET_WIDTH-1:0]                  offset;
  logic                                     lookup_valid;
  logic [15:0]                              lookup_base;
  logic [15:0]                              lookup_slope;
  logic [OFFSET_WIDTH-1:0]                  lookup_offset;
  logic [7:0][SUM_WIDTH-1:0]                rows;
  logic [1:0][SUM_WIDTH-1:0]                level1_first;
  logic [1:0][SUM_WIDTH-1:0]                level1_second;
  logic [1:0][SUM_WIDTH-1:0]                level2_first;
  logic [1:0][SUM_WIDTH-1:0]                level2_second;
  logic [1:0][SUM_WIDTH-1:0]                level3;
  logic [1:0][SUM_WIDTH-1:0]                level4;
  logic                                     compressed_valid;
  logic [SUM_WIDTH-1:0]                     sum_row;
  logic [SUM_WIDTH-1:0]                     carry_row;
  logic                                     fraction_carry;
  logic                                     low_valid;
  logic                                     low_carry;
  logic [16:0]                              upper_sum;
  logic [16:0]                              upper_carry;
  logic [8:0]                               middle_byte;
  logic                                     middle_valid;
  logic                                     middle_carry;
  logic [7:0]                               result_low;
  logic [8:0]                               top_sum;
  logic [8:0]                               top_carry;
  logic [8:0]                               top_bits;
  logic                                     corrected_valid;
  logic [15:0]                              corrected;
  logic [BIN_INDEX_WIDTH-1:0]               write_slot;
  logic [1:0]                               closing;

  logic                                     summary0_clk;
  logic                                     summary1_clk;
  logic                                     total_clk;
  logic [12:0]                              total_count;
  logic [23:0]                              timestamp;
  logic [35:0]                              moments;
  logic [7:0]                               accumulate_low;
  logic [7:0]                               accumulate_middle;
  logic [8:0]                               total_low_sum;
  logic [8:0]                               total_middle_sum;
  logic [7:0]                               total_low;
  logic [7:0]                               total_middle;
  logic [7:0]                               total_high;
  logic                                     total_low_carry;
  logic                                     total_middle_carry;
  logic [15:0]                              staged_bins [NUM_BINS];
  logic                                     staged;
  logic                                     copy;
  logic                                     summary_clk;
  logic [60:0]                              record_summary0;
  logic [35:0]                              record_summary1;

  // Lane clock
  // The lane's storage gates sit behind this one, so that in armed idle the tree stops at the
  // lane rather than reaching every one of its gates. Its enable covers each of theirs. The
  // input and control registers face the partition port and stay one gate from the root, so
  // that they keep the boundary's clock arrival.
  assign lane_enable = control_enable || table_write;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Input register
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (res_valid || beat_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= res_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    beat_data <= res_data[BEAT_BITS-1:0];
  end

  // Skid buffer entries
  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] entry_data;

    clock_gate u_gate (
      .clk         (lane_clk),
      .enable      ((beat_valid && write_pointer == 3'(entry)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= beat_data;
    end

    assign skid[entry] = entry_data;
  end

  // Control clock
  assign control_enable = beat_valid
                       || skid_count != 4'd0
                       || bin_valid
                       || lookup_valid
                       || compressed_valid
                       || low_valid
                       || middle_valid
                       || corrected_valid
                       || closing != 2'd0
                       || copy
                       || result_received
                       || record_release
                       || !res_ready;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Skid pointers and credit
  assign skid_count_next = skid_count + 4'(beat_valid) - 4'(pop);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      skid_count <= 4'd0;
      res_ready <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      skid_count <= skid_count_next;
      res_ready <= skid_count_next <= 4'(SKID_DEPTH - SKID_RESERVE);
    end
  end

  // Count arriving beats
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      received_beats <= '0;
      result_received <= 1'b0;
    end else begin
      result_received <= beat_valid && received_beats == RECEIVED_WIDTH'(RESULT_BEATS - 1);
      if (beat_valid) begin
        if (received_beats == RECEIVED_WIDTH'(RESULT_BEATS - 1)) begin
          received_beats <= '0;
        end else begin
          received_beats <= received_beats + 1'b1;
        end
      end
    end
  end

  // Take beats from the skid head
  assign head = skid[read_pointer];
  assign head_bins = head;
  assign beat_waiting = skid_count != 4'd0 && !bins_issued;
  assign take_summary0 = beat_waiting && beat_index == RECEIVED_WIDTH'(0);
  assign take_summary1 = beat_waiting && beat_index == RECEIVED_WIDTH'(1);
  assign issue_bin = beat_waiting && beat_index >= RECEIVED_WIDTH'(2);
  assign last_bin = bin_number == BIN_INDEX_WIDTH'(NUM_BINS - 1);
  assign last_in_beat = bin_slot == SLOT_WIDTH'(BINS_PER_BEAT - 1) || last_bin;
  assign pop = take_summary0 || take_summary1 || (issue_bin && last_in_beat);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= '0;
      bin_slot <= '0;
      bin_number <= '0;
      bins_issued <= 1'b0;
    end else begin
      if (take_summary0 || take_summary1) begin
        beat_index <= beat_index + 1'b1;
      end else if (issue_bin) begin
        bin_number <= bin_number + 1'b1;
        if (last_bin) begin
          beat_index <= '0;
          bin_slot <= '0;
          bins_issued <= 1'b1;
        end else if (last_in_beat) begin
          beat_index <= beat_index + 1'b1;
          bin_slot <= '0;
        end else begin
          bin_slot <= bin_slot + 1'b1;
        end
      end
      if (copy) begin
        bins_issued <= 1'b0;
      end
    end
  end

  // Summary fields
  clock_gate u_summary0_gate (
    .clk         (lane_clk),
    .enable      (take_summary0 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (summary0_clk)
  );

  always_ff @(posedge summary0_clk) begin
    total_count <= head[36:24];
    timestamp <= head[23:0];
  end

  clock_gate u_summary1_gate (
    .clk         (lane_clk),
    .enable      (take_summary1 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (summary1_clk)
  );

  always_ff @(posedge summary1_clk) begin
    moments <= head[35:0];
  end

  // Correction pipeline valids
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      lookup_valid <= 1'b0;
      compressed_valid <= 1'b0;
      low_valid <= 1'b0;
      middle_valid <= 1'b0;
      corrected_valid <= 1'b0;
    end else begin
      bin_valid <= issue_bin;
      lookup_valid <= bin_valid;
      compressed_valid <= lookup_valid;
      low_valid <= compressed_valid;
      middle_valid <= low_valid;
      corrected_valid <= middle_valid;
    end
  end

  // Select the bin, with unused slot values reading zero
  always_comb begin
    head_bin = '0;
    for (int slot = 0; slot < BINS_PER_BEAT; slot++) begin
      head_bin |= head_bins[slot] & {BIN_WIDTH{bin_slot == SLOT_WIDTH'(slot)}};
    end
  end

  always_ff @(posedge control_clk) begin
    bin_value <= head_bin;
  end

  // Find the segment and read its table word
  assign quotient = bin_value[BIN_WIDTH-1:SEGMENT_SHIFT];
  assign segment = quotient[3] ? 3'd7 : quotient[2:0];

  // A full bin is the only count past segment 7, and its offset is one whole segment
  assign offset = quotient[3] ? OFFSET_WIDTH'(SEGMENT_SIZE)
                              : OFFSET_WIDTH'(bin_value[SEGMENT_SHIFT-1:0]);

  always_ff @(posedge control_clk) begin
    lookup_base <= table_words[segment][15:0];
    lookup_slope <= table_words[segment][31:16];
    lookup_offset <= offset;
  end

  // Form base * 256 + slope * offset as rows
  // corrected is bits 24:8 of this sum, so the floor and the base share one adder. Every
  // carry chain below is a byte long, because the synthesis builds near-ripple adders at
  // this clock and longer chains miss 12 ns at the slow corner.
  always_comb begin
    rows = '0;
    for (int row = 0; row < OFFSET_WIDTH; row++) begin
      if (lookup_offset[row]) begin
        rows[row] = SUM_WIDTH'(lookup_slope) << row;
      end
    end
    rows[7] = SUM_WIDTH'(lookup_base) << 8;
  end

  // Reduce eight rows to two
  assign level1_first = compress(rows[0], rows[1], rows[2]);
  assign level1_second = compress(rows[3], rows[4], rows[5]);
  assign level2_first = compress(level1_first[0], level1_first[1], level1_second[0]);
  assign level2_second = compress(level1_second[1], rows[6], rows[7]);
  assign level3 = compress(level2_first[0], level2_first[1], level2_second[0]);
  assign level4 = compress(level3[0], level3[1], level2_second[1]);

  always_ff @(posedge control_clk) begin
    sum_row <= level4[0];
    carry_row <= level4[1];
  end

  // Carry out of the fraction byte
  assign fraction_carry = 1'(({1'b0, sum_row[7:0]} + {1'b0, carry_row[7:0]}) >> 8);

  always_ff @(posedge control_clk) begin
    low_carry <= fraction_carry;
    upper_sum <= sum_row[24:8];
    upper_carry <= carry_row[24:8];
  end

  // Low byte of the corrected count
  assign middle_byte = {1'b0, upper_sum[7:0]} + {1'b0, upper_carry[7:0]} + 9'(low_carry);

  always_ff @(posedge control_clk) begin
    result_low <= middle_byte[7:0];
    middle_carry <= middle_byte[8];
    top_sum <= upper_sum[16:8];
    top_carry <= upper_carry[16:8];
  end

  // High byte and saturation
  assign top_bits = top_sum + top_carry + 9'(middle_carry);

  always_ff @(posedge control_clk) begin
    corrected <= top_bits[8] ? 16'hFFFF : {top_bits[7:0], result_low};
  end

  // Staging and record state
  // The pipeline fills a staging copy while the builder sends the previous record, and the
  // whole record moves across in one cycle. A lane needs about 43 cycles for 32 bins and can
  // wait 40 for its turn in an event, and with one record the two would add up beyond the
  // 64-cycle frame.
  assign copy = staged && !record_valid;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      closing <= 2'd0;
      staged <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      if (corrected_valid) begin
        write_slot <= write_slot + 1'b1;
      end
      closing <= {closing[0], corrected_valid && write_slot == BIN_INDEX_WIDTH'(NUM_BINS - 1)};
      if (closing[1]) begin
        staged <= 1'b1;
      end else if (copy) begin
        staged <= 1'b0;
      end
      if (copy) begin
        record_valid <= 1'b1;
      end else if (record_release) begin
        record_valid <= 1'b0;
      end
    end
  end

  // Corrected total, cleared by summary beat 0
  // Each byte takes the carry of the byte below a cycle later, so staging closes two cycles
  // after the last bin.
  clock_gate u_total_gate (
    .clk         (lane_clk),
    .enable      (take_summary0 || corrected_valid || closing != 2'd0 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  assign accumulate_low = corrected_valid ? corrected[7:0] : 8'd0;
  assign accumulate_middle = corrected_valid ? corrected[15:8] : 8'd0;
  assign total_low_sum = {1'b0, total_low} + {1'b0, accumulate_low};
  assign total_middle_sum = {1'b0, total_middle} + {1'b0, accumulate_middle} + 9'(total_low_carry);

  always_ff @(posedge total_clk) begin
    if (take_summary0) begin
      total_low <= 8'd0;
      total_middle <= 8'd0;
      total_high <= 8'd0;
      total_low_carry <= 1'b0;
      total_middle_carry <= 1'b0;
    end else begin
      total_low <= total_low_sum[7:0];
      total_low_carry <= total_low_sum[8];
      total_middle <= total_middle_sum[7:0];
      total_middle_carry <= total_middle_sum[8];
      total_high <= total_high + 8'(total_middle_carry);
    end
  end

  // Corrected bins
  for (genvar bin = 0; bin < NUM_BINS; bin++) begin : g_bin
    logic        bin_clk;
    logic [15:0] bin_data;

    clock_gate u_gate (
      .clk         (lane_clk),
      .enable      ((corrected_valid && write_slot == BIN_INDEX_WIDTH'(bin)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (bin_clk)
    );

    always_ff @(posedge bin_clk) begin
      bin_data <= corrected;
    end

    assign staged_bins[bin] = bin_data;
  end

  // Record summaries
  clock_gate u_summary_gate (
    .clk         (lane_clk),
    .enable      (copy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (summary_clk)
  );

  always_ff @(posedge summary_clk) begin
    record_summary0 <= {total_count, timestamp, total_high, total_middle, total_low};
    record_summary1 <= moments;
  end

  assign record_beats[0] = {PIXEL, 1'b0, record_summary0};
  assign record_beats[1] = {PIXEL, 26'd0, record_summary1};

  // Record bin beats
  for (genvar beat = 0; beat < EVENT_BIN_BEATS; beat++) begin : g_bin_beat
    logic        beat_clk;
    logic [63:0] bin_beat;

    clock_gate u_gate (
      .clk         (lane_clk),
      .enable      (copy || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      bin_beat <= {staged_bins[4 * beat + 3],
                   staged_bins[4 * beat + 2],
                   staged_bins[4 * beat + 1],
                   staged_bins[4 * beat]};
    end

    assign record_beats[2 + beat] = bin_beat;
  end

  // Correction table, identity after reset
  for (genvar word = 0; word < 8; word++) begin : g_table
    logic        word_clk;
    logic [31:0] word_data;

    clock_gate u_gate (
      .clk         (lane_clk),
      .enable      ((table_write && table_segment == 3'(word)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_data <= {16'd256, 16'(word * SEGMENT_SIZE)};
      end else begin
        word_data <= table_write_data;
      end
    end

    assign table_words[word] = word_data;
  end

  // Beat rules
  skid_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    beat_valid |-> skid_count < 4'(SKID_DEPTH) || pop);

  summary0_upper_zero: assert property (@(posedge clk) disable iff (!rst_n)
    beat_valid && received_beats == RECEIVED_WIDTH'(0) |-> beat_data[BEAT_BITS-1:37] == '0);

  summary1_upper_zero: assert property (@(posedge clk) disable iff (!rst_n)
    beat_valid && received_beats == RECEIVED_WIDTH'(1) |-> beat_data[BEAT_BITS-1:36] == '0);

  if (BEAT_BITS < 64) begin : g_unused_zero
    beat_upper_zero: assert property (@(posedge clk) disable iff (!rst_n)
      res_valid |-> res_data[63:BEAT_BITS] == '0);
  end

  bin_within_cells: assert property (@(posedge clk) disable iff (!rst_n)
    bin_valid |-> bin_value <= BIN_WIDTH'(BIN_CELLS));

  release_of_complete_record: assert property (@(posedge clk) disable iff (!rst_n)
    record_release |-> record_valid);

endmodule
