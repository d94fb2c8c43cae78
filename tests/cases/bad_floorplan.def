VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cuckoo_reg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 164700 164700 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2970 BY 594 STEP 54 270 ;
COMPONENTS 10 ;
    - u_trans_delay.u_even.u_macro fakeram_256x128 + FIXED ( 8208 2160 ) N + HALO 2160 0 2160 2160 ;
    - u_trans_delay.u_odd.u_macro fakeram_256x128 + FIXED ( 39184 2160 ) N + HALO 2160 0 2160 2160 ;
    - u_refl_buffer.u_pair_a_even.u_macro fakeram_256x128 + FIXED ( 76208 2160 ) FN + HALO 2160 0 2160 2160 ;
    - u_refl_buffer.u_pair_a_odd.u_macro fakeram_256x128 + FIXED ( 107184 2160 ) N + HALO 2160 0 2160 2160 ;
    - u_refl_buffer.u_pair_b_even.u_macro fakeram_256x128 + FIXED ( 144208 2160 ) FN + HALO 2160 0 2160 2160 ;
    - u_refl_buffer.u_pair_b_odd.u_macro fakeram_256x128 + FIXED ( 175184 2160 ) N + HALO 2160 0 2160 2160 ;
    - u_core_sync.stage1 SDFHx1_ASAP7_75t_L + PLACED ( 2160 102160 ) N ;
    - u_core_sync.stage2 SDFHx1_ASAP7_75t_L + PLACED ( 4160 102160 ) N ;
    - u_port.request SDFHx1_ASAP7_75t_L + PLACED ( 6160 102160 ) N ;
    - u_port.address SDFHx1_ASAP7_75t_L + PLACED ( 8160 102160 ) N ;
END COMPONENTS
PINS 4 ;
    - trans_in_valid + NET trans_in_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 164700 82350 ) N ;
    - trans_out_valid + NET trans_out_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 164700 54900 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 82350 164700 ) N ;
    - VDD + NET VDD + DIRECTION INPUT + USE POWER + PORT + LAYER M9 ( -12 -12 ) ( 12 12 ) + PLACED ( 82350 82350 ) N ;
END PINS
BLOCKAGES 6 ;
    - PLACEMENT RECT ( 6048 2160 ) ( 27088 88320 ) ;
    - PLACEMENT RECT ( 37024 2160 ) ( 58064 88320 ) ;
    - PLACEMENT RECT ( 74048 2160 ) ( 95088 88320 ) ;
    - PLACEMENT RECT ( 105024 2160 ) ( 126064 88320 ) ;
    - PLACEMENT RECT ( 142048 2160 ) ( 163088 88320 ) ;
    - PLACEMENT RECT ( 173024 2160 ) ( 194064 88320 ) ;
END BLOCKAGES
END DESIGN
