VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctu_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 148000 222000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 2740 BY 1 STEP 54 0 ;
ROW ROW_821 asap7sc7p5t 0 221670 FS DO 2740 BY 1 STEP 54 0 ;
COMPONENTS 31 ;
- park_lo fakeram_256x128 + FIXED ( 28000 27000 ) N + HALO 2000 0 2000 0 ;
- park_hi fakeram_256x128 + FIXED ( 28000 111000 ) N + HALO 2000 0 2000 0 ;
- key0 fakeram_256x128 + FIXED ( 44720 6000 ) FN + HALO 2000 0 2000 0 ;
- state0 fakeram_256x128 + FIXED ( 44720 90000 ) FN + HALO 2000 0 2000 0 ;
- bitmap0 fakeram_256x64 + FIXED ( 44720 174000 ) FN + HALO 2000 0 2000 0 ;
- key1 fakeram_256x128 + FIXED ( 79440 6000 ) N + HALO 2000 0 2000 0 ;
- state1 fakeram_256x128 + FIXED ( 79440 90000 ) N + HALO 2000 0 2000 0 ;
- bitmap1 fakeram_256x64 + FIXED ( 79440 174000 ) N + HALO 2000 0 2000 0 ;
- key2 fakeram_256x128 + FIXED ( 96160 6000 ) N + HALO 2000 0 2000 0 ;
- state2 fakeram_256x128 + FIXED ( 96160 90000 ) N + HALO 2000 0 2000 0 ;
- bitmap2 fakeram_256x64 + FIXED ( 96160 174000 ) N + HALO 2000 0 2000 0 ;
- key3 fakeram_256x128 + FIXED ( 130880 6000 ) N + HALO 2000 0 2000 0 ;
- state3 fakeram_256x128 + FIXED ( 130880 90000 ) N + HALO 2000 0 2000 0 ;
- bitmap3 fakeram_256x64 + FIXED ( 130880 174000 ) N + HALO 2000 0 2000 0 ;
- flop0_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 60000 ) N ;
- flop0_1 SDFHx1_ASAP7_75t_R + PLACED ( 3620 60000 ) N ;
- flop1_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 60540 ) N ;
- flop1_1 SDFHx1_ASAP7_75t_R + PLACED ( 3620 60540 ) N ;
- flop2_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 61080 ) N ;
- flop2_1 SDFHx1_ASAP7_75t_R + PLACED ( 3620 61080 ) N ;
- flop3_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 61620 ) N ;
- flop3_1 SDFHx1_ASAP7_75t_R + PLACED ( 3620 61620 ) N ;
- flop4_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 62160 ) N ;
- flop4_1 SDFHx1_ASAP7_75t_R + PLACED ( 3620 62160 ) N ;
- flop5_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 62700 ) N ;
- flop5_1 SDFHx1_ASAP7_75t_R + PLACED ( 3620 62700 ) N ;
- flop6_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 63240 ) N ;
- flop6_1 SDFHx1_ASAP7_75t_R + PLACED ( 3620 63240 ) N ;
- buffer0 BUFx24_ASAP7_75t_R + PLACED ( 10000 100000 ) N ;
- buffer1 BUFx24_ASAP7_75t_R + PLACED ( 70000 100000 ) N ;
- buffer2 BUFx24_ASAP7_75t_R + PLACED ( 78000 100000 ) N ;
END COMPONENTS
PINS 20 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 10000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 20000 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 10960 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 20960 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 11920 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 21920 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 12880 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 22880 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 13840 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 23840 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 14800 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 24800 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 15760 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 25760 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 16720 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 26720 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 100000 ) N ;
- ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 70000 222000 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + LAYER M6 ( 0 -100 ) ( 148000 100 ) + FIXED ( 0 50000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + LAYER M6 ( 0 -100 ) ( 148000 100 ) + FIXED ( 0 52000 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( PIN VDD ) + ROUTED M6 200 + SHAPE STRIPE ( 0 50000 ) ( 148000 50000 ) + USE POWER ;
- VSS ( PIN VSS ) + ROUTED M6 200 + SHAPE STRIPE ( 0 52000 ) ( 148000 52000 ) + USE GROUND ;
END SPECIALNETS
NETS 26 ;
- scan_in[0] ( PIN scan_in[0] ) ( flop0_0 SI ) ;
- chain0_0 ( flop0_0 QN ) ( flop0_1 SI ) ;
- scan_out[0] ( flop0_1 QN ) ( PIN scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( flop1_0 SI ) ;
- chain1_0 ( flop1_0 QN ) ( flop1_1 SI ) ;
- scan_out[1] ( flop1_1 QN ) ( PIN scan_out[1] ) ;
- scan_in[2] ( PIN scan_in[2] ) ( flop2_0 SI ) ;
- chain2_0 ( flop2_0 QN ) ( flop2_1 SI ) ;
- scan_out[2] ( flop2_1 QN ) ( PIN scan_out[2] ) ;
- scan_in[3] ( PIN scan_in[3] ) ( flop3_0 SI ) ;
- chain3_0 ( flop3_0 QN ) ( flop3_1 SI ) ;
- scan_out[3] ( flop3_1 QN ) ( PIN scan_out[3] ) ;
- scan_in[4] ( PIN scan_in[4] ) ( flop4_0 SI ) ;
- chain4_0 ( flop4_0 QN ) ( flop4_1 SI ) ;
- scan_out[4] ( flop4_1 QN ) ( PIN scan_out[4] ) ;
- scan_in[5] ( PIN scan_in[5] ) ( flop5_0 SI ) ;
- chain5_0 ( flop5_0 QN ) ( flop5_1 SI ) ;
- scan_out[5] ( flop5_1 QN ) ( PIN scan_out[5] ) ;
- scan_in[6] ( PIN scan_in[6] ) ( flop6_0 SI ) ;
- chain6_0 ( flop6_0 QN ) ( flop6_1 SI ) ;
- scan_out[6] ( flop6_1 QN ) ( PIN scan_out[6] ) ;
- scan_in[7] ( PIN scan_in[7] ) ;
- scan_out[7] ( PIN scan_out[7] ) ;
- core_clk ( PIN core_clk ) ;
- ring_clk ( PIN ring_clk ) ;
- nc0 ( buffer0 A ) ;
END NETS
END DESIGN
