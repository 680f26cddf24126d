// Clock gate held open, for proofs on one clock. The registers behind a u_cg_ gate keep their own
// load condition in the RTL, so the gate's enable changes nothing here; the front-end unit benches
// compare the gated and the open RTL.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
