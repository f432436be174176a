# ==============================================================================
# floorplan.def  -  outline with a rotated and a flipped macro
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flinders_cov ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2474400 1557360 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 5113 BY 1 STEP 480 0 ;
ROW ROW_405 CoreSite 10080 1542240 FS DO 5113 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_accumulation.gen_lane2.u_bank2.u_mem_im.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1761490 11340 ) FS ;
    - u_accumulation.gen_lane2.u_bank2.u_mem_re.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1761490 268310 ) N ;
    - u_accumulation.u_bank1.u_mem_im.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1761490 405280 ) FS ;
    - u_accumulation.u_bank1.u_mem_re.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1761490 662250 ) N ;
    - u_accumulation.u_bank0.u_mem_im.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1761490 799220 ) FS ;
    - u_accumulation.u_bank0.u_mem_re.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1761490 1056190 ) FS ;
    - u_accumulation.u_issue.u_sched.u_ram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
    - u_readout.u_weight.u_ram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 794560 11340 ) W ;
END COMPONENTS
PINS 4 ;
    - snap_ready + NET snap_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 37440 1556860 ) N ;
    - snap_valid + NET snap_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 47040 1556860 ) N ;
    - snap_first + NET snap_first + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 56640 1556860 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 829080 ) N ;
END PINS
NETS 4 ;
    - snap_ready ( PIN snap_ready ) + USE SIGNAL ;
    - snap_valid ( PIN snap_valid ) + USE SIGNAL ;
    - snap_first ( PIN snap_first ) + USE SIGNAL ;
    - clk ( PIN clk ) + USE SIGNAL ;
END NETS
END DESIGN
