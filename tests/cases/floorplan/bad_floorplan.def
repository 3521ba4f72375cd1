VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bbm_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1980000 1980000 ) ;
ROW ROW_0 CoreSite 252000 249480 N DO 3079 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 252000 1723680 FS DO 3079 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
- u_core.u_snap.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 400000 300000 ) E ;
- u_core.u_tpl.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1113120 453600 ) N ;
- u_core.u_gbl.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1113120 592000 ) N ;
- u_core.word\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 260000 260000 ) N ;
- u_pad_core_clk sg13g2_IOPadIn + FIXED ( 0 1000000 ) FE ;
- u_pad_scan_en sg13g2_IOPadIn + FIXED ( 0 1080000 ) FE ;
- u_pad_scan_in_0 sg13g2_IOPadIn + FIXED ( 1152500 1800000 ) FS ;
- wire1 sg13g2_buf_16 + PLACED ( 800000 800000 ) N ;
END COMPONENTS
PINS 2 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
    + FIXED ( 1500 1040000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER TopMetal1 ( -1500 -35000 ) ( 1500 35000 )
    + FIXED ( 1500 1120000 ) N ;
END PINS
BLOCKAGES 1 ;
- PLACEMENT
    RECT ( 252000 249480 ) ( 552000 549480 ) ;
END BLOCKAGES
NETS 5 ;
- core_clk ( PIN core_clk ) ( u_pad_core_clk pad ) + USE SIGNAL ;
- core_clk_core ( u_pad_core_clk p2c ) ( u_core.word\[0\]$_DFF_P_ CLK ) + USE SIGNAL
  + ROUTED TopMetal2 ( 180000 1040000 ) ( 300000 * ) ;
- scan_en ( PIN scan_en ) ( u_pad_scan_en pad ) ( wire1 A ) + USE SIGNAL ;
- scan_in_0_core ( u_pad_scan_in_0 p2c ) ( u_core.word\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
- u_core.word\[0\] ( u_core.word\[0\]$_DFF_P_ Q ) + USE SIGNAL ;
END NETS
END DESIGN
