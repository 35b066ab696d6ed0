# Bad top floorplan for the floorplan check: engine 12 is R0 in the north row, where every
# engine must be MX, and the channel east of engine 4 is 20.304 um, over the 12 um limit.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldpc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 677808 335340 ) ;
COMPONENTS 16 ;
    - engine_0 ldpc_engine + FIRM ( 4320 4320 ) N ;
    - engine_1 ldpc_engine + FIRM ( 88128 4320 ) N ;
    - engine_2 ldpc_engine + FIRM ( 171936 4320 ) N ;
    - engine_3 ldpc_engine + FIRM ( 255744 4320 ) N ;
    - engine_4 ldpc_engine + FIRM ( 339552 4320 ) N ;
    - engine_5 ldpc_engine + FIRM ( 432000 4320 ) N ;
    - engine_6 ldpc_engine + FIRM ( 515808 4320 ) N ;
    - engine_7 ldpc_engine + FIRM ( 599616 4320 ) N ;
    - engine_8 ldpc_engine + FIRM ( 4320 205740 ) FS ;
    - engine_9 ldpc_engine + FIRM ( 88128 205740 ) FS ;
    - engine_10 ldpc_engine + FIRM ( 171936 205740 ) FS ;
    - engine_11 ldpc_engine + FIRM ( 255744 205740 ) FS ;
    - engine_12 ldpc_engine + FIRM ( 339552 205740 ) N ;
    - engine_13 ldpc_engine + FIRM ( 423360 205740 ) FS ;
    - engine_14 ldpc_engine + FIRM ( 507168 205740 ) FS ;
    - engine_15 ldpc_engine + FIRM ( 590976 205740 ) FS ;
END COMPONENTS
END DESIGN
