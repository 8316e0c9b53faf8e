VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metal_trim ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - tie ( tie_0 L ) ( spare_a A ) ( spare_b A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 2000 * )
      NEW M1 ( 1000 1000 ) VIA12
      NEW M1 ( 2000 1000 ) VIA12
      NEW M2 ( 2000 1000 ) ( 3000 * )
      NEW M2 ( 3000 1000 ) ( 3500 * )
      NEW M1 ( 3500 1000 ) VIA12 ;
    - other ( driver Y ) ( load A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M1 ( 1000 2000 ) VIA12
      NEW M1 ( 3000 2000 ) VIA12 ;
END NETS
END DESIGN
