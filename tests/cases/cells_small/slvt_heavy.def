# ----------------------------------------------------------------------
# slvt_heavy.def    Four placed cells, two of them SLVT
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 5 ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- logic_0 NAND2x1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
- logic_1 NOR2x1_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
- hold1 BUFx2_ASAP7_75t_SL + PLACED ( 6480 1080 ) N ;
- buffer_0 BUFx4_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
END COMPONENTS
END DESIGN
