// Reset synchronizer: asserts at once, releases on the second clock edge
//
// In test mode the pin drives the reset directly, so that scan capture
// controls it.
module sdd_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // A mapped mux, so that the pin reaches the reset tree only through the
  // test-mode leg; a gate-level mux with a consensus term would join the two.
  sg13g2_mux2_1 u_bypass (
    .A0(held),
    .A1(rst_pin_n),
    .S(test_mode),
    .X(rst_n)
  );

endmodule
