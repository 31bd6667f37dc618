# Bad case of the floorplan check: a core of about 2.8:1, three macros, a 10 um
# channel, a macro turned R90, a 5.4 um row beside a macro, a receiver pin on
# the south edge, an ISP pin on M8 and a scan input that drives nothing.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN seam_aligner ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 124320 47520 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 19278 10260 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 45090 N DO 2222 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- left_bank fakeram_256x64 + FIXED ( 2160 2430 ) FN ;
- right_bank fakeram_256x64 + FIXED ( 28880 2430 ) N ;
- turned_bank fakeram_256x64 + FIXED ( 60000 2430 ) W ;
END COMPONENTS
PINS 3 ;
- rx_valid + NET rx_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 50000 0 ) N ;
- isp_strip_valid + NET isp_strip_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M8 ( -800 0 ) ( 800 800 ) + PLACED ( 124320 20000 ) W ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 90000 0 ) N ;
END PINS
NETS 3 ;
- rx_valid ( PIN rx_valid ) ;
- isp_strip_valid ( PIN isp_strip_valid ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
END NETS
END DESIGN
