# ============================================================================
# span.def : tiny h2r_span for the flat utilization bad case
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN h2r_span ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 480000 480000 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 900 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 900 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 900 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 15120 FS DO 900 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4800 18900 N DO 900 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 4800 22680 FS DO 900 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 4800 26460 N DO 900 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 4800 30240 FS DO 900 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 4800 34020 N DO 900 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 4800 37800 FS DO 900 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 4800 41580 N DO 900 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 4800 45360 FS DO 900 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 4800 49140 N DO 900 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 4800 52920 FS DO 900 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 4800 56700 N DO 900 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 4800 60480 FS DO 900 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 4800 64260 N DO 900 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 4800 68040 FS DO 900 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 4800 71820 N DO 900 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 4800 75600 FS DO 900 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
- u_rcbuf RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 4800 300000 ) N ;
- q_reg_0 sg13g2_dfrbpq_1 + PLACED ( 4800 3780 ) N ;
- q_reg_1 sg13g2_dfrbpq_1 + PLACED ( 24960 3780 ) N ;
- u_inv sg13g2_inv_1 + PLACED ( 49920 3780 ) N ;
- fill_0 sg13g2_fill_2 + PLACED ( 60000 3780 ) N ;
- fill_1 sg13g2_fill_8 + PLACED ( 60960 3780 ) N ;
- decap_0 sg13g2_decap_8 + PLACED ( 64800 3780 ) N ;
END COMPONENTS
END DESIGN
