# A placed core at 67% after repair, fill and decap closing every row
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN delta_prefetcher ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9720 5130 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 33 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 2268 2160 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 3618 2160 ) N ;
    - rebuffer_0 BUFx4_ASAP7_75t_R + PLACED ( 4968 2160 ) N ;
    - u_logic_0 NAND2xp5_ASAP7_75t_R + PLACED ( 5346 2160 ) N ;
    - u_logic_1 INVx2_ASAP7_75t_R + PLACED ( 5562 2160 ) N ;
    - DECAP_0 DECAPx4_ASAP7_75t_R + PLACED ( 5778 2160 ) N ;
    - DECAP_1 DECAPx4_ASAP7_75t_R + PLACED ( 6318 2160 ) N ;
    - DECAP_2 DECAPx4_ASAP7_75t_R + PLACED ( 6858 2160 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 7398 2160 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + PLACED ( 7506 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2430 ) FS ;
    - u_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 2268 2430 ) FS ;
    - u_flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 3618 2430 ) FS ;
    - rebuffer_1 BUFx4_ASAP7_75t_R + PLACED ( 4968 2430 ) FS ;
    - u_logic_2 NAND2xp5_ASAP7_75t_R + PLACED ( 5346 2430 ) FS ;
    - u_logic_3 INVx2_ASAP7_75t_R + PLACED ( 5562 2430 ) FS ;
    - DECAP_3 DECAPx4_ASAP7_75t_R + PLACED ( 5778 2430 ) FS ;
    - DECAP_4 DECAPx4_ASAP7_75t_R + PLACED ( 6318 2430 ) FS ;
    - DECAP_5 DECAPx4_ASAP7_75t_R + PLACED ( 6858 2430 ) FS ;
    - FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 7398 2430 ) FS ;
    - FILLER_3 FILLERxp5_ASAP7_75t_R + PLACED ( 7506 2430 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2700 ) N ;
    - u_flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 2268 2700 ) N ;
    - u_flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 3618 2700 ) N ;
    - rebuffer_2 BUFx4_ASAP7_75t_R + PLACED ( 4968 2700 ) N ;
    - u_logic_4 NAND2xp5_ASAP7_75t_R + PLACED ( 5346 2700 ) N ;
    - u_logic_5 INVx2_ASAP7_75t_R + PLACED ( 5562 2700 ) N ;
    - DECAP_6 DECAPx4_ASAP7_75t_R + PLACED ( 5778 2700 ) N ;
    - DECAP_7 DECAPx4_ASAP7_75t_R + PLACED ( 6318 2700 ) N ;
    - DECAP_8 DECAPx4_ASAP7_75t_R + PLACED ( 6858 2700 ) N ;
    - FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 7398 2700 ) N ;
    - FILLER_5 FILLERxp5_ASAP7_75t_R + PLACED ( 7506 2700 ) N ;
END COMPONENTS
END DESIGN
