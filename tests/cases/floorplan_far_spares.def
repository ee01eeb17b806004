VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN katsura_siso ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3200000 1600000 ) ;
COMPONENTS 24 ;
    - spare_0_0 sg13g2_tiehi + PLACED ( 200160 200340 ) N ;
    - spare_0_1 sg13g2_tielo + PLACED ( 202080 200340 ) N ;
    - spare_0_2 sg13g2_sdfrbpq_1 + PLACED ( 204000 200340 ) N ;
    - spare_0_3 sg13g2_nand2_1 + PLACED ( 220800 200340 ) N ;
    - spare_0_4 sg13g2_nand2_1 + PLACED ( 222720 200340 ) N ;
    - spare_0_5 sg13g2_nor2_1 + PLACED ( 224640 200340 ) N ;
    - spare_0_6 sg13g2_nor2_1 + PLACED ( 226560 200340 ) N ;
    - spare_0_7 sg13g2_inv_1 + PLACED ( 228480 200340 ) N ;
    - spare_0_8 sg13g2_inv_1 + PLACED ( 229920 200340 ) N ;
    - spare_0_9 sg13g2_mux2_1 + PLACED ( 231360 200340 ) N ;
    - spare_1_0 sg13g2_tiehi + PLACED ( 400320 200340 ) N ;
    - spare_1_1 sg13g2_tielo + PLACED ( 402240 200340 ) N ;
    - spare_1_2 sg13g2_sdfrbpq_1 + PLACED ( 404160 200340 ) N ;
    - spare_1_3 sg13g2_nand2_1 + PLACED ( 420960 200340 ) N ;
    - spare_1_4 sg13g2_nand2_1 + PLACED ( 422880 200340 ) N ;
    - spare_1_5 sg13g2_nor2_1 + PLACED ( 424800 200340 ) N ;
    - spare_1_6 sg13g2_nor2_1 + PLACED ( 426720 200340 ) N ;
    - spare_1_7 sg13g2_inv_1 + PLACED ( 428640 200340 ) N ;
    - spare_1_8 sg13g2_inv_1 + PLACED ( 430080 200340 ) N ;
    - spare_1_9 sg13g2_mux2_1 + PLACED ( 431520 200340 ) N ;
    - cell_0 sg13g2_dfrbp_2 + PLACED ( 250080 400680 ) N ;
    - cell_1 sg13g2_dfrbp_2 + PLACED ( 1600320 801360 ) N ;
    - cell_2 sg13g2_dfrbp_2 + PLACED ( 2999520 1399860 ) N ;
    - cell_3 sg13g2_dfrbp_2 + PLACED ( 2999520 200340 ) N ;
END COMPONENTS
END DESIGN
