# ============================================================================
# layout.def : partition with a rotated SRAM and misplaced pins
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rx_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 660000 1538460 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 1343 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 11340 FS DO 1343 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_snapshot.u_sram_bank0.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 235680 700000 ) S ;
    - u_snapshot.u_sram_bank1.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 235680 950000 ) N ;
    - u_control.state_reg sg13g2_dfrbpq_1 + PLACED ( 200000 7560 ) N ;
    - u_gate.u_icg sg13g2_slgcp_1 + PLACED ( 100000 11340 ) FS ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 330240 1538100 ) N ;
    - adc_clk + NET adc_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 250080 1538100 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 200000 ) E ;
END PINS
NETS 3 ;
    - core_clk ( PIN core_clk ) ( u_gate.u_icg CLK ) ;
    - adc_clk ( PIN adc_clk ) ;
    - scan_en ( PIN scan_en ) ( u_gate.u_icg SCE ) ;
END NETS
END DESIGN
