# Three scan flops whose net ff0_qn has its M2 wire start 36 nm past the via at
# x = 2187, as the detailed router left one net of the strip, so that the
# wiring trace must find it open. make check-route-opens-fail runs it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fujairah_its ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 43200 ) ;
COMPONENTS 6 ;
    - ff0 SDFHx1_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
    - ff1 SDFHx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - ff2 SDFHx1_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
    - inv0 INVx1_ASAP7_75t_R + PLACED ( 2160 40500 ) N ;
    - inv1 INVx1_ASAP7_75t_R + PLACED ( 4320 40500 ) N ;
    - inv2 INVx1_ASAP7_75t_R + PLACED ( 6480 40500 ) N ;
END COMPONENTS
PINS 3 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 0 1584 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 0 1296 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 8640 1296 ) N ;
END PINS
NETS 8 ;
    - scan_en ( PIN scan_en ) ( ff0 SE ) ( ff1 SE ) ( ff2 SE ) + USE SIGNAL
      + ROUTED M4 ( 0 1584 ) ( 6075 * )
      NEW M3 ( 1755 1125 ) ( * 1584 )
      NEW M3 ( 3915 1125 ) ( * 1584 )
      NEW M3 ( 6075 1125 ) ( * 1584 )
      NEW M3 ( 1755 1584 ) VIA34
      NEW M3 ( 3915 1584 ) VIA34
      NEW M3 ( 6075 1584 ) VIA34
      NEW M2 ( 1755 1125 ) VIA23
      NEW M2 ( 3915 1125 ) VIA23
      NEW M2 ( 6075 1125 ) VIA23 ;
    - scan_in[0] ( PIN scan_in[0] ) ( ff0 SI ) + USE SIGNAL
      + ROUTED M4 ( 0 1296 ) ( 1053 * )
      NEW M3 ( 1053 1251 ) ( * 1296 )
      NEW M3 ( 1053 1296 ) VIA34
      NEW M2 ( 1053 1251 ) VIA23
      NEW M1 ( 1053 1251 ) VIA12 ;
    - ff0_qn ( ff0 QN ) ( inv0 A ) ( ff1 SI ) + USE SIGNAL
      + ROUTED M2 ( 1863 1215 ) ( 2187 * )
      NEW M2 ( 2223 1215 ) ( 3213 * )
      NEW M3 ( 2187 1215 ) ( * 40635 )
      NEW M2 ( 2187 1215 ) VIA23
      NEW M2 ( 2187 40635 ) VIA23
      NEW M1 ( 2187 40635 ) VIA12
      NEW M1 ( 1863 1215 ) VIA12
      NEW M1 ( 3213 1215 ) VIA12 ;
    - ff1_qn ( ff1 QN ) ( inv1 A ) ( ff2 SI ) + USE SIGNAL
      + ROUTED M2 ( 4023 1215 ) ( 4617 * )
      NEW M3 ( 4347 1215 ) ( * 40635 )
      NEW M3 ( 4617 1215 ) ( * 5940 )
      NEW M4 ( 4617 5940 ) ( 5373 * )
      NEW M3 ( 5373 1251 ) ( * 5940 )
      NEW M2 ( 4347 1215 ) VIA23
      NEW M2 ( 4347 40635 ) VIA23
      NEW M1 ( 4347 40635 ) VIA12
      NEW M1 ( 4023 1215 ) VIA12
      NEW M2 ( 4617 1215 ) VIA23
      NEW M3 ( 4617 5940 ) VIA34
      NEW M3 ( 5373 5940 ) VIA34
      NEW M2 ( 5373 1251 ) VIA23
      NEW M1 ( 5373 1251 ) VIA12 ;
    - scan_out[0] ( ff2 QN ) ( inv2 A ) ( PIN scan_out[0] ) + USE SIGNAL
      + ROUTED M2 ( 6183 1215 ) ( 6831 * )
      NEW M3 ( 6507 1215 ) ( * 40635 )
      NEW M3 ( 6831 1215 ) ( * 1296 )
      NEW M4 ( 6831 1296 ) ( 8640 * )
      NEW M1 ( 6183 1215 ) VIA12
      NEW M2 ( 6507 1215 ) VIA23
      NEW M2 ( 6507 40635 ) VIA23
      NEW M1 ( 6507 40635 ) VIA12
      NEW M2 ( 6831 1215 ) VIA23
      NEW M3 ( 6831 1296 ) VIA34 ;
    - inv0_y ( inv0 Y ) ( ff1 D ) + USE SIGNAL
      + ROUTED M2 ( 2295 40635 ) ( 3105 * )
      NEW M3 ( 3105 1215 ) ( * 40635 )
      NEW M1 ( 2295 40635 ) VIA12
      NEW M2 ( 3105 40635 ) VIA23
      NEW M2 ( 3105 1215 ) VIA23
      NEW M1 ( 3105 1215 ) VIA12 ;
    - inv1_y ( inv1 Y ) ( ff2 D ) + USE SIGNAL
      + ROUTED M2 ( 4455 40635 ) ( 5265 * )
      NEW M3 ( 5265 1215 ) ( * 40635 )
      NEW M1 ( 4455 40635 ) VIA12
      NEW M2 ( 5265 40635 ) VIA23
      NEW M2 ( 5265 1215 ) VIA23
      NEW M1 ( 5265 1215 ) VIA12 ;
    - inv2_y ( inv2 Y ) ( ff0 D ) + USE SIGNAL
      + ROUTED M2 ( 6615 40635 ) ( 6723 * )
      NEW M3 ( 6723 40635 ) ( * 40932 )
      NEW M4 ( 945 40932 ) ( 6723 * )
      NEW M3 ( 945 1215 ) ( * 40932 )
      NEW M1 ( 6615 40635 ) VIA12
      NEW M2 ( 6723 40635 ) VIA23
      NEW M3 ( 6723 40932 ) VIA34
      NEW M3 ( 945 40932 ) VIA34
      NEW M2 ( 945 1215 ) VIA23
      NEW M1 ( 945 1215 ) VIA12 ;
END NETS
END DESIGN
