VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_reach ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30240 ) ;
COMPONENTS 11 ;
    - near_q SDFHx1_ASAP7_75t_R + PLACED ( 10000 10260 ) N ;
    - edge_q DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 25920 ) FS ;
    - far_q SDFHx1_ASAP7_75t_R + PLACED ( 45000 10260 ) N ;
    - reset_q DFFASRHQNx1_ASAP7_75t_R + PLACED ( 30000 2700 ) N ;
    - u_far_inv INVx1_ASAP7_75t_R + PLACED ( 46404 10260 ) N ;
    - spare_g00_tielo_0 TIELOx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 19000 10260 ) N ;
    - spare_g00_tiehi_0 TIEHIx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 19162 10260 ) N ;
    - spare_g00_nand2_0 NAND2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 19324 10260 ) N ;
    - spare_g00_flop_0 SDFHx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 19648 10260 ) N ;
    - spare_g01_tielo_0 TIELOx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 45216 10530 ) FS ;
    - spare_g01_inv1_0 INVx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 5000 28080 ) N ;
END COMPONENTS
END DESIGN
