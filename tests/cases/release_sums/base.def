VERSION 5.8 ;
DESIGN drsd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 237600 157680 ) ;
END DESIGN
