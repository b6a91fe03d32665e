// Event builder

module event_builder
  import spc_pkg::*;
#(
  localparam int RECORD_BEATS = 2 + EVENT_BIN_BEATS
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               frame_valid,
  output logic                               frame_ready,
  input  logic [15:0]                        frame_number,
  input  logic [3:0]                         frame_accepted,
  input  logic [2:0]                         frame_pixel_count,
  input  logic [3:0][1:0]                    frame_order,
  input  logic [23:0]                        frame_first_timestamp,
  input  logic [3:0]                         record_valid,
  input  logic [3:0][RECORD_BEATS-1:0][63:0] record_beats,
  output logic [3:0]                         record_release,
  output logic                               fifo_write,
  output logic [63:0]                        fifo_write_data,
  input  logic                               fifo_full
);

  localparam int BEAT_INDEX_WIDTH = $clog2(RECORD_BEATS);

  logic                                control_clk;
  logic                                control_enable;
  logic                                data_clk;

  logic [1:0]                          queued;
  logic                                write_slot;
  logic                                read_slot;
  logic [54:0]                         slots [2];
  logic [54:0]                         head;
  logic [15:0]                         head_number;
  logic [3:0]                          head_accepted;
  logic [2:0]                          head_count;
  logic [3:0][1:0]                     head_order;
  logic [23:0]                         head_timestamp;

  logic                                active;
  logic [3:0][1:0]                     active_order;
  logic [1:0]                          last_index;
  logic [1:0]                          record_index;
  logic [BEAT_INDEX_WIDTH-1:0]         beat_index;

  logic                                take;
  logic                                start;
  logic                                send;
  logic                                last_beat;
  logic                                last_record;
  logic [1:0]                          current_pixel;
  logic [5:0]                          header_beats;
  logic [63:0]                         header;
  logic [RECORD_BEATS-1:0][63:0]       current_record;
  logic [63:0]                         record_beat;

  // Handshake and sequencing terms
  assign frame_ready = queued != 2'd2;
  assign take = frame_valid && frame_ready;
  assign start = queued != 2'd0 && !active && !fifo_full;
  assign current_pixel = active_order[record_index];
  assign send = active && record_valid[current_pixel] && !fifo_full;
  assign last_beat = beat_index == BEAT_INDEX_WIDTH'(RECORD_BEATS - 1);
  assign last_record = record_index == last_index;

  // The slot and data gates sit behind the control gate, whose enable covers theirs, so that in
  // armed idle the tree stops at the control gate.
  // Description queue, two deep
  // The sequencer re-arms only while frame_ready is high. At 32 bins an event ends about 124
  // cycles after its readout starts, so the next description waits behind it, and the second
  // slot keeps frame_ready high for the frame after.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic        slot_clk;
    logic [54:0] slot_data;

    clock_gate u_gate (
      .clk         (control_clk),
      .enable      ((take && write_slot == 1'(slot)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= {frame_number, frame_accepted, frame_pixel_count, frame_order,
                    frame_first_timestamp};
    end

    assign slots[slot] = slot_data;
  end

  assign head = slots[read_slot];
  assign {head_number, head_accepted, head_count, head_order, head_timestamp} = head;

  // Control clock
  assign control_enable = frame_valid
                       || queued != 2'd0
                       || active
                       || fifo_write
                       || record_release != 4'd0;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Queue pointers
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      queued <= queued + 2'(take) - 2'(start);
      if (take) begin
        write_slot <= !write_slot;
      end
      if (start) begin
        read_slot <= !read_slot;
      end
    end
  end

  // Record sequence
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_order <= '0;
      last_index <= 2'd0;
      record_index <= 2'd0;
      beat_index <= '0;
    end else begin
      if (start) begin
        active <= head_count != 3'd0;
        active_order <= head_order;
        last_index <= 2'(head_count - 3'd1);
        record_index <= 2'd0;
        beat_index <= '0;
      end else if (send) begin
        if (last_beat) begin
          beat_index <= '0;
          record_index <= record_index + 2'd1;
          if (last_record) begin
            active <= 1'b0;
          end
        end else begin
          beat_index <= beat_index + 1'b1;
        end
      end
    end
  end

  // Write strobe and record release
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 1'b0;
      record_release <= 4'd0;
    end else begin
      fifo_write <= start || send;
      if (send && last_beat) begin
        record_release <= 4'd1 << current_pixel;
      end else begin
        record_release <= 4'd0;
      end
    end
  end

  // Header beat
  assign header_beats = 6'(1 + 6'(head_count) * 6'(RECORD_BEATS));
  assign header = {head_number, head_accepted, header_beats, 14'd0, head_timestamp};

  // Select the record beat, with unused index values reading zero
  assign current_record = record_beats[current_pixel];

  always_comb begin
    record_beat = 64'd0;
    for (int beat = 0; beat < RECORD_BEATS; beat++) begin
      record_beat |= current_record[beat] & {64{beat_index == BEAT_INDEX_WIDTH'(beat)}};
    end
  end

  // Beat data
  clock_gate u_data_gate (
    .clk         (control_clk),
    .enable      (start || send || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (start) begin
      fifo_write_data <= header;
    end else begin
      fifo_write_data <= record_beat;
    end
  end

  // Description rules
  pixel_count_matches: assert property (@(posedge clk) disable iff (!rst_n)
    take |-> 3'(frame_accepted[0]) + 3'(frame_accepted[1]) + 3'(frame_accepted[2])
             + 3'(frame_accepted[3]) == frame_pixel_count);

  for (genvar position = 0; position < 4; position++) begin : g_order_rule
    order_pixel_accepted: assert property (@(posedge clk) disable iff (!rst_n)
      take && frame_pixel_count > 3'(position) |-> frame_accepted[frame_order[position]]);
  end

endmodule
