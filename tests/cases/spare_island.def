# an island without its XOR2, for the failing case of the spare reach check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_island ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 18 ;
    - spare_i00_tiehi_0 TIEHIx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - spare_i00_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 3500 1080 ) N ;
    - spare_i00_inv_0 INVx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - spare_i00_inv_1 INVx1_ASAP7_75t_L + PLACED ( 6500 1080 ) N ;
    - spare_i00_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 8000 1080 ) N ;
    - spare_i00_hb1_0 HB1xp67_ASAP7_75t_L + PLACED ( 9500 1080 ) N ;
    - spare_i00_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 11000 1080 ) N ;
    - spare_i00_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 12500 1080 ) N ;
    - spare_i00_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 14000 1080 ) N ;
    - spare_i00_aoi21_0 AOI21x1_ASAP7_75t_L + PLACED ( 15500 1080 ) N ;
    - spare_i00_oai21_0 OAI21x1_ASAP7_75t_L + PLACED ( 17000 1080 ) N ;
    - spare_i00_aoi22_0 AOI22x1_ASAP7_75t_L + PLACED ( 18500 1080 ) N ;
    - spare_i00_sdfh_0 SDFHx1_ASAP7_75t_L + PLACED ( 20000 1080 ) N ;
    - spare_i00_dffasrhqn_0 DFFASRHQNx1_ASAP7_75t_L + PLACED ( 21500 1080 ) N ;
    - logic_0 NAND2x1_ASAP7_75t_L + PLACED ( 5000 5400 ) N ;
    - logic_1 NAND2x1_ASAP7_75t_L + PLACED ( 13000 5400 ) N ;
    - logic_2 NAND2x1_ASAP7_75t_L + PLACED ( 21000 5400 ) N ;
    - logic_3 NAND2x1_ASAP7_75t_L + PLACED ( 29000 5400 ) N ;
END COMPONENTS
END DESIGN
