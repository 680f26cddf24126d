// Port lists of the property cells in checks.v, for the SystemVerilog reader
(* blackbox *)
module check_assert (
  input logic clk,
  input logic ok
);
endmodule

(* blackbox *)
module check_assume (
  input logic clk,
  input logic ok
);
endmodule

(* blackbox *)
module check_initial (
  input logic clk,
  input logic ok
);
endmodule

(* blackbox *)
module check_equal (
  input logic clk,
  input logic same
);
endmodule

(* blackbox *)
module check_cover (
  input logic clk,
  input logic hit
);
endmodule
