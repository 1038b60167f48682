# ============================================================================
# top.def : tiny h2r_top, two spans in a 360 um core
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN h2r_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
ROW ROW_0 CoreSite 20160 20160 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 23940 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 20160 27720 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 20160 31500 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 20160 35280 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 20160 39060 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 20160 42840 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 20160 46620 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 20160 50400 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 20160 54180 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 20160 57960 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 20160 61740 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 20160 65520 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 20160 69300 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 20160 73080 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 20160 76860 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 20160 80640 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 20160 84420 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 20160 88200 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 20160 91980 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 20160 95760 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 20160 99540 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 20160 103320 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 20160 107100 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 20160 110880 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 20160 114660 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 20160 118440 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 20160 122220 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 20160 126000 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 20160 129780 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 20160 133560 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 20160 137340 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 20160 141120 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 20160 144900 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 20160 148680 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 20160 152460 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 20160 156240 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 20160 160020 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 20160 163800 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 20160 167580 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 20160 171360 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 20160 175140 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 20160 178920 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 20160 182700 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 20160 186480 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 20160 190260 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 20160 194040 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 20160 197820 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 20160 201600 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 20160 205380 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 20160 209160 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 20160 212940 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 20160 216720 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 20160 220500 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 20160 224280 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 20160 228060 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 20160 231840 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 20160 235620 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 20160 239400 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 20160 243180 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 20160 246960 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 20160 250740 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 20160 254520 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 20160 258300 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 20160 262080 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 20160 265860 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 20160 269640 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 20160 273420 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 20160 277200 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 20160 280980 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 20160 284760 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 20160 288540 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 20160 292320 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 20160 296100 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 20160 299880 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 20160 303660 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 20160 307440 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 20160 311220 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 20160 315000 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 20160 318780 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 20160 322560 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 20160 326340 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 20160 330120 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 20160 333900 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 20160 337680 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 20160 341460 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 20160 345240 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 20160 349020 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 20160 352800 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 20160 356580 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 20160 360360 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 20160 364140 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 20160 367920 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 20160 371700 FS DO 750 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 20160 375480 N DO 750 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
- u_span_a h2r_span + FIXED ( 20160 20160 ) N ;
- u_span_b h2r_span + FIXED ( 200160 20160 ) FN ;
- u_clk_inv sg13g2_inv_1 + PLACED ( 150240 300000 ) N ;
- u_tie sg13g2_tiehi + PLACED ( 160320 300000 ) N ;
- fill_0 sg13g2_fill_4 + PLACED ( 170400 300000 ) N ;
END COMPONENTS
END DESIGN
