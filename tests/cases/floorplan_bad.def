VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sector_cache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2210000 1585000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4562 BY 1 STEP 480 0 ;
ROW ROW_412 CoreSite 10080 1568700 N DO 4562 BY 1 STEP 480 0 ;
COMPONENTS 15 ;
    - u_apb_bridge.select_q sg13g2_sdfrbpq_1 + PLACED ( 1100000 900000 ) N ;
    - u_clock_reset.u_apb_clock_mux.u_cell sg13g2_mux2_2 + PLACED ( 1120000 950000 ) N ;
    - u_clock_reset.u_core_clock_mux.u_cell sg13g2_mux2_2 + PLACED ( 1100000 950000 ) N ;
    - u_directory.u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 40000 700000 ) N ;
    - u_format_egress.ready_q sg13g2_dfrbpq_1 + PLACED ( 1150000 900000 ) N ;
    - u_ingress.last_q sg13g2_sdfrbpq_1 + PLACED ( 900000 700000 ) N ;
    - u_ingress.valid_q sg13g2_sdfrbpq_1 + PLACED ( 300000 1060000 ) N ;
    - u_parity.u_p_high.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1155000 11340 ) FS ;
    - u_parity.u_p_low.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 369510 11340 ) FS ;
    - u_parity.u_q_high.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1155000 351110 ) N ;
    - u_parity.u_q_low.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 369510 351110 ) N ;
    - u_slot_bank.u_slot0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 270520 1381140 ) N ;
    - u_slot_bank.u_slot1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1155000 1381140 ) N ;
    - u_slot_bank.u_slot2.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 270520 1069800 ) N ;
    - u_slot_bank.u_slot3.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1155000 1069800 ) N ;
END COMPONENTS
PINS 25 ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -200 ) ( 100 200 )
        + PLACED ( 200000 1584800 ) N ;
    - bm_tready + NET bm_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -200 -100 ) ( 200 100 )
        + PLACED ( 2209800 800000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -200 ) ( 100 200 )
        + PLACED ( 1100000 1584800 ) N ;
    - dec_valid + NET dec_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -200 ) ( 100 200 )
        + PLACED ( 300000 1584800 ) N ;
    - fmt_ready + NET fmt_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -200 ) ( 100 200 )
        + PLACED ( 1500000 200 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -200 ) ( 100 200 )
        + PLACED ( 1110000 1584800 ) N ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -200 ) ( 100 200 )
        + PLACED ( 1120000 1584800 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -200 ) ( 100 200 )
        + PLACED ( 1140000 1584800 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -200 ) ( 100 200 )
        + PLACED ( 1150000 1584800 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET apb_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -200 ) ( 100 200 )
        + PLACED ( 1160000 1584800 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -200 ) ( 100 200 )
        + PLACED ( 1130000 1584800 ) N ;
END PINS
NETS 30 ;
    - apb_clk ( u_clock_reset.u_apb_clock_mux.u_cell X ) ( u_apb_bridge.select_q CLK ) + USE SIGNAL ;
    - apb_psel ( PIN apb_psel ) ( u_apb_bridge.select_q D ) + USE SIGNAL ;
    - apb_q ( PIN scan_out[0] ) ( u_apb_bridge.select_q Q ) + USE SIGNAL ;
    - bm_tready ( PIN bm_tready ) ( u_ingress.valid_q RESET_B ) ( u_ingress.last_q RESET_B ) ( u_format_egress.ready_q RESET_B ) ( u_apb_bridge.select_q RESET_B ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( u_clock_reset.u_core_clock_mux.u_cell A0 ) + USE SIGNAL ;
    - core_clk ( u_ingress.valid_q CLK ) ( u_ingress.last_q CLK ) ( u_format_egress.ready_q CLK ) ( u_clock_reset.u_core_clock_mux.u_cell X ) + USE SIGNAL ;
    - core_q ( u_ingress.valid_q Q ) ( u_ingress.last_q SCD ) + USE SIGNAL ;
    - dec_valid ( PIN dec_valid ) ( u_ingress.valid_q D ) ( u_ingress.last_q D ) + USE SIGNAL ;
    - fmt_ready ( PIN fmt_ready ) ( u_format_egress.ready_q D ) + USE SIGNAL ;
    - last_q ( u_ingress.last_q Q ) ( u_apb_bridge.select_q SCD ) + USE SIGNAL ;
    - pclk ( PIN pclk ) ( u_clock_reset.u_apb_clock_mux.u_cell A0 ) + USE SIGNAL ;
    - plain_q ( u_format_egress.ready_q Q ) + USE SIGNAL ;
    - scan_clk ( PIN scan_clk ) ( u_clock_reset.u_core_clock_mux.u_cell A1 ) ( u_clock_reset.u_apb_clock_mux.u_cell A1 ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_ingress.valid_q SCE ) ( u_ingress.last_q SCE ) ( u_apb_bridge.select_q SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ingress.valid_q SCD ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_clock_reset.u_core_clock_mux.u_cell S ) ( u_clock_reset.u_apb_clock_mux.u_cell S ) + USE SIGNAL ;
END NETS
END DESIGN
