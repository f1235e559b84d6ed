VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsu ;
UNITS DISTANCES MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 12 ;
    - u_inv_0 INVx1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_nand_1 NAND2xp5_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 5000 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_SL + PLACED ( 5054 1080 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_SL + PLACED ( 5108 1080 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_SL + PLACED ( 5162 1080 ) N ;
    - FILLER_4 FILLER_ASAP7_75t_SL + PLACED ( 5216 1080 ) N ;
    - FILLER_5 FILLER_ASAP7_75t_SL + PLACED ( 5270 1080 ) N ;
    - FILLER_6 FILLER_ASAP7_75t_SL + PLACED ( 5324 1080 ) N ;
    - FILLER_7 FILLER_ASAP7_75t_SL + PLACED ( 5378 1080 ) N ;
END COMPONENTS
END DESIGN
