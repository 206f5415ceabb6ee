VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN batis_duc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 6750 ) ;
COMPONENTS 4 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - cell_0 INVx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - cell_1 NAND2xp5_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - cell_2 BUFx2_ASAP7_75t_L ( 1620 0 ) N ;
END COMPONENTS
END DESIGN
