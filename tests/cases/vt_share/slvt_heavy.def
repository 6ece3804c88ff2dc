VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tlsu_part ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 11 ;
    - u_bank0 fakeregfile_128x64 + FIXED ( 1000 1000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - FILLER_0_1 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 108 0 ) N ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1404 0 ) N ;
    - _101_ NAND2xp5_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - _102_ INVx1_ASAP7_75t_SL + PLACED ( 2400 1080 ) N ;
    - _103_ AO21x1_ASAP7_75t_SL + PLACED ( 2800 1080 ) N ;
    - _104_ INVx1_ASAP7_75t_R + PLACED ( 3200 1080 ) N ;
    - _105_ BUFx2_ASAP7_75t_R + PLACED ( 3600 1080 ) N ;
    - _106_ SDFHx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - _107_ SDFHx1_ASAP7_75t_R + PLACED ( 4800 1080 ) N ;
END COMPONENTS
END DESIGN
