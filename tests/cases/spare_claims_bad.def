# Hand-written bad case for the spare claim rules
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sector_cache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2040 BY 1 STEP 480 0 ;
ROW ROW_259 CoreSite 10080 990360 N DO 2040 BY 1 STEP 480 0 ;
COMPONENTS 26 ;
    - u_ingress.in_q sg13g2_sdfrbpq_1 + PLACED ( 100000 100000 ) N ;
    - u_hit_egress.out_q sg13g2_sdfrbpq_1 + PLACED ( 160000 120000 ) N ;
    - u_apb_bridge.select_q sg13g2_sdfrbpq_1 + PLACED ( 120000 300000 ) N ;
    - u_lookup.tag_q sg13g2_sdfrbpq_1 + PLACED ( 150000 200000 ) N ;
    - u_registers.control_q sg13g2_sdfrbpq_1 + PLACED ( 170000 340000 ) N ;
    - clkbuf_leaf_0_clk_core sg13g2_buf_4 + PLACED ( 140000 230000 ) N ;
    - spare_c00_tie0 sg13g2_tielo + PLACED ( 110000 150000 ) N ;
    - spare_c00_tie1 sg13g2_tielo + PLACED ( 112000 150000 ) N ;
    - spare_c00_nand0 sg13g2_nand2_1 + PLACED ( 114000 150000 ) N ;
    - spare_c00_nor0 sg13g2_nor2_1 + PLACED ( 117000 150000 ) N ;
    - spare_c00_xnor0 sg13g2_xnor2_1 + PLACED ( 120000 150000 ) N ;
    - spare_c00_inv0 sg13g2_inv_1 + PLACED ( 123000 150000 ) N ;
    - spare_c00_inv1 sg13g2_inv_1 + PLACED ( 126000 150000 ) N ;
    - spare_c00_mux0 sg13g2_mux2_1 + PLACED ( 129000 150000 ) N ;
    - spare_c00_buf0 sg13g2_buf_2 + PLACED ( 132000 150000 ) N ;
    - spare_c00_flop0 sg13g2_dfrbpq_1 + PLACED ( 135000 150000 ) N ;
    - spare_c01_tie0 sg13g2_tielo + PLACED ( 130000 320000 ) N ;
    - spare_c01_tie1 sg13g2_tielo + PLACED ( 132000 320000 ) N ;
    - spare_c01_nand0 sg13g2_nand2_1 + PLACED ( 134000 320000 ) N ;
    - spare_c01_nor0 sg13g2_nor2_1 + PLACED ( 137000 320000 ) N ;
    - spare_c01_xnor0 sg13g2_xnor2_1 + PLACED ( 140000 320000 ) N ;
    - spare_c01_inv0 sg13g2_inv_1 + PLACED ( 143000 320000 ) N ;
    - spare_c01_inv1 sg13g2_inv_1 + PLACED ( 146000 320000 ) N ;
    - spare_c01_mux0 sg13g2_mux2_1 + PLACED ( 149000 320000 ) N ;
    - spare_c01_buf0 sg13g2_buf_2 + PLACED ( 152000 320000 ) N ;
    - spare_c01_flop0 sg13g2_dfrbpq_1 + PLACED ( 155000 320000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK ;
    - pclk + NET pclk + DIRECTION INPUT + USE CLOCK ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 17 ;
    - clk_core ( PIN clk_core ) ( clkbuf_leaf_0_clk_core A ) + USE CLOCK ;
    - clknet_leaf_0_clk_core ( clkbuf_leaf_0_clk_core X ) ( u_ingress.in_q CLK ) ( u_hit_egress.out_q CLK ) ( u_apb_bridge.select_q CLK ) ( u_lookup.tag_q CLK ) ( u_registers.control_q CLK ) ( spare_c00_flop0 CLK ) + USE CLOCK ;
    - pclk ( PIN pclk ) ( spare_c01_flop0 CLK ) + USE CLOCK ;
    - rst_core_n ( PIN rst_core_n ) ( u_ingress.in_q RESET_B ) ( u_hit_egress.out_q RESET_B ) ( u_apb_bridge.select_q RESET_B ) ( u_lookup.tag_q RESET_B ) ( u_registers.control_q RESET_B ) ( spare_c00_flop0 RESET_B ) + USE SIGNAL ;
    - ingress_q ( u_ingress.in_q Q ) ( spare_c00_nand0 A ) ( spare_c00_mux0 A0 ) ( spare_c00_flop0 D ) ( spare_c01_nor0 A ) ( spare_c01_xnor0 A ) ( spare_c01_flop0 D ) + USE SIGNAL ;
    - hit_q ( u_hit_egress.out_q Q ) ( spare_c00_nand0 B ) ( spare_c00_mux0 A1 ) ( spare_c01_xnor0 B ) + USE SIGNAL ;
    - select_q ( u_apb_bridge.select_q Q ) ( spare_c00_mux0 S ) + USE SIGNAL ;
    - select_d ( spare_c00_nand0 Y ) ( u_apb_bridge.select_q D ) + USE SIGNAL ;
    - tag_d ( spare_c00_mux0 X ) ( u_lookup.tag_q D ) + USE SIGNAL ;
    - hit_d ( spare_c00_flop0 Q ) ( u_hit_egress.out_q D ) + USE SIGNAL ;
    - control_d ( spare_c01_nor0 Y ) ( u_registers.control_q D ) + USE SIGNAL ;
    - ingress_d ( spare_c01_flop0 Q ) ( u_ingress.in_q D ) + USE SIGNAL ;
    - spare_c01_high ( spare_c01_inv1 Y ) ( spare_c01_flop0 RESET_B ) + USE SIGNAL ;
    - spare_c00_low0 ( spare_c00_tie0 L_LO ) ( spare_c00_nor0 A ) ( spare_c00_nor0 B ) ( spare_c00_xnor0 A ) ( spare_c00_xnor0 B ) ( spare_c00_inv0 A ) ( spare_c00_inv1 A ) ( spare_c00_buf0 A ) + USE SIGNAL ;
    - spare_c00_low1 ( spare_c00_tie1 L_LO ) ( u_lookup.tag_q SCE ) + USE SIGNAL ;
    - spare_c01_low0 ( spare_c01_tie0 L_LO ) ( spare_c01_nand0 A ) ( spare_c01_nand0 B ) ( spare_c01_nor0 B ) ( spare_c01_inv0 A ) ( spare_c01_inv1 A ) + USE SIGNAL ;
    - spare_c01_low1 ( spare_c01_tie1 L_LO ) ( spare_c01_mux0 A0 ) ( spare_c01_mux0 A1 ) ( spare_c01_mux0 S ) ( spare_c01_buf0 A ) + USE SIGNAL ;
END NETS
END DESIGN
