// Property cells for the harnesses, read apart from the RTL. Assertions skip
// the initial state, which the reset assumptions describe.
module check_assert (
  input wire clk,
  input wire ok
);
  always @(*) if (!$initstate) assert (ok);
endmodule

module check_assume (
  input wire clk,
  input wire ok
);
  always @(*) assume (ok);
endmodule

module check_initial (
  input wire clk,
  input wire ok
);
  always @(*) if ($initstate) assume (ok);
endmodule

module check_equal (
  input wire clk,
  input wire same
);
  always @(*) if ($initstate) assume (same); else assert (same);
endmodule

module check_cover (
  input wire clk,
  input wire hit
);
  always @(*) cover (hit);
endmodule
