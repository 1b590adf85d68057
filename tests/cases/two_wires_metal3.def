# ============================================================================
# two_wires_metal3.def : Metal3 wire pairs at 0.21 and 0.84 um
# ============================================================================
# Each pair is two 100 um minimum-width wires, 50 um from the other pair and
# over bare substrate. The wires end flush with their pins (extension 0), so
# the drawn length is exactly the routed one.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN two_wires_metal3 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 100000 ) ;

PINS 8 ;
- narrow_lower_in + NET narrow_lower + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 10100 25000 ) N ;
- narrow_lower_out + NET narrow_lower + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 109900 25000 ) N ;
- narrow_upper_in + NET narrow_upper + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 10100 25410 ) N ;
- narrow_upper_out + NET narrow_upper + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 109900 25410 ) N ;
- wide_lower_in + NET wide_lower + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 10100 75000 ) N ;
- wide_lower_out + NET wide_lower + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 109900 75000 ) N ;
- wide_upper_in + NET wide_upper + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 10100 76040 ) N ;
- wide_upper_out + NET wide_upper + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 109900 76040 ) N ;
END PINS

NETS 4 ;
- narrow_lower ( PIN narrow_lower_in ) ( PIN narrow_lower_out ) + USE SIGNAL
  + ROUTED Metal3 ( 10000 25000 0 ) ( 110000 * 0 ) ;
- narrow_upper ( PIN narrow_upper_in ) ( PIN narrow_upper_out ) + USE SIGNAL
  + ROUTED Metal3 ( 10000 25410 0 ) ( 110000 * 0 ) ;
- wide_lower ( PIN wide_lower_in ) ( PIN wide_lower_out ) + USE SIGNAL
  + ROUTED Metal3 ( 10000 75000 0 ) ( 110000 * 0 ) ;
- wide_upper ( PIN wide_upper_in ) ( PIN wide_upper_out ) + USE SIGNAL
  + ROUTED Metal3 ( 10000 76040 0 ) ( 110000 * 0 ) ;
END NETS

END DESIGN
