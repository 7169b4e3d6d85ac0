VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sinu_tsp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1980960 1338120 ) ;
ROW ROW_0 CoreSite 25440 26460 N DO 4021 BY 1 STEP 480 0 ;
ROW ROW_339 CoreSite 25440 1307880 FS DO 4021 BY 1 STEP 480 0 ;
COMPONENTS 24 ;
    - u_event_buffer.g_bank\[0\].u_bank.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 25440 1192880 ) N ;
    - u_event_buffer.g_bank\[1\].u_bank.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1170720 1192880 ) FN ;
    - u_event_buffer.g_bank\[2\].u_bank.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 25440 974100 ) FS ;
    - u_event_buffer.g_bank\[3\].u_bank.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1170720 974100 ) S ;
    - g_fitter\[0\].u_fitter.u_walk_table.u_memory.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 25440 845320 ) N ;
    - g_fitter\[1\].u_fitter.u_walk_table.u_memory.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1538880 845320 ) FN ;
    - logic_0 logic_block + PLACED ( 30000 40000 ) N ;
    - logic_1 logic_block + PLACED ( 510000 40000 ) N ;
    - logic_2 logic_block + PLACED ( 990000 40000 ) N ;
    - logic_3 logic_block + PLACED ( 1470000 40000 ) N ;
    - logic_4 logic_block + PLACED ( 30000 120000 ) N ;
    - logic_5 logic_block + PLACED ( 510000 120000 ) N ;
    - logic_6 logic_block + PLACED ( 990000 120000 ) N ;
    - logic_7 logic_block + PLACED ( 1470000 120000 ) N ;
    - logic_8 logic_block + PLACED ( 30000 200000 ) N ;
    - logic_9 logic_block + PLACED ( 510000 200000 ) N ;
    - logic_10 logic_block + PLACED ( 990000 200000 ) N ;
    - logic_11 logic_block + PLACED ( 1470000 200000 ) N ;
    - logic_12 logic_block + PLACED ( 30000 280000 ) N ;
    - logic_13 logic_block + PLACED ( 510000 280000 ) N ;
    - logic_14 logic_block + PLACED ( 990000 280000 ) N ;
    - logic_15 logic_block + PLACED ( 1470000 280000 ) N ;
    - logic_16 logic_block + PLACED ( 30000 360000 ) N ;
    - logic_17 logic_block + PLACED ( 510000 360000 ) N ;
END COMPONENTS
PINS 10 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -642600 ) ( 2000 642600 )
        + FIXED ( 48000 669060 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2000 -642600 ) ( 2000 642600 )
        + FIXED ( 85620 669060 ) N ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -400 ) ( 100 400 )
        + PLACED ( 81120 400 ) N ;
    - adc_data[191] + NET adc_data[191] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -400 ) ( 100 400 )
        + PLACED ( 1899840 400 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -400 ) ( 100 400 )
        + PLACED ( 900000 1337720 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -400 ) ( 100 400 )
        + PLACED ( 990240 1337720 ) N ;
    - link_data[0] + NET link_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -400 ) ( 100 400 )
        + PLACED ( 1100160 1337720 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -100 ) ( 400 100 )
        + PLACED ( 400 336480 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -100 ) ( 400 100 )
        + PLACED ( 400 326400 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -100 ) ( 400 100 )
        + PLACED ( 1980560 326400 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 1800 + SHAPE STRIPE ( 25440 77490 ) ( 1955520 77490 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 48000 26460 ) ( 48000 1311660 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 85620 26460 ) ( 85620 1311660 ) ;
END SPECIALNETS
END DESIGN
