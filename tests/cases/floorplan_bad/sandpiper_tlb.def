VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sandpiper_tlb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1815 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1815 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_way_west fakeram7_128x64 + FIXED ( 2000 50000 ) N ;
    - u_bank_0_way_1 fakeram7_128x64 + FIXED ( 60000 50000 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R ;
END COMPONENTS
PINS 4 ;
    - tp0_req_valid + NET tp0_req_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 10000 0 ) N ;
    - nd_in[0] + NET nd_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 0 20000 ) E ;
    - nd_out[0] + NET nd_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( -16 0 ) ( 16 100 ) + PLACED ( 100000 30000 ) W ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - tp0_req_valid ( PIN tp0_req_valid )
      + ROUTED M8 ( 10000 50000 ) ( 20000 * ) ;
    - nd_in[0] ( PIN nd_in[0] ) ( u_flop D ) ;
    - nd_out[0] ( PIN nd_out[0] ) ( u_flop QN ) ;
    - clk ( PIN clk ) ( u_flop CLK ) ;
END NETS
END DESIGN
