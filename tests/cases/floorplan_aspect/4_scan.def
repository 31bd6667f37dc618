# Bad case of the floorplan check: six 256 x 128 macros and one 256 x 64 in a
# core of 198.72 x 86.4 um, 53% utilization but an aspect ratio of 2.3.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN seam_aligner ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 203040 90720 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3680 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 88290 FS DO 3680 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
- bank_0 fakeram_256x128 + FIXED ( 5000 3000 ) N ;
- bank_1 fakeram_256x128 + FIXED ( 35000 3000 ) N ;
- bank_2 fakeram_256x128 + FIXED ( 65000 3000 ) N ;
- bank_3 fakeram_256x128 + FIXED ( 95000 3000 ) N ;
- bank_4 fakeram_256x128 + FIXED ( 125000 3000 ) N ;
- bank_5 fakeram_256x128 + FIXED ( 155000 3000 ) N ;
- bank_6 fakeram_256x64 + FIXED ( 180000 3000 ) N ;
END COMPONENTS
END DESIGN
