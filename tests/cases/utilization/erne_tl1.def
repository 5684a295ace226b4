VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN erne_tl1 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 100000 ) ;
COMPONENTS 10 ;
    - u_bank0 tl1_bank + FIXED ( 6016 50000 ) N ;
    - u_bank1 tl1_bank + FIXED ( 102016 50000 ) N ;
    - u_bank2 tl1_bank + FIXED ( 198016 50000 ) N ;
    - u_bank3 tl1_bank + FIXED ( 294016 50000 ) N ;
    - u_bank4 tl1_bank + FIXED ( 6016 0 ) FS ;
    - u_bank5 tl1_bank + FIXED ( 102016 0 ) FS ;
    - u_bank6 tl1_bank + FIXED ( 198016 0 ) FS ;
    - u_bank7 tl1_bank + FIXED ( 294016 0 ) FS ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 1000 95000 ) N ;
    - u_buf BUFx4f_ASAP7_75t_L + PLACED ( 2000 95000 ) N ;
END COMPONENTS
END DESIGN
