VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN katsura_siso ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3200000 1600000 ) ;
PINS 32 ;
    - scan_in[0] + NET scan_in_0 + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 20000 0 ) N ;
    - scan_out[0] + NET scan_out_0 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 24800 0 ) N ;
    - scan_in[1] + NET scan_in_1 + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 29600 0 ) N ;
    - scan_out[1] + NET scan_out_1 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 34400 0 ) N ;
    - scan_in[2] + NET scan_in_2 + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 39200 0 ) N ;
    - scan_out[2] + NET scan_out_2 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 44000 0 ) N ;
    - scan_in[3] + NET scan_in_3 + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 48800 0 ) N ;
    - scan_out[3] + NET scan_out_3 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 53600 0 ) N ;
    - scan_in[4] + NET scan_in_4 + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 58400 0 ) N ;
    - scan_out[4] + NET scan_out_4 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 63200 0 ) N ;
    - scan_in[5] + NET scan_in_5 + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 68000 0 ) N ;
    - scan_out[5] + NET scan_out_5 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 72800 0 ) N ;
    - scan_in[6] + NET scan_in_6 + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 77600 0 ) N ;
    - scan_out[6] + NET scan_out_6 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 82400 0 ) N ;
    - scan_in[7] + NET scan_in_7 + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 87200 0 ) N ;
    - scan_out[7] + NET scan_out_7 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 92000 0 ) N ;
    - scan_in[8] + NET scan_in_8 + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 96800 0 ) N ;
    - scan_out[8] + NET scan_out_8 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 101600 0 ) N ;
    - scan_in[9] + NET scan_in_9 + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 106400 0 ) N ;
    - scan_out[9] + NET scan_out_9 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 111200 0 ) N ;
    - scan_in[10] + NET scan_in_10 + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 116000 0 ) N ;
    - scan_out[10] + NET scan_out_10 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 120800 0 ) N ;
    - scan_in[11] + NET scan_in_11 + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 125600 0 ) N ;
    - scan_out[11] + NET scan_out_11 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 130400 0 ) N ;
    - scan_in[12] + NET scan_in_12 + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 135200 0 ) N ;
    - scan_out[12] + NET scan_out_12 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 140000 0 ) N ;
    - scan_in[13] + NET scan_in_13 + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 144800 0 ) N ;
    - scan_out[13] + NET scan_out_13 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 149600 0 ) N ;
    - scan_in[14] + NET scan_in_14 + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 154400 0 ) N ;
    - scan_out[14] + NET scan_out_14 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 159200 0 ) N ;
    - scan_in[15] + NET scan_in_15 + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 164000 0 ) N ;
    - scan_out[15] + NET scan_out_15 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( 168800 0 ) N ;
END PINS
COMPONENTS 159 ;
    - chain_0_0 sg13g2_sdfrbpq_1 + PLACED ( 200160 200340 ) N ;
    - chain_0_1 sg13g2_sdfrbpq_1 + PLACED ( 219360 200340 ) N ;
    - chain_0_2 sg13g2_sdfrbpq_1 + PLACED ( 238560 200340 ) N ;
    - chain_0_3 sg13g2_sdfrbpq_1 + PLACED ( 257760 200340 ) N ;
    - chain_0_4 sg13g2_sdfrbpq_1 + PLACED ( 276960 200340 ) N ;
    - chain_0_5 sg13g2_sdfrbpq_1 + PLACED ( 296160 200340 ) N ;
    - chain_0_6 sg13g2_sdfrbpq_1 + PLACED ( 315360 200340 ) N ;
    - chain_0_7 sg13g2_sdfrbpq_1 + PLACED ( 334560 200340 ) N ;
    - chain_0_8 sg13g2_sdfrbpq_1 + PLACED ( 353760 200340 ) N ;
    - chain_0_9 sg13g2_sdfrbpq_1 + PLACED ( 372960 200340 ) N ;
    - chain_1_0 sg13g2_sdfrbpq_1 + PLACED ( 200160 207900 ) N ;
    - chain_1_1 sg13g2_sdfrbpq_1 + PLACED ( 219360 207900 ) N ;
    - chain_1_2 sg13g2_sdfrbpq_1 + PLACED ( 238560 207900 ) N ;
    - chain_1_3 sg13g2_sdfrbpq_1 + PLACED ( 257760 207900 ) N ;
    - chain_1_4 sg13g2_sdfrbpq_1 + PLACED ( 276960 207900 ) N ;
    - chain_1_5 sg13g2_sdfrbpq_1 + PLACED ( 296160 207900 ) N ;
    - chain_1_6 sg13g2_sdfrbpq_1 + PLACED ( 315360 207900 ) N ;
    - chain_1_7 sg13g2_sdfrbpq_1 + PLACED ( 334560 207900 ) N ;
    - chain_1_8 sg13g2_sdfrbpq_1 + PLACED ( 353760 207900 ) N ;
    - chain_1_9 sg13g2_sdfrbpq_1 + PLACED ( 372960 207900 ) N ;
    - chain_2_0 sg13g2_sdfrbpq_1 + PLACED ( 200160 215460 ) N ;
    - chain_2_1 sg13g2_sdfrbpq_1 + PLACED ( 219360 215460 ) N ;
    - chain_2_2 sg13g2_sdfrbpq_1 + PLACED ( 238560 215460 ) N ;
    - chain_2_3 sg13g2_sdfrbpq_1 + PLACED ( 257760 215460 ) N ;
    - chain_2_4 sg13g2_sdfrbpq_1 + PLACED ( 276960 215460 ) N ;
    - chain_2_5 sg13g2_sdfrbpq_1 + PLACED ( 296160 215460 ) N ;
    - chain_2_6 sg13g2_sdfrbpq_1 + PLACED ( 315360 215460 ) N ;
    - chain_2_7 sg13g2_sdfrbpq_1 + PLACED ( 334560 215460 ) N ;
    - chain_2_8 sg13g2_sdfrbpq_1 + PLACED ( 353760 215460 ) N ;
    - chain_2_9 sg13g2_sdfrbpq_1 + PLACED ( 372960 215460 ) N ;
    - chain_3_0 sg13g2_sdfrbpq_1 + PLACED ( 200160 223020 ) N ;
    - chain_3_1 sg13g2_sdfrbpq_1 + PLACED ( 219360 223020 ) N ;
    - chain_3_2 sg13g2_sdfrbpq_1 + PLACED ( 238560 223020 ) N ;
    - chain_3_3 sg13g2_sdfrbpq_1 + PLACED ( 257760 223020 ) N ;
    - chain_3_4 sg13g2_sdfrbpq_1 + PLACED ( 276960 223020 ) N ;
    - chain_3_5 sg13g2_sdfrbpq_1 + PLACED ( 296160 223020 ) N ;
    - chain_3_6 sg13g2_sdfrbpq_1 + PLACED ( 315360 223020 ) N ;
    - chain_3_7 sg13g2_sdfrbpq_1 + PLACED ( 334560 223020 ) N ;
    - chain_3_8 sg13g2_sdfrbpq_1 + PLACED ( 353760 223020 ) N ;
    - chain_3_9 sg13g2_sdfrbpq_1 + PLACED ( 372960 223020 ) N ;
    - chain_4_0 sg13g2_sdfrbpq_1 + PLACED ( 200160 230580 ) N ;
    - chain_4_1 sg13g2_sdfrbpq_1 + PLACED ( 219360 230580 ) N ;
    - chain_4_2 sg13g2_sdfrbpq_1 + PLACED ( 238560 230580 ) N ;
    - chain_4_3 sg13g2_sdfrbpq_1 + PLACED ( 257760 230580 ) N ;
    - chain_4_4 sg13g2_sdfrbpq_1 + PLACED ( 276960 230580 ) N ;
    - chain_4_5 sg13g2_sdfrbpq_1 + PLACED ( 296160 230580 ) N ;
    - chain_4_6 sg13g2_sdfrbpq_1 + PLACED ( 315360 230580 ) N ;
    - chain_4_7 sg13g2_sdfrbpq_1 + PLACED ( 334560 230580 ) N ;
    - chain_4_8 sg13g2_sdfrbpq_1 + PLACED ( 353760 230580 ) N ;
    - chain_4_9 sg13g2_sdfrbpq_1 + PLACED ( 372960 230580 ) N ;
    - chain_5_0 sg13g2_sdfrbpq_1 + PLACED ( 200160 238140 ) N ;
    - chain_5_1 sg13g2_sdfrbpq_1 + PLACED ( 219360 238140 ) N ;
    - chain_5_2 sg13g2_sdfrbpq_1 + PLACED ( 238560 238140 ) N ;
    - chain_5_3 sg13g2_sdfrbpq_1 + PLACED ( 257760 238140 ) N ;
    - chain_5_4 sg13g2_sdfrbpq_1 + PLACED ( 276960 238140 ) N ;
    - chain_5_5 sg13g2_sdfrbpq_1 + PLACED ( 296160 238140 ) N ;
    - chain_5_6 sg13g2_sdfrbpq_1 + PLACED ( 315360 238140 ) N ;
    - chain_5_7 sg13g2_sdfrbpq_1 + PLACED ( 334560 238140 ) N ;
    - chain_5_8 sg13g2_sdfrbpq_1 + PLACED ( 353760 238140 ) N ;
    - chain_5_9 sg13g2_sdfrbpq_1 + PLACED ( 372960 238140 ) N ;
    - chain_6_0 sg13g2_sdfrbpq_1 + PLACED ( 200160 245700 ) N ;
    - chain_6_1 sg13g2_sdfrbpq_1 + PLACED ( 219360 245700 ) N ;
    - chain_6_2 sg13g2_sdfrbpq_1 + PLACED ( 238560 245700 ) N ;
    - chain_6_3 sg13g2_sdfrbpq_1 + PLACED ( 257760 245700 ) N ;
    - chain_6_4 sg13g2_sdfrbpq_1 + PLACED ( 276960 245700 ) N ;
    - chain_6_5 sg13g2_sdfrbpq_1 + PLACED ( 296160 245700 ) N ;
    - chain_6_6 sg13g2_sdfrbpq_1 + PLACED ( 315360 245700 ) N ;
    - chain_6_7 sg13g2_sdfrbpq_1 + PLACED ( 334560 245700 ) N ;
    - chain_6_8 sg13g2_sdfrbpq_1 + PLACED ( 353760 245700 ) N ;
    - chain_6_9 sg13g2_sdfrbpq_1 + PLACED ( 372960 245700 ) N ;
    - chain_7_0 sg13g2_sdfrbpq_1 + PLACED ( 200160 253260 ) N ;
    - chain_7_1 sg13g2_sdfrbpq_1 + PLACED ( 219360 253260 ) N ;
    - chain_7_2 sg13g2_sdfrbpq_1 + PLACED ( 238560 253260 ) N ;
    - chain_7_3 sg13g2_sdfrbpq_1 + PLACED ( 257760 253260 ) N ;
    - chain_7_4 sg13g2_sdfrbpq_1 + PLACED ( 276960 253260 ) N ;
    - chain_7_5 sg13g2_sdfrbpq_1 + PLACED ( 296160 253260 ) N ;
    - chain_7_6 sg13g2_sdfrbpq_1 + PLACED ( 315360 253260 ) N ;
    - chain_7_7 sg13g2_sdfrbpq_1 + PLACED ( 334560 253260 ) N ;
    - chain_7_8 sg13g2_sdfrbpq_1 + PLACED ( 353760 253260 ) N ;
    - chain_8_0 sg13g2_sdfrbpq_1 + PLACED ( 200160 260820 ) N ;
    - chain_8_1 sg13g2_sdfrbpq_1 + PLACED ( 219360 260820 ) N ;
    - chain_8_2 sg13g2_sdfrbpq_1 + PLACED ( 238560 260820 ) N ;
    - chain_8_3 sg13g2_sdfrbpq_1 + PLACED ( 257760 260820 ) N ;
    - chain_8_4 sg13g2_sdfrbpq_1 + PLACED ( 276960 260820 ) N ;
    - chain_8_5 sg13g2_sdfrbpq_1 + PLACED ( 296160 260820 ) N ;
    - chain_8_6 sg13g2_sdfrbpq_1 + PLACED ( 315360 260820 ) N ;
    - chain_8_7 sg13g2_sdfrbpq_1 + PLACED ( 334560 260820 ) N ;
    - chain_8_8 sg13g2_sdfrbpq_1 + PLACED ( 353760 260820 ) N ;
    - chain_8_9 sg13g2_sdfrbpq_1 + PLACED ( 372960 260820 ) N ;
    - chain_9_0 sg13g2_sdfrbpq_1 + PLACED ( 200160 268380 ) N ;
    - chain_9_1 sg13g2_sdfrbpq_1 + PLACED ( 219360 268380 ) N ;
    - chain_9_2 sg13g2_sdfrbpq_1 + PLACED ( 238560 268380 ) N ;
    - chain_9_3 sg13g2_sdfrbpq_1 + PLACED ( 257760 268380 ) N ;
    - chain_9_4 sg13g2_sdfrbpq_1 + PLACED ( 276960 268380 ) N ;
    - chain_9_5 sg13g2_sdfrbpq_1 + PLACED ( 296160 268380 ) N ;
    - chain_9_6 sg13g2_sdfrbpq_1 + PLACED ( 315360 268380 ) N ;
    - chain_9_7 sg13g2_sdfrbpq_1 + PLACED ( 334560 268380 ) N ;
    - chain_9_8 sg13g2_sdfrbpq_1 + PLACED ( 353760 268380 ) N ;
    - chain_9_9 sg13g2_sdfrbpq_1 + PLACED ( 372960 268380 ) N ;
    - chain_10_0 sg13g2_sdfrbpq_1 + PLACED ( 200160 275940 ) N ;
    - chain_10_1 sg13g2_sdfrbpq_1 + PLACED ( 219360 275940 ) N ;
    - chain_10_2 sg13g2_sdfrbpq_1 + PLACED ( 238560 275940 ) N ;
    - chain_10_3 sg13g2_sdfrbpq_1 + PLACED ( 257760 275940 ) N ;
    - chain_10_4 sg13g2_sdfrbpq_1 + PLACED ( 276960 275940 ) N ;
    - chain_10_5 sg13g2_sdfrbpq_1 + PLACED ( 296160 275940 ) N ;
    - chain_10_6 sg13g2_sdfrbpq_1 + PLACED ( 315360 275940 ) N ;
    - chain_10_7 sg13g2_sdfrbpq_1 + PLACED ( 334560 275940 ) N ;
    - chain_10_8 sg13g2_sdfrbpq_1 + PLACED ( 353760 275940 ) N ;
    - chain_10_9 sg13g2_sdfrbpq_1 + PLACED ( 372960 275940 ) N ;
    - chain_11_0 sg13g2_sdfrbpq_1 + PLACED ( 200160 283500 ) N ;
    - chain_11_1 sg13g2_sdfrbpq_1 + PLACED ( 219360 283500 ) N ;
    - chain_11_2 sg13g2_sdfrbpq_1 + PLACED ( 238560 283500 ) N ;
    - chain_11_3 sg13g2_sdfrbpq_1 + PLACED ( 257760 283500 ) N ;
    - chain_11_4 sg13g2_sdfrbpq_1 + PLACED ( 276960 283500 ) N ;
    - chain_11_5 sg13g2_sdfrbpq_1 + PLACED ( 296160 283500 ) N ;
    - chain_11_6 sg13g2_sdfrbpq_1 + PLACED ( 315360 283500 ) N ;
    - chain_11_7 sg13g2_sdfrbpq_1 + PLACED ( 334560 283500 ) N ;
    - chain_11_8 sg13g2_sdfrbpq_1 + PLACED ( 353760 283500 ) N ;
    - chain_11_9 sg13g2_sdfrbpq_1 + PLACED ( 372960 283500 ) N ;
    - chain_12_0 sg13g2_sdfrbpq_1 + PLACED ( 200160 291060 ) N ;
    - chain_12_1 sg13g2_sdfrbpq_1 + PLACED ( 219360 291060 ) N ;
    - chain_12_2 sg13g2_sdfrbpq_1 + PLACED ( 238560 291060 ) N ;
    - chain_12_3 sg13g2_sdfrbpq_1 + PLACED ( 257760 291060 ) N ;
    - chain_12_4 sg13g2_sdfrbpq_1 + PLACED ( 276960 291060 ) N ;
    - chain_12_5 sg13g2_sdfrbpq_1 + PLACED ( 296160 291060 ) N ;
    - chain_12_6 sg13g2_sdfrbpq_1 + PLACED ( 315360 291060 ) N ;
    - chain_12_7 sg13g2_sdfrbpq_1 + PLACED ( 334560 291060 ) N ;
    - chain_12_8 sg13g2_sdfrbpq_1 + PLACED ( 353760 291060 ) N ;
    - chain_12_9 sg13g2_sdfrbpq_1 + PLACED ( 372960 291060 ) N ;
    - chain_13_0 sg13g2_sdfrbpq_1 + PLACED ( 200160 298620 ) N ;
    - chain_13_1 sg13g2_sdfrbpq_1 + PLACED ( 219360 298620 ) N ;
    - chain_13_2 sg13g2_sdfrbpq_1 + PLACED ( 238560 298620 ) N ;
    - chain_13_3 sg13g2_sdfrbpq_1 + PLACED ( 257760 298620 ) N ;
    - chain_13_4 sg13g2_sdfrbpq_1 + PLACED ( 276960 298620 ) N ;
    - chain_13_5 sg13g2_sdfrbpq_1 + PLACED ( 296160 298620 ) N ;
    - chain_13_6 sg13g2_sdfrbpq_1 + PLACED ( 315360 298620 ) N ;
    - chain_13_7 sg13g2_sdfrbpq_1 + PLACED ( 334560 298620 ) N ;
    - chain_13_8 sg13g2_sdfrbpq_1 + PLACED ( 353760 298620 ) N ;
    - chain_13_9 sg13g2_sdfrbpq_1 + PLACED ( 372960 298620 ) N ;
    - chain_14_0 sg13g2_sdfrbpq_1 + PLACED ( 200160 306180 ) N ;
    - chain_14_1 sg13g2_sdfrbpq_1 + PLACED ( 219360 306180 ) N ;
    - chain_14_2 sg13g2_sdfrbpq_1 + PLACED ( 238560 306180 ) N ;
    - chain_14_3 sg13g2_sdfrbpq_1 + PLACED ( 257760 306180 ) N ;
    - chain_14_4 sg13g2_sdfrbpq_1 + PLACED ( 276960 306180 ) N ;
    - chain_14_5 sg13g2_sdfrbpq_1 + PLACED ( 296160 306180 ) N ;
    - chain_14_6 sg13g2_sdfrbpq_1 + PLACED ( 315360 306180 ) N ;
    - chain_14_7 sg13g2_sdfrbpq_1 + PLACED ( 334560 306180 ) N ;
    - chain_14_8 sg13g2_sdfrbpq_1 + PLACED ( 353760 306180 ) N ;
    - chain_14_9 sg13g2_sdfrbpq_1 + PLACED ( 372960 306180 ) N ;
    - chain_15_0 sg13g2_sdfrbpq_1 + PLACED ( 200160 313740 ) N ;
    - chain_15_1 sg13g2_sdfrbpq_1 + PLACED ( 219360 313740 ) N ;
    - chain_15_2 sg13g2_sdfrbpq_1 + PLACED ( 238560 313740 ) N ;
    - chain_15_3 sg13g2_sdfrbpq_1 + PLACED ( 257760 313740 ) N ;
    - chain_15_4 sg13g2_sdfrbpq_1 + PLACED ( 276960 313740 ) N ;
    - chain_15_5 sg13g2_sdfrbpq_1 + PLACED ( 296160 313740 ) N ;
    - chain_15_6 sg13g2_sdfrbpq_1 + PLACED ( 315360 313740 ) N ;
    - chain_15_7 sg13g2_sdfrbpq_1 + PLACED ( 334560 313740 ) N ;
    - chain_15_8 sg13g2_sdfrbpq_1 + PLACED ( 353760 313740 ) N ;
    - chain_15_9 sg13g2_sdfrbpq_1 + PLACED ( 372960 313740 ) N ;
END COMPONENTS
NETS 175 ;
    - scan_in_0 ( PIN scan_in[0] ) ( chain_0_0 SCD ) ;
    - chain_0_0_q ( chain_0_0 Q ) ( chain_0_1 SCD ) ;
    - chain_0_1_q ( chain_0_1 Q ) ( chain_0_2 SCD ) ;
    - chain_0_2_q ( chain_0_2 Q ) ( chain_0_3 SCD ) ;
    - chain_0_3_q ( chain_0_3 Q ) ( chain_0_4 SCD ) ;
    - chain_0_4_q ( chain_0_4 Q ) ( chain_0_5 SCD ) ;
    - chain_0_5_q ( chain_0_5 Q ) ( chain_0_6 SCD ) ;
    - chain_0_6_q ( chain_0_6 Q ) ( chain_0_7 SCD ) ;
    - chain_0_7_q ( chain_0_7 Q ) ( chain_0_8 SCD ) ;
    - chain_0_8_q ( chain_0_8 Q ) ( chain_0_9 SCD ) ;
    - scan_out_0 ( chain_0_9 Q ) ( PIN scan_out[0] ) ;
    - scan_in_1 ( PIN scan_in[1] ) ( chain_1_0 SCD ) ;
    - chain_1_0_q ( chain_1_0 Q ) ( chain_1_1 SCD ) ;
    - chain_1_1_q ( chain_1_1 Q ) ( chain_1_2 SCD ) ;
    - chain_1_2_q ( chain_1_2 Q ) ( chain_1_3 SCD ) ;
    - chain_1_3_q ( chain_1_3 Q ) ( chain_1_4 SCD ) ;
    - chain_1_4_q ( chain_1_4 Q ) ( chain_1_5 SCD ) ;
    - chain_1_5_q ( chain_1_5 Q ) ( chain_1_6 SCD ) ;
    - chain_1_6_q ( chain_1_6 Q ) ( chain_1_7 SCD ) ;
    - chain_1_7_q ( chain_1_7 Q ) ( chain_1_8 SCD ) ;
    - chain_1_8_q ( chain_1_8 Q ) ( chain_1_9 SCD ) ;
    - scan_out_1 ( chain_1_9 Q ) ( PIN scan_out[1] ) ;
    - scan_in_2 ( PIN scan_in[2] ) ( chain_2_0 SCD ) ;
    - chain_2_0_q ( chain_2_0 Q ) ( chain_2_1 SCD ) ;
    - chain_2_1_q ( chain_2_1 Q ) ( chain_2_2 SCD ) ;
    - chain_2_2_q ( chain_2_2 Q ) ( chain_2_3 SCD ) ;
    - chain_2_3_q ( chain_2_3 Q ) ( chain_2_4 SCD ) ;
    - chain_2_4_q ( chain_2_4 Q ) ( chain_2_5 SCD ) ;
    - chain_2_5_q ( chain_2_5 Q ) ( chain_2_6 SCD ) ;
    - chain_2_6_q ( chain_2_6 Q ) ( chain_2_7 SCD ) ;
    - chain_2_7_q ( chain_2_7 Q ) ( chain_2_8 SCD ) ;
    - chain_2_8_q ( chain_2_8 Q ) ( chain_2_9 SCD ) ;
    - scan_out_2 ( chain_2_9 Q ) ( PIN scan_out[2] ) ;
    - scan_in_3 ( PIN scan_in[3] ) ( chain_3_0 SCD ) ;
    - chain_3_0_q ( chain_3_0 Q ) ( chain_3_1 SCD ) ;
    - chain_3_1_q ( chain_3_1 Q ) ( chain_3_2 SCD ) ;
    - chain_3_2_q ( chain_3_2 Q ) ( chain_3_3 SCD ) ;
    - chain_3_3_q ( chain_3_3 Q ) ( chain_3_4 SCD ) ;
    - chain_3_4_q ( chain_3_4 Q ) ( chain_3_5 SCD ) ;
    - chain_3_5_q ( chain_3_5 Q ) ( chain_3_6 SCD ) ;
    - chain_3_6_q ( chain_3_6 Q ) ( chain_3_7 SCD ) ;
    - chain_3_7_q ( chain_3_7 Q ) ( chain_3_8 SCD ) ;
    - chain_3_8_q ( chain_3_8 Q ) ( chain_3_9 SCD ) ;
    - scan_out_3 ( chain_3_9 Q ) ( PIN scan_out[3] ) ;
    - scan_in_4 ( PIN scan_in[4] ) ( chain_4_0 SCD ) ;
    - chain_4_0_q ( chain_4_0 Q ) ( chain_4_1 SCD ) ;
    - chain_4_1_q ( chain_4_1 Q ) ( chain_4_2 SCD ) ;
    - chain_4_2_q ( chain_4_2 Q ) ( chain_4_3 SCD ) ;
    - chain_4_3_q ( chain_4_3 Q ) ( chain_4_4 SCD ) ;
    - chain_4_4_q ( chain_4_4 Q ) ( chain_4_5 SCD ) ;
    - chain_4_5_q ( chain_4_5 Q ) ( chain_4_6 SCD ) ;
    - chain_4_6_q ( chain_4_6 Q ) ( chain_4_7 SCD ) ;
    - chain_4_7_q ( chain_4_7 Q ) ( chain_4_8 SCD ) ;
    - chain_4_8_q ( chain_4_8 Q ) ( chain_4_9 SCD ) ;
    - scan_out_4 ( chain_4_9 Q ) ( PIN scan_out[4] ) ;
    - scan_in_5 ( PIN scan_in[5] ) ( chain_5_0 SCD ) ;
    - chain_5_0_q ( chain_5_0 Q ) ( chain_5_1 SCD ) ;
    - chain_5_1_q ( chain_5_1 Q ) ( chain_5_2 SCD ) ;
    - chain_5_2_q ( chain_5_2 Q ) ( chain_5_3 SCD ) ;
    - chain_5_3_q ( chain_5_3 Q ) ( chain_5_4 SCD ) ;
    - chain_5_4_q ( chain_5_4 Q ) ( chain_5_5 SCD ) ;
    - chain_5_5_q ( chain_5_5 Q ) ( chain_5_6 SCD ) ;
    - chain_5_6_q ( chain_5_6 Q ) ( chain_5_7 SCD ) ;
    - chain_5_7_q ( chain_5_7 Q ) ( chain_5_8 SCD ) ;
    - chain_5_8_q ( chain_5_8 Q ) ( chain_5_9 SCD ) ;
    - scan_out_5 ( chain_5_9 Q ) ( PIN scan_out[5] ) ;
    - scan_in_6 ( PIN scan_in[6] ) ( chain_6_0 SCD ) ;
    - chain_6_0_q ( chain_6_0 Q ) ( chain_6_1 SCD ) ;
    - chain_6_1_q ( chain_6_1 Q ) ( chain_6_2 SCD ) ;
    - chain_6_2_q ( chain_6_2 Q ) ( chain_6_3 SCD ) ;
    - chain_6_3_q ( chain_6_3 Q ) ( chain_6_4 SCD ) ;
    - chain_6_4_q ( chain_6_4 Q ) ( chain_6_5 SCD ) ;
    - chain_6_5_q ( chain_6_5 Q ) ( chain_6_6 SCD ) ;
    - chain_6_6_q ( chain_6_6 Q ) ( chain_6_7 SCD ) ;
    - chain_6_7_q ( chain_6_7 Q ) ( chain_6_8 SCD ) ;
    - chain_6_8_q ( chain_6_8 Q ) ( chain_6_9 SCD ) ;
    - scan_out_6 ( chain_6_9 Q ) ( PIN scan_out[6] ) ;
    - scan_in_7 ( PIN scan_in[7] ) ( chain_7_0 SCD ) ;
    - chain_7_0_q ( chain_7_0 Q ) ( chain_7_1 SCD ) ;
    - chain_7_1_q ( chain_7_1 Q ) ( chain_7_2 SCD ) ;
    - chain_7_2_q ( chain_7_2 Q ) ( chain_7_3 SCD ) ;
    - chain_7_3_q ( chain_7_3 Q ) ( chain_7_4 SCD ) ;
    - chain_7_4_q ( chain_7_4 Q ) ( chain_7_5 SCD ) ;
    - chain_7_5_q ( chain_7_5 Q ) ( chain_7_6 SCD ) ;
    - chain_7_6_q ( chain_7_6 Q ) ( chain_7_7 SCD ) ;
    - chain_7_7_q ( chain_7_7 Q ) ( chain_7_8 SCD ) ;
    - scan_out_7 ( chain_7_8 Q ) ( PIN scan_out[7] ) ;
    - scan_in_8 ( PIN scan_in[8] ) ( chain_8_0 SCD ) ;
    - chain_8_0_q ( chain_8_0 Q ) ( chain_8_1 SCD ) ;
    - chain_8_1_q ( chain_8_1 Q ) ( chain_8_2 SCD ) ;
    - chain_8_2_q ( chain_8_2 Q ) ( chain_8_3 SCD ) ;
    - chain_8_3_q ( chain_8_3 Q ) ( chain_8_4 SCD ) ;
    - chain_8_4_q ( chain_8_4 Q ) ( chain_8_5 SCD ) ;
    - chain_8_5_q ( chain_8_5 Q ) ( chain_8_6 SCD ) ;
    - chain_8_6_q ( chain_8_6 Q ) ( chain_8_7 SCD ) ;
    - chain_8_7_q ( chain_8_7 Q ) ( chain_8_8 SCD ) ;
    - chain_8_8_q ( chain_8_8 Q ) ( chain_8_9 SCD ) ;
    - scan_out_8 ( chain_8_9 Q ) ( PIN scan_out[8] ) ;
    - scan_in_9 ( PIN scan_in[9] ) ( chain_9_0 SCD ) ;
    - chain_9_0_q ( chain_9_0 Q ) ( chain_9_1 SCD ) ;
    - chain_9_1_q ( chain_9_1 Q ) ( chain_9_2 SCD ) ;
    - chain_9_2_q ( chain_9_2 Q ) ( chain_9_3 SCD ) ;
    - chain_9_3_q ( chain_9_3 Q ) ( chain_9_4 SCD ) ;
    - chain_9_4_q ( chain_9_4 Q ) ( chain_9_5 SCD ) ;
    - chain_9_5_q ( chain_9_5 Q ) ( chain_9_6 SCD ) ;
    - chain_9_6_q ( chain_9_6 Q ) ( chain_9_7 SCD ) ;
    - chain_9_7_q ( chain_9_7 Q ) ( chain_9_8 SCD ) ;
    - chain_9_8_q ( chain_9_8 Q ) ( chain_9_9 SCD ) ;
    - scan_out_9 ( chain_9_9 Q ) ( PIN scan_out[9] ) ;
    - scan_in_10 ( PIN scan_in[10] ) ( chain_10_0 SCD ) ;
    - chain_10_0_q ( chain_10_0 Q ) ( chain_10_1 SCD ) ;
    - chain_10_1_q ( chain_10_1 Q ) ( chain_10_2 SCD ) ;
    - chain_10_2_q ( chain_10_2 Q ) ( chain_10_3 SCD ) ;
    - chain_10_3_q ( chain_10_3 Q ) ( chain_10_4 SCD ) ;
    - chain_10_4_q ( chain_10_4 Q ) ( chain_10_5 SCD ) ;
    - chain_10_5_q ( chain_10_5 Q ) ( chain_10_6 SCD ) ;
    - chain_10_6_q ( chain_10_6 Q ) ( chain_10_7 SCD ) ;
    - chain_10_7_q ( chain_10_7 Q ) ( chain_10_8 SCD ) ;
    - chain_10_8_q ( chain_10_8 Q ) ( chain_10_9 SCD ) ;
    - scan_out_10 ( chain_10_9 Q ) ( PIN scan_out[10] ) ;
    - scan_in_11 ( PIN scan_in[11] ) ( chain_11_0 SCD ) ;
    - chain_11_0_q ( chain_11_0 Q ) ( chain_11_1 SCD ) ;
    - chain_11_1_q ( chain_11_1 Q ) ( chain_11_2 SCD ) ;
    - chain_11_2_q ( chain_11_2 Q ) ( chain_11_3 SCD ) ;
    - chain_11_3_q ( chain_11_3 Q ) ( chain_11_4 SCD ) ;
    - chain_11_4_q ( chain_11_4 Q ) ( chain_11_5 SCD ) ;
    - chain_11_5_q ( chain_11_5 Q ) ( chain_11_6 SCD ) ;
    - chain_11_6_q ( chain_11_6 Q ) ( chain_11_7 SCD ) ;
    - chain_11_7_q ( chain_11_7 Q ) ( chain_11_8 SCD ) ;
    - chain_11_8_q ( chain_11_8 Q ) ( chain_11_9 SCD ) ;
    - scan_out_11 ( chain_11_9 Q ) ( PIN scan_out[11] ) ;
    - scan_in_12 ( PIN scan_in[12] ) ( chain_12_0 SCD ) ;
    - chain_12_0_q ( chain_12_0 Q ) ( chain_12_1 SCD ) ;
    - chain_12_1_q ( chain_12_1 Q ) ( chain_12_2 SCD ) ;
    - chain_12_2_q ( chain_12_2 Q ) ( chain_12_3 SCD ) ;
    - chain_12_3_q ( chain_12_3 Q ) ( chain_12_4 SCD ) ;
    - chain_12_4_q ( chain_12_4 Q ) ( chain_12_5 SCD ) ;
    - chain_12_5_q ( chain_12_5 Q ) ( chain_12_6 SCD ) ;
    - chain_12_6_q ( chain_12_6 Q ) ( chain_12_7 SCD ) ;
    - chain_12_7_q ( chain_12_7 Q ) ( chain_12_8 SCD ) ;
    - chain_12_8_q ( chain_12_8 Q ) ( chain_12_9 SCD ) ;
    - scan_out_12 ( chain_12_9 Q ) ( PIN scan_out[12] ) ;
    - scan_in_13 ( PIN scan_in[13] ) ( chain_13_0 SCD ) ;
    - chain_13_0_q ( chain_13_0 Q ) ( chain_13_1 SCD ) ;
    - chain_13_1_q ( chain_13_1 Q ) ( chain_13_2 SCD ) ;
    - chain_13_2_q ( chain_13_2 Q ) ( chain_13_3 SCD ) ;
    - chain_13_3_q ( chain_13_3 Q ) ( chain_13_4 SCD ) ;
    - chain_13_4_q ( chain_13_4 Q ) ( chain_13_5 SCD ) ;
    - chain_13_5_q ( chain_13_5 Q ) ( chain_13_6 SCD ) ;
    - chain_13_6_q ( chain_13_6 Q ) ( chain_13_7 SCD ) ;
    - chain_13_7_q ( chain_13_7 Q ) ( chain_13_8 SCD ) ;
    - chain_13_8_q ( chain_13_8 Q ) ( chain_13_9 SCD ) ;
    - scan_out_13 ( chain_13_9 Q ) ( PIN scan_out[13] ) ;
    - scan_in_14 ( PIN scan_in[14] ) ( chain_14_0 SCD ) ;
    - chain_14_0_q ( chain_14_0 Q ) ( chain_14_1 SCD ) ;
    - chain_14_1_q ( chain_14_1 Q ) ( chain_14_2 SCD ) ;
    - chain_14_2_q ( chain_14_2 Q ) ( chain_14_3 SCD ) ;
    - chain_14_3_q ( chain_14_3 Q ) ( chain_14_4 SCD ) ;
    - chain_14_4_q ( chain_14_4 Q ) ( chain_14_5 SCD ) ;
    - chain_14_5_q ( chain_14_5 Q ) ( chain_14_6 SCD ) ;
    - chain_14_6_q ( chain_14_6 Q ) ( chain_14_7 SCD ) ;
    - chain_14_7_q ( chain_14_7 Q ) ( chain_14_8 SCD ) ;
    - chain_14_8_q ( chain_14_8 Q ) ( chain_14_9 SCD ) ;
    - scan_out_14 ( chain_14_9 Q ) ( PIN scan_out[14] ) ;
    - scan_in_15 ( PIN scan_in[15] ) ( chain_15_0 SCD ) ;
    - chain_15_0_q ( chain_15_0 Q ) ( chain_15_1 SCD ) ;
    - chain_15_1_q ( chain_15_1 Q ) ( chain_15_2 SCD ) ;
    - chain_15_2_q ( chain_15_2 Q ) ( chain_15_3 SCD ) ;
    - chain_15_3_q ( chain_15_3 Q ) ( chain_15_4 SCD ) ;
    - chain_15_4_q ( chain_15_4 Q ) ( chain_15_5 SCD ) ;
    - chain_15_5_q ( chain_15_5 Q ) ( chain_15_6 SCD ) ;
    - chain_15_6_q ( chain_15_6 Q ) ( chain_15_7 SCD ) ;
    - chain_15_7_q ( chain_15_7 Q ) ( chain_15_8 SCD ) ;
    - chain_15_8_q ( chain_15_8 Q ) ( chain_15_9 SCD ) ;
    - scan_out_15 ( chain_15_9 Q ) ( PIN scan_out[15] ) ;
END NETS
END DESIGN
