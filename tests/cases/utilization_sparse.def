# Chip layout with a core far larger than its cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN udb_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 3000000 ) ;
ROW ROW_0 CoreSite 100080 100170 N DO 5833 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 100080 2896050 FS DO 5833 BY 1 STEP 480 0 ;
COMPONENTS 15 ;
    - u_block_0 udb_block + PLACED ( 200000 1500000 ) N ;
    - u_block_1 udb_block + PLACED ( 650000 1500000 ) N ;
    - u_block_2 udb_block + PLACED ( 1100000 1500000 ) N ;
    - u_block_3 udb_block + PLACED ( 1550000 1500000 ) N ;
    - u_block_4 udb_block + PLACED ( 2000000 1500000 ) N ;
    - u_block_5 udb_block + PLACED ( 2450000 1500000 ) N ;
    - u_bank_0 RM_IHPSG13_1P_256x32_c2_bm_bist + PLACED ( 200000 300000 ) N ;
    - u_bank_1 RM_IHPSG13_1P_256x32_c2_bm_bist + PLACED ( 500000 300000 ) N ;
    - u_bank_2 RM_IHPSG13_1P_256x32_c2_bm_bist + PLACED ( 800000 300000 ) N ;
    - u_bank_3 RM_IHPSG13_1P_256x32_c2_bm_bist + PLACED ( 1100000 300000 ) N ;
    - u_bank_4 RM_IHPSG13_1P_256x32_c2_bm_bist + PLACED ( 1400000 300000 ) N ;
    - u_bank_5 RM_IHPSG13_1P_256x32_c2_bm_bist + PLACED ( 1700000 300000 ) N ;
    - u_bank_6 RM_IHPSG13_1P_256x32_c2_bm_bist + PLACED ( 2000000 300000 ) N ;
    - u_bank_7 RM_IHPSG13_1P_256x32_c2_bm_bist + PLACED ( 2300000 300000 ) N ;
    - u_cell sg13g2_buf_1 + PLACED ( 100080 100170 ) N ;
END COMPONENTS
END DESIGN
