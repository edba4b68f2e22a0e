VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 9 ;
    - capture DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 4320 ) N ;
    - launch DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 5400 ) FS ;
    - logic0 NAND2xp5_ASAP7_75t_R + PLACED ( 12000 4320 ) N ;
    - logic1 INVx1_ASAP7_75t_R + PLACED ( 14000 4320 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 16000 4320 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 18000 4320 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 20000 4320 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 4320 ) N ;
    - fill0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 22000 4320 ) N ;
END COMPONENTS
END DESIGN
