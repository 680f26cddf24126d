// Hand-written flat netlist with one idle-unit gate, in the naming of synthesis and the router
module thrush_sdd (clk, rst_n, scan_en, enable, load, d, q);
  input clk;
  input rst_n;
  input scan_en;
  input enable;
  input load;
  input [1:0] d;
  output [1:0] q;
  wire root_clk;
  wire unit_clk;
  wire unit_clk_leaf;
  wire unit_clk_inverted;
  wire width_clk;
  wire beat_clk;
  wire logic_out;
  wire [31:0] dout;

  // ungated tree
  sg13g2_buf_8 clkbuf_0_clk (.A(clk), .X(root_clk));

  // decoder: idle gate, a tree buffer and an inverter below it, a register-group gate under it
  sg13g2_slgcp_1 \u_core.u_dict.u_idle_gate.u_gate  (.CLK(root_clk), .GATE(enable), .SCE(scan_en), .GCLK(unit_clk));
  sg13g2_buf_4 clkbuf_leaf_1_unit_clk (.A(unit_clk), .X(unit_clk_leaf));
  sg13g2_inv_2 clkinv_unit (.A(unit_clk_leaf), .Y(unit_clk_inverted));
  sg13g2_antennanp ANTENNA_1 (.A(unit_clk));
  sg13g2_slgcp_1 \u_core.u_dict.u_cg_width.u_gate  (.CLK(unit_clk_leaf), .GATE(load), .SCE(scan_en), .GCLK(width_clk));
  sg13g2_dfrbpq_1 \u_core.u_dict.width[0]$_DFF_PN0_  (.CLK(width_clk), .D(d[0]), .RESET_B(rst_n), .Q(q[0]));
  sg13g2_dfrbpq_1 \u_core.u_dict.width[1]$_DFF_PN0_  (.CLK(width_clk), .D(d[1]), .RESET_B(rst_n), .Q(q[1]));
  sg13g2_sdfrbpq_1 \u_core.u_dict.state[0]$_DFF_PN0_  (.CLK(unit_clk_leaf), .D(d[0]), .RESET_B(rst_n), .SCD(d[1]), .SCE(scan_en), .Q());
  sg13g2_sdfrbpq_1 \u_core.u_dict.u_mq.a_reg[0]$_DFF_PN0_  (.CLK(unit_clk_leaf), .D(d[1]), .RESET_B(rst_n), .SCD(d[0]), .SCE(scan_en), .Q());
  sg13g2_dllrq_1 lockup_1 (.GATE_N(unit_clk_inverted), .D(d[0]), .RESET_B(rst_n), .Q());
  sg13g2_nand2_1 _1000_ (.A(d[0]), .B(d[1]), .Y(logic_out));

  // on the ungated clock: output port (one group gate of its own), synchronizers, MBIST, SRAM wrappers
  sg13g2_slgcp_1 \u_core.u_store.u_out_port.u_cg_beat.u_gate  (.CLK(root_clk), .GATE(load), .SCE(scan_en), .GCLK(beat_clk));
  sg13g2_dfrbpq_1 \u_core.u_store.u_out_port.beat_data[0]$_DFF_PN0_  (.CLK(beat_clk), .D(d[0]), .RESET_B(rst_n), .Q());
  sg13g2_dfrbpq_1 \u_core.u_store.u_out_port.out_valid$_DFF_PN0_  (.CLK(root_clk), .D(d[0]), .RESET_B(rst_n), .Q());
  sg13g2_dfrbpq_1 \u_core.u_store.u_out_port.u_ready_sync.meta$_DFF_PN0_  (.CLK(root_clk), .D(d[1]), .RESET_B(rst_n), .Q());
  sg13g2_dfrbpq_1 \u_core.u_in_port.g_read_sync[0].u_sync.q$_DFF_PN0_  (.CLK(root_clk), .D(d[0]), .RESET_B(rst_n), .Q());
  sg13g2_dfrbpq_1 \u_core.u_rst_clk.meta$_DFF_PN0_  (.CLK(root_clk), .D(d[0]), .RESET_B(rst_n), .Q());
  sg13g2_dfrbpq_1 \u_core.u_mbist.state[0]$_DFF_PN0_  (.CLK(root_clk), .D(d[1]), .RESET_B(rst_n), .Q());
  sg13g2_dfrbpq_1 \u_core.u_dict.u_rctx0.bist_en_q$_DFF_PN0_  (.CLK(root_clk), .D(d[0]), .RESET_B(rst_n), .Q());
  sg13g2_dfrbpq_1 \u_core.u_store.u_bank3.dout[0]$_DFF_P_  (.CLK(root_clk), .D(dout[0]), .RESET_B(rst_n), .Q());
  RM_IHPSG13_1P_1024x64_c2_bm_bist \u_core.u_store.u_bank3.g_w64.u_mem  (.A_CLK(root_clk), .A_BIST_CLK(root_clk),
    .A_MEN(1'b0), .A_DOUT());
  RM_IHPSG13_2P_1024x32_c2_bm_bist \u_core.u_dict.u_rctx0.u_mem  (.A_CLK(root_clk), .A_BIST_CLK(root_clk),
    .B_CLK(root_clk), .B_BIST_CLK(root_clk), .A_DOUT(dout), .B_DOUT());
  sg13g2_fill_8 FILLER_0_1 ();
endmodule
