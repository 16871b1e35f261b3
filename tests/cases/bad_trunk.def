VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN exposure_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 270324 226260 ) ;
COMPONENTS 4 ;
    - clk_root BUFx24_ASAP7_75t_L + PLACED ( 3000 110160 ) N ;
    - clk_branch BUFx12f_ASAP7_75t_L + PLACED ( 60000 110160 ) N ;
    - clk_leaf BUFx8_ASAP7_75t_L + PLACED ( 60000 160920 ) N ;
    - u_verdict.valid_q SDFHx1_ASAP7_75t_R + PLACED ( 62000 160920 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M6 ( -80 -80 ) ( 80 80 )
        + PLACED ( 0 110340 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( clk_root A ) + USE CLOCK
      + ROUTED M6 ( 0 110340 ) ( 3200 * ) ;
    - clk_trunk ( clk_root Y ) ( clk_branch A ) + USE CLOCK
      + ROUTED M4 ( 3600 110340 ) ( 60200 * )
      NEW M6 ( 60200 110340 ) ( 60400 * ) ;
    - clk_branch_net ( clk_branch Y ) ( clk_leaf A ) + USE CLOCK
      + ROUTED M5 ( 60400 110340 ) ( * 161100 ) ;
    - clk_leaf_net ( clk_leaf Y ) ( u_verdict.valid_q CLK ) + USE CLOCK
      + ROUTED M2 ( 60200 161100 ) ( 62100 * ) ;
END NETS
END DESIGN
