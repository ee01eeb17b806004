# Spare cells used by the first ECO, written by eco/patch_record.py from make eco1's choice
kind,group,spare,patch_cell,role,x_um,y_um,farthest_load_um
sg13g2_inv_1,spare_13,spare_13_8,eco1_clamp_repeat_3[0],repeat_3,2072.64,245.70,675.4
sg13g2_inv_1,spare_14,spare_14_8,eco1_clamp_repeat_3[2],repeat_3,2240.16,241.92,446.5
sg13g2_inv_1,spare_25,spare_25_8,eco1_clamp_repeat_1[2],repeat_1,924.48,396.90,657.6
sg13g2_inv_1,spare_28,spare_28_8,eco1_clamp_repeat_2[0],repeat_2,1416.00,393.12,673.0
sg13g2_inv_1,spare_29,spare_29_8,eco1_clamp_repeat_2[2],repeat_2,1582.08,396.90,676.1
sg13g2_inv_1,spare_32,spare_32_8,engines[1].u_engine.eco1_clamp_n[0],clamp,2073.60,396.90,364.3
sg13g2_inv_1,spare_32,spare_32_9,engines[1].u_engine.eco1_clamp[4],clamp,2076.00,393.12,4.2
sg13g2_inv_1,spare_33,spare_33_8,engines[1].u_engine.eco1_clamp[2],clamp,2235.36,400.68,8.1
sg13g2_inv_1,spare_33,spare_33_9,engines[1].u_engine.eco1_clamp_n[2],clamp,2236.80,400.68,302.7
sg13g2_inv_1,spare_34,spare_34_8,eco1_clamp_repeat_3[4],repeat_3,2399.52,396.90,229.6
sg13g2_inv_1,spare_39,spare_39_8,eco1_config_written6_n,configuration,103.20,551.88,177.6
sg13g2_inv_1,spare_43,spare_43_8,eco1_clamp_repeat_1[0],repeat_1,759.84,548.10,674.2
sg13g2_inv_1,spare_45,spare_45_8,eco1_clamp_repeat_1[4],repeat_1,1085.76,548.10,661.5
sg13g2_inv_1,spare_47,spare_47_8,eco1_clamp_repeat_2[1],repeat_2,1416.00,551.88,493.0
sg13g2_inv_1,spare_49,spare_49_8,eco1_clamp_repeat_2[4],repeat_2,1747.20,551.88,670.5
sg13g2_inv_1,spare_50,spare_50_8,eco1_clamp_repeat_3[1],repeat_3,1908.96,551.88,668.3
sg13g2_inv_1,spare_50,spare_50_9,engines[1].u_engine.eco1_clamp[0],clamp,1910.40,551.88,167.0
sg13g2_inv_1,spare_51,spare_51_8,engines[1].u_engine.eco1_clamp[1],clamp,2074.56,551.88,3.8
sg13g2_inv_1,spare_51,spare_51_9,engines[1].u_engine.eco1_clamp_n[1],clamp,2076.00,551.88,219.7
sg13g2_inv_1,spare_52,spare_52_8,engines[1].u_engine.eco1_clamp_n[4],clamp,2233.44,551.88,325.9
sg13g2_inv_1,spare_52,spare_52_9,engines[1].u_engine.eco1_lane_clamp[2],clamp,2239.68,555.66,342.0
sg13g2_inv_1,spare_53,spare_53_8,engines[1].u_engine.eco1_unopposed_n[2],lane,2400.00,555.66,327.9
sg13g2_inv_1,spare_53,spare_53_9,engines[1].u_engine.eco1_lane_clamp[0],clamp,2401.44,555.66,225.7
sg13g2_inv_1,spare_54,spare_54_8,eco1_clamp_repeat_4[2],repeat_4,2565.12,548.10,569.7
sg13g2_inv_1,spare_54,spare_54_9,eco1_clamp_repeat_4[4],repeat_4,2568.96,551.88,487.0
sg13g2_inv_1,spare_55,spare_55_9,engines[0].u_engine.eco1_clamp[4],clamp,2731.20,551.88,1.4
sg13g2_inv_1,spare_58,spare_58_8,eco1_config_hit,decode,101.28,710.64,4.8
sg13g2_inv_1,spare_58,spare_58_9,eco1_config_apply_n,configuration,106.08,706.86,173.4
sg13g2_inv_1,spare_65,spare_65_8,engines[1].u_engine.eco1_unopposed[0],combine,2074.08,706.86,140.2
sg13g2_inv_1,spare_65,spare_65_9,engines[1].u_engine.eco1_unopposed[1],combine,2075.52,706.86,209.3
sg13g2_inv_1,spare_66,spare_66_8,engines[1].u_engine.eco1_lane_clamp[1],clamp,2235.36,703.08,164.7
sg13g2_inv_1,spare_66,spare_66_9,engines[1].u_engine.eco1_sign_n[2],lane,2236.80,703.08,489.6
sg13g2_inv_1,spare_67,spare_67_8,engines[1].u_engine.eco1_unopposed_n[0],lane,2401.92,706.86,222.6
sg13g2_inv_1,spare_67,spare_67_9,engines[1].u_engine.eco1_sign_n[0],lane,2403.84,706.86,160.8
sg13g2_inv_1,spare_68,spare_68_8,eco1_clamp_repeat_4[0],repeat_4,2566.08,706.86,578.7
sg13g2_inv_1,spare_71,spare_71_8,eco1_net_scan_delay_4 first inverter,scan delay,3058.56,706.86,0.0
sg13g2_inv_1,spare_71,spare_71_9,eco1_net_scan_delay_4 second inverter,scan delay,3058.56,706.86,0.0
sg13g2_inv_1,spare_72,spare_72_8,eco1_config_unknown_next_n,configuration,105.12,858.06,151.2
sg13g2_inv_1,spare_72,spare_72_9,eco1_config_staged_clamp_n[1],configuration,106.56,858.06,285.0
sg13g2_inv_1,spare_79,spare_79_8,engines[1].u_engine.eco1_unopposed[2],combine,2073.12,858.06,141.1
sg13g2_inv_1,spare_80,spare_80_9,engines[1].u_engine.eco1_lane_clamp[4],clamp,2239.20,858.06,486.4
sg13g2_inv_1,spare_81,spare_81_8,engines[1].u_engine.eco1_sign_n[1],lane,2401.44,858.06,346.5
sg13g2_inv_1,spare_81,spare_81_9,engines[1].u_engine.eco1_unopposed_n[1],lane,2409.12,858.06,171.9
sg13g2_inv_1,spare_82,spare_82_8,eco1_net_scan_delay_2 first inverter,scan delay,2565.60,854.28,0.0
sg13g2_inv_1,spare_82,spare_82_9,eco1_net_scan_delay_2 second inverter,scan delay,2565.60,854.28,0.0
sg13g2_inv_1,spare_83,spare_83_9,engines[0].u_engine.eco1_lane_clamp[4],clamp,2733.60,854.28,489.7
sg13g2_inv_1,spare_84,spare_84_8,engines[0].u_engine.eco1_unopposed_n[1],lane,2894.40,858.06,168.0
sg13g2_inv_1,spare_84,spare_84_9,engines[0].u_engine.eco1_sign_n[1],lane,2895.84,858.06,306.2
sg13g2_inv_1,spare_85,spare_85_8,engines[0].u_engine.eco1_unopposed_n[0],lane,3058.56,858.06,155.1
sg13g2_inv_1,spare_85,spare_85_9,engines[0].u_engine.eco1_sign_n[0],lane,3060.00,858.06,167.5
sg13g2_inv_1,spare_86,spare_86_8,eco1_config_staged_clamp_n[0],configuration,103.20,1016.82,306.2
sg13g2_inv_1,spare_87,spare_87_8,eco1_config_staged_clamp_n[4],configuration,267.36,1009.26,408.6
sg13g2_inv_1,spare_91,spare_91_9,eco1_clamp_repeat_1[3],repeat_1,926.88,1013.04,654.7
sg13g2_inv_1,spare_95,spare_95_8,eco1_clamp_repeat_2[3],repeat_2,1581.60,1013.04,517.7
sg13g2_inv_1,spare_98,spare_98_8,engines[1].u_engine.eco1_clamp_n[3],clamp,2074.08,1013.04,165.2
sg13g2_inv_1,spare_98,spare_98_9,engines[1].u_engine.eco1_clamp[3],clamp,2073.60,1016.82,310.0
sg13g2_inv_1,spare_99,spare_99_8,engines[1].u_engine.eco1_lane_clamp[3],clamp,2239.20,1016.82,229.7
sg13g2_inv_1,spare_100,spare_100_9,eco1_clamp_repeat_4[1],repeat_4,2396.16,1009.26,499.7
sg13g2_inv_1,spare_101,spare_101_8,engines[0].u_engine.eco1_clamp[3],clamp,2571.84,1009.26,215.2
sg13g2_inv_1,spare_101,spare_101_9,engines[0].u_engine.eco1_clamp[2],clamp,2569.92,1016.82,3.8
sg13g2_inv_1,spare_102,spare_102_8,eco1_net_scan_delay_3 first inverter,scan delay,2729.28,1013.04,0.0
sg13g2_inv_1,spare_102,spare_102_9,eco1_net_scan_delay_3 second inverter,scan delay,2729.28,1013.04,0.0
sg13g2_inv_1,spare_103,spare_103_8,engines[0].u_engine.eco1_lane_clamp[2],clamp,2894.40,1013.04,347.0
sg13g2_inv_1,spare_103,spare_103_9,engines[0].u_engine.eco1_lane_clamp[1],clamp,2895.84,1013.04,221.9
sg13g2_inv_1,spare_104,spare_104_8,engines[0].u_engine.eco1_lane_clamp[0],clamp,3057.12,1013.04,306.2
sg13g2_inv_1,spare_104,spare_104_9,engines[0].u_engine.eco1_sign_n[2],lane,3058.56,1013.04,306.2
sg13g2_inv_1,spare_105,spare_105_8,eco1_config_staged_clamp_n[3],configuration,103.68,1171.80,413.8
sg13g2_inv_1,spare_106,spare_106_8,eco1_net_scan_delay_1 first inverter,scan delay,265.92,1164.24,0.0
sg13g2_inv_1,spare_106,spare_106_9,eco1_net_scan_delay_1 second inverter,scan delay,265.92,1164.24,0.0
sg13g2_inv_1,spare_117,spare_117_8,eco1_clamp_repeat_3[3],repeat_3,2075.52,1168.02,326.4
sg13g2_inv_1,spare_119,spare_119_8,eco1_clamp_repeat_4[3],repeat_4,2401.92,1168.02,495.4
sg13g2_inv_1,spare_120,spare_120_8,engines[0].u_engine.eco1_clamp[1],clamp,2567.52,1168.02,228.2
sg13g2_inv_1,spare_120,spare_120_9,engines[0].u_engine.eco1_clamp[0],clamp,2568.96,1168.02,227.2
sg13g2_inv_1,spare_121,spare_121_8,engines[0].u_engine.eco1_unopposed[1],combine,2730.72,1168.02,157.1
sg13g2_inv_1,spare_122,spare_122_9,engines[0].u_engine.eco1_lane_clamp[3],clamp,2897.28,1168.02,637.8
sg13g2_inv_1,spare_123,spare_123_8,engines[0].u_engine.eco1_unopposed_n[2],lane,3058.56,1168.02,224.6
sg13g2_inv_1,spare_141,spare_141_8,engines[0].u_engine.eco1_unopposed[2],combine,2896.32,1319.22,27.1
sg13g2_inv_1,spare_142,spare_142_8,engines[0].u_engine.eco1_unopposed[0],combine,3059.52,1319.22,307.4
sg13g2_inv_1,spare_147,spare_147_8,eco1_net_scan_delay_0 first inverter,scan delay,266.40,612.36,0.0
sg13g2_inv_1,spare_147,spare_147_9,eco1_net_scan_delay_0 second inverter,scan delay,266.40,612.36,0.0
sg13g2_inv_1,spare_150,spare_150_9,eco1_clamp_repeat_1[1],repeat_1,765.12,638.82,656.7
sg13g2_inv_1,spare_152,spare_152_8,eco1_config_staged_clamp_n[2],configuration,268.80,933.66,381.8
sg13g2_inv_1,spare_153,spare_153_8,eco1_net_relief_5 first inverter,relief,434.88,929.88,0.0
sg13g2_inv_1,spare_153,spare_153_9,eco1_net_relief_5 second inverter,relief,434.88,929.88,0.0
sg13g2_mux2_1,spare_32,spare_32_10,engines[1].u_engine.eco1_clamp_negative[4],clamp,2077.92,396.90,695.3
sg13g2_mux2_1,spare_33,spare_33_10,engines[1].u_engine.eco1_clamp_negative[2],clamp,2238.24,393.12,454.0
sg13g2_mux2_1,spare_34,spare_34_10,engines[1].u_engine.eco1_clamp_signed[2][4],lane,2404.80,400.68,155.7
sg13g2_mux2_1,spare_40,spare_40_10,eco1_config_clamp_hold[2],configuration,271.68,551.88,21.5
sg13g2_mux2_1,spare_51,spare_51_10,engines[1].u_engine.eco1_clamp_negative[1],clamp,2077.44,551.88,442.8
sg13g2_mux2_1,spare_52,spare_52_10,engines[1].u_engine.eco1_llr[2][2],lane,2241.12,555.66,365.2
sg13g2_mux2_1,spare_53,spare_53_10,engines[1].u_engine.eco1_llr[1][0],lane,2405.28,555.66,205.3
sg13g2_mux2_1,spare_54,spare_54_10,engines[1].u_engine.eco1_llr[1][2],lane,2574.72,551.88,110.0
sg13g2_mux2_1,spare_55,spare_55_10,engines[0].u_engine.eco1_clamp_negative[4],clamp,2732.64,551.88,781.3
sg13g2_mux2_1,spare_56,spare_56_10,engines[0].u_engine.eco1_clamp_signed[1][4],lane,2898.72,551.88,10.6
sg13g2_mux2_1,spare_57,spare_57_10,engines[0].u_engine.eco1_clamp_signed[0][3],lane,3061.92,551.88,155.2
sg13g2_mux2_1,spare_58,spare_58_10,eco1_config_clamp_hold[0],configuration,102.72,710.64,26.2
sg13g2_mux2_1,spare_65,spare_65_10,engines[1].u_engine.eco1_clamp_signed[1][4],lane,2076.96,706.86,220.7
sg13g2_mux2_1,spare_66,spare_66_10,engines[1].u_engine.eco1_llr[2][0],lane,2245.92,706.86,330.7
sg13g2_mux2_1,spare_67,spare_67_10,engines[1].u_engine.eco1_llr[0][1],lane,2405.28,706.86,168.0
sg13g2_mux2_1,spare_68,spare_68_10,engines[1].u_engine.eco1_llr[0][0],lane,2568.96,706.86,38.6
sg13g2_mux2_1,spare_69,spare_69_10,engines[1].u_engine.eco1_llr[2][1],lane,2733.60,706.86,158.0
sg13g2_mux2_1,spare_70,spare_70_10,engines[0].u_engine.eco1_llr[1][2],lane,2898.24,710.64,243.3
sg13g2_mux2_1,spare_71,spare_71_10,engines[0].u_engine.eco1_llr[1][0],lane,3061.44,706.86,175.3
sg13g2_mux2_1,spare_72,spare_72_10,eco1_config_staged_clamp_hold[1],configuration,108.96,854.28,33.0
sg13g2_mux2_1,spare_79,spare_79_10,engines[1].u_engine.eco1_clamp_signed[2][3],lane,2076.96,854.28,158.6
sg13g2_mux2_1,spare_80,spare_80_10,engines[1].u_engine.eco1_clamp_signed[0][3],lane,2240.64,858.06,154.6
sg13g2_mux2_1,spare_81,spare_81_10,engines[1].u_engine.eco1_llr[1][1],lane,2398.56,861.84,268.7
sg13g2_mux2_1,spare_82,spare_82_10,engines[1].u_engine.eco1_llr[0][2],lane,2569.44,861.84,155.0
sg13g2_mux2_1,spare_83,spare_83_10,engines[0].u_engine.eco1_clamp_signed[0][4],lane,2733.12,858.06,219.9
sg13g2_mux2_1,spare_84,spare_84_10,engines[0].u_engine.eco1_llr[0][2],lane,2897.28,858.06,191.2
sg13g2_mux2_1,spare_85,spare_85_10,engines[0].u_engine.eco1_llr[0][0],lane,3061.44,858.06,26.1
sg13g2_mux2_1,spare_86,spare_86_10,eco1_config_staged_clamp_hold[0],configuration,106.08,1013.04,25.0
sg13g2_mux2_1,spare_87,spare_87_10,eco1_config_staged_clamp_hold[4],configuration,271.68,1013.04,28.8
sg13g2_mux2_1,spare_98,spare_98_10,engines[1].u_engine.eco1_clamp_negative[3],clamp,2075.52,1013.04,226.5
sg13g2_mux2_1,spare_99,spare_99_10,engines[1].u_engine.eco1_clamp_signed[1][3],lane,2242.08,1016.82,360.3
sg13g2_mux2_1,spare_100,spare_100_10,engines[1].u_engine.eco1_clamp_signed[0][4],lane,2407.20,1009.26,218.9
sg13g2_mux2_1,spare_101,spare_101_10,engines[0].u_engine.eco1_clamp_negative[2],clamp,2569.92,1013.04,574.2
sg13g2_mux2_1,spare_102,spare_102_10,engines[0].u_engine.eco1_llr[2][2],lane,2732.16,1013.04,356.3
sg13g2_mux2_1,spare_103,spare_103_10,engines[0].u_engine.eco1_llr[1][1],lane,2899.68,1016.82,227.2
sg13g2_mux2_1,spare_104,spare_104_10,engines[0].u_engine.eco1_llr[0][1],lane,3062.40,1013.04,149.3
sg13g2_mux2_1,spare_105,spare_105_10,eco1_config_staged_clamp_hold[3],configuration,109.44,1171.80,31.0
sg13g2_mux2_1,spare_120,spare_120_10,engines[0].u_engine.eco1_clamp_negative[3],clamp,2572.80,1168.02,786.7
sg13g2_mux2_1,spare_121,spare_121_10,engines[0].u_engine.eco1_clamp_signed[1][3],lane,2733.60,1168.02,215.9
sg13g2_mux2_1,spare_122,spare_122_10,engines[0].u_engine.eco1_llr[2][1],lane,2898.72,1168.02,283.2
sg13g2_mux2_1,spare_123,spare_123_10,engines[0].u_engine.eco1_llr[2][0],lane,3061.44,1168.02,209.5
sg13g2_mux2_1,spare_140,spare_140_10,engines[0].u_engine.eco1_clamp_negative[1],clamp,2735.04,1323.00,444.2
sg13g2_mux2_1,spare_141,spare_141_10,engines[0].u_engine.eco1_clamp_signed[2][4],lane,2898.24,1315.44,12.1
sg13g2_mux2_1,spare_142,spare_142_10,engines[0].u_engine.eco1_clamp_signed[2][3],lane,3062.40,1319.22,12.5
sg13g2_mux2_1,spare_147,spare_147_10,eco1_config_clamp_hold[1],configuration,268.80,623.70,33.8
sg13g2_mux2_1,spare_148,spare_148_10,eco1_config_clamp_hold[4],configuration,439.68,638.82,27.8
sg13g2_mux2_1,spare_152,spare_152_10,eco1_config_staged_clamp_hold[2],configuration,277.44,933.66,31.9
sg13g2_mux2_1,spare_153,spare_153_10,eco1_config_clamp_hold[3],configuration,442.08,933.66,28.3
sg13g2_nand2_1,spare_35,spare_35_5,engines[1].u_engine.eco1_llr[2][4]_high,lane,2560.32,393.12,227.0
sg13g2_nand2_1,spare_52,spare_52_5,engines[1].u_engine.eco1_llr[1][4]_high,lane,2237.76,555.66,317.3
sg13g2_nand2_1,spare_53,spare_53_5,engines[1].u_engine.eco1_llr[2][3]_low,lane,2395.68,551.88,361.0
sg13g2_nand2_1,spare_54,spare_54_4,engines[1].u_engine.eco1_llr[1][4],lane,2555.04,555.66,106.6
sg13g2_nand2_1,spare_54,spare_54_5,engines[1].u_engine.eco1_clamp_nonzero,clamp,2559.36,548.10,313.8
sg13g2_nand2_1,spare_55,spare_55_4,engines[1].u_engine.eco1_llr[2][4],lane,2722.56,551.88,213.2
sg13g2_nand2_1,spare_56,spare_56_5,engines[0].u_engine.eco1_llr[1][4]_high,lane,2888.16,551.88,155.0
sg13g2_nand2_1,spare_58,spare_58_4,eco1_config_hit_n_upper,decode,86.40,703.08,469.3
sg13g2_nand2_1,spare_58,spare_58_5,eco1_config_hit_n,decode,100.32,706.86,306.2
sg13g2_nand2_1,spare_65,spare_65_4,engines[1].u_engine.eco1_opposed[1],combine,2066.40,706.86,9.1
sg13g2_nand2_1,spare_65,spare_65_5,engines[1].u_engine.eco1_opposed[0],combine,2068.32,706.86,5.8
sg13g2_nand2_1,spare_66,spare_66_4,engines[1].u_engine.eco1_llr[2][4]_low,lane,2225.28,703.08,519.8
sg13g2_nand2_1,spare_66,spare_66_5,engines[1].u_engine.eco1_clamp_any012,clamp,2223.36,703.08,343.4
sg13g2_nand2_1,spare_67,spare_67_4,engines[1].u_engine.eco1_llr[0][4]_low,lane,2394.24,706.86,166.1
sg13g2_nand2_1,spare_67,spare_67_5,engines[1].u_engine.eco1_llr[0][3]_low,lane,2396.16,706.86,166.1
sg13g2_nand2_1,spare_68,spare_68_4,engines[1].u_engine.eco1_llr[0][4],lane,2560.32,706.86,39.5
sg13g2_nand2_1,spare_68,spare_68_5,engines[1].u_engine.eco1_llr[0][3],lane,2562.24,706.86,16.3
sg13g2_nand2_1,spare_69,spare_69_4,engines[1].u_engine.eco1_llr[1][3],lane,2721.60,703.08,143.1
sg13g2_nand2_1,spare_69,spare_69_5,engines[1].u_engine.eco1_llr[2][3],lane,2723.52,703.08,138.7
sg13g2_nand2_1,spare_70,spare_70_5,engines[0].u_engine.eco1_llr[1][4],lane,2889.12,706.86,254.7
sg13g2_nand2_1,spare_71,spare_71_4,engines[0].u_engine.eco1_llr[1][3],lane,3050.88,706.86,169.7
sg13g2_nand2_1,spare_71,spare_71_5,engines[0].u_engine.eco1_llr[0][3]_high,lane,3052.80,706.86,151.2
sg13g2_nand2_1,spare_72,spare_72_4,eco1_config_address_pair,decode,99.36,858.06,3.8
sg13g2_nand2_1,spare_72,spare_72_5,eco1_config_address_rest,decode,99.84,861.84,5.1
sg13g2_nand2_1,spare_79,spare_79_5,engines[1].u_engine.eco1_opposed[2],combine,2071.68,854.28,4.0
sg13g2_nand2_1,spare_80,spare_80_4,engines[1].u_engine.eco1_llr[2][3]_high,lane,2235.36,861.84,513.3
sg13g2_nand2_1,spare_80,spare_80_5,engines[1].u_engine.eco1_llr[1][4]_low,lane,2237.28,861.84,441.3
sg13g2_nand2_1,spare_81,spare_81_4,engines[1].u_engine.eco1_llr[0][3]_high,lane,2395.20,854.28,222.8
sg13g2_nand2_1,spare_81,spare_81_5,engines[1].u_engine.eco1_llr[1][3]_low,lane,2396.64,861.84,361.7
sg13g2_nand2_1,spare_82,spare_82_4,engines[1].u_engine.eco1_llr[0][4]_high,lane,2561.76,854.28,147.4
sg13g2_nand2_1,spare_82,spare_82_5,engines[1].u_engine.eco1_llr[1][3]_high,lane,2563.68,854.28,218.6
sg13g2_nand2_1,spare_84,spare_84_4,engines[0].u_engine.eco1_llr[1][4]_low,lane,2886.72,858.06,151.2
sg13g2_nand2_1,spare_84,spare_84_5,engines[0].u_engine.eco1_llr[1][3]_low,lane,2888.64,858.06,221.8
sg13g2_nand2_1,spare_85,spare_85_4,engines[0].u_engine.eco1_llr[0][3],lane,3050.88,858.06,36.2
sg13g2_nand2_1,spare_85,spare_85_5,engines[0].u_engine.eco1_llr[0][3]_low,lane,3052.80,858.06,1.9
sg13g2_nand2_1,spare_101,spare_101_5,engines[0].u_engine.eco1_clamp_any012,clamp,2562.72,1013.04,224.4
sg13g2_nand2_1,spare_102,spare_102_5,engines[0].u_engine.eco1_clamp_nonzero,clamp,2725.44,1013.04,449.6
sg13g2_nand2_1,spare_103,spare_103_4,engines[0].u_engine.eco1_llr[1][3]_high,lane,2887.68,1016.82,350.3
sg13g2_nand2_1,spare_103,spare_103_5,engines[0].u_engine.eco1_llr[0][4]_high,lane,2889.12,1013.04,160.3
sg13g2_nand2_1,spare_104,spare_104_4,engines[0].u_engine.eco1_llr[0][4],lane,3049.44,1013.04,141.1
sg13g2_nand2_1,spare_104,spare_104_5,engines[0].u_engine.eco1_llr[0][4]_low,lane,3051.36,1013.04,1.9
sg13g2_nand2_1,spare_121,spare_121_5,engines[0].u_engine.eco1_opposed[1],combine,2724.96,1168.02,5.8
sg13g2_nand2_1,spare_122,spare_122_4,engines[0].u_engine.eco1_llr[2][4],lane,2886.24,1168.02,286.2
sg13g2_nand2_1,spare_122,spare_122_5,engines[0].u_engine.eco1_llr[2][4]_low,lane,2888.16,1168.02,1.9
sg13g2_nand2_1,spare_123,spare_123_4,engines[0].u_engine.eco1_llr[2][3],lane,3050.88,1168.02,192.4
sg13g2_nand2_1,spare_123,spare_123_5,engines[0].u_engine.eco1_llr[2][3]_low,lane,3052.80,1168.02,1.9
sg13g2_nand2_1,spare_141,spare_141_4,engines[0].u_engine.eco1_opposed[2],combine,2882.88,1319.22,13.4
sg13g2_nand2_1,spare_141,spare_141_5,engines[0].u_engine.eco1_llr[2][4]_high,lane,2886.72,1319.22,151.2
sg13g2_nand2_1,spare_142,spare_142_4,engines[0].u_engine.eco1_opposed[0],combine,3048.00,1319.22,11.5
sg13g2_nand2_1,spare_142,spare_142_5,engines[0].u_engine.eco1_llr[2][3]_high,lane,3049.92,1319.22,151.2
sg13g2_nor2_1,spare_33,spare_33_6,engines[1].u_engine.eco1_clamp_signed[2][2],lane,2242.56,396.90,158.8
sg13g2_nor2_1,spare_34,spare_34_7,engines[1].u_engine.eco1_clamp_signed[2][1]_high,lane,2397.60,396.90,164.6
sg13g2_nor2_1,spare_35,spare_35_6,engines[1].u_engine.eco1_clamp_signed[2][1],lane,2562.24,396.90,354.2
sg13g2_nor2_1,spare_39,spare_39_6,eco1_config_clamp_enable,configuration,99.36,551.88,184.0
sg13g2_nor2_1,spare_39,spare_39_7,eco1_config_written6_next,configuration,101.28,551.88,22.6
sg13g2_nor2_1,spare_51,spare_51_6,engines[1].u_engine.eco1_clamp_none01,clamp,2070.72,551.88,230.8
sg13g2_nor2_1,spare_51,spare_51_7,engines[1].u_engine.eco1_clamp_signed[2][2]_high,lane,2072.64,551.88,230.0
sg13g2_nor2_1,spare_52,spare_52_6,engines[1].u_engine.eco1_clamp_signed[2][2]_low,lane,2233.92,548.10,151.4
sg13g2_nor2_1,spare_52,spare_52_7,engines[1].u_engine.eco1_clamp_signed[2][1]_low,lane,2232.00,555.66,366.4
sg13g2_nor2_1,spare_53,spare_53_6,engines[1].u_engine.eco1_clamp_signed[1][2],lane,2402.88,551.88,171.8
sg13g2_nor2_1,spare_53,spare_53_7,engines[1].u_engine.eco1_clamp_signed[1][2]_high,lane,2400.96,551.88,1.9
sg13g2_nor2_1,spare_54,spare_54_6,engines[1].u_engine.eco1_clamp_cleared[0],lane,2561.76,551.88,158.8
sg13g2_nor2_1,spare_54,spare_54_7,engines[1].u_engine.eco1_llr[1][5],lane,2563.68,551.88,107.2
sg13g2_nor2_1,spare_55,spare_55_7,engines[1].u_engine.eco1_clamp_cleared[2],lane,2727.84,551.88,155.0
sg13g2_nor2_1,spare_56,spare_56_6,engines[0].u_engine.eco1_clamp_signed[1][2]_high,lane,2890.08,551.88,1.9
sg13g2_nor2_1,spare_56,spare_56_7,engines[0].u_engine.eco1_clamp_signed[1][2],lane,2892.00,551.88,158.9
sg13g2_nor2_1,spare_58,spare_58_6,eco1_config_unknown_next,configuration,102.24,706.86,147.9
sg13g2_nor2_1,spare_58,spare_58_7,eco1_config_written6_set_n,configuration,104.16,706.86,155.0
sg13g2_nor2_1,spare_65,spare_65_7,engines[1].u_engine.eco1_clamp_none0123,clamp,2072.16,706.86,512.4
sg13g2_nor2_1,spare_66,spare_66_6,engines[1].u_engine.eco1_clamp_signed[1][2]_low,lane,2232.96,706.86,230.0
sg13g2_nor2_1,spare_66,spare_66_7,engines[1].u_engine.eco1_clamp_signed[1][1]_low,lane,2238.24,703.08,155.0
sg13g2_nor2_1,spare_67,spare_67_6,engines[1].u_engine.eco1_clamp_signed[0][1],lane,2398.08,706.86,7.2
sg13g2_nor2_1,spare_67,spare_67_7,engines[1].u_engine.eco1_clamp_signed[0][1]_low,lane,2400.00,706.86,1.9
sg13g2_nor2_1,spare_68,spare_68_6,engines[1].u_engine.eco1_clamp_signed[0][2]_high,lane,2562.72,710.64,147.4
sg13g2_nor2_1,spare_68,spare_68_7,engines[1].u_engine.eco1_llr[0][5],lane,2564.64,710.64,41.6
sg13g2_nor2_1,spare_69,spare_69_6,engines[1].u_engine.eco1_llr[2][5],lane,2726.40,706.86,152.2
sg13g2_nor2_1,spare_70,spare_70_6,engines[0].u_engine.eco1_clamp_signed[1][2]_low,lane,2891.04,706.86,155.0
sg13g2_nor2_1,spare_70,spare_70_7,engines[0].u_engine.eco1_clamp_signed[0][2],lane,2892.96,706.86,151.3
sg13g2_nor2_1,spare_71,spare_71_6,engines[0].u_engine.eco1_clamp_cleared[0],lane,3054.72,706.86,151.2
sg13g2_nor2_1,spare_71,spare_71_7,engines[0].u_engine.eco1_clamp_signed[0][2]_low,lane,3056.64,706.86,163.7
sg13g2_nor2_1,spare_72,spare_72_6,eco1_config_address_low,decode,101.28,858.06,4.0
sg13g2_nor2_1,spare_72,spare_72_7,eco1_config_address6,decode,103.20,858.06,155.9
sg13g2_nor2_1,spare_80,spare_80_6,engines[1].u_engine.eco1_clamp_signed[1][1]_high,lane,2233.92,858.06,1.9
sg13g2_nor2_1,spare_80,spare_80_7,engines[1].u_engine.eco1_clamp_signed[1][1],lane,2235.84,858.06,162.8
sg13g2_nor2_1,spare_81,spare_81_6,engines[1].u_engine.eco1_clamp_signed[0][2]_low,lane,2399.52,858.06,165.1
sg13g2_nor2_1,spare_81,spare_81_7,engines[1].u_engine.eco1_clamp_signed[0][1]_high,lane,2400.96,854.28,147.4
sg13g2_nor2_1,spare_82,spare_82_6,engines[1].u_engine.eco1_clamp_signed[0][2],lane,2564.64,858.06,6.1
sg13g2_nor2_1,spare_82,spare_82_7,engines[1].u_engine.eco1_clamp_cleared[1],lane,2566.56,861.84,310.0
sg13g2_nor2_1,spare_83,spare_83_6,engines[0].u_engine.eco1_clamp_none0123,clamp,2724.96,858.06,306.3
sg13g2_nor2_1,spare_83,spare_83_7,engines[0].u_engine.eco1_clamp_cleared[1],lane,2726.40,854.28,164.2
sg13g2_nor2_1,spare_84,spare_84_6,engines[0].u_engine.eco1_llr[1][5],lane,2890.56,858.06,197.2
sg13g2_nor2_1,spare_84,spare_84_7,engines[0].u_engine.eco1_clamp_signed[0][2]_high,lane,2892.48,858.06,151.2
sg13g2_nor2_1,spare_85,spare_85_6,engines[0].u_engine.eco1_clamp_signed[0][1]_low,lane,3054.72,858.06,155.0
sg13g2_nor2_1,spare_85,spare_85_7,engines[0].u_engine.eco1_llr[0][5],lane,3056.64,858.06,33.8
sg13g2_nor2_1,spare_86,spare_86_6,eco1_config_unknown_quiet,configuration,99.84,1013.04,306.2
sg13g2_nor2_1,spare_101,spare_101_7,engines[0].u_engine.eco1_clamp_none01,clamp,2566.56,1013.04,3.8
sg13g2_nor2_1,spare_102,spare_102_7,engines[0].u_engine.eco1_clamp_signed[1][1]_high,lane,2727.36,1013.04,163.7
sg13g2_nor2_1,spare_103,spare_103_6,engines[0].u_engine.eco1_clamp_signed[1][1],lane,2891.04,1016.82,8.6
sg13g2_nor2_1,spare_103,spare_103_7,engines[0].u_engine.eco1_clamp_signed[1][1]_low,lane,2892.48,1013.04,4.0
sg13g2_nor2_1,spare_104,spare_104_6,engines[0].u_engine.eco1_clamp_signed[0][1]_high,lane,3053.28,1013.04,1.9
sg13g2_nor2_1,spare_104,spare_104_7,engines[0].u_engine.eco1_clamp_signed[0][1],lane,3055.20,1013.04,7.2
sg13g2_nor2_1,spare_122,spare_122_6,engines[0].u_engine.eco1_clamp_signed[2][1]_high,lane,2890.08,1168.02,3.8
sg13g2_nor2_1,spare_122,spare_122_7,engines[0].u_engine.eco1_clamp_signed[2][1],lane,2893.92,1168.02,4.8
sg13g2_nor2_1,spare_123,spare_123_6,engines[0].u_engine.eco1_clamp_signed[2][1]_low,lane,3054.72,1168.02,160.8
sg13g2_nor2_1,spare_123,spare_123_7,engines[0].u_engine.eco1_llr[2][5],lane,3056.64,1168.02,202.6
sg13g2_nor2_1,spare_141,spare_141_6,engines[0].u_engine.eco1_clamp_cleared[2],lane,2892.48,1319.22,223.2
sg13g2_nor2_1,spare_141,spare_141_7,engines[0].u_engine.eco1_clamp_signed[2][2],lane,2894.40,1319.22,346.5
sg13g2_nor2_1,spare_142,spare_142_6,engines[0].u_engine.eco1_clamp_signed[2][2]_high,lane,3055.68,1319.22,161.3
sg13g2_nor2_1,spare_142,spare_142_7,engines[0].u_engine.eco1_clamp_signed[2][2]_low,lane,3057.60,1319.22,163.2
sg13g2_nor2_1,spare_147,spare_147_6,eco1_config_clamp_enable_upper,configuration,262.08,631.26,351.9
sg13g2_sdfrbpq_1,spare_39,spare_39_3,u_config.written[6]$_DFFE_PP0P_,configuration,78.72,551.88,157.1
sg13g2_sdfrbpq_1,spare_40,spare_40_3,u_config.clamp[2]$_DFFE_PP1P_,configuration,250.56,555.66,692.4
sg13g2_sdfrbpq_1,spare_52,spare_52_3,engines[1].u_engine.u_combine.stage4_unopposed[1]$_DFF_PN0_,combine,2211.84,548.10,229.4
sg13g2_sdfrbpq_1,spare_53,spare_53_3,engines[1].u_engine.u_combine.stage5_unopposed[2]$_DFF_PN0_,combine,2376.96,551.88,388.9
sg13g2_sdfrbpq_1,spare_58,spare_58_3,u_config.clamp[0]$_DFFE_PP1P_,configuration,76.80,706.86,701.2
sg13g2_sdfrbpq_1,spare_66,spare_66_3,engines[1].u_engine.u_combine.stage4_unopposed[0]$_DFF_PN0_,combine,2214.24,706.86,329.3
sg13g2_sdfrbpq_1,spare_67,spare_67_3,engines[1].u_engine.u_combine.stage5_unopposed[1]$_DFF_PN0_,combine,2377.44,706.86,250.9
sg13g2_sdfrbpq_1,spare_68,spare_68_3,engines[1].u_engine.u_combine.stage5_unopposed[0]$_DFF_PN0_,combine,2543.52,710.64,206.5
sg13g2_sdfrbpq_1,spare_70,spare_70_3,engines[0].u_engine.u_combine.stage5_unopposed[1]$_DFF_PN0_,combine,2871.84,706.86,311.2
sg13g2_sdfrbpq_1,spare_72,spare_72_3,u_config.staged_clamp[1]$_DFFE_PP0P_,configuration,76.80,861.84,33.0
sg13g2_sdfrbpq_1,spare_80,spare_80_3,engines[1].u_engine.u_combine.stage4_unopposed[2]$_DFF_PN0_,combine,2214.24,858.06,346.7
sg13g2_sdfrbpq_1,spare_85,spare_85_3,engines[0].u_engine.u_combine.stage5_unopposed[0]$_DFF_PN0_,combine,3034.08,858.06,212.2
sg13g2_sdfrbpq_1,spare_86,spare_86_3,u_config.staged_clamp[0]$_DFFE_PP0P_,configuration,81.12,1013.04,25.0
sg13g2_sdfrbpq_1,spare_87,spare_87_3,u_config.staged_clamp[4]$_DFFE_PP0P_,configuration,242.88,1013.04,28.8
sg13g2_sdfrbpq_1,spare_102,spare_102_3,engines[0].u_engine.u_combine.stage4_unopposed[1]$_DFF_PN0_,combine,2705.28,1013.04,348.6
sg13g2_sdfrbpq_1,spare_104,spare_104_3,engines[0].u_engine.u_combine.stage4_unopposed[0]$_DFF_PN0_,combine,3032.64,1013.04,155.0
sg13g2_sdfrbpq_1,spare_105,spare_105_3,u_config.staged_clamp[3]$_DFFE_PP0P_,configuration,78.72,1168.02,31.0
sg13g2_sdfrbpq_1,spare_122,spare_122_3,engines[0].u_engine.u_combine.stage5_unopposed[2]$_DFF_PN0_,combine,2869.44,1168.02,235.4
sg13g2_sdfrbpq_1,spare_141,spare_141_3,engines[0].u_engine.u_combine.stage4_unopposed[2]$_DFF_PN0_,combine,2869.44,1315.44,147.4
sg13g2_sdfrbpq_1,spare_147,spare_147_3,u_config.clamp[1]$_DFFE_PP1P_,configuration,238.56,638.82,526.6
sg13g2_sdfrbpq_1,spare_148,spare_148_3,u_config.clamp[4]$_DFFE_PP1P_,configuration,411.84,638.82,680.0
sg13g2_sdfrbpq_1,spare_152,spare_152_3,u_config.staged_clamp[2]$_DFFE_PP0P_,configuration,245.76,929.88,31.9
sg13g2_sdfrbpq_1,spare_153,spare_153_3,u_config.clamp[3]$_DFFE_PP1P_,configuration,413.76,933.66,519.2
