module sector_cache (clk_core,
    pclk,
    scan_clk,
    rst_core_n,
    presetn,
    test_mode,
    scan_en,
    dec_valid,
    dec_last,
    bm_tready,
    lkp_req_valid,
    lkp_rsp_ready,
    fmt_ready,
    apb_psel,
    apb_penable,
    apb_pwrite,
    scan_in,
    dec_data,
    dec_tag,
    dec_status,
    lkp_req_tag,
    lkp_req_id,
    apb_paddr,
    apb_pwdata,
    dec_ready,
    bm_tvalid,
    bm_tlast,
    lkp_req_ready,
    lkp_rsp_valid,
    fmt_valid,
    fmt_last,
    apb_pready,
    apb_pslverr,
    apb_irq,
    scan_out,
    bm_tdata,
    bm_tuser,
    bm_tid,
    lkp_rsp_id,
    lkp_rsp_status,
    fmt_data,
    fmt_kind,
    fmt_tag,
    apb_prdata);
 input clk_core;
 input pclk;
 input scan_clk;
 input rst_core_n;
 input presetn;
 input test_mode;
 input scan_en;
 input dec_valid;
 input dec_last;
 input bm_tready;
 input lkp_req_valid;
 input lkp_rsp_ready;
 input fmt_ready;
 input apb_psel;
 input apb_penable;
 input apb_pwrite;
 input [7:0] scan_in;
 input [63:0] dec_data;
 input [15:0] dec_tag;
 input [1:0] dec_status;
 input [15:0] lkp_req_tag;
 input [3:0] lkp_req_id;
 input [11:0] apb_paddr;
 input [31:0] apb_pwdata;
 output dec_ready;
 output bm_tvalid;
 output bm_tlast;
 output lkp_req_ready;
 output lkp_rsp_valid;
 output fmt_valid;
 output fmt_last;
 output apb_pready;
 output apb_pslverr;
 output apb_irq;
 output [7:0] scan_out;
 output [63:0] bm_tdata;
 output [15:0] bm_tuser;
 output [3:0] bm_tid;
 output [3:0] lkp_rsp_id;
 output [1:0] lkp_rsp_status;
 output [63:0] fmt_data;
 output [1:0] fmt_kind;
 output [15:0] fmt_tag;
 output [31:0] apb_prdata;

 wire core_clock;
 wire gated_clock;
 wire lockup_0;
 wire q0_0;
 wire q0_1;
 wire q0_2;
 wire q0_3;
 wire q1_0;
 wire q1_1;
 wire q1_2;
 wire q1_3;
 wire q2_0;
 wire q2_1;
 wire q2_2;
 wire q2_3;
 wire q3_0;
 wire q3_1;
 wire q3_2;
 wire q3_3;
 wire q4_0;
 wire q4_1;
 wire q4_2;
 wire q4_3;
 wire q5_0;
 wire q5_1;
 wire q5_2;
 wire q5_3;
 wire q6_0;
 wire q6_1;
 wire q6_2;
 wire q6_3;
 wire q7_0;
 wire q7_1;
 wire q7_2;
 wire q7_3;

 sg13g2_mux2_2 u_clock_reset_u_core_clock_mux (.A0(clk_core), .A1(scan_clk), .S(test_mode), .X(core_clock));
 sg13g2_slgcp_1 u_chain1_gate (.CLK(core_clock), .GATE(1'b0), .SCE(scan_en), .GCLK(gated_clock));
 sg13g2_dllrq_1 scan_lockup_0 (.D(q0_1), .GATE_N(core_clock), .RESET_B(rst_core_n), .Q(lockup_0));
 sg13g2_sdfrbpq_1 chain0_flop0 (.CLK(core_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(q0_0));
 sg13g2_sdfrbpq_1 chain0_flop1 (.CLK(core_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(q0_0), .SCE(scan_en), .Q(q0_1));
 sg13g2_sdfrbpq_1 chain0_flop2 (.CLK(core_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(lockup_0), .SCE(scan_en), .Q(q0_2));
 sg13g2_sdfrbpq_1 chain0_flop3 (.CLK(core_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(q0_2), .SCE(scan_en), .Q(q0_3));
 sg13g2_sdfrbpq_1 chain1_flop0 (.CLK(gated_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(q1_0));
 sg13g2_sdfrbpq_1 chain1_flop1 (.CLK(gated_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(q1_0), .SCE(scan_en), .Q(q1_1));
 sg13g2_sdfrbpq_1 chain1_flop2 (.CLK(gated_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(q1_1), .SCE(scan_en), .Q(q1_2));
 sg13g2_sdfrbpq_1 chain1_flop3 (.CLK(gated_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(q1_2), .SCE(scan_en), .Q(q1_3));
 sg13g2_sdfrbpq_1 chain2_flop0 (.CLK(core_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(q2_0));
 sg13g2_sdfrbpq_1 chain2_flop1 (.CLK(core_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(q2_0), .SCE(scan_en), .Q(q2_1));
 sg13g2_sdfrbpq_1 chain2_flop2 (.CLK(core_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(q2_1), .SCE(scan_en), .Q(q2_2));
 // Chain 2 skips its third flop.
 sg13g2_sdfrbpq_1 chain2_flop3 (.CLK(core_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(q2_1), .SCE(scan_en), .Q(q2_3));
 sg13g2_sdfrbpq_1 chain3_flop0 (.CLK(core_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(q3_0));
 sg13g2_sdfrbpq_1 chain3_flop1 (.CLK(core_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(q3_0), .SCE(scan_en), .Q(q3_1));
 sg13g2_sdfrbpq_1 chain3_flop2 (.CLK(core_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(q3_1), .SCE(scan_en), .Q(q3_2));
 sg13g2_sdfrbpq_1 chain3_flop3 (.CLK(core_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(q3_2), .SCE(scan_en), .Q(q3_3));
 sg13g2_sdfrbpq_1 chain4_flop0 (.CLK(core_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(scan_in[4]), .SCE(scan_en), .Q(q4_0));
 sg13g2_sdfrbpq_1 chain4_flop1 (.CLK(core_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(q4_0), .SCE(scan_en), .Q(q4_1));
 sg13g2_sdfrbpq_1 chain4_flop2 (.CLK(core_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(q4_1), .SCE(scan_en), .Q(q4_2));
 sg13g2_sdfrbpq_1 chain4_flop3 (.CLK(core_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(q4_2), .SCE(scan_en), .Q(q4_3));
 // Chains 5 and 6 take each other's scan input.
 sg13g2_sdfrbpq_1 chain5_flop0 (.CLK(core_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(scan_in[6]), .SCE(scan_en), .Q(q5_0));
 sg13g2_sdfrbpq_1 chain5_flop1 (.CLK(core_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(q5_0), .SCE(scan_en), .Q(q5_1));
 sg13g2_sdfrbpq_1 chain5_flop2 (.CLK(core_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(q5_1), .SCE(scan_en), .Q(q5_2));
 sg13g2_sdfrbpq_1 chain5_flop3 (.CLK(core_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(q5_2), .SCE(scan_en), .Q(q5_3));
 sg13g2_sdfrbpq_1 chain6_flop0 (.CLK(core_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(scan_in[5]), .SCE(scan_en), .Q(q6_0));
 sg13g2_sdfrbpq_1 chain6_flop1 (.CLK(core_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(q6_0), .SCE(scan_en), .Q(q6_1));
 sg13g2_sdfrbpq_1 chain6_flop2 (.CLK(core_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(q6_1), .SCE(scan_en), .Q(q6_2));
 sg13g2_sdfrbpq_1 chain6_flop3 (.CLK(core_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(q6_2), .SCE(scan_en), .Q(q6_3));
 sg13g2_sdfrbpq_1 chain7_flop0 (.CLK(core_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(scan_in[7]), .SCE(scan_en), .Q(q7_0));
 sg13g2_sdfrbpq_1 chain7_flop1 (.CLK(core_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(q7_0), .SCE(scan_en), .Q(q7_1));
 sg13g2_sdfrbpq_1 chain7_flop2 (.CLK(core_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(q7_1), .SCE(scan_en), .Q(q7_2));
 sg13g2_sdfrbpq_1 chain7_flop3 (.CLK(core_clock), .D(1'b0), .RESET_B(rst_core_n), .SCD(q7_2), .SCE(scan_en), .Q(q7_3));
 assign scan_out[0] = q0_3;
 assign scan_out[1] = q1_3;
 assign scan_out[2] = q2_3;
 assign scan_out[3] = q3_3;
 assign scan_out[4] = q4_3;
 assign scan_out[5] = q5_3;
 assign scan_out[6] = q6_3;
 assign scan_out[7] = q7_3;
endmodule
