VERSION 5.8 ;
DESIGN drsd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 237600 157680 ) ;
COMPONENTS 1 ;
- spare_g26_nand0 NAND2xp33_ASAP7_75t_L + FIXED ( 100000 50000 ) N ;
END COMPONENTS
END DESIGN
