// Mask memory and capture

module mask_store (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              row_load,
  input  logic [4:0]        row_pair,
  input  logic [1:0]        read_band,
  input  logic              read_mask_enable,
  input  logic              readout_busy,

  input  logic              mask_request,
  input  logic              mask_write,
  input  logic [10:0]       mask_address,
  input  logic [31:0]       mask_write_data,
  output logic              mask_done,
  output logic [31:0]       mask_read_data,

  output logic [3:0][127:0] mask_bits,
  output logic              mask_capture_valid
);

  logic        fetch;
  logic        access_busy;
  logic        access_issue;
  logic        sram_load;
  logic        pin_clk;
  logic        sram_clock_enable;
  logic        sram_clk;
  logic [2:0]  memory_index;

  logic [7:0]  address0;
  logic [7:0]  address1;
  logic [31:0] write_data0;
  logic        write_enable0_n;
  logic [7:0]  select0_n;
  logic [7:0]  select1_n;

  logic        stage_enable;
  logic        stage_clk;
  logic        fetch_stage;
  logic        read_stage;
  logic        write_stage;
  logic        capture_readout;
  logic        capture_access;
  logic        write_finish;
  logic        capture_zero;

  logic [7:0][1:0][31:0] read_data;
  logic [7:0][1:0][31:0] capture;
  logic [7:0][1:0]       capture_enable;

  assign memory_index = mask_address[10:8];

  // Issue a readout fetch or an access
  // A register access waits for the whole readout window, so the two never meet at the pins.
  assign fetch = row_load && read_mask_enable;
  assign access_busy = read_stage || write_stage || capture_access || write_finish || mask_done;
  assign access_issue = mask_request && !access_busy && !readout_busy;
  assign sram_load = fetch || access_issue;

  // Load the SRAM pins
  // This gate and the capture gates sit behind the stage gate, whose enable covers both of
  // theirs, so that in armed idle the tree stops at the stage gate. The pin registers have no reset. They are loaded only for an access, and the SRAM clock runs
  // only in the cycle after a load, so a cycle already issued when rst_n falls completes and no
  // new one starts.
  clock_gate u_gate_pins (
    .clk         (stage_clk),
    .enable      (sram_load),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    if (fetch) begin
      address0 <= {read_band, row_pair, 1'b0};
      address1 <= {read_band, row_pair, 1'b1};
    end else begin
      address0 <= mask_address[7:0];
      address1 <= mask_address[7:0];
    end
    write_data0 <= mask_write_data;
    write_enable0_n <= !(access_issue && mask_write);
    for (int index = 0; index < 8; index++) begin
      select0_n[index] <= !(fetch || (access_issue && mask_write && memory_index == 3'(index)));
      select1_n[index] <= !(fetch || (access_issue && !mask_write && memory_index == 3'(index)));
    end
  end

  // Gate the SRAM clocks, open in the cycle after a load
  always_ff @(posedge clk) begin
    sram_clock_enable <= sram_load;
  end

  clock_gate u_gate_sram (
    .clk         (clk),
    .enable      (sram_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  // Instantiate the memories
  mask_sram u_mask0 (
    .clk0   (sram_clk),
    .csb0   (select0_n[0]),
    .web0   (write_enable0_n),
    .wmask0 (4'hF),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (read_data[0][0]),
    .clk1   (sram_clk),
    .csb1   (select1_n[0]),
    .addr1  (address1),
    .dout1  (read_data[0][1])
  );

  mask_sram u_mask1 (
    .clk0   (sram_clk),
    .csb0   (select0_n[1]),
    .web0   (write_enable0_n),
    .wmask0 (4'hF),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (read_data[1][0]),
    .clk1   (sram_clk),
    .csb1   (select1_n[1]),
    .addr1  (address1),
    .dout1  (read_data[1][1])
  );

  mask_sram u_mask2 (
    .clk0   (sram_clk),
    .csb0   (select0_n[2]),
    .web0   (write_enable0_n),
    .wmask0 (4'hF),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (read_data[2][0]),
    .clk1   (sram_clk),
    .csb1   (select1_n[2]),
    .addr1  (address1),
    .dout1  (read_data[2][1])
  );

  mask_sram u_mask3 (
    .clk0   (sram_clk),
    .csb0   (select0_n[3]),
    .web0   (write_enable0_n),
    .wmask0 (4'hF),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (read_data[3][0]),
    .clk1   (sram_clk),
    .csb1   (select1_n[3]),
    .addr1  (address1),
    .dout1  (read_data[3][1])
  );

  mask_sram u_mask4 (
    .clk0   (sram_clk),
    .csb0   (select0_n[4]),
    .web0   (write_enable0_n),
    .wmask0 (4'hF),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (read_data[4][0]),
    .clk1   (sram_clk),
    .csb1   (select1_n[4]),
    .addr1  (address1),
    .dout1  (read_data[4][1])
  );

  mask_sram u_mask5 (
    .clk0   (sram_clk),
    .csb0   (select0_n[5]),
    .web0   (write_enable0_n),
    .wmask0 (4'hF),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (read_data[5][0]),
    .clk1   (sram_clk),
    .csb1   (select1_n[5]),
    .addr1  (address1),
    .dout1  (read_data[5][1])
  );

  mask_sram u_mask6 (
    .clk0   (sram_clk),
    .csb0   (select0_n[6]),
    .web0   (write_enable0_n),
    .wmask0 (4'hF),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (read_data[6][0]),
    .clk1   (sram_clk),
    .csb1   (select1_n[6]),
    .addr1  (address1),
    .dout1  (read_data[6][1])
  );

  mask_sram u_mask7 (
    .clk0   (sram_clk),
    .csb0   (select0_n[7]),
    .web0   (write_enable0_n),
    .wmask0 (4'hF),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (read_data[7][0]),
    .clk1   (sram_clk),
    .csb1   (select1_n[7]),
    .addr1  (address1),
    .dout1  (read_data[7][1])
  );

  // Step the access stages
  assign stage_enable = row_load
                     || access_issue
                     || fetch_stage
                     || read_stage
                     || write_stage
                     || capture_readout
                     || capture_access
                     || write_finish
                     || mask_done
                     || !rst_n;

  clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_stage <= 1'b0;
      read_stage <= 1'b0;
      write_stage <= 1'b0;
      capture_readout <= 1'b0;
      capture_access <= 1'b0;
      write_finish <= 1'b0;
      mask_done <= 1'b0;
    end else begin
      fetch_stage <= row_load;
      read_stage <= access_issue && !mask_write;
      write_stage <= access_issue && mask_write;
      capture_readout <= fetch_stage;
      capture_access <= read_stage;
      write_finish <= write_stage;
      mask_done <= capture_access || write_finish;
    end
  end

  // Capture after the half-cycle read
  // With MASK_EN low the SRAMs are not read and the registers load zero.
  assign capture_zero = capture_readout && !read_mask_enable;

  for (genvar memory = 0; memory < 8; memory++) begin : g_capture
    for (genvar port = 0; port < 2; port++) begin : g_port
      logic        capture_clk;
      logic [31:0] capture_word;

      assign capture_enable[memory][port] = capture_readout
                                         || (capture_access && port == 1 && memory_index == 3'(memory));

      clock_gate u_gate_capture (
        .clk         (stage_clk),
        .enable      (capture_enable[memory][port]),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
      );

      always_ff @(posedge capture_clk) begin
        capture_word <= capture_zero ? 32'd0 : read_data[memory][port];
      end

      assign capture[memory][port] = capture_word;
    end
  end

  // Map memories to pixels
  // Pixel p takes memories 2p and 2p + 1, even row on port 0 and odd row on port 1.
  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pixel
    assign mask_bits[pixel] = {capture[2*pixel+1][1], capture[2*pixel][1],
                               capture[2*pixel+1][0], capture[2*pixel][0]};
  end

  assign mask_read_data = capture[memory_index][1];
  assign mask_capture_valid = capture_readout;

  // Check the capture latency
  row_to_capture : assert property (
    @(posedge clk) disable iff (!rst_n) $past(row_load, 2) |-> capture_readout
  );

  // Check that accesses never meet
  pins_not_shared : assert property (
    @(posedge clk) disable iff (!rst_n) !(row_load && access_issue)
  );

endmodule
