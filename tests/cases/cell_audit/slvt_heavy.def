VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsu ;
UNITS DISTANCES MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - u_inv_0 INVx1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_nand_1 NAND2xp5_ASAP7_75t_SL
      + PLACED ( 4000 1080 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
END COMPONENTS
END DESIGN
