# Bad case of the floorplan check: a 2:1 core of 120 x 60 um that holds one
# 256 x 64 macro, about 10% utilization.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN seam_aligner ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 124320 64800 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 62370 FS DO 2222 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
- bank_0 fakeram_256x64 + FIXED ( 10000 5000 ) N ;
END COMPONENTS
END DESIGN
