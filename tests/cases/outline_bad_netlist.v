module sector_cache (clk_core, dec_valid, dec_ready);
 input clk_core;
 input dec_valid;
 output dec_ready;

 wire valid_q;

 sg13g2_dfrbpq_1 u_ingress_in_valid_q (.CLK(clk_core), .D(dec_valid), .RESET_B(1'b1), .Q(valid_q));
 sg13g2_buf_2 u_ready_buffer (.A(valid_q), .X(dec_ready));
 RM_IHPSG13_1P_256x48_c2_bm_bist u_directory_u_sram_u_macro ();
endmodule
