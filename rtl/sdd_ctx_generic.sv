// Generic-region context former, templates 1 to 3 (T.88 6.2.5.3)
//
// The context bits known at the issue form the word address; x-1 and x-2 are
// the lane. An AT pixel on x-1 or x-2 arrives as 0 from the row buffer, so it
// drops out of the address and the lane alone carries it.
module sdd_ctx_generic (
  input  logic [1:0]  template_sel,
  input  logic [5:0]  above1,
  input  logic [3:0]  above2,
  input  logic        left3,
  input  logic        left4,
  input  logic        at_pixel,
  input  logic [1:0]  lane_ok,
  output logic [11:0] req_addr,
  output logic [1:0]  req_mask,
  output logic [1:0]  req_force
);

  always_comb begin
    case (template_sel)
      2'd1: begin
        req_addr = {1'b0, above2[0], above2[1], above2[2], above2[3], above1[1], above1[2],
                    above1[3], above1[4], above1[5], at_pixel, left3};
      end
      2'd2: begin
        req_addr = {4'b0000, above2[0], above2[1], above2[2], above1[1], above1[2],
                    above1[3], above1[4], at_pixel};
      end
      default: begin
        req_addr = {4'b0000, above1[0], above1[1], above1[2], above1[3], above1[4],
                    at_pixel, left4, left3};
      end
    endcase
    req_mask = lane_ok;
    req_force = 2'b00;
  end

endmodule
