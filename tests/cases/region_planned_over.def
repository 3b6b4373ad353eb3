# Two filter macros take 29% of the west half, and region_usage_west_over.txt plans 3,000 flops there as well
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN delta_prefetcher ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 94338 47520 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1667 BY 160 STEP 54 270 ;
COMPONENTS 3 ;
    - u_filter.g_bank[0].u_bank.u_macro fakeregfile_128x64 + FIXED ( 2160 2160 ) N ;
    - u_filter.g_bank[1].u_bank.u_macro fakeregfile_128x64 + FIXED ( 10520 2160 ) N ;
    - u_core.u_tables.u_dt2.g_macro[0].u_sram.u_macro fakeram_256x64 + FIXED ( 62160 2160 ) N ;
END COMPONENTS
END DESIGN
