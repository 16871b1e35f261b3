VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN exposure_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 14 ;
    - u_core.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 15000 10260 ) N ;
    - u_core.count_q DFFHQNx1_ASAP7_75t_R + PLACED ( 16000 10260 ) N ;
    - u_core.count_gate NAND2xp5_ASAP7_75t_R + PLACED ( 16000 20250 ) N ;
    - u_reg.data_q DFFHQNx1_ASAP7_75t_R + PLACED ( 15000 49680 ) FS ;
    - spare_c00_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 10000 9990 ) N ;
    - spare_c00_inv_0 INVx1_ASAP7_75t_R + PLACED ( 11000 9990 ) N ;
    - spare_c00_nand2_0 NAND2xp5_ASAP7_75t_R + PLACED ( 12000 9990 ) N ;
    - spare_c00_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 13000 9990 ) N ;
    - spare_c01_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 10000 49950 ) N ;
    - spare_c01_inv_0 INVx1_ASAP7_75t_R + PLACED ( 11000 49950 ) N ;
    - spare_c01_nand2_0 NAND2xp5_ASAP7_75t_R + PLACED ( 12000 49950 ) N ;
    - spare_c01_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 13000 49950 ) N ;
    - spare_c01_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 13000 50220 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 29970 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 20000 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE CLOCK + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 40000 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( u_core.u_gate.u_icg CLK ) ( spare_c00_flop_0 CLK ) ( spare_c01_flop_0 CLK ) + USE CLOCK ;
    - core_gclk ( u_core.u_gate.u_icg GCLK ) ( u_core.count_q CLK ) + USE CLOCK ;
    - reg_clk ( PIN reg_clk ) ( u_reg.data_q CLK ) ( spare_c01_flop_1 CLK ) + USE CLOCK ;
    - count ( u_core.count_q QN ) ( u_core.count_gate A ) ( spare_c00_nand2_0 A ) + USE SIGNAL ;
    - spare_c00_low ( spare_c00_tie_0 L ) ( spare_c00_inv_0 A ) ( spare_c00_nand2_0 B ) ( spare_c00_flop_0 D ) + USE SIGNAL ;
    - spare_c01_low ( spare_c01_tie_0 L ) ( spare_c01_inv_0 A ) ( spare_c01_nand2_0 A ) ( spare_c01_nand2_0 B )
      ( spare_c01_flop_0 D ) ( spare_c01_flop_1 D ) + USE SIGNAL ;
END NETS
END DESIGN
