VERSION 5.8 ;
DESIGN small ;
COMPONENTS 5 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - gate_0 NAND2xp33_ASAP7_75t_SL + PLACED ( 100 0 ) N ;
    - gate_1 NAND2xp33_ASAP7_75t_SL + PLACED ( 200 0 ) N ;
    - gate_2 INVx1_ASAP7_75t_L + PLACED ( 300 0 ) N ;
    - ram_0 fakeram7_256x34 + FIXED ( 1000 0 ) N ;
END COMPONENTS
END DESIGN
