VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - u0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u1 BUFx2_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u2 NAND2xp5_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - fill0 FILLERxp5_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + FIXED ( 5000 0 ) N ;
END COMPONENTS
END DESIGN
