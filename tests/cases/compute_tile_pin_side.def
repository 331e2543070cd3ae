VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN compute_tile ;
UNITS DISTANCE MICRONS 1000 ;
PINS 1 ;
    - north_tx_valid + NET north_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 72 )
      + PLACED ( 50013 0 ) N ;
END PINS
END DESIGN
