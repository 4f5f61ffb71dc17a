VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 25 ;
    - u01 BUFx2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u02 INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u03 NAND2xp33_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - u04 NAND2xp33_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - u05 AND2x2_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - u06 AO21x1_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - u07 XOR2xp5_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
    - u08 OAI22xp5_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
    - u09 BUFx4f_ASAP7_75t_L + PLACED ( 9720 1080 ) N ;
    - u10 INVx2_ASAP7_75t_SL + PLACED ( 10800 1080 ) N ;
    - u11 AOI21xp5_ASAP7_75t_L + PLACED ( 1080 2160 ) FS ;
    - u12 NOR2xp33_ASAP7_75t_L + PLACED ( 2160 2160 ) FS ;
    - u13 BUFx2_ASAP7_75t_L + PLACED ( 3240 2160 ) FS ;
    - u14 TIEHIx1_ASAP7_75t_L + PLACED ( 4320 2160 ) FS ;
    - r15\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 2160 ) FS ;
    - r16\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 7560 2160 ) FS ;
    - g17 ICGx1_ASAP7_75t_L + PLACED ( 9720 2160 ) FS ;
    - u18 HB1xp67_ASAP7_75t_L + PLACED ( 1080 3240 ) N ;
    - u19 A2O1A1Ixp33_ASAP7_75t_L + PLACED ( 2160 3240 ) N ;
    - u20 BUFx12f_ASAP7_75t_L + SOURCE TIMING
      + PLACED ( 3240 3240 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 4320 3240 ) N ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 4536 3240 ) N ;
    - DECAP_0_3 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 4644 3240 ) N ;
    - TAP_0_4 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 3240 ) N ;
    - u_macro fakeram_256x128 + FIXED ( 12000 5000 ) N ;
END COMPONENTS
END DESIGN
