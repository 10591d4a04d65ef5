VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kano_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120960 113940 ) ;
COMPONENTS 10 ;
    - PHY_EDGE_ROW_0_Left_353 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - _50652_ SDFHx1_ASAP7_75t_L + PLACED ( 30024 15120 ) N ;
    - spare_0_0_tielo_0 TIELOx1_ASAP7_75t_R + SOURCE USER + FIXED ( 20088 14850 ) FS ;
    - spare_0_0_sdfh_0 SDFHx1_ASAP7_75t_L + SOURCE USER + FIXED ( 20250 14850 ) FS ;
    - spare_0_0_nand2_0 NAND2x2_ASAP7_75t_R + SOURCE USER + FIXED ( 20088 15120 ) N ;
    - spare_0_0_inv_0 INVx2_ASAP7_75t_R + SOURCE USER + FIXED ( 20412 15120 ) N ;
    - spare_0_1_tielo_0 TIELOx1_ASAP7_75t_R + SOURCE USER + FIXED ( 45576 14850 ) FS ;
    - spare_0_1_nor2_0 NOR2x1_ASAP7_75t_R + SOURCE USER + FIXED ( 45738 14850 ) FS ;
    - spare_0_1_buf_0 BUFx4f_ASAP7_75t_R + SOURCE USER + FIXED ( 45576 15120 ) N ;
    - FILLER_0_112 DECAPx10_ASAP7_75t_L + SOURCE DIST + PLACED ( 7128 1080 ) N ;
END COMPONENTS
END DESIGN
