// Clock gate cell for the prover

// The enable is latched while CLK is low, as in the kit's cell, and the AND
// is written with a bitwise operator so that the prover can recognize the
// pattern and turn every gated flop into an enabled flop on clk.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled = GATE | SCE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
