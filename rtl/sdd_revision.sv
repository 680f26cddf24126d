// IDCODE version field, one tie-high and one tie-low cell for each bit
//
// Each bit's net is taken from one cell of its pair and the other cell drives
// nothing. Both are kept, so a metal-only revision can change the version by
// moving that one connection.
module sdd_revision
  import sdd_pkg::*;
(
  output logic [3:0] revision
);

  for (genvar b = 0; b < 4; b++) begin : g_bit
    logic high;
    logic low;

    (* keep *) sg13g2_tiehi u_high (.L_HI(high));
    (* keep *) sg13g2_tielo u_low (.L_LO(low));

    assign revision[b] = REVISION[b] ? high : low;
  end

endmodule
