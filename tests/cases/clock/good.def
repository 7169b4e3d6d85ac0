VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_tree_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
TRACKS X 240 DO 416 STEP 480 LAYER Metal1 ;
TRACKS Y 210 DO 238 STEP 420 LAYER Metal1 ;
TRACKS X 240 DO 416 STEP 480 LAYER Metal2 ;
TRACKS Y 210 DO 238 STEP 420 LAYER Metal2 ;
TRACKS X 240 DO 416 STEP 480 LAYER Metal3 ;
TRACKS Y 210 DO 238 STEP 420 LAYER Metal3 ;
TRACKS X 240 DO 416 STEP 480 LAYER Metal4 ;
TRACKS Y 210 DO 238 STEP 420 LAYER Metal4 ;
TRACKS X 240 DO 416 STEP 480 LAYER Metal5 ;
TRACKS Y 210 DO 238 STEP 420 LAYER Metal5 ;
COMPONENTS 7 ;
- root_buffer sg13g2_buf_8 + PLACED ( 96000 90720 ) N ;
- ungated_reg sg13g2_dfrbp_1 + PLACED ( 20000 60480 ) N ;
- u_first_gate.u_cell sg13g2_slgcp_1 + PLACED ( 90000 83160 ) N ;
- u_second_gate.u_cell sg13g2_slgcp_1 + PLACED ( 110000 83160 ) N ;
- first_reg sg13g2_dfrbp_1 + PLACED ( 60000 15120 ) N ;
- second_buffer sg13g2_buf_8 + PLACED ( 140000 45360 ) N ;
- second_reg sg13g2_dfrbp_1 + PLACED ( 170000 7560 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER Metal2 ( -100 -400 ) ( 100 400 ) + PLACED ( 100080 99600 ) S ;
END PINS
NETS 5 ;
- clk ( PIN clk ) ( root_buffer A ) + USE CLOCK ;
- root_clk ( root_buffer X ) ( ungated_reg CLK ) ( u_first_gate.u_cell CLK ) ( u_second_gate.u_cell CLK ) + USE CLOCK ;
- first_clk ( u_first_gate.u_cell GCLK ) ( first_reg CLK ) + USE CLOCK ;
- second_clk ( u_second_gate.u_cell GCLK ) ( second_buffer A ) + USE CLOCK ;
- second_leaf_clk ( second_buffer X ) ( second_reg CLK ) + USE CLOCK ;
END NETS
END DESIGN
