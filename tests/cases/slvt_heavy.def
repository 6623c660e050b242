VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 10 ;
    - u_mem fakeregfile_64x64 + FIXED ( 1000 1000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 500 0 ) N ;
    - cell_0 INVx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - cell_1 NAND2xp5_ASAP7_75t_L + PLACED ( 1500 0 ) N ;
    - cell_2 BUFx2_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - cell_3 INVx1_ASAP7_75t_SL + PLACED ( 2500 0 ) N ;
    - cell_4 SDFHx1_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - cell_5 DECAPx2_ASAP7_75t_SL + PLACED ( 4000 0 ) N ;
    - cell_6 AO22x1_ASAP7_75t_SL
      + PLACED ( 4500 0 ) N ;
END COMPONENTS
END DESIGN
