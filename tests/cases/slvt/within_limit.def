VERSION 5.8 ;
DESIGN small ;
COMPONENTS 4 ;
    - gate_0 NAND2xp33_ASAP7_75t_SL + PLACED ( 100 0 ) N ;
    - gate_1 INVx1_ASAP7_75t_L + PLACED ( 200 0 ) N ;
    - gate_2 INVx1_ASAP7_75t_L + PLACED ( 300 0 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 400 0 ) N ;
END COMPONENTS
END DESIGN
