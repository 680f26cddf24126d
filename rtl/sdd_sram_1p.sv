// Single-port SRAM wrapper: 1024 words of 64 or 32 bits, registered read data, BIST port
//
// The macro's read data is registered here with nothing in front of the
// register, because the slow-corner clock-to-output leaves little of the
// period. The macro's output changes only at an edge with a functional or a
// BIST access, so the register's clock is gated to the edge after one. BIST
// requests from the sequencer pass one pipeline register before the macro,
// and this wrapper compares its own read data.
module sdd_sram_1p #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             men,
  input  logic             wen,
  input  logic             ren,
  input  logic [9:0]       addr,
  input  logic [WIDTH-1:0] din,
  input  logic [WIDTH-1:0] bm,
  output logic [WIDTH-1:0] dout,

  input  logic             bist_en,
  input  logic             bist_port,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic [9:0]       bist_addr,
  input  logic             bist_wdata,
  input  logic             bist_check,
  input  logic             bist_expect,
  input  logic             bist_clear,
  output logic             bist_fail
);

  logic [WIDTH-1:0] macro_dout;
  logic             macro_men;

  // BIST request stage
  logic       bist_en_q;
  logic       bist_en_qq;
  logic       bist_men_q;
  logic       bist_wen_q;
  logic [9:0] bist_addr_q;
  logic       bist_wdata_q;
  logic       check_q;
  logic       check_qq;
  logic       check_qqq;
  logic       expect_q;
  logic       expect_qq;
  logic       expect_qqq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_en_qq <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_addr_q <= '0;
      bist_wdata_q <= 1'b0;
      check_q <= 1'b0;
      check_qq <= 1'b0;
      check_qqq <= 1'b0;
      expect_q <= 1'b0;
      expect_qq <= 1'b0;
      expect_qqq <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      bist_en_qq <= bist_en_q;
      bist_men_q <= bist_men & ~bist_port;
      bist_wen_q <= bist_wen;
      bist_addr_q <= bist_addr;
      bist_wdata_q <= bist_wdata;
      check_q <= bist_check & ~bist_port;
      check_qq <= check_q;
      check_qqq <= check_qq;
      expect_q <= bist_expect;
      expect_qq <= expect_q;
      expect_qqq <= expect_qq;
    end
  end

  // The macro allows no functional access in the cycle before or after
  // BIST_EN changes, so MEN is held low from the request until one cycle
  // after the pipelined enable.
  assign macro_men = men & ~bist_en & ~bist_en_q & ~bist_en_qq;

  // read data register
  logic access_q;
  logic dout_load;
  logic dout_clk;

  // access_q is set in reset, so that the first edge after a reset loads.
  // Otherwise a reset between an access and the next edge would drop the
  // load, and dout would not follow the macro after power-up.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= 1'b1;
    end else begin
      access_q <= macro_men | bist_men_q;
    end
  end

`ifdef SDD_SRAM_DOUT_UNGATED
  assign dout_load = 1'b1;
`else
  assign dout_load = access_q;
`endif

  sdd_clock_gate u_cg_dout (.clk(clk), .enable(dout_load), .scan_en(scan_en), .gclk(dout_clk));

  always_ff @(posedge dout_clk) begin
    dout <= macro_dout;
  end

  // compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_qqq && (dout != {WIDTH{expect_qqq}})) begin
      bist_fail <= 1'b1;
    end
  end

  // macro
  generate
    if (WIDTH == 64) begin : g_w64
      RM_IHPSG13_1P_1024x64_c2_bm_bist u_mem (
        .A_CLK(clk),
        .A_MEN(macro_men),
        .A_WEN(wen),
        .A_REN(ren),
        .A_ADDR(addr),
        .A_DIN(din),
        .A_DLY(1'b1),
        .A_DOUT(macro_dout),
        .A_BM(bm),
        .A_BIST_CLK(clk),
        .A_BIST_EN(bist_en_q),
        .A_BIST_MEN(bist_men_q),
        .A_BIST_WEN(bist_wen_q),
        .A_BIST_REN(bist_men_q & ~bist_wen_q),
        .A_BIST_ADDR(bist_addr_q),
        .A_BIST_DIN({WIDTH{bist_wdata_q}}),
        .A_BIST_BM({WIDTH{1'b1}})
      );
    end else begin : g_w32
      RM_IHPSG13_1P_1024x32_c2_bm_bist u_mem (
        .A_CLK(clk),
        .A_MEN(macro_men),
        .A_WEN(wen),
        .A_REN(ren),
        .A_ADDR(addr),
        .A_DIN(din),
        .A_DLY(1'b1),
        .A_DOUT(macro_dout),
        .A_BM(bm),
        .A_BIST_CLK(clk),
        .A_BIST_EN(bist_en_q),
        .A_BIST_MEN(bist_men_q),
        .A_BIST_WEN(bist_wen_q),
        .A_BIST_REN(bist_men_q & ~bist_wen_q),
        .A_BIST_ADDR(bist_addr_q),
        .A_BIST_DIN({WIDTH{bist_wdata_q}}),
        .A_BIST_BM({WIDTH{1'b1}})
      );
    end
  endgenerate

  // BIST_EN rule at the macro pins
  always_ff @(posedge clk) begin
    if (rst_n && ((bist_en != bist_en_q) || (bist_en_q != bist_en_qq))) begin
      assert (!macro_men) else $error("sdd_sram_1p: functional access next to a BIST_EN change");
    end
  end

endmodule
