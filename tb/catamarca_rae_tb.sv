// Testbench top of Catamarca-RAE
`timescale 1ns/1ps

module catamarca_rae_tb;

  logic         core_clk;
  logic         core_rst_n;
  logic         ref_clk;
  logic         ref_rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_data;
  logic [31:0]  in_keep;
  logic [9:0]   in_sid;
  logic         in_last;
  logic         out_valid;
  logic         out_ready;
  logic [255:0] out_data;
  logic [31:0]  out_keep;
  logic [9:0]   out_sid;
  logic         out_sor;
  logic         out_eor;
  logic         desc_valid;
  logic [63:0]  desc_data;
  logic         desc_credit;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  rae_bench bench (.*);

  catamarca_rae dut (.*);

endmodule
