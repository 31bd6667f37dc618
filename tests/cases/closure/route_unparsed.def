VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN route_unparsed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 0 ;
END VIAS
NETS 2 ;
    - good ( PIN a ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 3000 * ) VIA23
      NEW M3 ( 3000 1000 ) ( * 4000 ) ;
    - bad ( PIN b ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * ) SHORTCUT ( 5000 2000 ) ;
END NETS
END DESIGN
