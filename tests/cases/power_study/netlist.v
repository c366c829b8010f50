module sector_cache (clk_core,
    d_in,
    en,
    men,
    ren,
    wen,
    q_out);
 input clk_core;
 input d_in;
 input en;
 input men;
 input ren;
 input wen;
 output q_out;

 wire clknet_0;
 wire clknet_leaf_0;
 wire gclk;
 wire n1;
 wire one;
 wire q0;
 wire q0_held;
 wire q1;
 wire zero;

 sg13g2_buf_4 clkbuf_0_clk_core (.A(clk_core),
    .X(clknet_0));
 sg13g2_slgcp_1 \u_lookup.u_decision_gate.u_cell  (.GATE(en),
    .SCE(zero),
    .CLK(clknet_0),
    .GCLK(gclk));
 sg13g2_buf_4 clkbuf_leaf_0_gclk (.A(gclk),
    .X(clknet_leaf_0));
 sg13g2_sdfrbpq_1 \u_lookup.decision_q[0]$_DFF_PP0_  (.Q(q0),
    .CLK(clknet_leaf_0),
    .RESET_B(one),
    .SCD(zero),
    .D(n1),
    .SCE(zero));
 sg13g2_sdfrbpq_1 \u_lookup.decision_q[1]$_DFF_PP0_  (.Q(q1),
    .CLK(clknet_0),
    .RESET_B(one),
    .SCD(zero),
    .D(q0_held),
    .SCE(zero));
 sg13g2_nand2_1 _100_ (.A(d_in),
    .B(q1),
    .Y(n1));
 sg13g2_buf_1 hold1 (.A(q0),
    .X(q0_held));
 sg13g2_buf_2 rebuffer2 (.A(q1),
    .X(q_out));
 sg13g2_tielo tie0 (.L_LO(zero));
 sg13g2_tiehi tie1 (.L_HI(one));
 RM_IHPSG13_1P_256x48_c2_bm_bist \u_store.u_sram.u_macro  (.A_DIN({q1,
    q0}),
    .A_CLK(clknet_0),
    .A_MEN(men),
    .A_REN(ren),
    .A_WEN(wen));
endmodule
