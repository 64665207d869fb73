# Hold case cut off inside its components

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
