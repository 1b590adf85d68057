VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_rule_vias ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 3 ;
    - rule_net_double ( PIN a ) ( PIN b ) + USE CLOCK + NONDEFAULTRULE clock_wide
      + ROUTED Metal3 ( 1000 2100 ) ( 9000 * ) Via3_DC2L
      NEW Metal4 ( 9000 2100 ) ( * 9000 ) Via4_DC2L
      NEW Metal2 ( 1000 1000 ) ( * 2100 ) Via2_DC2B ;
    - rule_net_single ( PIN c ) ( PIN d ) + USE CLOCK + NONDEFAULTRULE clock_top
      + ROUTED Metal2 ( 3000 1000 ) ( * 4200 ) Via2_YX
      NEW Metal3 ( 3000 4200 ) ( 12000 * ) ;
    - default_net ( PIN e ) ( PIN f ) + USE SIGNAL
      + ROUTED Metal2 ( 5000 1000 ) ( * 6300 ) Via2_YX ;
END NETS
END DESIGN
