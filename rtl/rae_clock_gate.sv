// Clock gate wrapper around the kit's integrated clock gate
// The root gate uses the same x1 cell as the local gates. Clock tree synthesis buffers its output, so the gate
// itself drives only the first buffer level.
module rae_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
