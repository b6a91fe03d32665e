// Event FIFO

module event_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [63:0] write_data,
  output logic        full,
  output logic        ev_valid,
  output logic [63:0] ev_data,
  input  logic        ev_ready
);

  // The ev_data register is the sixteenth entry
  localparam int DEPTH = 16;
  localparam int STORE_DEPTH = DEPTH - 1;

  logic [63:0] store [STORE_DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  store_count;
  logic        control_clk;
  logic        output_clk;
  logic [63:0] head;

  logic        pop;
  logic        refill;
  logic [4:0]  total_after_write;
  logic [3:0]  count_after_write;

  // Storage entries
  // The entry gates sit behind the control gate, whose enable covers theirs, so that in armed idle
  // the tree stops at the control gate. The output gate stays on the root clock, because ev_data
  // is a port register.
  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_store
    logic        entry_clk;
    logic [63:0] entry_data;

    clock_gate u_gate (
      .clk         (control_clk),
      .enable      ((write && write_pointer == 4'(entry)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign store[entry] = entry_data;
  end

  // Moves this cycle
  // ev_ready arrives late, so it only selects between next states formed from registers.
  assign pop = ev_valid && ev_ready;
  assign refill = (!ev_valid || ev_ready) && store_count != 4'd0;
  assign count_after_write = store_count + 4'(write);
  assign total_after_write = 5'(store_count) + 5'(ev_valid) + 5'(write);

  // Control clock
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (write || ev_valid || store_count != 4'd0 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Pointers, count and output valid
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      store_count <= 4'd0;
      ev_valid <= 1'b0;
      full <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer == 4'(STORE_DEPTH - 1) ? 4'd0 : write_pointer + 4'd1;
      end
      if (refill) begin
        read_pointer <= read_pointer == 4'(STORE_DEPTH - 1) ? 4'd0 : read_pointer + 4'd1;
        store_count <= count_after_write - 4'd1;
      end else begin
        store_count <= count_after_write;
      end
      ev_valid <= refill || (ev_valid && !ev_ready);

      // Full leaves room for the write that the builder may already have issued
      if (pop) begin
        full <= total_after_write > 5'(DEPTH - 1);
      end else begin
        full <= total_after_write > 5'(DEPTH - 2);
      end
    end
  end

  // Output register
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (refill || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Select the head entry, with the unused pointer value reading zero
  always_comb begin
    head = 64'd0;
    for (int entry = 0; entry < STORE_DEPTH; entry++) begin
      head |= store[entry] & {64{read_pointer == 4'(entry)}};
    end
  end

  always_ff @(posedge output_clk) begin
    ev_data <= head;
  end

  // FIFO rules
  store_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    write |-> store_count < 4'(STORE_DEPTH) || refill);

endmodule
