VERSION 5.8 ;
DESIGN small ;
COMPONENTS 2 ;
    - gate_0 NAND2xp33_ASAP7_75t_SL + PLACED ( 100 0 ) N ;
