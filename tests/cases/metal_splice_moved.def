VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metal_trim ;
UNITS DISTANCE MICRONS 1000 ;
NETS 1 ;
    - other ( driver Y ) ( load_moved A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M1 ( 1000 2000 ) VIA12
      NEW M1 ( 3000 2000 ) VIA12 ;
END NETS
END DESIGN
