VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 7 ;
- tap0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- tap1 TAPCELL_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
- fill0 FILLERxp5_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
- buffer0 BUFx2_ASAP7_75t_SL + PLACED ( 216 0 ) N ;
- nand0 NAND2xp5_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
- flop0 DFFHQNx1_ASAP7_75t_L + PLACED ( 810 0 ) N ;
- inverter0 INVx1_ASAP7_75t_R + PLACED ( 216 270 ) FS ;
END COMPONENTS
END DESIGN
