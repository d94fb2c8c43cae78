VERSION 5.8 ;
DESIGN cuckoo_reg ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 147 ;
    - _000_ NAND2x1_ASAP7_75t_SL + PLACED ( 0 2160 ) N ;
    - _001_ NAND2x1_ASAP7_75t_SL + PLACED ( 540 2160 ) N ;
    - _002_ NAND2x1_ASAP7_75t_SL + PLACED ( 1080 2160 ) N ;
    - _003_ NAND2x1_ASAP7_75t_SL + PLACED ( 1620 2160 ) N ;
    - _004_ NAND2x1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - _005_ NAND2x1_ASAP7_75t_SL + PLACED ( 2700 2160 ) N ;
    - _006_ NAND2x1_ASAP7_75t_SL + PLACED ( 3240 2160 ) N ;
    - _007_ NAND2x1_ASAP7_75t_SL + PLACED ( 3780 2160 ) N ;
    - _008_ NAND2x1_ASAP7_75t_SL + PLACED ( 4320 2160 ) N ;
    - _009_ NAND2x1_ASAP7_75t_SL + PLACED ( 4860 2160 ) N ;
    - _010_ NAND2x1_ASAP7_75t_SL + PLACED ( 5400 2160 ) N ;
    - _011_ NAND2x1_ASAP7_75t_SL + PLACED ( 5940 2160 ) N ;
    - _012_ NAND2x1_ASAP7_75t_SL + PLACED ( 6480 2160 ) N ;
    - _013_ NAND2x1_ASAP7_75t_SL + PLACED ( 7020 2160 ) N ;
    - _014_ NAND2x1_ASAP7_75t_SL + PLACED ( 7560 2160 ) N ;
    - _015_ NAND2x1_ASAP7_75t_SL + PLACED ( 8100 2160 ) N ;
    - _016_ NAND2x1_ASAP7_75t_SL + PLACED ( 8640 2160 ) N ;
    - _017_ NAND2x1_ASAP7_75t_SL + PLACED ( 9180 2160 ) N ;
    - _018_ NAND2x1_ASAP7_75t_SL + PLACED ( 9720 2160 ) N ;
    - _019_ NAND2x1_ASAP7_75t_SL + PLACED ( 10260 2160 ) N ;
    - _020_ NAND2x1_ASAP7_75t_SL + PLACED ( 10800 2160 ) N ;
    - _021_ NAND2x1_ASAP7_75t_SL + PLACED ( 11340 2160 ) N ;
    - _022_ NAND2x1_ASAP7_75t_SL + PLACED ( 11880 2160 ) N ;
    - _023_ NAND2x1_ASAP7_75t_SL + PLACED ( 12420 2160 ) N ;
    - _024_ NAND2x1_ASAP7_75t_SL + PLACED ( 12960 2160 ) N ;
    - _025_ NAND2x1_ASAP7_75t_SL + PLACED ( 13500 2160 ) N ;
    - _026_ NAND2x1_ASAP7_75t_SL + PLACED ( 14040 2160 ) N ;
    - _027_ NAND2x1_ASAP7_75t_L + PLACED ( 14580 2160 ) N ;
    - _028_ NAND2x1_ASAP7_75t_L + PLACED ( 15120 2160 ) N ;
    - _029_ NAND2x1_ASAP7_75t_L + PLACED ( 15660 2160 ) N ;
    - _030_ NAND2x1_ASAP7_75t_L + PLACED ( 16200 2160 ) N ;
    - _031_ NAND2x1_ASAP7_75t_L + PLACED ( 16740 2160 ) N ;
    - _032_ NAND2x1_ASAP7_75t_L + PLACED ( 17280 2160 ) N ;
    - _033_ NAND2x1_ASAP7_75t_L + PLACED ( 17820 2160 ) N ;
    - _034_ NAND2x1_ASAP7_75t_L + PLACED ( 18360 2160 ) N ;
    - _035_ NAND2x1_ASAP7_75t_L + PLACED ( 18900 2160 ) N ;
    - _036_ NAND2x1_ASAP7_75t_L + PLACED ( 19440 2160 ) N ;
    - _037_ NAND2x1_ASAP7_75t_L + PLACED ( 19980 2160 ) N ;
    - _038_ NAND2x1_ASAP7_75t_L + PLACED ( 20520 2160 ) N ;
    - _039_ NAND2x1_ASAP7_75t_L + PLACED ( 21060 2160 ) N ;
    - _040_ NAND2x1_ASAP7_75t_L + PLACED ( 21600 2160 ) N ;
    - _041_ NAND2x1_ASAP7_75t_L + PLACED ( 22140 2160 ) N ;
    - _042_ NAND2x1_ASAP7_75t_L + PLACED ( 22680 2160 ) N ;
    - _043_ NAND2x1_ASAP7_75t_L + PLACED ( 23220 2160 ) N ;
    - _044_ NAND2x1_ASAP7_75t_L + PLACED ( 23760 2160 ) N ;
    - _045_ NAND2x1_ASAP7_75t_L + PLACED ( 24300 2160 ) N ;
    - _046_ NAND2x1_ASAP7_75t_L + PLACED ( 24840 2160 ) N ;
    - _047_ NAND2x1_ASAP7_75t_L + PLACED ( 25380 2160 ) N ;
    - _048_ NAND2x1_ASAP7_75t_L + PLACED ( 25920 2160 ) N ;
    - _049_ NAND2x1_ASAP7_75t_L + PLACED ( 26460 2160 ) N ;
    - _050_ NAND2x1_ASAP7_75t_L + PLACED ( 27000 2160 ) N ;
    - _051_ NAND2x1_ASAP7_75t_L + PLACED ( 27540 2160 ) N ;
    - _052_ NAND2x1_ASAP7_75t_L + PLACED ( 28080 2160 ) N ;
    - _053_ NAND2x1_ASAP7_75t_L + PLACED ( 28620 2160 ) N ;
    - _054_ NAND2x1_ASAP7_75t_L + PLACED ( 29160 2160 ) N ;
    - _055_ NAND2x1_ASAP7_75t_L + PLACED ( 29700 2160 ) N ;
    - _056_ NAND2x1_ASAP7_75t_L + PLACED ( 30240 2160 ) N ;
    - _057_ NAND2x1_ASAP7_75t_L + PLACED ( 30780 2160 ) N ;
    - _058_ NAND2x1_ASAP7_75t_L + PLACED ( 31320 2160 ) N ;
    - _059_ NAND2x1_ASAP7_75t_L + PLACED ( 31860 2160 ) N ;
    - _060_ NAND2x1_ASAP7_75t_L + PLACED ( 32400 2160 ) N ;
    - _061_ NAND2x1_ASAP7_75t_L + PLACED ( 32940 2160 ) N ;
    - _062_ NAND2x1_ASAP7_75t_L + PLACED ( 33480 2160 ) N ;
    - _063_ NAND2x1_ASAP7_75t_L + PLACED ( 34020 2160 ) N ;
    - _064_ NAND2x1_ASAP7_75t_L + PLACED ( 34560 2160 ) N ;
    - _065_ NAND2x1_ASAP7_75t_L + PLACED ( 35100 2160 ) N ;
    - _066_ NAND2x1_ASAP7_75t_L + PLACED ( 35640 2160 ) N ;
    - _067_ NAND2x1_ASAP7_75t_L + PLACED ( 36180 2160 ) N ;
    - _068_ NAND2x1_ASAP7_75t_L + PLACED ( 36720 2160 ) N ;
    - _069_ NAND2x1_ASAP7_75t_L + PLACED ( 37260 2160 ) N ;
    - _070_ NAND2x1_ASAP7_75t_L + PLACED ( 37800 2160 ) N ;
    - _071_ NAND2x1_ASAP7_75t_L + PLACED ( 38340 2160 ) N ;
    - _072_ NAND2x1_ASAP7_75t_L + PLACED ( 38880 2160 ) N ;
    - _073_ NAND2x1_ASAP7_75t_L + PLACED ( 39420 2160 ) N ;
    - _074_ NAND2x1_ASAP7_75t_L + PLACED ( 39960 2160 ) N ;
    - _075_ NAND2x1_ASAP7_75t_L + PLACED ( 40500 2160 ) N ;
    - _076_ NAND2x1_ASAP7_75t_L + PLACED ( 41040 2160 ) N ;
    - _077_ NAND2x1_ASAP7_75t_L + PLACED ( 41580 2160 ) N ;
    - _078_ NAND2x1_ASAP7_75t_L + PLACED ( 42120 2160 ) N ;
    - _079_ NAND2x1_ASAP7_75t_L + PLACED ( 42660 2160 ) N ;
    - _080_ NAND2x1_ASAP7_75t_L + PLACED ( 43200 2160 ) N ;
    - _081_ NAND2x1_ASAP7_75t_L + PLACED ( 43740 2160 ) N ;
    - _082_ NAND2x1_ASAP7_75t_L + PLACED ( 44280 2160 ) N ;
    - _083_ NAND2x1_ASAP7_75t_L + PLACED ( 44820 2160 ) N ;
    - _084_ NAND2x1_ASAP7_75t_L + PLACED ( 45360 2160 ) N ;
    - _085_ NAND2x1_ASAP7_75t_L + PLACED ( 45900 2160 ) N ;
    - _086_ NAND2x1_ASAP7_75t_L + PLACED ( 46440 2160 ) N ;
    - _087_ NAND2x1_ASAP7_75t_L + PLACED ( 46980 2160 ) N ;
    - _088_ NAND2x1_ASAP7_75t_L + PLACED ( 47520 2160 ) N ;
    - _089_ NAND2x1_ASAP7_75t_L + PLACED ( 48060 2160 ) N ;
    - _090_ NAND2x1_ASAP7_75t_L + PLACED ( 48600 2160 ) N ;
    - _091_ NAND2x1_ASAP7_75t_L + PLACED ( 49140 2160 ) N ;
    - _092_ NAND2x1_ASAP7_75t_L + PLACED ( 49680 2160 ) N ;
    - _093_ NAND2x1_ASAP7_75t_L + PLACED ( 50220 2160 ) N ;
    - _094_ NAND2x1_ASAP7_75t_L + PLACED ( 50760 2160 ) N ;
    - _095_ NAND2x1_ASAP7_75t_L + PLACED ( 51300 2160 ) N ;
    - _096_ NAND2x1_ASAP7_75t_L + PLACED ( 51840 2160 ) N ;
    - _097_ NAND2x1_ASAP7_75t_L + PLACED ( 52380 2160 ) N ;
    - _098_ NAND2x1_ASAP7_75t_L + PLACED ( 52920 2160 ) N ;
    - _099_ NAND2x1_ASAP7_75t_L + PLACED ( 53460 2160 ) N ;
    - clkbuf_leaf_0_clk BUFx4_ASAP7_75t_SL + PLACED ( 54000 2160 ) N ;
    - clkbuf_leaf_1_clk BUFx4_ASAP7_75t_SL + PLACED ( 54540 2160 ) N ;
    - clkbuf_leaf_2_clk BUFx4_ASAP7_75t_SL + PLACED ( 55080 2160 ) N ;
    - clkbuf_leaf_3_clk BUFx4_ASAP7_75t_SL + PLACED ( 55620 2160 ) N ;
    - clkbuf_leaf_4_clk BUFx4_ASAP7_75t_SL + PLACED ( 56160 2160 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_SL + PLACED ( 56700 2160 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_SL + PLACED ( 57240 2160 ) N ;
    - FILLER_0_2 FILLER_ASAP7_75t_SL + PLACED ( 57780 2160 ) N ;
    - FILLER_0_3 FILLER_ASAP7_75t_SL + PLACED ( 58320 2160 ) N ;
    - FILLER_0_4 FILLER_ASAP7_75t_SL + PLACED ( 58860 2160 ) N ;
    - FILLER_0_5 FILLER_ASAP7_75t_SL + PLACED ( 59400 2160 ) N ;
    - FILLER_0_6 FILLER_ASAP7_75t_SL + PLACED ( 59940 2160 ) N ;
    - FILLER_0_7 FILLER_ASAP7_75t_SL + PLACED ( 60480 2160 ) N ;
    - FILLER_0_8 FILLER_ASAP7_75t_SL + PLACED ( 61020 2160 ) N ;
    - FILLER_0_9 FILLER_ASAP7_75t_SL + PLACED ( 61560 2160 ) N ;
    - FILLER_0_10 FILLER_ASAP7_75t_SL + PLACED ( 62100 2160 ) N ;
    - FILLER_0_11 FILLER_ASAP7_75t_SL + PLACED ( 62640 2160 ) N ;
    - FILLER_0_12 FILLER_ASAP7_75t_SL + PLACED ( 63180 2160 ) N ;
    - FILLER_0_13 FILLER_ASAP7_75t_SL + PLACED ( 63720 2160 ) N ;
    - FILLER_0_14 FILLER_ASAP7_75t_SL + PLACED ( 64260 2160 ) N ;
    - FILLER_0_15 FILLER_ASAP7_75t_SL + PLACED ( 64800 2160 ) N ;
    - FILLER_0_16 FILLER_ASAP7_75t_SL + PLACED ( 65340 2160 ) N ;
    - FILLER_0_17 FILLER_ASAP7_75t_SL + PLACED ( 65880 2160 ) N ;
    - FILLER_0_18 FILLER_ASAP7_75t_SL + PLACED ( 66420 2160 ) N ;
    - FILLER_0_19 FILLER_ASAP7_75t_SL + PLACED ( 66960 2160 ) N ;
    - FILLER_0_20 FILLER_ASAP7_75t_SL + PLACED ( 67500 2160 ) N ;
    - FILLER_0_21 FILLER_ASAP7_75t_SL + PLACED ( 68040 2160 ) N ;
    - FILLER_0_22 FILLER_ASAP7_75t_SL + PLACED ( 68580 2160 ) N ;
    - FILLER_0_23 FILLER_ASAP7_75t_SL + PLACED ( 69120 2160 ) N ;
    - FILLER_0_24 FILLER_ASAP7_75t_SL + PLACED ( 69660 2160 ) N ;
    - FILLER_0_25 FILLER_ASAP7_75t_SL + PLACED ( 70200 2160 ) N ;
    - FILLER_0_26 FILLER_ASAP7_75t_SL + PLACED ( 70740 2160 ) N ;
    - FILLER_0_27 FILLER_ASAP7_75t_SL + PLACED ( 71280 2160 ) N ;
    - FILLER_0_28 FILLER_ASAP7_75t_SL + PLACED ( 71820 2160 ) N ;
    - FILLER_0_29 FILLER_ASAP7_75t_SL + PLACED ( 72360 2160 ) N ;
    - FILLER_0_30 FILLER_ASAP7_75t_SL + PLACED ( 72900 2160 ) N ;
    - FILLER_0_31 FILLER_ASAP7_75t_SL + PLACED ( 73440 2160 ) N ;
    - FILLER_0_32 FILLER_ASAP7_75t_SL + PLACED ( 73980 2160 ) N ;
    - FILLER_0_33 FILLER_ASAP7_75t_SL + PLACED ( 74520 2160 ) N ;
    - FILLER_0_34 FILLER_ASAP7_75t_SL + PLACED ( 75060 2160 ) N ;
    - FILLER_0_35 FILLER_ASAP7_75t_SL + PLACED ( 75600 2160 ) N ;
    - FILLER_0_36 FILLER_ASAP7_75t_SL + PLACED ( 76140 2160 ) N ;
    - FILLER_0_37 FILLER_ASAP7_75t_SL + PLACED ( 76680 2160 ) N ;
    - FILLER_0_38 FILLER_ASAP7_75t_SL + PLACED ( 77220 2160 ) N ;
    - FILLER_0_39 FILLER_ASAP7_75t_SL + PLACED ( 77760 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 78300 2160 ) N ;
    - u_macro fakeram_256x128 + PLACED ( 78840 2160 ) N ;
END COMPONENTS
END DESIGN
