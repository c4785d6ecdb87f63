VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 8640 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - TIE_1 TIEHIx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - u_status/_120_ DFFHQNx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1404 1350 ) FS ;
    - spare_nand_0 NAND2xp33_ASAP7_75t_R
      + PLACED ( 4320 5670 ) N ;
    - \_14_\[3\] INVx1_ASAP7_75t_R + PLACED ( 6480 7020 ) FS ;
    - FILLER_0_12 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 9720 1080 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
