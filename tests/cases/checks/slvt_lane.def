# Bad input for the SLVT check: two of four logic cells are SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tofd_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - tap TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - first NAND2xp33_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - second INVx1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - third INVx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - fourth BUFx2_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
END COMPONENTS
END DESIGN
