// Masked row popcount

module popcount_tree
  import spc_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       read_start,
  input  logic [127:0]                               masked_row,
  input  logic                                       masked_valid,
  output logic [BIN_GROUPS-1:0][GROUP_SUM_WIDTH-1:0] group_sum,
  output logic [7:0]                                 pair_total,
  output logic [11:0]                                column_term,
  output logic [12:0]                                row_term,
  output logic [1:0]                                 band
);

  localparam int GROUP_BLOCKS = GROUP_COLUMNS / 8;

  logic [7:0][4:0] block_count;
  logic [7:0][5:0] block_moment;
  logic [7:0][3:0] block_odd;
  logic            block_valid;

  logic [BIN_GROUPS-1:0][GROUP_SUM_WIDTH-1:0] group_next;
  logic [BIN_GROUPS-1:0][GROUP_SUM_WIDTH-1:0] group_count;
  logic [7:0] total_next;
  logic [7:0] pair_count;
  logic [6:0] odd_count;
  logic [8:0] block_moment_sum;
  logic [6:0] column_bit3_cells;
  logic [6:0] column_bit4_cells;
  logic [6:0] column_bit5_cells;
  logic       pair_valid;
  logic [4:0] pair_index;

  // Stage 1, one block of 8 columns in both rows
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      block_count[i] <= 5'(ones8(masked_row[8*i +: 8])) + 5'(ones8(masked_row[64 + 8*i +: 8]));
      block_moment[i] <= block_weight(masked_row[8*i+1 +: 7], masked_row[64 + 8*i+1 +: 7]);
      block_odd[i] <= ones8(masked_row[64 + 8*i +: 8]);
    end
  end

  // Stage 2 sums, column groups first
  always_comb begin
    for (int g = 0; g < BIN_GROUPS; g++) begin
      group_next[g] = '0;
      for (int i = 0; i < GROUP_BLOCKS; i++) begin
        group_next[g] = group_next[g] + GROUP_SUM_WIDTH'(block_count[g*GROUP_BLOCKS + i]);
      end
    end
    total_next = '0;
    for (int g = 0; g < BIN_GROUPS; g++) begin
      total_next = total_next + 8'(group_next[g]);
    end
  end

  // Stage 2, counting cells by the upper bits of the column index
  always_ff @(posedge clk) begin
    group_count <= group_next;
    pair_count <= total_next;
    odd_count <= sum_odd(block_odd);
    block_moment_sum <= sum_moment(block_moment);
    column_bit3_cells <= 7'(block_count[1]) + 7'(block_count[3]) + 7'(block_count[5]) + 7'(block_count[7]);
    column_bit4_cells <= 7'(block_count[2]) + 7'(block_count[3]) + 7'(block_count[6]) + 7'(block_count[7]);
    column_bit5_cells <= 7'(block_count[4]) + 7'(block_count[5]) + 7'(block_count[6]) + 7'(block_count[7]);
  end

  // Stage 3, moment terms of the pair
  always_ff @(posedge clk) begin
    group_sum <= group_count;
    pair_total <= pair_count;
    column_term <= 12'(block_moment_sum) + {2'b0, column_bit3_cells, 3'b0} + {1'b0, column_bit4_cells, 4'b0} + {column_bit5_cells, 5'b0};
    row_term <= 13'({pair_index, 1'b0} * pair_count) + 13'(odd_count);
    band <= pair_index[4:3];
  end

  // Count valid pairs from the read strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
      pair_valid <= 1'b0;
      pair_index <= 5'd0;
    end else begin
      block_valid <= masked_valid;
      pair_valid <= block_valid;
      if (read_start) begin
        pair_index <= 5'd0;
      end else if (pair_valid) begin
        pair_index <= pair_index + 5'd1;
      end
    end
  end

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

  // Sum of the column index within the block, bit by bit, column 0 weighing nothing
  function automatic logic [5:0] block_weight(input logic [7:1] even, input logic [7:1] odd);
    logic [3:0] weight1;
    logic [3:0] weight2;
    logic [3:0] weight4;
    weight1 = ones8({even[7], even[5], even[3], even[1], odd[7], odd[5], odd[3], odd[1]});
    weight2 = ones8({even[7], even[6], even[3], even[2], odd[7], odd[6], odd[3], odd[2]});
    weight4 = ones8({even[7:4], odd[7:4]});
    return 6'(weight1) + {1'b0, weight2, 1'b0} + {weight4, 2'b0};
  endfunction

  function automatic logic [6:0] sum_odd(input logic [7:0][3:0] value);
    logic [5:0] low;
    logic [5:0] high;
    low = (6'(value[0]) + 6'(value[1])) + (6'(value[2]) + 6'(value[3]));
    high = (6'(value[4]) + 6'(value[5])) + (6'(value[6]) + 6'(value[7]));
    return 7'(low) + 7'(high);
  endfunction

  function automatic logic [8:0] sum_moment(input logic [7:0][5:0] value);
    logic [7:0] low;
    logic [7:0] high;
    low = (8'(value[0]) + 8'(value[1])) + (8'(value[2]) + 8'(value[3]));
    high = (8'(value[4]) + 8'(value[5])) + (8'(value[6]) + 8'(value[7]));
    return 9'(low) + 9'(high);
  endfunction

endmodule
