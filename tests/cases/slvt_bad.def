VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vfu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 14 ;
    - u_ram fakeram_32x46 + FIXED ( 5400 0 ) N ;
    - u_tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - u_fill_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 108 0 ) N ;
    - u_fill_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 216 0 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_SL + PLACED ( 270 0 ) N ;
    - u_inv_1 INVx2_ASAP7_75t_SL + PLACED ( 378 0 ) N ;
    - u_nand_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 486 0 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_SL
      + PLACED ( 594 0 ) FS ;
    - u_inv_2 INVx1_ASAP7_75t_R + PLACED ( 702 0 ) N ;
    - u_inv_3 INVx1_ASAP7_75t_R + PLACED ( 810 0 ) N ;
    - u_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 918 0 ) N ;
    - u_and_0 AND2x2_ASAP7_75t_L + PLACED ( 1026 0 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 1134 0 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 1458 0 ) N ;
END COMPONENTS
END DESIGN
