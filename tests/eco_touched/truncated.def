VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - u01 BUFx2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u02 INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
