// Behaviour of the two kit logic cells that the RTL instantiates

// clock gate: the enable is latched while CLK is low
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

`ifdef FORMAL_OPEN_GATE
  // Proofs run on one clock. Every gated group keeps its own load condition in the RTL, so an
  // open gate changes nothing there; the unit benches compare the gated and the open RTL.
  assign GCLK = CLK;
`else
  logic open;

  always_latch begin
    if (!CLK) begin
      open = GATE | SCE;
    end
  end

  assign GCLK = CLK & open;
`endif

endmodule

module sg13g2_mux2_1 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule
