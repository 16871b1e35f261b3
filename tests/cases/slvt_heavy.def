VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN exposure_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 270324 226260 ) ;
COMPONENTS 6 ;
    - u_state_ram0.u_macro fakeram_256x128 + FIXED ( 80000 140000 ) N ;
    - u_verdict.valid_q SDFHx1_ASAP7_75t_R + PLACED ( 20000 100000 ) N ;
    - u_verdict.pass_gate NAND2xp5_ASAP7_75t_SL + PLACED ( 21000 100000 ) N ;
    - u_verdict.reason_gate NOR2xp33_ASAP7_75t_SL + PLACED ( 22000 100000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 23000 100000 ) N ;
END COMPONENTS
END DESIGN
