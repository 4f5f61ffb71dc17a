VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - added\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 2000 1000 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 3000 1000 ) N ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 5000 1000 ) N ;
END COMPONENTS
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - n0 ( first QN ) ( added\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - n1 ( added\[0\]$_SDFF_PP0_ QN ) ( hold1 A ) + USE SIGNAL ;
    - n2 ( hold1 Y ) ( second SI ) + USE SIGNAL ;
    - scan_out[0] ( second QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
