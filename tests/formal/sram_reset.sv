// Two-port SRAM wrapper against a copy with one register's reset taken out
module sram_reset (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [9:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic [31:0] a_bm,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [9:0]  b_addr,
  input  logic [31:0] b_din,
  input  logic [31:0] b_bm,
  input  logic        bist_en,
  input  logic        bist_port,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic [9:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear
);

  logic [31:0] gold_a_dout, mut_a_dout, gold_b_dout, mut_b_dout;
  logic        gold_bist_fail, mut_bist_fail;

  sdd_sram_2p gold (
    .clk, .rst_n, .scan_en, .a_men, .a_wen, .a_ren, .a_addr, .a_din, .a_bm, .a_dout(gold_a_dout),
    .b_men, .b_wen, .b_ren, .b_addr, .b_din, .b_bm, .b_dout(gold_b_dout), .bist_en, .bist_port,
    .bist_men, .bist_wen, .bist_addr, .bist_wdata, .bist_check, .bist_expect, .bist_clear,
    .bist_fail(gold_bist_fail)
  );

  sdd_sram_2p_mutant mut (
    .clk, .rst_n, .scan_en, .a_men, .a_wen, .a_ren, .a_addr, .a_din, .a_bm, .a_dout(mut_a_dout),
    .b_men, .b_wen, .b_ren, .b_addr, .b_din, .b_bm, .b_dout(mut_b_dout), .bist_en, .bist_port,
    .bist_men, .bist_wen, .bist_addr, .bist_wdata, .bist_check, .bist_expect, .bist_clear,
    .bist_fail(mut_bist_fail)
  );

  // reset in the first state
  check_initial u_reset (.clk(clk), .ok(!rst_n));

  // outputs
  check_assert u_a_dout (.clk(clk), .ok(gold_a_dout == mut_a_dout));
  check_assert u_b_dout (.clk(clk), .ok(gold_b_dout == mut_b_dout));
  check_assert u_bist_fail (.clk(clk), .ok(gold_bist_fail == mut_bist_fail));

  // What the macro reads at its pins: the BIST side while BIST_EN is high, the
  // functional side otherwise. The functional pins other than MEN are inputs
  // of the miter and the same in both copies.
  logic macro_inputs;

  assign macro_inputs = gold.bist_en_q == mut.bist_en_q
                        && gold.macro_a_men == mut.macro_a_men && gold.macro_b_men == mut.macro_b_men
                        && (!gold.bist_en_q
                            || (gold.bist_a_men_q == mut.bist_a_men_q && gold.bist_b_men_q == mut.bist_b_men_q
                                && gold.bist_wen_q == mut.bist_wen_q && gold.bist_addr_q == mut.bist_addr_q
                                && gold.bist_wdata_q == mut.bist_wdata_q));


  // The macro is shared: its read data are free but the same in both copies for
  // as long as it has read the same pins.
  logic same_so_far = 1'b1;

  always_ff @(posedge clk) same_so_far <= same_so_far && macro_inputs;

  check_assert u_macro_inputs (.clk(clk), .ok(same_so_far && macro_inputs));

  check_assume u_a_read (.clk(clk), .ok(!same_so_far || gold.macro_a_dout == mut.macro_a_dout));
  check_assume u_b_read (.clk(clk), .ok(!same_so_far || gold.macro_b_dout == mut.macro_b_dout));

  // registers other than the mutated one
  check_equal u_bist_en_qq (.clk(clk), .same(gold.bist_en_qq == mut.bist_en_qq));
  check_equal u_check (.clk(clk), .same({gold.check_q, gold.check_qq, gold.check_qqq}
                                        == {mut.check_q, mut.check_qq, mut.check_qqq}));
  check_equal u_port (.clk(clk), .same({gold.port_q, gold.port_qq, gold.port_qqq}
                                       == {mut.port_q, mut.port_qq, mut.port_qqq}));
  check_equal u_expect (.clk(clk), .same({gold.expect_q, gold.expect_qq, gold.expect_qqq}
                                         == {mut.expect_q, mut.expect_qq, mut.expect_qqq}));
  check_equal u_access (.clk(clk), .same({gold.a_access_q, gold.b_access_q} == {mut.a_access_q, mut.b_access_q}));
  check_equal u_bist_stage (.clk(clk), .same({gold.bist_en_q, gold.bist_a_men_q, gold.bist_b_men_q, gold.bist_wen_q,
                                              gold.bist_wdata_q}
                                             == {mut.bist_en_q, mut.bist_a_men_q, mut.bist_b_men_q, mut.bist_wen_q,
                                                 mut.bist_wdata_q}));
  check_initial u_dout_start (.clk(clk), .ok(gold.a_dout == mut.a_dout && gold.b_dout == mut.b_dout));

endmodule
