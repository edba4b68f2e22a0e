# Slice floorplan with known faults for the floorplan check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hdr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 157248 121770 ) ;
ROW ROW_0 asap7sc7p5t 35250 0 FS DO 1600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 35250 270 N DO 1600 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_bank0.u_ram fakeram7_64x256 + FIXED ( 0 0 ) FN ;
    - u_bank1.u_ram fakeram7_64x256 + FIXED ( 0 74928 ) N ;
    - u_bank2.u_ram fakeram7_64x256 + FIXED ( 123978 74928 ) N ;
    - u_bank3.u_ram fakeram7_64x256 + FIXED ( 123978 0 ) N ;
    - state_q DFFHQNx1_ASAP7_75t_R + PLACED ( 60000 0 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 38 ) + FIXED ( 78633 0 ) N ;
    - req_data[0] + NET req_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 38 ) + FIXED ( 50001 0 ) N ;
    - req_data[1] + NET req_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 38 ) + FIXED ( 40005 121770 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 38 ) + FIXED ( 79101 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 38 12 ) + FIXED ( 0 48828 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -32 0 ) ( 32 64 ) + FIXED ( 157248 48828 ) W ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( state_q CLK ) + USE SIGNAL ;
    - req_data[0] ( PIN req_data[0] ) ( state_q D ) + USE SIGNAL ;
    - req_data[1] ( PIN req_data[1] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( state_q QN ) + USE SIGNAL ;
END NETS
END DESIGN
