VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 3000 1000 ) N ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 5000 1000 ) N ;
    - spare_00_flop SDFHx1_ASAP7_75t_L + FIRM ( 7000 1000 ) N ;
    - spare_00_tielo TIELOx1_ASAP7_75t_L + FIRM ( 8500 1000 ) N ;
END COMPONENTS
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - n1 ( first QN ) ( hold1 A ) + USE SIGNAL ;
    - n2 ( hold1 Y ) ( second SI ) + USE SIGNAL ;
    - scan_out[0] ( second QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - spare_00_lo ( spare_00_tielo L ) ( spare_00_flop CLK ) ( spare_00_flop D ) ( spare_00_flop SI ) ( spare_00_flop SE ) + USE SIGNAL ;
END NETS
END DESIGN
