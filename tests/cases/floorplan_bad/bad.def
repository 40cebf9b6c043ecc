VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN linsang_ceq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2500320 1000020 ) ;
ROW ROW_0 CoreSite 30240 30240 N DO 5083 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 30240 966000 FS DO 5083 BY 1 STEP 480 0 ;
COMPONENTS 13 ;
    - u_ring_c1a0.u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 30240 851220 ) N ;
    - u_ring_c1a1.u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 646560 851220 ) N ;
    - u_code_buf.u_code_c0.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1283040 851220 ) N ;
    - u_code_buf.u_code_c1.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1740000 851220 ) FS ;
    - u_ring_c0a0.u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 30240 30240 ) FS ;
    - u_ring_c0a1.u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 666720 30240 ) FS ;
    - u_wbank0.u_sram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 300000 500000 ) FS ;
    - u_wbank1.u_sram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1124640 500000 ) FS ;
    - u_wbank2.u_sram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1124640 400000 ) N ;
    - u_wbank3.u_sram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 300000 400000 ) N ;
    - u_regs.data_hold_reg sg13g2_sdfrbpq_1 + PLACED ( 1000320 200340 ) N ;
    - u_regs.addr_hold_reg sg13g2_sdfrbpq_1 + PLACED ( 1100160 200340 ) N ;
    - u_regs.write_hold_reg sg13g2_dfrbpq_1 + PLACED ( 1200000 200340 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 800000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 900000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 910080 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 920160 0 ) N ;
    - chip_valid + NET chip_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -360 ) ( 100 360 ) + PLACED ( 0 500220 ) N ;
    - cfg_ack + NET cfg_ack + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 2000160 1000020 ) N ;
END PINS
NETS 5 ;
    - clk_core ( PIN clk_core ) ( u_regs.data_hold_reg CLK ) ( u_regs.addr_hold_reg CLK ) ( u_regs.write_hold_reg CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_regs.data_hold_reg SCD ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_regs.data_hold_reg SCE ) ( u_regs.addr_hold_reg SCE ) + USE SIGNAL ;
    - link ( u_regs.data_hold_reg Q ) ( u_regs.addr_hold_reg SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_regs.addr_hold_reg Q ) + USE SIGNAL ;
END NETS
END DESIGN
