# A placement with three SLVT cells of four, over the 35% limit. make check-cases runs it.
VERSION 5.8 ;
DESIGN fujairah_its ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5000 ) ;
COMPONENTS 5 ;
    - _000001_ INVx1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - _000002_ NAND2x1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - _000003_ BUFx2_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - _000004_ INVx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN
