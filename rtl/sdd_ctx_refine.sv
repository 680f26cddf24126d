// Refinement context former, templates 0 and 1 (T.88 6.3.5.3)
//
// Lane bit 0 is x-1 of the current row. Lane bit 1 is x-2 when RA1 sits there
// (template 0), else the early bit (x+1, y-1), which then leaves the address.
// RA1 on x-1 duplicates lane bit 0 and reads 0 here. RA2 is taken from the
// three reference taps of its row.
module sdd_ctx_refine (
  input  logic              template_sel,
  input  logic signed [7:0] ra1_x,
  input  logic signed [7:0] ra1_y,
  input  logic signed [7:0] ra2_x,
  input  logic signed [7:0] ra2_y,
  input  logic [4:2]        above1,
  input  logic              at_pixel,
  input  logic [1:0]        lane_ok,
  input  logic [2:0]        ref_above,
  input  logic [2:0]        ref_level,
  input  logic [2:0]        ref_below,
  output logic [11:0]       req_addr,
  output logic [1:0]        req_mask,
  output logic [1:0]        req_force
);

  logic       ra1_lane;
  logic [2:0] ra2_row;
  logic       ra2_pixel;

  assign ra1_lane = (ra1_y == 8'sd0) && (ra1_x == -8'sd2);

  always_comb begin
    if (ra2_y == -8'sd1) begin
      ra2_row = ref_above;
    end else if (ra2_y == 8'sd0) begin
      ra2_row = ref_level;
    end else begin
      ra2_row = ref_below;
    end
    case (ra2_x)
      -8'sd1: ra2_pixel = ra2_row[0];
      8'sd0: ra2_pixel = ra2_row[1];
      8'sd1: ra2_pixel = ra2_row[2];
      default: ra2_pixel = 1'b0;
    endcase

    if (!template_sel) begin
      req_addr = {1'b0, ra2_pixel, ref_above[1], ref_above[2], ref_level[0], ref_level[1],
                  ref_level[2], ref_below[0], ref_below[1], ref_below[2], above1[3],
                  ra1_lane ? above1[4] : at_pixel};
      req_mask = {ra1_lane && lane_ok[1], lane_ok[0]};
      req_force = {!ra1_lane && above1[4], 1'b0};
    end else begin
      req_addr = {4'b0000, ref_above[1], ref_level[0], ref_level[1], ref_level[2], ref_below[1],
                  ref_below[2], above1[2], above1[3]};
      req_mask = {1'b0, lane_ok[0]};
      req_force = {above1[4], 1'b0};
    end
  end

endmodule
