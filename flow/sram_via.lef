# ============================================================================
# sram_via.lef
# M4 to M5 supply via onto the SRAM pins
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

# The SRAM supply pins are 96 nm tall, four times the M4 minimum width, and
# a via pad of that height breaks M4.W.3 once the macro's own metal (absent
# from its GDS) is left out. This pad is 72 nm tall and stays inside the pin.
VIA sram_via45
  LAYER M4 ;
    RECT -0.060 -0.036 0.060 0.036 ;
  LAYER V4 ;
    RECT -0.041 -0.012 -0.017 0.012 ;
    RECT 0.017 -0.012 0.041 0.012 ;
  LAYER M5 ;
    RECT -0.060 -0.036 0.060 0.036 ;
END sram_via45

END LIBRARY
