# ============================================================================
# placed.def : h2r_span placement that check_floorplan.py must reject
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN h2r_span ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 792480 1572480 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 1631 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 1631 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 750000 N DO 1631 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
- u_tap_0 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 24960 1406160 ) N ;
- u_tap_1 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 24960 1183140 ) N ;
- u_hist RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 24960 1100000 ) N ;
- u_eq RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 24963 714420 ) FS ;
- u_rcbuf RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 4800 3780 ) FS ;
- adc_q_0 sg13g2_dfrbpq_1 + PLACED ( 300000 750000 ) N ;
- reg_q_0 sg13g2_dfrbpq_1 + PLACED ( 300000 1250000 ) N ;
END COMPONENTS
PINS 6 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -150 0 ) ( 150 800 ) + PLACED ( 20000 0 ) N ;
- adc_sample[0] + NET adc_sample[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -400 -150 ) ( 400 150 ) + PLACED ( 792080 300000 ) N ;
- reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 300000 ) N ;
- scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER TopMetal2 ( -150 0 ) ( 150 800 ) + PLACED ( 600000 0 ) N ;
- scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -150 0 ) ( 150 800 ) + PLACED ( 610000 0 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -150 -800 ) ( 150 0 ) + PLACED ( 700000 1572480 ) N ;
END PINS
NETS 6 ;
- clk_core ( PIN clk_core ) ( adc_q_0 CLK ) ( reg_q_0 CLK ) ;
- adc_sample[0] ( PIN adc_sample[0] ) ( adc_q_0 D ) ;
- reg_req ( PIN reg_req ) ( reg_q_0 D ) ;
- scan_in ( PIN scan_in ) ;
- scan_out ( PIN scan_out ) ;
- rst_n ( PIN rst_n ) ( adc_q_0 RESET_B ) ( reg_q_0 RESET_B ) ;
END NETS
END DESIGN
