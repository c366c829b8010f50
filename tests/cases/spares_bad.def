VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sector_cache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2040 BY 1 STEP 480 0 ;
ROW ROW_259 CoreSite 10080 990360 N DO 2040 BY 1 STEP 480 0 ;
COMPONENTS 24 ;
    - u_ingress.in_q sg13g2_sdfrbpq_1 + PLACED ( 100000 100000 ) N ;
    - u_hit_egress.out_q sg13g2_sdfrbpq_1 + PLACED ( 160000 120000 ) N ;
    - u_apb_bridge.select_q sg13g2_sdfrbpq_1 + PLACED ( 120000 300000 ) N ;
    - u_lookup.tag_q sg13g2_sdfrbpq_1 + PLACED ( 800000 800000 ) N ;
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
    - spare_c02_flop0 sg13g2_sdfrbpq_1 + PLACED ( 140000 200000 ) N ;
END COMPONENTS
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 8 ;
    - spare_c00_low0 ( spare_c00_nand0 A ) ( spare_c00_nand0 B ) ( spare_c00_nor0 A ) ( spare_c00_nor0 B ) ( spare_c00_xnor0 A ) ( spare_c00_xnor0 B ) ( spare_c00_inv0 A ) ( spare_c00_tie0 L_LO ) + USE SIGNAL ;
    - spare_c00_low1 ( spare_c00_mux0 A0 ) ( spare_c00_mux0 A1 ) ( spare_c00_mux0 S ) ( spare_c00_buf0 A ) ( spare_c00_flop0 RESET_B ) ( spare_c00_flop0 D ) ( spare_c00_flop0 CLK ) ( spare_c00_tie1 L_LO ) + USE SIGNAL ;
    - spare_c01_low0 ( spare_c01_nand0 A ) ( spare_c01_nor0 A ) ( spare_c01_nor0 B ) ( spare_c01_xnor0 A ) ( spare_c01_xnor0 B ) ( spare_c01_inv0 A ) ( spare_c01_inv1 A ) ( spare_c01_tie0 L_LO ) + USE SIGNAL ;
    - ingress_q ( spare_c01_nand0 B ) ( u_ingress.in_q Q ) + USE SIGNAL ;
    - spare_c01_low1 ( spare_c01_mux0 A0 ) ( spare_c01_mux0 A1 ) ( spare_c01_mux0 S ) ( spare_c01_buf0 A ) ( spare_c01_tie1 L_LO ) + USE SIGNAL ;
    - hit_d ( spare_c00_buf0 X ) ( u_hit_egress.out_q D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_c02_flop0 SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_c02_flop0 Q ) + USE SIGNAL ;
END NETS
END DESIGN
