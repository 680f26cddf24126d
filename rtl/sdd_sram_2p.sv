// Two-port SRAM wrapper: 1024 words of 32 bits, registered read data on both ports, BIST port
//
// The macro has no collision handling: a read of the word that the other
// port writes at the same edge returns an undefined word, and the user must
// not use it. Each port's output changes only at an edge where that port has
// a functional or a BIST access, so each read data register is clocked only at
// the edge after one. Both BIST ports share the wrapper's one pipeline register
// and comparator; bist_port picks the port under test.
module sdd_sram_2p (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [9:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic [31:0] a_bm,
  output logic [31:0] a_dout,

  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [9:0]  b_addr,
  input  logic [31:0] b_din,
  input  logic [31:0] b_bm,
  output logic [31:0] b_dout,

  input  logic        bist_en,
  input  logic        bist_port,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic [9:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [31:0] macro_a_dout;
  logic [31:0] macro_b_dout;
  logic        macro_a_men;
  logic        macro_b_men;

  // BIST request stage
  logic       bist_en_q;
  logic       bist_en_qq;
  logic       bist_a_men_q;
  logic       bist_b_men_q;
  logic       bist_wen_q;
  logic [9:0] bist_addr_q;
  logic       bist_wdata_q;
  logic       check_q;
  logic       check_qq;
  logic       check_qqq;
  logic       port_q;
  logic       port_qq;
  logic       port_qqq;
  logic       expect_q;
  logic       expect_qq;
  logic       expect_qqq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_en_qq <= 1'b0;
      bist_a_men_q <= 1'b0;
      bist_b_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_addr_q <= '0;
      bist_wdata_q <= 1'b0;
      check_q <= 1'b0;
      check_qq <= 1'b0;
      check_qqq <= 1'b0;
      port_q <= 1'b0;
      port_qq <= 1'b0;
      port_qqq <= 1'b0;
      expect_q <= 1'b0;
      expect_qq <= 1'b0;
      expect_qqq <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      bist_en_qq <= bist_en_q;
      bist_a_men_q <= bist_men & ~bist_port;
      bist_b_men_q <= bist_men & bist_port;
      bist_wen_q <= bist_wen;
      bist_addr_q <= bist_addr;
      bist_wdata_q <= bist_wdata;
      check_q <= bist_check;
      check_qq <= check_q;
      check_qqq <= check_qq;
      port_q <= bist_port;
      port_qq <= port_q;
      port_qqq <= port_qq;
      expect_q <= bist_expect;
      expect_qq <= expect_q;
      expect_qqq <= expect_qq;
    end
  end

  // No functional access in the cycle before or after BIST_EN changes
  assign macro_a_men = a_men & ~bist_en & ~bist_en_q & ~bist_en_qq;
  assign macro_b_men = b_men & ~bist_en & ~bist_en_q & ~bist_en_qq;

  // read data registers
  logic a_access_q;
  logic b_access_q;
  logic a_dout_load;
  logic b_dout_load;
  logic a_dout_clk;
  logic b_dout_clk;

  // Both flags are set in reset, so that the first edge after a reset loads.
  // Otherwise a reset between an access and the next edge would drop the
  // load, and the registers would not follow the macro after power-up.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_access_q <= 1'b1;
      b_access_q <= 1'b1;
    end else begin
      a_access_q <= macro_a_men | bist_a_men_q;
      b_access_q <= macro_b_men | bist_b_men_q;
    end
  end

`ifdef SDD_SRAM_DOUT_UNGATED
  assign a_dout_load = 1'b1;
  assign b_dout_load = 1'b1;
`else
  assign a_dout_load = a_access_q;
  assign b_dout_load = b_access_q;
`endif

  sdd_clock_gate u_cg_a_dout (.clk(clk), .enable(a_dout_load), .scan_en(scan_en), .gclk(a_dout_clk));
  sdd_clock_gate u_cg_b_dout (.clk(clk), .enable(b_dout_load), .scan_en(scan_en), .gclk(b_dout_clk));

  always_ff @(posedge a_dout_clk) begin
    a_dout <= macro_a_dout;
  end

  always_ff @(posedge b_dout_clk) begin
    b_dout <= macro_b_dout;
  end

  // compare
  logic [31:0] checked_dout;

  assign checked_dout = port_qqq ? b_dout : a_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_qqq && (checked_dout != {32{expect_qqq}})) begin
      bist_fail <= 1'b1;
    end
  end

  // macro
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_mem (
    .A_CLK(clk),
    .A_MEN(macro_a_men),
    .A_WEN(a_wen),
    .A_REN(a_ren),
    .A_ADDR(a_addr),
    .A_DIN(a_din),
    .A_DLY(1'b1),
    .A_DOUT(macro_a_dout),
    .A_BM(a_bm),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en_q),
    .A_BIST_MEN(bist_a_men_q),
    .A_BIST_WEN(bist_wen_q),
    .A_BIST_REN(bist_a_men_q & ~bist_wen_q),
    .A_BIST_ADDR(bist_addr_q),
    .A_BIST_DIN({32{bist_wdata_q}}),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk),
    .B_MEN(macro_b_men),
    .B_WEN(b_wen),
    .B_REN(b_ren),
    .B_ADDR(b_addr),
    .B_DIN(b_din),
    .B_DLY(1'b1),
    .B_DOUT(macro_b_dout),
    .B_BM(b_bm),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_en_q),
    .B_BIST_MEN(bist_b_men_q),
    .B_BIST_WEN(bist_wen_q),
    .B_BIST_REN(bist_b_men_q & ~bist_wen_q),
    .B_BIST_ADDR(bist_addr_q),
    .B_BIST_DIN({32{bist_wdata_q}}),
    .B_BIST_BM({32{1'b1}})
  );

  // BIST_EN rule at the macro pins
  always_ff @(posedge clk) begin
    if (rst_n && ((bist_en != bist_en_q) || (bist_en_q != bist_en_qq))) begin
      assert (!macro_a_men && !macro_b_men) else $error("sdd_sram_2p: functional access next to a BIST_EN change");
    end
  end

endmodule
