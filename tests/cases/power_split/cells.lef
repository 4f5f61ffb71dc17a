VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO AND2x2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
  PIN A
    USE SIGNAL ;
  END A
  PIN B
    USE SIGNAL ;
  END B
  PIN Y
    USE SIGNAL ;
  END Y
  PIN VDD
    USE POWER ;
  END VDD
  PIN VSS
    USE GROUND ;
  END VSS
END AND2x2_ASAP7_75t_L

MACRO DECAPx1_ASAP7_75t_L
  CLASS CORE SPACER ;
  SIZE 0.216 BY 0.27 ;
  PIN VDD
    USE POWER ;
  END VDD
  PIN VSS
    USE GROUND ;
  END VSS
END DECAPx1_ASAP7_75t_L

MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
  PIN VDD
    USE POWER ;
  END VDD
  PIN VSS
    USE GROUND ;
  END VSS
END TAPCELL_ASAP7_75t_L

MACRO TIEHIx1_ASAP7_75t_L
  CLASS CORE TIEHIGH ;
  SIZE 0.162 BY 0.27 ;
  PIN H
    USE SIGNAL ;
  END H
  PIN VDD
    USE POWER ;
  END VDD
  PIN VSS
    USE GROUND ;
  END VSS
END TIEHIx1_ASAP7_75t_L

END LIBRARY
