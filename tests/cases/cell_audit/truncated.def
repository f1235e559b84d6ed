VERSION 5.8 ;
DESIGN rsu ;
UNITS DISTANCES MICRONS 1000 ;
COMPONENTS 3 ;
    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
END COMPONENTS
END DESIGN
