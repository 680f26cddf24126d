// Clock gate that never closes, for the ungated copies of the wake-up benches
module sdd_clock_gate_open (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  assign gclk = clk;

endmodule
