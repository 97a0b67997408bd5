# Hand-written bad input for flow/pda_tile/abstract_lef.py: a signal wire on M6.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pda_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 2 ;
- n_low ( PIN a ) ( PIN b )
  + ROUTED M4 ( 100 200 ) ( 900 * ) ;
- n_high ( PIN c ) ( PIN d )
  + ROUTED M5 ( 100 300 ) ( * 900 )
    NEW M6 ( 100 900 ) ( 900 * ) ;
END NETS
END DESIGN
