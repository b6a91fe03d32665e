// Partition configuration window

module pixel_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_sel,
  input  logic        cfg_we,
  input  logic [5:0]  cfg_addr,
  input  logic [9:0]  cfg_wdata,
  input  logic        armed,
  input  logic        triggered,
  input  logic        results_pending,
  input  logic        sts_trigger,
  input  logic [23:0] sts_timestamp,
  output logic [31:0] cfg_rdata,
  output logic        access,
  output logic [3:0]  window_length,
  output logic [1:0]  group_threshold,
  output logic [1:0]  quad_threshold,
  output logic [1:0]  pixel_threshold
);

  localparam logic [5:0] CONFIG_WORD = 6'h00;
  localparam logic [5:0] STATUS_WORD = 6'h01;
  localparam logic [5:0] TRIGGERS_WORD = 6'h02;
  localparam logic [5:0] LAST_TIME_WORD = 6'h03;

  logic        write;
  logic [5:0]  address;
  logic [9:0]  write_data;
  logic [15:0] trigger_count;
  logic [31:0] read_word;

  // Register the access
  always_ff @(posedge clk) begin
    write <= cfg_we;
    address <= cfg_addr;
    write_data <= cfg_wdata;
  end

  // CONFIG and TRIGGERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
      window_length <= 4'd7;
      group_threshold <= 2'd0;
      quad_threshold <= 2'd0;
      pixel_threshold <= 2'd0;
      trigger_count <= 16'd0;
    end else begin
      access <= cfg_sel;
      if (access && write && address == CONFIG_WORD) begin
        window_length <= write_data[3:0];
        group_threshold <= write_data[5:4];
        quad_threshold <= write_data[7:6];
        pixel_threshold <= write_data[9:8];
      end
      if (sts_trigger) begin
        trigger_count <= trigger_count + 16'd1;
      end
    end
  end

  // Select the read word, spare words read zero
  always_comb begin
    case (address)
      CONFIG_WORD: read_word = {22'd0, pixel_threshold, quad_threshold, group_threshold, window_length};
      STATUS_WORD: read_word = {29'd0, results_pending, triggered, armed};
      TRIGGERS_WORD: read_word = {16'd0, trigger_count};
      LAST_TIME_WORD: read_word = {8'd0, sts_timestamp};
      default: read_word = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
    end else if (access && !write) begin
      cfg_rdata <= read_word;
    end
  end

endmodule
