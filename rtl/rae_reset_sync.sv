// Reset synchronizer, assertion and release both taken through two stages
// The stages have no reset of their own because they carry the reset. In test mode the tester drives the reset
// directly.
module rae_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= async_rst_n;
    stage2_q <= stage1_q;
  end

  assign rst_n = test_mode ? async_rst_n : stage2_q;

endmodule
