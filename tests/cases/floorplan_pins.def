# Pixel partition pins on their planned edges
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spc_pixel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 880000 460000 ) ;
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 439990 500 ) N ;
    - mask_bits[0] + NET mask_bits[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 6210 500 ) N ;
    - px_col[0] + NET px_col[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 6210 459500 ) N ;
    - px_row[0] + NET px_row[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 8970 459500 ) N ;
    - px_read + NET px_read + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 868710 459500 ) N ;
END PINS
END DESIGN
