// Reference prescaler, one toggle of tick_toggle every TICK_REF_CYCLES cycles of ref_clk
module rae_ref_timer
  import rae_pkg::*;
(
  input  logic ref_clk,
  input  logic ref_rst_n,
  output logic tick_toggle
);

  logic [6:0] prescale;

  always_ff @(posedge ref_clk) begin
    if (!ref_rst_n) begin
      prescale <= '0;
      tick_toggle <= 1'b0;
    end else if (prescale == 7'(TICK_REF_CYCLES - 1)) begin
      prescale <= '0;
      tick_toggle <= !tick_toggle;
    end else begin
      prescale <= prescale + 7'd1;
    end
  end

endmodule
