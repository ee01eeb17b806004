date,commit,stage,cells,registers,area_mm2,wns_ns,tns_ns,hold_ns,overflow,drc,note,signoff_setup_ns,signoff_hold_ns
2026-12-22 01:08,9f00e28 + working tree,synth,327120,27203,7.046,-1.76,-5028.3,,,,first synthesis at ENGINES=4; slack by ideal clocks and fan-out wires,,
2026-12-22 01:12,9f00e28 + working tree,place,353203,27203,7.663,-2.04,-302.04,-0.68,,,trial outline 4800 x 2400 um; repair_design only; ideal clocks,,
2026-12-22 01:15,9f00e28 + working tree,synth,325135,26783,6.991,-1.60,-5492.7,,,,RTL changing,,
2026-12-22 01:17,9f00e28 + working tree,place,350800,26783,7.602,-1.07,-172.10,-0.69,,,outline 4800 x 2400 um,,
2026-12-22 01:20,9f00e28 + working tree,synth,315733,27071,6.944,-1.69,-5067.1,,,,,,
2026-12-22 01:21,9f00e28 + working tree,place,,27071,7.554,-0.64,-50.40,-0.68,,,,,
2026-12-22 01:23,9f00e28 + working tree,synth,311479,26607,6.901,-1.84,-5599.4,,,,flow moved to the platform's tech LEF and views,,
2026-12-22 01:25,9f00e28 + working tree,place,,26607,7.503,-0.90,-53.91,-0.68,,,early sign-off PARTIAL: lock sdc constrained exceptions pass,,
2026-12-22 01:31,9f00e28 + working tree,synth,307622,26134,6.836,-1.78,-5593.7,,,,,,
2026-12-22 01:32,9f00e28 + working tree,place,333736,26134,7.446,-0.53,-20.65,-0.48,,,floorplan check: all pass but die area 11.52 mm2,,
2026-12-22 01:37,9f00e28 + working tree,place,333054,26134,7.364,-0.04,-0.04,-0.50,,,setup repair added to placement; one 2P read path misses; grid shorted VDD taps to VSS (north_bus.rst),,
2026-12-22 01:46,9f00e28 + working tree,place,333054,26134,7.364,-0.04,-0.04,-0.50,,,grid fixed; floorplan check all pass but die area; early sign-off PARTIAL with lock sdc constrained exceptions passing,,
2026-12-22 01:56,ee83264,synth,137203,11533,3.180,-1.76,-1649.5,,,,ENGINES=2 with smaller engines,,
2026-12-22 02:00,ee83264,place,146506,11533,3.397,0.10,0.00,-0.55,,,outline 3200 x 1600 um; floorplan check PASS; early sign-off PARTIAL with lock sdc constrained exceptions passing,,
2026-12-22 02:12,ad74be5 + working tree,place,147899,11533,3.417,0.10,0.00,-0.55,,,158 spare groups on a 170 um grid; 1.06% of cell area; farthest cell 130.0 um from a group; floorplan check PASS; early sign-off PARTIAL with lock exceptions constrained sdc passing,,
2026-12-22 02:20,133c0ce + working tree,cts,,11533,3.514,-0.35,-8.26,-0.43,,,first clock tree: the engine fences kept the tree builder out of the bands; skew 2.3 ns; 4132 hold buffers,,
2026-12-22 02:32,133c0ce + working tree,cts,,11533,3.458,0.17,0.00,0.10,,,fences removed before the tree; skew bound 0.3 ns; skew 0.29 ns slow; 538 hold buffers,,
2026-12-22 02:40,133c0ce + working tree,route,,11533,3.462,-0.98,-594.8,0.07,0,0,first route; estimates from the LEF's layer values gave half the extracted wire capacitance; +0.11 ns at global route,,
2026-12-22 02:43,133c0ce + working tree,place,,11533,3.446,-0.43,-3.55,-0.48,,,kit flow's fitted wire values; metric store read registers up to 1.8 mm from their macros,,
2026-12-22 02:49,fb7ec90 + working tree,place,152809,11533,3.471,0.31,0.00,-0.50,,,384 read registers pulled to their macro pins; floorplan check PASS; early sign-off PARTIAL with lock exceptions constrained sdc passing; scan-sim and reset-x-layout PASS,,
2026-12-22 02:59,fb7ec90 + working tree,cts,154999,11533,3.530,0.26,0.00,0.04,,,ports buffered; clk 1.937 to 2.248 ns slow (skew 0.310) and 0.908 to 1.110 ns fast (skew 0.201); hold at fast,,
2026-12-22 02:59,fb7ec90 + working tree,route,155077,11533,3.520,0.27,0.00,0.08,0,0,extracted with the kit's rules at both corners; hold at fast; clk skew 0.384 ns slow and 0.157 ns fast; 0 antenna violations,,
2026-12-22 04:20,94f6c42,signoff,155993,11533,3.547,0.141,0.00,0.060,0,0,first full sign-off on the filled GDS: FAIL on structure (16 scan outputs with a second driver) and rtl (28 registers of the LLR clamp); timing in every mode and corner passes; DRC with density and LVS pass; IR drop 0.65%; extra DRC rules not run,,
2026-12-22 05:07,94f6c42 + working tree,signoff,155119,11533,3.524,0.031,0.00,0.059,0,0,full sign-off after the scan output fix with --record: OPEN on rtl alone (28 registers of the LLR clamp; pending); structure passes; timing in every mode and corner passes; DRC with density; LVS and routing pass; IR drop 0.65%,,
2026-12-22,265ce0b + working tree,eco,,11533,,0.052,0.00,,,0,run n1: die 3136 x 1568; estimates scaled by corner; router's own extraction; utilization 63.08%; electrical FAIL on 8 clock-gate test-enable pins,0.1425,0.0594
2026-12-22,265ce0b + working tree,eco,,11533,,0.168,0.00,0.094,,0,run n2: setup repair after placement on failing paths only; extraction as sign-off's; utilization 62.30%; electrical FAIL on one net at 303.7 fF; skew 0.358 ns,0.16908,0.0792
2026-12-22,265ce0b + working tree,eco,,11533,,0.153,0.00,0.097,,0,run n3: skew bound 0.15 ns; utilization 62.53% over the 62.5% check; skew 0.246 ns slow,0.15342,0.0964
2026-12-22,265ce0b + working tree,place,,11533,,-2.57,,,,,run n4: restricted setup repair at placement too; dropped,,
2026-12-22,265ce0b + working tree,eco,,11533,,0.207,0.00,0.087,,0,run n5: die 3140 x 1570; ECO keeps 10% of slew and capacitance limits; utilization 62.39%; chosen,,
2026-12-22,265ce0b + working tree,eco,,11533,,0.067,0.00,,,,run n6: power recovery at routing left -0.243 ns at route; dropped,,
2026-12-22 14:37,bbdb683,eco,,11533,,0.207,0.00,0.087,99,0,run f1: rebuild of n5 on this machine; 99 gcell edges over adjusted capacity with free tracks; utilization 62.39% (bands 64.3% and 63.3%),,
2026-12-22 17:09,d69db44,signoff,,11533,,0.207,0.00,0.087,,0,whole sign-off of record on the filled GDS of f1: SIGNOFF PASS; IR drop 0.661%; 236.1 mW; extra DRC rules not in this run,0.20809,0.086729
2026-12-22 22:33,a7bf775,signoff,,11533,,0.207,0.00,0.087,,0,run s4: make signoff on a new machine rebuilds f1 (ECO figures equal) and the whole sign-off passes (30 checks; record within 2%); flow per corner from the routed gates with wires read before constraints: setup 0.2070 slow and 3.1428 fast; hold 0.2565 slow and 0.0868 fast; sign-off: setup 0.2081 slow and 3.2060 fast; hold 0.2559 slow and 0.0867 fast,0.208091,0.086729
2026-12-23 03:28,7df46e0 + working tree,eco1,,11556,,-8.726,-179.03,0.074,,0,run e1: first ECO on the release 1.0 final database; 168 spares in 84 groups with every selection a MUX2; the clamp path missed setup by 8.7 ns; dropped,,
2026-12-23 03:50,aec30a1,eco1,,11556,,0.208,0.00,0.087,,0,run e2: clamp timed over four cycles; 226 spares in 56 groups; whole sign-off katsura_siso_eco1-s1 failed electrical only (scan enable slew 6.05 ns; 384 fF; fanout 24 and 9),,
2026-12-23 04:33,ea39c83,eco1,,11556,,0.090,0.00,-0.015,,0,run e3: new flops clocked through inverter pairs arrived up to 0.6 ns late; clk skew 0.740 ns; scan hold -0.090 ns slow; dropped,,
2026-12-23 04:47,0e3241a,eco1,,11556,,0.208,0.00,0.087,,0,run e4: new flops clocked one level above the leaves; scan delays; sign-off electrical failed (scan enable slew 5.2 ns; 328 fF; fanout 9),,
2026-12-23 05:19,627db53,eco1,,11556,,0.170,0.00,0.087,,0,run e5: repair-tree copies and a relief pair; sign-off electrical failed (2.776 ns on the apply select; 305 fF),,
2026-12-23 05:38,f6c0ed6,eco1,,11556,,0.209,0.00,0.086,,0,run e6: 253 patch cells and 6 inverter pairs in 66 groups; 549 nets rerouted by the stage; sign-off electrical and slack pass (eco1-timing4),0.21032,0.086235
2026-12-23 09:37,ac8f475,synth,126295,7814,2.931,-1.26,,,,,release 2.0 RTL: folded sums registered in the branch metric units; configuration and engine copies on clock gates (synthesis estimate),,
2026-12-23 09:53,e897278,eco,,7814,,0.176,0.00,0.091,,0,release 2.0 run r1: die 2984 x 1492; utilization 62.99% over the check; Metal2 window 24.9%; skew 0.281 ns slow,0.17714,0.091076
2026-12-23 10:25,139817b,eco,,7814,,0.059,0.00,0.096,,0,release 2.0 run r2: die 3000 x 1500; utilization 61.24%; tied spare flop 234.6 um from a buffer between macros,,
2026-12-23 10:46,acd9d1c,eco,,7814,,0.057,0.00,0.090,,0,release 2.0 run r3: die 2994 x 1497 with macro gaps of 20.16 um; utilization 61.24%; clk skew 0.368 ns slow,,
2026-12-23 11:17,5d546a4,eco,,7814,,0.223,0.00,0.080,,0,release 2.0 run r4: die 2982 x 1491; utilization 62.39%; every own check passes; clk skew 0.252 ns slow and 0.120 ns fast,0.222424,0.058494
2026-12-23 16:14,36178a9,eco,,7814,,0.187,0.00,0.091,,0,release 2.0 run r5: test pins at release 1.0's places; die 2982 x 1491; utilization 62.78% over the check; clk skew 0.213 ns slow,,
2026-12-23 16:40,fa05551,eco,,7814,,0.203,0.00,0.095,,0,release 2.0 run r6: die 2990 x 1495 for the mean routed cell area at 62%; utilization 62.25%; clk skew 0.306 ns slow and 0.106 ns fast,,
2026-12-24 00:27,fd96352,signoff,,7814,,0.203,0.00,0.095,,0,make signoff on a clean clone from an empty build folder: releases 1.0 and 1.1 and 2.0 rebuilt and signed off one after another in 180 min; SIGNOFF PASS for each with record 24/25/24 within 2%; every own check passes; release 2.0 power 202.37 mW,0.203438,0.095295
2026-12-24 01:38,9a06240,synth,129379,8490,2.526,,,,,,release 3.0 first RTL: store on two pairs of single-port macros; equivalence EQUIVALENT in 31 s,,
2026-12-24 01:47,9a06240 + floorplan of 4e52d72,place,,8490,,0.39,,-0.51,108,,release 3.0 p1: both store rows at the east end; die 2874 x 1437; global route overflow 108 tracks and -0.312 ns,,
2026-12-24 01:49,9a06240 + floorplan of 4e52d72,place,,8490,,0.37,,-0.51,66,,release 3.0 p2: outer rows at the west end; die 2874 x 1437; global route overflow 66 tracks and -0.266 ns; kept,,
2026-12-24 01:58,9a06240 + settings of 4e52d72,eco,,8490,,0.12,0.00,0.09,,0,release 3.0 r1: die 2858 x 1429; utilization 62.01%; clk skew 0.310 ns slow,,
2026-12-24 02:08,1c6bc8b,synth,130327,8490,2.536,,,,,,release 3.0 RTL with the aligned backward start and the store check (left out by synthesis),,
2026-12-24 02:29,1c6bc8b + settings of 4e52d72,eco,,8490,,0.292,0.00,0.096,,0,release 3.0 r2: utilization 62.11%; clk skew 0.236 ns slow and 0.132 ns fast; release layout,,
2026-12-24 03:06,70d07f2,signoff,,8490,,0.292,0.00,0.096,,0,release 3.0 katsura_siso_sp-run1 on r2: 27 passed; failed mutants and crossings on settings and record before a --record run; power 178.82 mW; RTL freeze,0.29338,0.082944
2026-12-24 03:46,67d4155,signoff,,8490,,0.292,0.00,0.096,,0,release 3.0 katsura_siso_sp-record1 on r2: SIGNOFF PASS with 29 checks; 22 figures recorded; power 178.82 mW; IR 0.483%,0.29338,0.082944
2026-12-24 04:39,2416274,signoff,,8490,,0.292,0.00,0.096,,0,release 3.0 katsura_siso_sp-release1 on r2: --release SIGNOFF PASS with 30 checks; record 24 of 24 within 2%,0.29338,0.082944
2026-12-24 10:49,b896b78,signoff,,8490,,0.292,0.00,0.096,,0,make signoff SIGNOFF_JOBS=8 on a clean clone from an empty build folder: releases 1.0 and 1.1 and 2.0 and 3.0 rebuilt and signed off one after another in 194 min 45 s (exit 0); SIGNOFF PASS for each with record 24/25/24/24 within 2%; every own check passes; release 3.0 power 178.82 mW and IR 0.483%,0.29338,0.082944
2026-12-24 15:27,7ab882a,eco,,8490,,0.292,0.00,0.096,,0,release 3.0 rebuilt from committed files for the trial timing of release 4.0: the same slack as r2 at 7.8125 ns; at 6.667 ns 1907 failing endpoints in func and 97 in each test mode (runs/speed_grade.rst),,
2026-12-24 15:29,0eeee2a,synth,141965,8490,2.667,,,,,,release 4.0 h0: release 3.0's RTL synthesized at 6.667 ns,,
2026-12-24 15:31,0eeee2a,eco,,8490,,0.044,0.00,0.086,,0,release 4.0 h0: release 3.0's outline 2858 x 1429; routed cells 2.105 mm2 (68.63% of that core); would need 4.42 mm2 at 62%,,
2026-12-24 15:22,e50bdd2's RTL at 2858 x 1429,synth,139631,8520,2.632,,,,,,release 4.0 x1: start flags registered in each starting recursion,,
2026-12-24 15:31,e50bdd2's RTL at 2858 x 1429,eco,,8520,,-0.046,-0.24,0.094,171,0,release 4.0 x1: routed cells 2.086 mm2; configuration copy into the recursions -0.046 ns; outline derived from it,,
2026-12-24 15:42,e50bdd2,eco,,8520,,-0.006,-0.01,0.095,105,0,release 4.0 x3: die 2962 x 1481; utilization 62.35%; the flow's -0.006 ns is scan_in into a scan-data pin under a port budget referred to a later register clock than sign-off's (+0.059 ns there); grouped timing by mode finds no failing endpoint,,
2026-12-24 15:54,e50bdd2,eco,,8520,,-0.006,-0.01,0.095,105,0,release 4.0 r1: x3's netlist built as katsura_siso_hs; the same figures; clk skew 0.239 ns slow and 0.117 ns fast; release layout,,
2026-12-24 16:36,ce166a7,signoff,,8520,,-0.006,-0.01,0.095,,0,release 4.0 katsura_siso_hs-run1 on r1: 29 passed; failed only the record before a --record run; power 217.06 mW; IR 0.594%; RTL freeze at e50bdd2,0.048399,0.084772
2026-12-24 17:16,0af7baf,signoff,,8520,,-0.006,-0.01,0.095,,0,release 4.0 katsura_siso_hs-record1 on r1: SIGNOFF PASS with 29 checks; 22 figures recorded; power 217.06 mW; IR 0.594%,0.048399,0.084772
2026-12-24 18:02,938ea1f,signoff,,8520,,-0.006,-0.01,0.095,,0,release 4.0 katsura_siso_hs-release1 on r1: --release SIGNOFF PASS with 30 checks; record 24 of 24 within 2%,0.048399,0.084772
2026-12-24 19:21,043eef3,signoff,,8520,,-0.006,-0.01,0.095,,0,make CONFIG=katsura_siso_hs signoff-hs SIGNOFF_JOBS=8 on a clean clone from an empty build folder in 57.5 min (exit 0): final DEF equal to r1's; SIGNOFF PASS with record 24 of 24 within 2%; every own check passes,0.048399,0.084772
2026-12-25 04:07,5e09fe3,check,,,,,,,,,corrected scan check (make check-layout) on the final DEFs of releases 1.0 1.1 2.0 3.0 and 4.0: all pass; the SYNC_FLOPS patterns match the 14 flops of the seven synchronizers and none ends a chain,,
2026-12-25 05:30,5f5cad4,signoff,,,,,,,,,make signoff SIGNOFF_JOBS=8 on a clean clone from an empty build folder: releases 1.0 1.1 and 2.0 SIGNOFF PASS (records 24/24 25/25 24/24) with every own check passing and the figures of their records; stopped before release 3.0 (about 85 min a sign-off on this machine),,
2026-12-25 10:34,854c429,signoff,,8520,,,,,,0,make CONFIG=katsura_siso_sp signoff-sp then make CONFIG=katsura_siso_hs signoff-hs (SIGNOFF_JOBS=8) on a clean clone from an empty build folder: releases 3.0 and 4.0 SIGNOFF PASS (records 24/24 and 24/24) with every own check passing; final DEFs equal to the releases' own; registers and slack columns are release 4.0's,0.048399,0.084772
2026-12-26 18:01,3814ab1,signoff,130670,8520,,,,,,,release 4.0 built by a make with release 1.0's settings calling make CONFIG=katsura_siso_hs final (as make signoff called it) on a clone of 3814ab1 then signoff --only slack and electrical -j 8: synthesis took constraints/func.sdc from the environment (130670 cells against 139631 directly); slack and electrical FAIL as reported from two machines,-0.34834,0.087687
2026-12-26 19:40,08f7b65,signoff,139631,8520,,,,,,0,release 4.0 signed off as make signoff calls it (a make with release 1.0's settings and SIGNOFF_JOBS=8 calling make CONFIG=katsura_siso_hs signoff-hs) on a clean clone from an empty build folder in 73 min (exit 0): final DEF equal to the release's; SIGNOFF PASS with record 24 of 24; every own check passes,0.048399,0.084772
