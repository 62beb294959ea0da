VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxdm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 350080 300000 ) ;
PINS 9 ;
    - fc_valid + NET fc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -500 ) ( 150 500 )
        + PLACED ( 150240 299500 ) N ;
    - fc_ready + NET fc_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + PLACED ( 155040 299500 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -500 ) ( 150 500 )
        + PLACED ( 200160 500 ) N ;
    - host_ack + NET host_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + PLACED ( 204960 500 ) N ;
    - fft_valid + NET fft_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 120120 ) N ;
    - fft_ready + NET fft_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 128520 ) N ;
    - sb_valid + NET sb_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 349580 100380 ) N ;
    - sb_ready + NET sb_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 349580 104580 ) N ;
    - sb_last + NET sb_last + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 349580 108780 ) N ;
END PINS
END DESIGN
