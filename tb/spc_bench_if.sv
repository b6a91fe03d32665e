// Bench signals shared with the test classes

`timescale 1ns / 1ps

interface spc_bench_if;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic test_mode;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  int cycle;
  int reg_edges;
  int register_fall_edges;
endinterface
