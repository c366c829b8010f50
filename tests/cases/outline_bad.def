VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sector_cache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 1000000 ) ;
# A core of 1.21:1 with wider east and north margins.
ROW ROW_0 CoreSite 10080 11340 N DO 2437 BY 1 STEP 480 0 ;
ROW ROW_255 CoreSite 10080 975240 FS DO 2437 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
    - u_ingress.in_valid_q sg13g2_sdfrbpq_1 + PLACED ( 20160 11340 ) N ;
END COMPONENTS
END DESIGN
