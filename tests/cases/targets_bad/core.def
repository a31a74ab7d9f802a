VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vimba_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 900000 ) ;
COMPONENTS 7 ;
    - u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 0 0 ) N ;
    - u_logic_0 sg13g2_nand2_1 + PLACED ( 400320 302400 ) N ;
    - u_logic_1 sg13g2_dfrbp_1 + PLACED ( 420480 302400 ) N ;
    - u_decap_0 sg13g2_decap_8 + PLACED ( 460800 302400 ) N ;
    - spare_0_inv_2 sg13g2_inv_2 + PLACED ( 20160 862400 ) N ;
    - spare_0_nand2_2 sg13g2_nand2_2 + PLACED ( 24960 862400 ) N ;
    - spare_1_inv_2 sg13g2_inv_2 + PLACED ( 40320 862400 ) N ;
END COMPONENTS
END DESIGN
