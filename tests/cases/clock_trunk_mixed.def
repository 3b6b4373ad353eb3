# A trunk net that clocks a flop on its way to the leaf buffer
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN delta_prefetcher ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 58320 29160 ) ;
ROW ROW_0 asap7sc7p5t 2160 14850 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - clock_root BUFx4_ASAP7_75t_R + PLACED ( 2160 14850 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 20034 14850 ) N ;
    - clock_leaf_buffer BUFx4_ASAP7_75t_R + PLACED ( 50004 14850 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 54000 14850 ) N ;
    - u_cfg_flop SDFHx1_ASAP7_75t_R + PLACED ( 10044 14850 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK + PLACED ( 0 15120 ) E
      + LAYER M4 ( -12 0 ) ( 12 48 ) ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE CLOCK + PLACED ( 10152 29160 ) S
      + LAYER M5 ( -12 0 ) ( 12 48 ) ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK
      + ROUTED M4 ( 0 15120 ) ( 2268 * ) VIA34
      NEW M3 ( 2268 15120 ) ( * 14985 ) ;
    - clock_trunk ( clock_root Y ) ( u_flop_0 CLK ) ( clock_leaf_buffer A ) + USE CLOCK
      + ROUTED M3 ( 2376 14985 ) ( * 15600 ) VIA34
      NEW M4 ( 2376 15600 ) VIA45
      NEW M5 ( 2376 15600 ) VIA56
      NEW M6 ( 2376 15600 ) ( 50112 * )
      NEW M5 ( 20142 15600 ) VIA56
      NEW M4 ( 20142 15600 ) VIA45
      NEW M3 ( 20142 15600 ) VIA34
      NEW M3 ( 20142 15600 ) ( * 14985 )
      NEW M5 ( 50112 15600 ) VIA56
      NEW M4 ( 50112 15600 ) VIA45
      NEW M3 ( 50112 15600 ) VIA34
      NEW M3 ( 50112 15600 ) ( * 14985 ) ;
    - clock_leaf ( clock_leaf_buffer Y ) ( u_flop_1 CLK ) + USE CLOCK
      + ROUTED M2 ( 50328 14985 ) ( 54108 * ) ;
    - cfg_clk ( PIN cfg_clk ) ( u_cfg_flop CLK ) + USE CLOCK
      + ROUTED M3 ( 10152 29160 ) ( * 14985 ) ;
END NETS
END DESIGN
