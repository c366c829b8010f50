VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sector_cache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 3000000 ) ;
TRACKS X 0 DO 6250 STEP 480 LAYER Metal1 ;
TRACKS Y 0 DO 7142 STEP 420 LAYER Metal1 ;
TRACKS X 0 DO 6250 STEP 480 LAYER Metal2 ;
TRACKS Y 0 DO 7142 STEP 420 LAYER Metal2 ;
TRACKS X 0 DO 6250 STEP 480 LAYER Metal3 ;
TRACKS Y 0 DO 7142 STEP 420 LAYER Metal3 ;
TRACKS X 0 DO 6250 STEP 480 LAYER Metal4 ;
TRACKS Y 0 DO 7142 STEP 420 LAYER Metal4 ;
TRACKS X 0 DO 6250 STEP 480 LAYER Metal5 ;
TRACKS Y 0 DO 7142 STEP 420 LAYER Metal5 ;
# The SRAM clock pins hang on the balanced leaf, and the loop_capture flops
# sit behind a long delay cell.
COMPONENTS 22 ;
    - u_clock_reset.u_core_clock_mux.u_cell sg13g2_mux2_2 + PLACED ( 1500000 2800000 ) N ;
    - u_clock_reset.u_apb_clock_mux.u_cell sg13g2_mux2_2 + PLACED ( 1600000 2800000 ) N ;
    - clkbuf_0_core sg13g2_buf_8 + PLACED ( 1500000 2500000 ) N ;
    - loop_capture_delay0 sg13g2_dlygate4sd3_1 + PLACED ( 1500000 2000000 ) N ;
    - u_ingress.in_valid_q sg13g2_sdfrbpq_1 + PLACED ( 1400000 1800000 ) N ;
    - u_lookup.request_valid_q sg13g2_sdfrbpq_1 + PLACED ( 1460000 1800000 ) N ;
    - u_slot_bank.read_valid_q sg13g2_sdfrbpq_1 + PLACED ( 1520000 1800000 ) N ;
    - u_parity.p_sum_q\[0\] sg13g2_sdfrbpq_1 + PLACED ( 1400000 1900000 ) N ;
    - u_parity.q_sum_q\[0\] sg13g2_sdfrbpq_1 + PLACED ( 1440000 1900000 ) N ;
    - u_lookup.decision_q\[0\] sg13g2_sdfrbpq_1 + PLACED ( 1480000 1900000 ) N ;
    - u_slot_control.pin_count_q\[0\]\[0\] sg13g2_sdfrbpq_1 + PLACED ( 1520000 1900000 ) N ;
    - u_slot_control.victim_q\[0\] sg13g2_sdfrbpq_1 + PLACED ( 1560000 1900000 ) N ;
    - u_apb_bridge.select_q sg13g2_sdfrbpq_1 + PLACED ( 1700000 2600000 ) N ;
    - u_slot_bank.u_slot0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 1200000 1600000 ) N ;
    - u_slot_bank.u_slot1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 1200000 1600000 ) N ;
    - u_slot_bank.u_slot2.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 1200000 1600000 ) N ;
    - u_slot_bank.u_slot3.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 1200000 1600000 ) N ;
    - u_directory.u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + PLACED ( 1200000 1600000 ) N ;
    - u_parity.u_p_low.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + PLACED ( 1200000 1600000 ) N ;
    - u_parity.u_p_high.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + PLACED ( 1200000 1600000 ) N ;
    - u_parity.u_q_low.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + PLACED ( 1200000 1600000 ) N ;
    - u_parity.u_q_high.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + PLACED ( 1200000 1600000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -200 ) ( 100 200 )
        + PLACED ( 1500000 2999800 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -200 ) ( 100 200 )
        + PLACED ( 1600000 2999800 ) N ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -200 ) ( 100 200 )
        + PLACED ( 1550000 2999800 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -200 ) ( 100 200 )
        + PLACED ( 1650000 2999800 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -200 ) ( 100 200 )
        + PLACED ( 1700000 2999800 ) N ;
END PINS
NETS 9 ;
    - clk_core ( PIN clk_core ) ( u_clock_reset.u_core_clock_mux.u_cell A0 ) ;
    - scan_clk ( PIN scan_clk ) ( u_clock_reset.u_core_clock_mux.u_cell A1 ) ( u_clock_reset.u_apb_clock_mux.u_cell A1 ) ;
    - test_mode ( PIN test_mode ) ( u_clock_reset.u_core_clock_mux.u_cell S ) ( u_clock_reset.u_apb_clock_mux.u_cell S ) ;
    - core_root ( u_clock_reset.u_core_clock_mux.u_cell X ) ( clkbuf_0_core A ) ;
    - pclk ( PIN pclk ) ( u_clock_reset.u_apb_clock_mux.u_cell A0 ) ;
    - apb_root ( u_clock_reset.u_apb_clock_mux.u_cell X ) ( u_apb_bridge.select_q CLK ) ;
    - core_leaf ( clkbuf_0_core X ) ( loop_capture_delay0 A ) ( u_ingress.in_valid_q CLK ) ( u_lookup.request_valid_q CLK ) ( u_slot_bank.read_valid_q CLK ) ( u_slot_bank.u_slot0.u_macro A_CLK ) ( u_slot_bank.u_slot1.u_macro A_CLK ) ( u_slot_bank.u_slot2.u_macro A_CLK ) ( u_slot_bank.u_slot3.u_macro A_CLK ) ( u_directory.u_sram.u_macro A_CLK ) ( u_parity.u_p_low.u_macro A_CLK ) ( u_parity.u_p_low.u_macro B_CLK ) ( u_parity.u_p_high.u_macro A_CLK ) ( u_parity.u_p_high.u_macro B_CLK ) ( u_parity.u_q_low.u_macro A_CLK ) ( u_parity.u_q_low.u_macro B_CLK ) ( u_parity.u_q_high.u_macro A_CLK ) ( u_parity.u_q_high.u_macro B_CLK ) ;
    - loop_clock ( loop_capture_delay0 X ) ( u_parity.p_sum_q\[0\] CLK ) ( u_parity.q_sum_q\[0\] CLK ) ( u_lookup.decision_q\[0\] CLK ) ( u_slot_control.pin_count_q\[0\]\[0\] CLK ) ( u_slot_control.victim_q\[0\] CLK ) ;
    - scan_en ( PIN scan_en ) ( u_ingress.in_valid_q SCE ) ( u_lookup.request_valid_q SCE ) ( u_slot_bank.read_valid_q SCE ) ( u_parity.p_sum_q\[0\] SCE ) ( u_parity.q_sum_q\[0\] SCE ) ( u_lookup.decision_q\[0\] SCE ) ( u_slot_control.pin_count_q\[0\]\[0\] SCE ) ( u_slot_control.victim_q\[0\] SCE ) ( u_apb_bridge.select_q SCE ) ;
END NETS
END DESIGN
