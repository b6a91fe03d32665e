// Frame sequencer

module sequencer (
  input  logic             clk,
  input  logic             clk_always,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             run,
  input  logic             mask_enable,
  input  logic [3:0]       pixel_enable,
  input  logic [1:0]       temp_band,
  input  logic [3:0]       coinc,
  input  logic [7:0]       recharge_length,
  input  logic [15:0]      time_count,
  input  logic [15:0]      next_frame_number,

  input  logic [3:0]       sts_trigger,
  output logic [3:0]       ctl_arm,
  output logic [3:0]       ctl_read,
  output logic [3:0]       ctl_recharge,

  output logic             frame_active,
  output logic             frame_start,
  output logic             in_coincidence,
  output logic [3:0]       trigger_seen,
  input  logic [3:0]       accepted,
  input  logic             all_decided,

  output logic             row_load,
  output logic [4:0]       row_pair,
  output logic [1:0]       read_band,
  output logic             read_mask_enable,
  output logic             readout_busy,

  output logic             sorter_start,
  output logic [15:0]      coarse0,
  input  logic             sorter_busy,
  input  logic [3:0]       insert,
  input  logic [3:0]       result_received,
  output logic             frame_valid,
  input  logic             frame_ready,
  output logic [15:0]      frame_number,
  output logic [3:0]       frame_accepted,

  output logic             status_armed,
  output logic             status_frame,
  output logic             status_held,
  output logic             readout_started,
  output logic             dead_cycle
);

  typedef enum logic [2:0] {
    STOPPED,
    RECHARGING,
    WAITING,
    ARMED,
    DRAINING,
    FRAME,
    READOUT
  } state_t;

  localparam logic [5:0] LAST_READ_COUNT = 6'd33;

  state_t      state;
  state_t      state_next;
  logic [3:0]  arm_next;
  logic        any_seen;
  logic        idle;
  logic        frame_enable;
  logic        frame_clk;

  logic [3:0]  coinc_latched;
  logic [3:0]  coinc_window;
  logic [3:0]  frame_age;
  logic [3:0]  age_now;
  logic        disarm_now;
  logic        window_closed;
  logic        decide;
  logic        start_read;
  logic        start_recharge;
  logic        arm_now;
  logic [7:0]  recharge_count;
  logic [7:0]  recharge_load;
  logic        recharge_done;
  logic [1:0]  drain_count;
  logic [5:0]  read_count;

  logic [3:0]  read_pixels;
  logic [3:0]  received;
  logic        frame_pending;
  logic        path_free;

  assign any_seen = trigger_seen != 4'd0;
  assign frame_start = any_seen && (state == ARMED || state == DRAINING);

  // Time the coincidence window from the first trigger seen
  assign coinc_window = frame_start ? coinc : coinc_latched;
  assign age_now = frame_start ? 4'd0 : frame_age;
  assign in_coincidence = age_now <= coinc_window;
  assign disarm_now = 5'(age_now) + 5'd3 >= 5'(coinc_window);
  assign window_closed = frame_age >= coinc_latched;
  assign decide = state == FRAME && window_closed && all_decided;
  assign start_read = decide && accepted != 4'd0;

  // Take RECHARGE below 4 as 4
  // The count is loaded in the cycle of the recharge strobe and ends RECHARGE - 1 cycles later.
  assign recharge_load = recharge_length < 8'd4 ? 8'd2 : recharge_length - 8'd2;
  assign recharge_done = recharge_count == 8'd0 && !ctl_recharge[0];

  // Check that the result path is free
  assign path_free = (read_pixels & ~received) == 4'd0 && !frame_pending && !frame_valid && frame_ready;

  // Select the next state
  always_comb begin
    state_next = state;
    start_recharge = 1'b0;
    arm_now = 1'b0;
    case (state)
      STOPPED: begin
        if (run) begin
          start_recharge = 1'b1;
          state_next = RECHARGING;
        end
      end
      RECHARGING: begin
        if (recharge_done) begin
          if (!run) begin
            state_next = STOPPED;
          end else if (path_free) begin
            arm_now = 1'b1;
            state_next = ARMED;
          end else begin
            state_next = WAITING;
          end
        end
      end
      WAITING: begin
        if (!run) begin
          state_next = STOPPED;
        end else if (path_free) begin
          start_recharge = 1'b1;
          state_next = RECHARGING;
        end
      end
      ARMED: begin
        if (any_seen) begin
          state_next = FRAME;
        end else if (!run) begin
          state_next = DRAINING;
        end
      end
      DRAINING: begin
        if (any_seen) begin
          state_next = FRAME;
        end else if (drain_count == 2'd0) begin
          state_next = STOPPED;
        end
      end
      FRAME: begin
        if (start_read) begin
          state_next = READOUT;
        end else if (decide) begin
          start_recharge = 1'b1;
          state_next = RECHARGING;
        end
      end
      READOUT: begin
        if (read_count == LAST_READ_COUNT) begin
          start_recharge = 1'b1;
          state_next = RECHARGING;
        end
      end
      default: begin
        state_next = STOPPED;
      end
    endcase
  end

  // Set or drop the arm levels
  // Clearing RUN disarms an armed die at once, but lets a frame in progress run its course.
  always_comb begin
    if (arm_now) begin
      arm_next = pixel_enable;
    end else if ((state == ARMED && !run) || ((frame_start || state == FRAME) && disarm_now)) begin
      arm_next = 4'd0;
    end else begin
      arm_next = ctl_arm;
    end
  end

  // Register state, arm levels and triggers
  always_ff @(posedge clk_always or negedge rst_n) begin
    if (!rst_n) begin
      state <= STOPPED;
      ctl_arm <= 4'd0;
      trigger_seen <= 4'd0;
    end else begin
      state <= state_next;
      ctl_arm <= arm_next;
      trigger_seen <= sts_trigger;
    end
  end

  // Stop the frame branch in armed idle
  assign idle = (state == ARMED && run && !any_seen) || (state == STOPPED && !run);
  assign frame_enable = !idle
                     || result_received != 4'd0
                     || frame_pending
                     || frame_valid
                     || !rst_n;

  clock_gate u_gate_frame (
    .clk         (clk),
    .enable      (frame_enable),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  // Count and strobe the frame steps
  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_read <= 4'd0;
      ctl_recharge <= 4'd0;
      coinc_latched <= 4'd0;
      frame_age <= 4'd0;
      recharge_count <= 8'd0;
      drain_count <= 2'd0;
      read_count <= 6'd0;
      sorter_start <= 1'b0;
    end else begin
      ctl_read <= start_read ? accepted : 4'd0;
      ctl_recharge <= {4{start_recharge}};
      sorter_start <= frame_start;

      if (frame_start) begin
        coinc_latched <= coinc;
      end

      // Saturate the age, because no trigger of the frame is seen after age 15
      if ((frame_start || state == FRAME) && age_now != 4'd15) begin
        frame_age <= age_now + 4'd1;
      end

      if (ctl_recharge[0]) begin
        recharge_count <= recharge_load;
      end else if (recharge_count != 8'd0) begin
        recharge_count <= recharge_count - 8'd1;
      end

      // Watch for triggers up to three cycles after RUN is cleared, because they may be on their way
      if (state == ARMED) begin
        drain_count <= 2'd2;
      end else if (drain_count != 2'd0) begin
        drain_count <= drain_count - 2'd1;
      end

      if (state == READOUT) begin
        read_count <= read_count + 6'd1;
      end else begin
        read_count <= 6'd0;
      end
    end
  end

  // Describe the frame
  // The sorter starts one cycle after the first trigger is seen, when the time base is three
  // cycles past the coarse count of that trigger.
  assign coarse0 = time_count - 16'd3;

  always_ff @(posedge frame_clk) begin
    if (sorter_start) begin
      frame_number <= next_frame_number;
    end
    if (start_read) begin
      frame_accepted <= accepted;
      read_band <= temp_band;
      read_mask_enable <= mask_enable;
    end
  end

  // Track the result path
  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pixels <= 4'd0;
      received <= 4'd0;
      frame_pending <= 1'b0;
      frame_valid <= 1'b0;
    end else begin
      if (start_read) begin
        read_pixels <= accepted;
        received <= 4'd0;
      end else begin
        received <= received | result_received;
      end

      // Offer the description once the sorter holds every accepted pixel
      if (start_read) begin
        frame_pending <= 1'b1;
      end else if (frame_pending && !sorter_busy && insert == 4'd0) begin
        frame_pending <= 1'b0;
      end
      if (frame_pending && !sorter_busy && insert == 4'd0) begin
        frame_valid <= 1'b1;
      end else if (frame_ready) begin
        frame_valid <= 1'b0;
      end
    end
  end

  // Drive the readout rows
  assign row_load = state == READOUT && read_count < 6'd32;
  assign row_pair = read_count[4:0];
  assign readout_busy = state == READOUT;

  // Report status
  assign frame_active = state == FRAME || state == READOUT || frame_start;
  assign status_armed = state == ARMED;
  assign status_frame = state == FRAME || state == READOUT;
  assign status_held = state == WAITING;
  assign readout_started = start_read;
  assign dead_cycle = state == WAITING;

  // Check that no pixel is armed in a frame
  no_arm_in_frame : assert property (
    @(posedge clk) disable iff (!rst_n) status_frame |=> (ctl_arm & ~$past(ctl_arm)) == 4'd0
  );

endmodule
