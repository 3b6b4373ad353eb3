# A spare gate and a look-alike gate, both tied low with open outputs: only the spare is excepted
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN delta_prefetcher ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - spare_c00_tielo TIELOx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - spare_c00_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 2322 2160 ) N ;
    - nand_spare_c01 NAND2x1_ASAP7_75t_R + PLACED ( 2646 2160 ) N ;
    - u_registers_spare_c02_nor NOR2x1_ASAP7_75t_R + PLACED ( 2970 2160 ) N ;
END COMPONENTS
NETS 1 ;
    - spare_c00_tie_low ( spare_c00_tielo L ) ( spare_c00_nand0 A ) ( spare_c00_nand0 B ) ( nand_spare_c01 A )
      ( nand_spare_c01 B ) ( u_registers_spare_c02_nor A ) ( u_registers_spare_c02_nor B ) + USE SIGNAL ;
END NETS
END DESIGN
