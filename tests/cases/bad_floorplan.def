# A layout that breaks the floorplan rules: square outline, a turned macro,
# macros out of data-flow order, a cell in a keep-out, pins on the wrong
# edge and layer, power on M7 and no scan chains. make check-cases runs it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fujairah_its ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 3 ;
    - u_dev_cache.u_way0.u_macro fakeram_256x64 + FIXED ( 60000 60000 ) W ;
    - u_pending.u_buffer.u_macro fakeram7_64x256 + FIXED ( 10000 150000 ) N ;
    - _000001_ INVx1_ASAP7_75t_R + PLACED ( 60500 59500 ) N ;
END COMPONENTS
PINS 2 ;
    - msi_valid + NET msi_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 100000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 0 ) ( 12 48 )
        + PLACED ( 200000 100000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 1600 + SHAPE STRIPE ( 1000 0 ) ( 1000 200000 ) ;
END SPECIALNETS
NETS 1 ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
