VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 11 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1404 1080 ) N ;
    - u_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 1566 1080 ) N ;
    - spare_c1_tielo TIELOx1_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - spare_c1_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 1242 1350 ) FS ;
    - spare_c1_nand2_0 NAND2xp5_ASAP7_75t_R + FIXED ( 1404 1350 ) FS ;
    - spare_c1_inv0 INVx1_ASAP7_75t_R + FIXED ( 1620 1350 ) FS ;
    - spare_c1_dff0 SDFHx1_ASAP7_75t_R + FIXED ( 1782 1350 ) FS ;
    - FILLER_1_60 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3132 1350 ) FS ;
    - FILLER_1_62 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 3240 1350 ) FS ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 11 ;
    - clk ( PIN clk ) ( u_reg\[0\] CLK ) ( spare_c1_dff0 CLK ) + USE CLOCK ;
    - din ( PIN din ) ( u_nand A ) ( spare_c1_inv0 A ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_reg\[0\] SE ) ( spare_c1_dff0 SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_reg\[0\] SI ) + USE SIGNAL ;
    - n_nand ( u_nand Y ) ( u_inv A ) + USE SIGNAL
      + ROUTED M2 ( 1300 1215 ) ( 1500 * ) ;
    - n_inv ( u_inv Y ) ( u_reg\[0\] D ) + USE SIGNAL ;
    - n_chain ( u_reg\[0\] QN ) ( spare_c1_dff0 SI ) + USE SIGNAL ;
    - scan_out ( spare_c1_dff0 QN ) ( PIN scan_out ) + USE SIGNAL ;
    - n_old_eco ( spare_c1_inv0 Y ) ( u_nand B ) + USE SIGNAL ;
    - spare_c1_lo ( spare_c1_tielo L ) ( spare_c1_nand2_0 A ) ( spare_c1_nand2_0 B ) ( spare_c1_dff0 D ) + USE SIGNAL ;
    - spare_c1_hi ( spare_c1_tiehi H ) + USE SIGNAL ;
END NETS
END DESIGN
