VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wires ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 4 ;
- turn_ext
  + ROUTED met1 ( 1000 1000 ) ( 1920 * ) ( * 1340 0 ) ;
- turn_plain
  + ROUTED met1 ( 1000 5000 ) ( 1920 * ) ( * 5340 ) ;
- straight_ext
  + ROUTED met1 ( 1000 9000 ) ( 1920 * ) ( 2840 * 0 ) ;
- split_turn
  + ROUTED met1 ( 1000 13000 ) ( 1920 * )
    NEW met1 ( 1920 13000 ) ( * 13340 0 ) ;
END NETS
END DESIGN
