// Register port

module register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        clk_always,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  logic        reg_ready;
  logic        core_ready_sync;
  logic        ack_sync;
  logic        request_flag;
  logic        take_request;
  logic        finish_request;
  logic        hold_clk;
  logic        read_clk;
  logic        hold_write;
  logic [15:0] hold_address;
  logic [31:0] hold_write_data;

  logic [4:0]  ready_delay;
  logic        core_ready;
  logic        reg_ready_sync;
  logic        request_sync;
  logic        link_up;
  logic        request_seen;
  logic        busy;
  logic        cancelled;
  logic        ack_flag;
  logic        access_enable;
  logic        access_clk;
  logic        copy_clk;
  logic        result_clk;
  logic        issue;
  logic        complete;
  logic [31:0] read_hold;

  // Take and finish requests
  assign take_request = reg_req && !reg_ack && !request_flag && !ack_sync && reg_ready && core_ready_sync;
  assign finish_request = request_flag && ack_sync;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ready <= 1'b0;
    end else begin
      reg_ready <= 1'b1;
    end
  end

  // Drop a pending request while the core is not ready
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_flag <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (finish_request || !core_ready_sync) begin
        request_flag <= 1'b0;
      end else if (take_request) begin
        request_flag <= 1'b1;
      end
      if (finish_request) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Hold the request
  clock_gate u_gate_hold (
    .clk         (reg_clk),
    .enable      (take_request),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= reg_we;
    hold_address <= reg_addr;
    hold_write_data <= reg_wdata;
  end

  // Register the read data
  // Every gate of registers with a reset also opens during reset, so that a simulation that
  // starts with the reset already low still resets them.
  clock_gate u_gate_read (
    .clk         (reg_clk),
    .enable      (finish_request || !reg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= read_hold;
    end
  end

  // Synchronize the core flags
  bit_sync u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (ack_flag),
    .data_out (ack_sync)
  );

  bit_sync u_core_ready_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (core_ready),
    .data_out (core_ready_sync)
  );

  // Synchronize the register side flags
  bit_sync u_request_sync (
    .clk      (clk_always),
    .rst_n    (rst_n),
    .data_in  (request_flag),
    .data_out (request_sync)
  );

  bit_sync u_reg_ready_sync (
    .clk      (clk_always),
    .rst_n    (rst_n),
    .data_in  (reg_ready),
    .data_out (reg_ready_sync)
  );

  // Raise core ready five cycles after reset
  // The partitions leave reset two cycles after the top, so this is three cycles after them.
  always_ff @(posedge clk_always or negedge rst_n) begin
    if (!rst_n) begin
      ready_delay <= 5'd0;
    end else begin
      ready_delay <= {ready_delay[3:0], 1'b1};
    end
  end

  assign core_ready = ready_delay[4];

  // Start, complete and acknowledge accesses
  // A request is checked again one cycle after it is seen. Its flag and the register side's
  // ready flag pass through equal synchronizers, so a request that arrives after reg_rst_n
  // has fallen is always dropped by the second look.
  assign link_up = core_ready && reg_ready_sync;
  assign issue = request_seen && request_sync && link_up;
  assign complete = busy && access_done;
  assign access_enable = request_sync || request_seen || busy || ack_flag || !rst_n;

  clock_gate u_gate_access (
    .clk         (clk),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      access_start <= 1'b0;
      busy <= 1'b0;
      cancelled <= 1'b0;
      ack_flag <= 1'b0;
    end else begin
      request_seen <= request_sync && link_up && !request_seen && !busy && !ack_flag;
      access_start <= issue;

      // Complete a started access, but acknowledge it only if the register side stayed up
      if (issue) begin
        busy <= 1'b1;
      end else if (complete) begin
        busy <= 1'b0;
      end
      if (issue || complete) begin
        cancelled <= 1'b0;
      end else if (busy && !reg_ready_sync) begin
        cancelled <= 1'b1;
      end

      if (complete && !cancelled && request_sync && reg_ready_sync) begin
        ack_flag <= 1'b1;
      end else if (!request_sync || !reg_ready_sync) begin
        ack_flag <= 1'b0;
      end
    end
  end

  // Copy the request at the start
  clock_gate u_gate_copy (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    access_write <= hold_write;
    access_address <= hold_address;
    access_write_data <= hold_write_data;
  end

  // Hold the read data
  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    read_hold <= access_read_data;
  end

endmodule
