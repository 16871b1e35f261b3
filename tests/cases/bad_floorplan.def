VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN exposure_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 270324 226260 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4926 BY 1 STEP 54 0 ;
ROW ROW_821 asap7sc7p5t 2160 223830 FS DO 4926 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_state_ram0.u_macro fakeram_256x128 + FIXED ( 80000 140000 ) E ;
    - u_req_sync.stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 20000 100000 ) N ;
    - u_req_sync.stage2_q SDFHx1_ASAP7_75t_R + PLACED ( 21000 100000 ) N ;
    - u_verdict.valid_q SDFHx1_ASAP7_75t_R + PLACED ( 260000 10000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 113130 ) N ;
    - event_valid + NET event_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40000 226218 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 226218 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31000 42 ) N ;
    - scan_out[0] + NET chain_end + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 32000 42 ) N ;
END PINS
BLOCKAGES 2 ;
    - LAYER M1 RECT ( 240324 0 ) ( 270324 30000 ) ;
    - PLACEMENT RECT ( 240324 0 ) ( 270324 30000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 250000 2160 ) ( 250000 224100 )
      NEW M6 288 + SHAPE STRIPE ( 2160 120000 ) ( 268164 120000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 252000 2160 ) ( 252000 224100 ) ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( u_req_sync.stage1_q CLK ) ( u_req_sync.stage2_q CLK ) ( u_verdict.valid_q CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_req_sync.stage1_q SE ) ( u_req_sync.stage2_q SE ) ( u_verdict.valid_q SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_req_sync.stage2_q SI ) + USE SIGNAL ;
    - sync_out ( u_req_sync.stage2_q QN ) ( u_req_sync.stage1_q SI ) + USE SIGNAL ;
    - chain_end ( u_req_sync.stage1_q QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
