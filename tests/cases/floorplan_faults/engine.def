VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vamos_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1349760 1005480 ) ;
ROW ROW_0 CoreSite 3840 3780 FS DO 2796 BY 1 STEP 480 0 ;
ROW ROW_263 CoreSite 3840 997920 N DO 2796 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_burst_store_0_u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 4260 3780 ) N ;
    - u_burst_store_1_u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 640740 3780 ) FS ;
    - u_residual_store_u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 3840 162560 ) W ;
    - u_coefficient_store_u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1150000 140000 ) E ;
    - placed_in_halo sg13g2_inv_1 + PLACED ( 610000 60000 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 720 )
        + PLACED ( 700000 1004760 ) N ;
    - soft_valid + NET soft_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 720 100 )
        + PLACED ( 0 500000 ) N ;
END PINS
NETS 2 ;
    - core_clk ( PIN core_clk ) ( placed_in_halo A ) ;
    - soft_valid ( PIN soft_valid ) ( placed_in_halo Y ) ;
END NETS
END DESIGN
