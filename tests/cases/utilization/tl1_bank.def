VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tl1_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 107136 86400 ) ;
COMPONENTS 8 ;
    - u_ram_a fakeram7_64x256 + FIXED ( 1104 37968 ) FN ;
    - u_ram_b fakeram7_64x256 + FIXED ( 74496 37968 ) N ;
    - u_ram_0 fakeregfile_128x64 + FIXED ( 1104 3264 ) FN ;
    - u_ram_1 fakeregfile_128x64 + FIXED ( 97632 3264 ) N ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 40000 20000 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_L + PLACED ( 42000 20000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 38000 20000 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_L + PLACED ( 43000 20000 ) N ;
END COMPONENTS
END DESIGN
