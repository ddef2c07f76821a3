VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sstb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 1350 ) ( 1296 1350 ) ( 1296 2160 ) ( 4320 2160 ) ( 4320 0 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1296 1350 FS DO 56 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1296 1620 N DO 56 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1296 1890 FS DO 56 BY 1 STEP 54 0 ;
COMPONENTS 29 ;
    - flop_0_0 SDFHx4_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_0_1674 SDFHx4_ASAP7_75t_L + PLACED ( 1674 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 4212 0 ) N ;
    - flop_1_0 SDFHx4_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
    - flop_1_1674 SDFHx4_ASAP7_75t_L + PLACED ( 1674 270 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 4212 270 ) FS ;
    - flop_2_0 SDFHx4_ASAP7_75t_L + PLACED ( 0 540 ) N ;
    - flop_2_1674 SDFHx4_ASAP7_75t_L + PLACED ( 1674 540 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_L + FIXED ( 4212 540 ) N ;
    - flop_3_0 SDFHx4_ASAP7_75t_L + PLACED ( 0 810 ) FS ;
    - flop_3_1674 SDFHx4_ASAP7_75t_L + PLACED ( 1674 810 ) FS ;
    - tap_3 TAPCELL_ASAP7_75t_L + FIXED ( 4212 810 ) FS ;
    - flop_4_0 SDFHx4_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
    - flop_4_1674 SDFHx4_ASAP7_75t_L + PLACED ( 1674 1080 ) N ;
    - tap_4 TAPCELL_ASAP7_75t_L + FIXED ( 4212 1080 ) N ;
    - flop_5_1350 SDFHx4_ASAP7_75t_L + PLACED ( 1350 1350 ) FS ;
    - tap_5 TAPCELL_ASAP7_75t_L + FIXED ( 4212 1350 ) FS ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 1350 1620 ) N ;
    - spare_0_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 1512 1620 ) N ;
    - spare_0_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 1836 1620 ) N ;
    - spare_0_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 2160 1620 ) N ;
    - spare_0_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 2484 1620 ) N ;
    - spare_0_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 2808 1620 ) N ;
    - tap_6 TAPCELL_ASAP7_75t_L + FIXED ( 4212 1620 ) N ;
    - spare_0_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 1350 1890 ) FS ;
    - spare_0_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 1890 1890 ) FS ;
    - spare_0_mux AO22x1_ASAP7_75t_L + PLACED ( 2538 1890 ) FS ;
    - spare_0_mux_select INVx1_ASAP7_75t_L + PLACED ( 3024 1890 ) FS ;
    - tap_7 TAPCELL_ASAP7_75t_L + FIXED ( 4212 1890 ) FS ;
END COMPONENTS
END DESIGN
