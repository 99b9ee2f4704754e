VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dcoh ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 327348 206550 ) ;
ROW ROW_0 asap7sc7p5t 1998 2160 FS DO 5988 BY 1 STEP 54 0 ;
ROW ROW_748 asap7sc7p5t 1998 204120 FS DO 5988 BY 1 STEP 54 0 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
