// Die registers and access decode

module control_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             access_start,
  input  logic             access_write,
  input  logic [15:0]      access_address,
  input  logic [31:0]      access_write_data,
  output logic             access_done,
  output logic [31:0]      access_read_data,

  output logic             run,
  output logic             mask_enable,
  output logic [3:0]       pixel_enable,
  output logic [1:0]       temp_band,
  output logic [3:0]       coinc,
  output logic [7:0]       recharge_length,

  input  logic             status_armed,
  input  logic             status_frame,
  input  logic             status_held,
  input  logic             frame_started,
  input  logic             readout_started,
  input  logic [3:0]       pixel_aborted,
  input  logic             dead_cycle,
  input  logic [15:0]      time_count,
  output logic [15:0]      next_frame_number,

  output logic             table_write,
  output logic [4:0]       table_address,
  output logic [31:0]      table_write_data,
  input  logic [31:0]      table_read_data,

  output logic [3:0]       cfg_sel,
  output logic             cfg_we,
  output logic [5:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0][31:0] cfg_rdata,

  output logic             mask_request,
  output logic             mask_write,
  output logic [10:0]      mask_address,
  output logic [31:0]      mask_write_data,
  input  logic             mask_done,
  input  logic [31:0]      mask_read_data
);

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] TEMP_BAND = 8'h01;
  localparam logic [7:0] COINC = 8'h02;
  localparam logic [7:0] RECHARGE = 8'h03;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] FRAME_COUNT = 8'h09;
  localparam logic [7:0] EVENT_COUNT = 8'h0A;
  localparam logic [7:0] ABORT_COUNT = 8'h0B;
  localparam logic [7:0] DEAD_COUNT = 8'h0C;
  localparam logic [7:0] TIME = 8'h0D;

  logic        die_space;
  logic        table_space;
  logic        window_space;
  logic        mask_space;
  logic [1:0]  window_pixel;
  logic        die_write;
  logic        quick_done;
  logic [31:0] die_read_data;

  logic        control_clk;
  logic        counter_enable;
  logic        counter_clk;
  logic        access_enable;
  logic        access_clk;
  logic        window_read_enable;
  logic        window_read_clk;
  logic [1:0]  table_step;
  logic        table_done;
  logic [2:0]  window_step;
  logic        window_done;
  logic [3:0][31:0] window_read_data;

  localparam int FRAMES = 0;
  localparam int EVENTS = 1;
  localparam int ABORTS = 2;
  localparam int DEAD = 3;

  logic [3:0][2:0]  counter_step;
  logic [3:0][2:0]  step;
  logic [3:0]       near_wrap;
  logic [3:0][15:0] lower_next;
  logic [3:0]       upper_carry;
  logic [3:0][31:0] count;

  // Decode the address spaces
  assign die_space = access_address[15:8] == 8'h00;
  assign table_space = access_address[15:5] == 11'h008;
  assign window_space = access_address[15:8] == 8'h02;
  assign mask_space = access_address[15:11] == 5'h01;
  assign window_pixel = access_address[7:6];

  // Write the die control registers
  // Gates also open during reset, so that a simulation that starts in reset applies the values.
  assign die_write = access_start && access_write && die_space;

  clock_gate u_gate_control (
    .clk         (clk),
    .enable      (die_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      mask_enable <= 1'b0;
      pixel_enable <= 4'hF;
      temp_band <= 2'd0;
      coinc <= 4'd7;
      recharge_length <= 8'd16;
    end else begin
      case (access_address[7:0])
        CTRL: begin
          run <= access_write_data[0];
          mask_enable <= access_write_data[1];
          pixel_enable <= access_write_data[7:4];
        end
        TEMP_BAND: begin
          temp_band <= access_write_data[1:0];
        end
        COINC: begin
          coinc <= access_write_data[3:0];
        end
        RECHARGE: begin
          recharge_length <= access_write_data[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Count frames, events, aborts and dead cycles
  assign counter_step = {3'(dead_cycle),
                         3'(pixel_aborted[0]) + 3'(pixel_aborted[1]) + 3'(pixel_aborted[2]) + 3'(pixel_aborted[3]),
                         3'(readout_started),
                         3'(frame_started)};
  assign counter_enable = counter_step != '0 || step != '0 || !rst_n;

  clock_gate u_gate_counter (
    .clk         (clk),
    .enable      (counter_enable),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  // Step each counter in two halves
  // The steps are registered, and a register marks a lower half at 0xFFF8 or above, so the
  // upper half's carry is known from registers and no carry runs through 32 bits in a cycle.
  for (genvar counter = 0; counter < 4; counter++) begin : g_counter
    assign lower_next[counter] = count[counter][15:0] + 16'(step[counter]);
    assign upper_carry[counter] = near_wrap[counter] && 4'(count[counter][2:0]) + 4'(step[counter]) > 4'd7;
  end

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      near_wrap <= '0;
      count <= '0;
    end else begin
      step <= counter_step;
      for (int counter = 0; counter < 4; counter++) begin
        count[counter][15:0] <= lower_next[counter];
        near_wrap[counter] <= lower_next[counter][15:3] == 13'h1FFF;
        if (upper_carry[counter]) begin
          count[counter][31:16] <= count[counter][31:16] + 16'd1;
        end
      end
    end
  end

  assign next_frame_number = count[FRAMES][15:0];

  // Read the die space
  always_comb begin
    case (access_address[7:0])
      CTRL: die_read_data = {24'd0, pixel_enable, 2'd0, mask_enable, run};
      TEMP_BAND: die_read_data = {30'd0, temp_band};
      COINC: die_read_data = {28'd0, coinc};
      RECHARGE: die_read_data = {24'd0, recharge_length};
      STATUS: die_read_data = {29'd0, status_held, status_frame, status_armed};
      FRAME_COUNT: die_read_data = count[FRAMES];
      EVENT_COUNT: die_read_data = count[EVENTS];
      ABORT_COUNT: die_read_data = count[ABORTS];
      DEAD_COUNT: die_read_data = count[DEAD];
      TIME: die_read_data = {16'd0, time_count};
      default: die_read_data = 32'd0;
    endcase
  end

  // Pass write data to the tables
  assign table_write_data = access_write_data;

  // Pass mask word accesses
  assign mask_write = access_write;
  assign mask_address = access_address[10:0];
  assign mask_write_data = access_write_data;

  // Finish die and unused accesses at once
  assign quick_done = access_start && !table_space && !window_space && !mask_space;

  // Sequence table, window and mask accesses
  // A window access is registered at both ends, so its read data is back in the fourth cycle.
  assign table_done = (table_step == 2'd1 && table_write) || table_step == 2'd2;
  assign access_enable = access_start || table_step != 2'd0 || window_step != 3'd0 || mask_request || !rst_n;

  clock_gate u_gate_access (
    .clk         (clk),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_step <= 2'd0;
      table_write <= 1'b0;
      table_address <= 5'd0;
      window_step <= 3'd0;
      mask_request <= 1'b0;
      cfg_sel <= 4'd0;
      cfg_we <= 1'b0;
      cfg_addr <= 6'd0;
    end else begin
      if (access_start && table_space) begin
        table_step <= 2'd1;
      end else if (table_step == 2'd1 && !table_write) begin
        table_step <= 2'd2;
      end else begin
        table_step <= 2'd0;
      end
      table_write <= access_start && table_space && access_write;
      if (access_start && table_space) begin
        table_address <= access_address[4:0];
      end

      if (access_start && window_space) begin
        window_step <= 3'd1;
      end else if (window_done) begin
        window_step <= 3'd0;
      end else if (window_step != 3'd0) begin
        window_step <= window_step + 3'd1;
      end

      if (access_start && mask_space) begin
        mask_request <= 1'b1;
      end else if (mask_done) begin
        mask_request <= 1'b0;
      end

      cfg_sel <= access_start && window_space ? 4'd1 << window_pixel : 4'd0;
      if (access_start && window_space) begin
        cfg_we <= access_write;
        cfg_addr <= access_address[5:0];
      end
    end
  end

  always_ff @(posedge access_clk) begin
    if (access_start && window_space) begin
      cfg_wdata <= access_write_data;
    end
  end

  // Register the partitions' read data
  assign window_read_enable = window_step == 3'd3;
  assign window_done = window_step == 3'd4;

  clock_gate u_gate_window_read (
    .clk         (clk),
    .enable      (window_read_enable),
    .test_enable (scan_en),
    .gated_clk   (window_read_clk)
  );

  always_ff @(posedge window_read_clk) begin
    window_read_data <= cfg_rdata;
  end

  // Return the completion and data
  assign access_done = quick_done || table_done || window_done || (mask_request && mask_done);

  always_comb begin
    if (table_step != 2'd0) begin
      access_read_data = table_read_data;
    end else if (window_done) begin
      access_read_data = window_read_data[window_pixel];
    end else if (mask_request) begin
      access_read_data = mask_read_data;
    end else if (die_space) begin
      access_read_data = die_read_data;
    end else begin
      access_read_data = 32'd0;
    end
  end

endmodule
