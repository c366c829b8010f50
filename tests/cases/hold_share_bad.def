VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sector_cache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 400000 ) ;
# Five delay cells named as hold buffers, and a NAND gate under the same name.
COMPONENTS 18 ;
    - u_ingress.in_data_q\[0\] sg13g2_sdfrbpq_1 + PLACED ( 20000 11340 ) N ;
    - u_ingress.in_data_q\[1\] sg13g2_sdfrbpq_1 + PLACED ( 40000 11340 ) N ;
    - u_ingress.in_data_q\[2\] sg13g2_sdfrbpq_1 + PLACED ( 60000 11340 ) N ;
    - u_ingress.in_data_q\[3\] sg13g2_sdfrbpq_1 + PLACED ( 80000 11340 ) N ;
    - u_ingress.in_data_q\[4\] sg13g2_sdfrbpq_1 + PLACED ( 100000 11340 ) N ;
    - u_ingress.in_data_q\[5\] sg13g2_sdfrbpq_1 + PLACED ( 120000 11340 ) N ;
    - u_ingress.in_data_q\[6\] sg13g2_sdfrbpq_1 + PLACED ( 140000 11340 ) N ;
    - u_ingress.in_data_q\[7\] sg13g2_sdfrbpq_1 + PLACED ( 160000 11340 ) N ;
    - u_ingress.in_data_q\[8\] sg13g2_sdfrbpq_1 + PLACED ( 180000 11340 ) N ;
    - u_ingress.in_data_q\[9\] sg13g2_sdfrbpq_1 + PLACED ( 200000 11340 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 20000 15120 ) N ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 30000 15120 ) N ;
    - hold3 sg13g2_dlygate4sd3_1 + PLACED ( 40000 15120 ) N ;
    - hold4 sg13g2_dlygate4sd3_1 + PLACED ( 50000 15120 ) N ;
    - hold5 sg13g2_dlygate4sd3_1 + PLACED ( 60000 15120 ) N ;
    - hold6 sg13g2_nand2_1 + PLACED ( 80000 15120 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + PLACED ( 100000 15120 ) N ;
    - u_directory.u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + PLACED ( 20000 100000 ) N ;
END COMPONENTS
END DESIGN
