VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sstb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 1350 ) ( 1296 1350 ) ( 1296 2160 ) ( 4320 2160 ) ( 4320 0 ) ;
COMPONENTS 18 ;
    - tap_0 TAPCELL_ASAP7_75t_SL + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_SL + FIXED ( 0 270 ) FS ;
    - fill_0 FILLER_ASAP7_75t_SL + PLACED ( 4212 0 ) N ;
    - decap_0 DECAPx1_ASAP7_75t_SL + PLACED ( 4104 270 ) FS ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 108 0 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 108 270 ) FS ;
    - gate_0 NAND2x1_ASAP7_75t_SL + PLACED ( 1350 0 ) N ;
    - gate_1 AO21x1_ASAP7_75t_SL + PLACED ( 1566 0 ) N ;
    - gate_2 INVx1_ASAP7_75t_SL + PLACED ( 1350 270 ) FS ;
    - gate_3 INVx1_ASAP7_75t_L + PLACED ( 1566 270 ) FS ;
    - gate_4 BUFx2_ASAP7_75t_L + PLACED ( 1728 270 ) FS ;
    - gate_5 OR2x2_ASAP7_75t_L + PLACED ( 1944 0 ) N ;
    - tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 2214 0 ) N ;
    - gate_6 XOR2x2_ASAP7_75t_L + PLACED ( 2214 270 ) FS ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 2862 0 ) N ;
    - spare_0_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 3024 0 ) N ;
    - spare_0_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 2862 270 ) FS ;
    - spare_0_inv_0 INVx2_ASAP7_75t_L + PLACED ( 3186 270 ) FS ;
END COMPONENTS
END DESIGN
