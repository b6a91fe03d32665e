// Mask SRAM simulation model

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [31:0] memory [256];
  logic        select0;
  logic        write0;
  logic [3:0]  byte_enable0;
  logic [7:0]  address0;
  logic [31:0] write_data0;
  logic        select1;
  logic [7:0]  address1;

  // Run port 0
  // Inputs are taken at the rising edge, and the word is written or read at the falling edge.
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      select0 <= !csb0;
      write0 <= !web0;
      byte_enable0 <= wmask0;
      address0 <= addr0;
      write_data0 <= din0;
      dout0 <= #1 'x;
    end else if (select0 && write0) begin
      for (int i = 0; i < 4; i++) begin
        if (byte_enable0[i]) begin
          memory[address0][8*i +: 8] <= write_data0[8*i +: 8];
        end
      end
    end else if (select0) begin
      dout0 <= #3 memory[address0];
    end
  end

  // Run port 1
  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      select1 <= !csb1;
      address1 <= addr1;
      dout1 <= #1 'x;
    end else if (select1) begin
      dout1 <= #3 memory[address1];
    end
  end

endmodule
