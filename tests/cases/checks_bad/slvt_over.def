VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN batis_duc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 6750 ) ;
COMPONENTS 11 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) FS ;
    - cell_0 INVx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - cell_1 NAND2xp5_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - cell_2 BUFx2_ASAP7_75t_L + PLACED ( 1620 0 ) N ;
    - cell_3 SDFHx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - cell_4 AO22x1_ASAP7_75t_SL + PLACED ( 540 270 ) FS ;
    - cell_5 INVx2_ASAP7_75t_SL + PLACED ( 1080 270 ) FS ;
    - cell_6 NOR2xp33_ASAP7_75t_SL + PLACED ( 1620 270 ) FS ;
    - cell_7 OAI21xp5_ASAP7_75t_L + PLACED ( 2160 270 ) FS ;
    - filler_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2700 270 ) FS ;
END COMPONENTS
END DESIGN
