VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top_pins ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
PINS 16 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -15000 ) ( 800 15000 )
        + FIXED ( 10000 15000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -15000 ) ( 800 15000 )
        + FIXED ( 20000 15000 ) N ;
    - ha_req0_valid + NET ha_req0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 10000 ) N ;
    - ha_rsp0_data[0] + NET ha_rsp0_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 10768 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 11536 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 12304 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 13072 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 13840 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 14608 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 15376 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 16144 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 16912 ) N ;
    - link_clk + NET link_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 39958 10000 ) N ;
    - link_rst_n + NET link_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 39965 10768 ) N ;
    - lk_active + NET lk_active + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 39958 11536 ) N ;
    - lk_ack_data[0] + NET lk_ack_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 39965 12304 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 10000 0 ) ( 10000 30000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 20000 0 ) ( 20000 30000 ) ;
END SPECIALNETS
NETS 14 ;
    - ha_req0_valid ( PIN ha_req0_valid ) + USE SIGNAL ;
    - ha_rsp0_data[0] ( PIN ha_rsp0_data[0] ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) + USE SIGNAL ;
    - scan_out[19] ( PIN scan_out[19] ) + USE SIGNAL ;
    - link_clk ( PIN link_clk ) + USE SIGNAL ;
    - link_rst_n ( PIN link_rst_n ) + USE SIGNAL ;
    - lk_active ( PIN lk_active ) + USE SIGNAL ;
    - lk_ack_data[0] ( PIN lk_ack_data[0] ) + USE SIGNAL ;
END NETS
END DESIGN
