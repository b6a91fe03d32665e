// Trigger and validation tree

module trigger_tree (
  input  logic        clk_always,
  input  logic        clk_validate,
  // The assertion's disable clause samples the reset as well
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [63:0] col_sample,
  input  logic        arm,
  input  logic        px_recharge,
  input  logic [3:0]  window_length,
  input  logic [1:0]  group_threshold,
  input  logic [1:0]  quad_threshold,
  input  logic [1:0]  pixel_threshold,
  output logic        armed,
  output logic        triggered,
  output logic        trigger,
  output logic        window_open,
  output logic        validate_busy,
  output logic        sts_trigger,
  output logic        sts_done,
  output logic        sts_pass
);

  logic [3:0]  window_remaining;
  logic        window_last;
  logic [63:0] hit;
  logic        hit_closed;
  logic [15:0] group_pass;
  logic        group_valid;
  logic [3:0]  quad_pass;
  logic        quad_valid;
  logic [15:0] group_next;
  logic [3:0]  quad_next;
  logic [2:0]  quad_count;
  logic        pixel_next;

  // Trigger on the first column seen while armed
  assign armed = arm & ~triggered;
  assign trigger = armed & (|col_sample);

  // Window of WINDOW samples starting with the trigger sample
  assign window_open = window_remaining != 4'd0;
  assign window_last = trigger ? (window_length == 4'd0) : (window_remaining == 4'd1);

  // Trigger state and window count
  always_ff @(posedge clk_always or negedge rst_n) begin
    if (!rst_n) begin
      triggered <= 1'b0;
      window_remaining <= 4'd0;
      sts_trigger <= 1'b0;
    end else begin
      triggered <= trigger | (triggered & ~px_recharge);
      sts_trigger <= trigger;
      if (trigger) begin
        window_remaining <= window_length;
      end else if (window_open) begin
        window_remaining <= window_remaining - 4'd1;
      end
    end
  end

  // Collect lit columns over the window
  always_ff @(posedge clk_validate) begin
    if (trigger) begin
      hit <= col_sample;
    end else begin
      hit <= hit | col_sample;
    end
  end

  // Count lit columns per group against T_GROUP
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_next[g] = ones4(hit[4*g +: 4]) > {1'b0, group_threshold};
    end
  end

  // Count passing groups per quadrant against T_QUAD
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quad_next[q] = ones4(group_pass[4*q +: 4]) > {1'b0, quad_threshold};
    end
  end

  // Count passing quadrants against T_PIXEL
  assign quad_count = ones4(quad_pass);
  assign pixel_next = quad_count > {1'b0, pixel_threshold};

  // Level registers, read when their stage is valid
  always_ff @(posedge clk_validate) begin
    group_pass <= group_next;
    quad_pass <= quad_next;
  end

  // Stage markers and result strobes
  always_ff @(posedge clk_validate or negedge rst_n) begin
    if (!rst_n) begin
      hit_closed <= 1'b0;
      group_valid <= 1'b0;
      quad_valid <= 1'b0;
      sts_done <= 1'b0;
      sts_pass <= 1'b0;
    end else begin
      hit_closed <= window_last;
      group_valid <= hit_closed;
      quad_valid <= group_valid;
      sts_done <= quad_valid;
      sts_pass <= quad_valid & pixel_next;
    end
  end

  assign validate_busy = hit_closed | group_valid | quad_valid | sts_done;

  // Closing sample to sts_done and sts_pass in four registers
  window_to_result : assert property (
    @(posedge clk_always) disable iff (!rst_n) $past(rst_n, 4) && $past(window_last, 4) |-> sts_done
  );
  result_from_window : assert property (
    @(posedge clk_always) disable iff (!rst_n) $past(rst_n, 4) && sts_done |-> $past(window_last, 4)
  );

  function automatic logic [2:0] ones4(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

endmodule
