# Seven hold buffers, one chain of each class and two on a port

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;

ROW row_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;

COMPONENTS 15 ;
- core_buffer BUFx4_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
- axi_buffer BUFx4_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
- port_flop SDFHx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
- launch_flop SDFHx1_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
- capture_flop SDFHx1_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
- scan_flop SDFHx1_ASAP7_75t_L + PLACED ( 10800 1080 ) N ;
- axi_flop SDFHx1_ASAP7_75t_L + PLACED ( 12960 1080 ) N ;
- hold1 BUFx2_ASAP7_75t_L + PLACED ( 4320 1350 ) FS ;
- hold2 BUFx2_ASAP7_75t_L + PLACED ( 5400 1350 ) FS ;
- hold3 BUFx2_ASAP7_75t_L + PLACED ( 6480 1350 ) FS ;
- hold4 BUFx2_ASAP7_75t_L + PLACED ( 7560 1350 ) FS ;
- hold5 BUFx2_ASAP7_75t_L + PLACED ( 8640 1350 ) FS ;
- hold6 BUFx2_ASAP7_75t_L + PLACED ( 9720 1350 ) FS ;
- hold7 BUFx2_ASAP7_75t_L + PLACED ( 10800 1350 ) FS ;
- memory fakeregfile_64x64 + FIXED ( 20000 5000 ) N ;
END COMPONENTS

PINS 5 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 0 1215 ) E ;
- axi_aclk + NET axi_aclk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 0 1485 ) E ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 0 3000 ) E ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 0 2000 ) E ;
- data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 40000 2000 ) W ;
END PINS

NETS 17 ;
- core_clk ( PIN core_clk ) ( core_buffer A ) + USE CLOCK ;
- core_clk_leaf ( core_buffer Y ) ( port_flop CLK ) ( launch_flop CLK ) ( capture_flop CLK ) ( scan_flop CLK )
  ( memory rclk ) ( memory wclk ) + USE CLOCK ;
- axi_aclk ( PIN axi_aclk ) ( axi_buffer A ) + USE CLOCK ;
- axi_clk_leaf ( axi_buffer Y ) ( axi_flop CLK ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( port_flop SE ) ( launch_flop SE ) ( capture_flop SE ) ( scan_flop SE ) ( axi_flop SE ) ;
- data_in ( PIN data_in ) ( hold1 A ) ;
- data_in_delayed ( hold1 Y ) ( hold2 A ) ;
- data_in_held ( hold2 Y ) ( port_flop D ) ;
- launched ( launch_flop QN ) ( hold3 A ) ( hold4 A ) ;
- launched_held ( hold3 Y ) ( capture_flop D ) ;
- shifted ( hold4 Y ) ( scan_flop SI ) ;
- captured ( capture_flop QN ) ( hold5 A ) ;
- crossing ( hold5 Y ) ( axi_flop D ) ;
- write_enable ( port_flop QN ) ( hold6 A ) ;
- write_enable_held ( hold6 Y ) ( memory wen_in ) ;
- scanned ( scan_flop QN ) ( hold7 A ) ;
- data_out ( hold7 Y ) ( PIN data_out ) ;
END NETS

END DESIGN
