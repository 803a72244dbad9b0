run,block,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
head-c1s3-place,rdr_head,place,6932882,0.958,0.000,,,,460890,23596
head-c1s3-cts,rdr_head,cts,6932882,0.830,0.000,0.006,,,493950,24502
head-c1s3-grt,rdr_head,grt,6932882,0.613,0.000,0.048,0,,494705,24613
top-c1s3-place,rdr_top,place,6932882,-2.139,-116.735,,,,5604011,60311
head-c1s3-route,rdr_head,final,6932882,0.920,0.000,0.046,0,0,494722,24616
top-c1s3-cts,rdr_top,cts (stopped in repair),6932882,-5.414,-494.4,,,,,
top-c1s3-place2,rdr_top,place,ccb0520,-2.387,-298.597,-0.040,,,5609195,60345
top-c1s3-place3,rdr_top,place,b37b381,0.044,0.000,-0.552,,,5677454,
top-c1s3-place4,rdr_top,place,e383466,-0.414,-3.639,-0.543,,,5677897,
top-c1s3-cts5,rdr_top,cts (flow report),146015c,0.029,,0.050,,,,
top-c1s3-grt5,rdr_top,grt (stopped),146015c,,,,74489,,,
top-trial-grt,rdr_top,"grt (trial floorplan, stopped in iteration 6)",8bb062d plus trial floorplan,-0.025,,0.050,56004,,,
top-c2-place,rdr_top,place,9a4aae8,-0.197,-0.400,,,,,
top-c2-cts,rdr_top,cts (flow report),3d93697,0.051,0.000,0.050,,,,
top-c2-grt1,rdr_top,grt (stopped in legalization after repair),3d93697,,,,5901,,,
top-c2-grt2,rdr_top,grt (stopped in the incremental route after repair),c19ee49,,,,5901,,,
top-c2-grt3,rdr_top,grt (GRT-0116 in the incremental route),b4ac4bb,,,,5901,,,
top-c2-grt4,rdr_top,grt (stopped in the antenna repair),80a3992,,,,3354,,,
top-c2-route1,rdr_top,route (stopped in iteration 10 of 15 before its last iteration),6c1fdeb,,,,3354,3743,,
top-c2-rerun,rdr_top,grt (the committed flow again; detailed routing stopped in iteration 2 for top-c2-grt5),7029725,,,,3354,,,
top-c2-grt5,rdr_top,grt (placement WNS -0.400 and clock tree +0.035 in the flow's reports),9db049a,,,,2306,,,
top-c2-grt6,rdr_top,grt (placement WNS +0.001 and clock tree +0.051 in the flow's reports),42a489f,,,,1652,,,
top-c2-route2,rdr_top,route (11 iterations; stopped in the first antenna repair round's new detailed route),9db049a,,,,2306,2813,,
top-c2-route3,rdr_top,route (stopped in iteration 10 at 1692; 1822 after iteration 9),5146d8a,,,,1652,1822,,
top-c2-route4,rdr_top,final (sign-off figures: func setup and hold at the slow corner; 424 antenna nets),16bbcb7,-8.650,-2749,-1.795,1652,2004,,
top-c3-grt-a,rdr_top,grt (new clock script and placement; setup before the repair at global route; stopped in that repair at -2.02),719fc28,-4.168,,,1954,,,
top-c3-grt-b,rdr_top,grt (trial: intake band 120 um; not committed; stopped in the repair),719fc28,,,,3158,,,
top-c3-grt-a2,rdr_top,grt (trial: clock nets on Metal4 and above with Metal3's reserve at 0.3; setup before the repair; stopped in it),d25d65a,-1.899,,,1747,,,
top-c3-grt-c,rdr_top,grt (setup -1.570 before and -0.523 after the repair; hold after it; stopped in the antenna repair's incremental route),d25d65a,-0.523,-202.5,0.050,1209,,,
top-c3-route,rdr_top,final (sign-off figures: func setup at the slow corner; worst hold -0.455 in shift and capture at slow; 410 antenna nets; overflow of its global route),1df4744,-2.504,-983.3,-0.455,1209,1498,,
top-c3-eco,rdr_top,eco (own extraction; setup and hold after routing again; 82 antenna nets; not signed off),240263b,-3.059,,-0.203,,1313,,
top-c3-route-d,rdr_top,"final (trial, not committed: last tree buffers moved to their registers' middle; partial sign-off figures: setup slow and hold func fast)",1df4744,-3.045,-1082,-0.108,1231,1247,,
top-c3-eco2,rdr_top,eco (own extraction at the sign-off corners; only nets with changed pins routed again; 50 antenna nets; fast setup -2.982; not signed off),dd7b156 plus the incremental route,-17.103,,-0.155,,1110,,
top-c4-grt-t,rdr_top,grt (trial: TopMetal1 reserve 0.4 and Metal4 closed to global routes over the memories; the second had no effect; stopped before the repairs),ac9a853 plus the trial,,,,2018,,,
top-c4-grt,rdr_top,grt (placement of top-c3 with the new flow constraints; setup -1.691 after the repair on a lockup latch's scan path; hold -0.173 with 432 endpoints left),ac9a853,-1.691,-201.9,-0.173,1242,,,
top-c3-eco3,rdr_top,eco (own extraction at the sign-off corners; detoured changed nets guided through their pin box; 28 antenna nets; hold fast -0.178; not signed off),a8cc05c plus the pin box guides,-1.584,,-0.178,,1643,,
top-c4-route,rdr_top,final (sign-off figures: func setup at the slow corner; hold func fast; output hold in shift and capture -0.126 at fast; 392 antenna nets; overflow of its global route),ac9a853,-2.292,-980.1,-0.067,1242,1471,,
top-c4-route-m4,rdr_top,route (trial: Metal4 routing obstruction over each memory from global route on; global route unchanged; Metal4 violations 655 to 316 but TopMetal1 368 to 983; not taken),ac9a853 plus the trial,,,,1242,1618,,
top-c4-grt-tm1,rdr_top,grt (trial: the tree of top-c4 with TopMetal1 tracks at 3.28 um; setup and hold not read; not routed),8e5b263,,,,1842,,,
top-c5-grt-band40,rdr_top,grt (trial: 40 um routing band under bank row 0 at 20% density; netlist of top-c4; not committed),e9dd1db plus the trial,,,,3627,,,
top-c5-grt-band80,rdr_top,grt (trial: 80 um routing band under bank row 0 at 20% density; netlist of top-c4; not committed),e9dd1db plus the trial,,,,2790,,,
top-c5-grt-fresh,rdr_top,grt (new RTL placed afresh; stopped in the repairs after global routing),8e5b263,,,,9848,,,
top-c5-grt,rdr_top,grt (new RTL; global placement from the seed; setup -2.833 on a scan path into the core reset synchroniser; hold -0.185 with the 0.10 margin),7d37f7c,-2.833,-39.3,-0.185,2622,,,
top-c5-route,rdr_top,final (sign-off figures: func setup at the slow corner; hold func fast; hold in shift and capture -0.510 at fast; 456 antenna nets; overflow of its global route),7e0cfb4,-4.513,-566.1,-0.157,2622,851,,
top-c6-grt,rdr_top,cts (trial: bank read chains; the read channel inputs with 0.6 ns less hold budget in the flow session; 35 hold buffers at the clock tree and then 3 partition antenna diodes at the read channel pins could not be legalized (DPL-0036) even with the wider reach; stopped before global route; the hold budget change was taken back),e1b6f10,,,,,,,
top-c7-grt,rdr_top,"grt (bank read chains, C2 lane coefficient registers, slot control; global placement from every cell at the centre, the seed discarded by the flow; the repairs after global routing stopped on one hold buffer (DPL-0036); not routed)",1207cc4,,,,5081,,,
top-c7-grt-fresh,rdr_top,grt (trial: as top-c7-grt from the placer's own initial placement; the repairs stopped (DPL-0036); not routed),1207cc4 plus the trial,,,,6835,,,
top-c8-grt-seed4,rdr_top,grt (trial: seed of top-c3 and top-c4 kept through global placement; read registers at their pins; stopped after global routing; not taken),e8dde2f plus the trial,,,,7476,,,
top-c5-eco,rdr_top,eco (trial: the ECO stage on top-c5-route; its antenna repair placed 255 diodes and 25 of them failed legalization (DPL-0036); stopped),e4f3bc2,,,,,,,
top-c8-grt,rdr_top,grt (seed of top-c5 kept through global placement; read registers and reset release at their pins; setup after the repairs -3.183 on one scan path into u_slot_ctl/wait_ahead[1] SCD timed on the functional clocks in the flow session),e8dde2f,-3.183,,,1794,,,
top-c8-route,rdr_top,final (sign-off figures: func setup at the slow corner; hold func fast; hold in shift and capture -0.096 at fast; 321 antenna nets; overflow of its global route),e8dde2f,-3.745,-485.3,-0.040,1794,157,1.303e6,
top-c8-eco,rdr_top,"eco (trial: the ECO stage on top-c8-route with the antenna diodes legalized at the farther reach after its own pass failed (DPL-0036); 22 antenna nets, slew 45 and capacitance 16 misses, hold met and setup -3.388 by its own estimate after routing; 796 router violations after 8 iterations; not taken)",e8dde2f with flow/rdr_top/eco.tcl of the commit that records this run,-3.388,,0.100,,796,,
top-c8-eco2,rdr_top,"eco (trial: the ECO stage on top-c8-route repairing antennas, slew and capacitance and hold without setup repair; diodes over 25 um from their gates removed; changed nets routed again in the flow's own guides; 12 router iterations; 27 antenna nets; slew 74 and capacitance 25 misses; hold met and setup -3.950 by its own extraction; not signed off)",e8dde2f with flow/rdr_top/eco.tcl of the commit that records this run,-3.950,,0.022,,81,,
top-c9-clk-s2,rdr_top,cts (trial: the clock stage alone from top-c9's placement; gate copies for distant register groups and group buffers for distant sinks; worst clock pin slew 119 ps at the typical corner by the placement estimate; common arrival 3.109 ns; 2316 hold buffers),0b06627,-2.057,-187.2,0.100,,,,
top-c9-clk-s5,rdr_top,cts (trial: as clk-s2 with distant clock gates moved to the earliest tree buffer no farther than their leaf; worst clock pin slew 119 ps; common arrival 2.728 ns; 2256 hold buffers),21eb86c,-2.161,-187.3,0.100,,,,
top-c9-clk-s6,rdr_top,cts (trial: as clk-s5 with the AHB tree left as built; worst clock pin slew 119 ps; common arrival 2.728 ns; clk_core skew 0.345 ns with the memories; 2219 hold buffers),2091e8f,-2.161,-187.1,0.100,,,,
top-c8-eco3,rdr_top,eco (trial: the ECO stage on top-c8-route repairing slew and capacitance from the pins that miss in place of the design repair: 17 drivers resized and 57 buffers; slew misses 6/5/4 and capacitance 2/1/0 at slow/typ/fast by its own extraction and by sign-off's electrical check on a copy of the configuration; 28 antenna nets; hold met and setup -3.626 by its own extraction; not signed off),e8dde2f with flow/rdr_top/eco.tcl of 5845326,-3.626,,0.022,,87,,
top-c9-grt,rdr_top,grt (C2 lanes with their own pairs and clock gates and unit reset releases; seed of top-c5-route; stopped: two long-wire buffers of the repair after global routing found no site within 1000 by 600 um (DPL-0036)),e161dab plus the merged clock balance (e1230b1),,,,2743,,,
top-c9-grt2,rdr_top,grt (top-c9-grt again with the legalizer reach of 2000 by 1100 um; setup -3.661 after the repair with 1373 endpoints; hold repair at -3.271 ns on a scan path whose capture clock's leaf net carried 1 pF of global route; stopped in the hold repair),f1592cf,-3.661,-585.1,-3.271,2743,,,
top-c9-seedbox,rdr_top,gplace (trial: C2's seeded cells gathered into a 1600 um box at the bank channel's centre before global placement; global placement spread them back (lanes x 540 to 1630 um and the locator x 3830 um); stopped),s9seed trial branch,,,,,,,
top-c9b-grt,rdr_top,grt (C2 lanes also hold their result bytes; seed of top-c5-route; clock script as top-c9-grt; setup after the repair -2.611 on 36 endpoints at bank 0's A_MEN; hold repair left -2.461 ns on a scan path of intake 0),7e4a97b,-2.611,-194.8,-2.461,2808,,,
top-c9c-grt,rdr_top,grt (trial: as top-c9b-grt from a seed regenerated from the global placement of top-c8-route; stopped after the global route),s9c8s trial branch,,,,3392,,,
top-c9d-grt,rdr_top,grt (placement of top-c9b-grt with the clock script's slew changes; 1899 hold buffers after the clock tree; setup after the repair -3.274 on 65 endpoints at bank 4's A_MEN; hold repair left -2.256 ns on a scan path of intake 0 whose leaf clock net took a long global route across bank row 0),96acf1a,-3.274,-197.1,-2.256,2715,,,
top-c9e-grt,rdr_top,grt (north band 24 um and bank channel 336 um; clock script with the slew changes; 285 hold buffers after the clock tree; setup after the repair -2.756 on one scan path into intake 0 timed on the functional clocks in the flow session; hold -0.021 at u_head0/frag_drop after the repair),d34163c,-2.756,-2.8,-0.021,1973,,,
top-c9e-route,rdr_top,final (sign-off figures: func setup at the slow corner; hold func fast; hold in shift and capture -1.010 at fast; 312 antenna nets; overflow of its global route; router violations after 8 iterations),d34163c,-1.748,-367.1,-0.109,1973,1197,1.291e6,
top-c9e-eco,rdr_top,eco (the ECO stage on top-c9e-route; one antenna diode found no site within 1000 by 600 um (DPL-0036); stopped),5dad022,-2.815,,-0.109,,,,
top-c9e-eco2,rdr_top,eco (the ECO stage on top-c9e-route with the farther reach; no slew or capacitance miss and hold +0.037 slow -0.072 fast by its own timing; router at 747 violations after 11 of 12 iterations; stopped at the end of the session with no database written),381ca34,-2.815,,-0.072,,747,,
top-c10-grt-a,rdr_top,grt (top-c9e-route's clock tree database with a Metal5 obstruction of 9 tracks kept free for the partition clock feeds and the feeds routed again with the capacity ignored; feed global routes unchanged (clk_div2_feed_tree_0 6933.6 um); hold before repair -1.765 ns fast against -0.693 without the obstruction; 1777 hold endpoints in the stage's repair against 518; stopped during the hold repair),d082db2,-2.291,-235.3,-1.693,2303,,,
top-c10-grt-b,rdr_top,grt (as top-c10-grt-a and no Metal2 or Metal4 and 30% less Metal5 over the memories in the global route (branch not kept); Metal4 resource unchanged (the router already took none over the memories) and overflow up; stopped after the global route),5d8d7ad,,,,2965,,,
top-c10-grt,rdr_top,grt (phase copies and head counter selects in the RTL; setup after the repair -1.573 on one scan path into intake 0 timed on the functional clocks in the flow session; hold -0.207 at u_intake0/word_data[25] after the repair; the partition clock feeds' global routes 1.1 to 1.7 times their pin spans),a161410,-1.573,-1.8,-0.207,462,,,
top-c10-route,rdr_top,final (sign-off figures: func setup at the slow corner; hold at the fast corner in every mode; recovery -0.217; 227 antenna nets; overflow of its global route; router violations after 8 iterations; partition clock feeds routed 851 to 876 um for 830 to 860 um of pin span),a161410,-2.629,-378.2,-0.005,462,94,1.2752e6,
top-c10-eco,rdr_top,eco (the ECO stage on top-c10-route: 417 diodes placed and 62 removed; no slew or capacitance miss by its own timing; hold +0.032 slow +0.030 fast; setup -1.973 slow by its own timing on the flow's constraints; router 17 violations after 9 of 12 iterations (the flow's 94); stopped at the end of the session with no database written),8fb6570,-1.973,,0.030,,17,,
top-c10-eco2,rdr_top,eco (the ECO stage again on top-c10-route with its router ended after iteration 8; sign-off figures of its layout in signoff-top-eighth: func setup at the slow corner; hold at the fast corner; 32 antenna nets; 17 routing check violations at the quality table's north-west corner),2e12cd3,-1.730,-342.0,0.030,,17,1.2808e6,
top-c11-grt,rdr_top,grt (head counter selects registered beside the partitions; slot control comparisons and open state registered; lockup latches left to the scan clocks in the flow session; scan inputs buffered at their ports: setup after the repair -0.103 on one endpoint in C2 lane 1 (-2.030 before it); hold -0.926 at u_intake2/word_data[21] after the repair; overflow 580 in the bank channel at x 2000 to 2800),333c1f7,-0.103,-0.1,-0.926,1103,,,
top-c11-route,rdr_top,final (router violations after 8 iterations: 741 in the intake band over partition 2 and 281 along the quality table's north edge; flow timing from its own parasitics),333c1f7,,,,1103,1027,,
top-c11-eco,rdr_top,eco (the ECO stage on top-c11-route: 496 diodes placed and 83 removed; slew and capacitance repaired; hold +0.020 slow +0.031 fast; setup -1.530 slow by its own timing before the reroute and -3.005 after it; router 1079 violations after iteration 8; not signed off),333c1f7,-3.005,,0.020,,1079,,
top-c11p-route,rdr_top,final (top-c11-route with each memory kind's Metal5 stripes 3.5 um inside its north edge; same placement; setup after the global route repair +0.050; router violations after 8 iterations: 328 in the intake band over partition 2 and 273 along the quality table's north edge; its ECO stage reached 926 router violations after iterations 0 to 5 and was stopped at the end of the session with no database),b1d5ab3,0.050,,,1003,642,,
top-c12-grt,rdr_top,grt (register unit's read selects from the core-clock address copies; memory Metal5 stripes 3.5 um inside their edges; the flow's early derate of the partitions' outputs 0.90: setup after the repair +0.056 (-1.732 before it); hold -0.641 at u_bank_port2/write_word[21]/SCD after the repair (-0.711 at u_intake2/word_data[5] before it; 1171 endpoints against 1278 on top-c11-grt); clk_core register sinks at the slow corner by the global routes median 3.468 and 95th percentile 3.865 ns),b01729d,0.056,,-0.641,892,,,
top-c12b-grt,rdr_top,grt (top-c12's clock tree database with clock nets routed on Metal4 and above: setup after the repair +0.035 (-1.885 before it); hold -0.486 at u_bank_port2/write_word[16]/SCD after the repair (-0.580 and 782 endpoints before it); clk_core register sinks at the slow corner by the global routes median 3.121 and 95th percentile 3.416 ns; Metal5 overflow 706 against 618),0e63605,0.035,,-0.486,990,,,
top-c12-route,rdr_top,final (router violations after 8 iterations 61684 21529 18973 1939 982 593 538 491: 382 in the intake band over partition 2 at x 2650 to 2750 um and 80 along the north edge of bank row 0 from x 2150 to 2450 um; clock nets on Metal3 and above),b01729d,,,,892,491,,
top-c12b-route,rdr_top,final (top-c12's clock tree with clock nets on Metal4 and above; router violations after 8 iterations 60625 20876 18563 1392 337 222 168 155: 89 at the quality table's north-east corner (x 2250 to 2300 um) and 30 in the intake band over partition 2),0e63605,,,,990,155,,
top-c12-eco,rdr_top,eco (the ECO stage on top-c12-route: 528 diodes placed and 69 removed; slew and capacitance repaired; hold +0.032 slow +0.030 fast by its own timing; router 362 violations after iteration 8; sign-off figures of its layout in signoff-top-ninth at b01729d: func setup at the slow corner on 579 endpoints; hold at the fast corner; recovery met; 26 antenna nets; 345 routing check violations; DRC 52; LVS 15 shorts),b01729d,-1.856,-283.1,0.028,,345,1.2949e6,
top-c12c-cts,rdr_top,cts (trial on top-c12's placement: the top roots' sinks north of bank row 0 behind a root buffer of their own; balance target 3.509 ns at the slow corner against 2.757; 361 delay cells against 245; stopped before global routing),5de1baf,,,,,,,
top-c12d-grt,rdr_top,grt (trial from synthesis on 6 threads with the top's layer capacitances fitted from top-c12-eco's extraction for every estimate: 15371 buffers in the placement's design repair (13958); clock balance target 2.903 ns (2.757); setup before the global route repair -2.352 on 392 endpoints (-1.732 on 217) and +0.052 after it; hold -1.123 on 1820 endpoints before that repair and -0.354 after it; its detailed route on 12 threads left 910 violations after 8 iterations; routed timing not measured),0c4257f,0.052,,-0.354,1295,910,,
top-c13-grt,rdr_top,grt (from synthesis on 7 threads: three rows closed to cells in front of each dense pin run of the partitions and the quality table; the quality table's north edge under the banks'; the layer capacitances fitted to top-c12-eco's extraction for every estimate; plain diode names; the flow's early derate of the partitions' outputs 0.85; 1453 hold buffers in the clock tree repair; clk_core mean insertion 2.870 ns at the slow corner; setup -2.435 on 818 endpoints before the global route repair and -0.211 after it; hold -0.607 on 1562 endpoints before it and -0.290 after it; overflow 1000 of it on Metal5 most over the west end of bank 6),b60d375,-0.211,,-0.290,1474,,,
top-c13-route,rdr_top,final (router violations after 8 iterations 64158 22647 20006 2439 1094 786 697 649: 314 in 50 by 20 um over partition 2's status pins and 146 at bank 2's north-west corner; routed timing before any ECO (flow constraints; slow corner) clk_core -1.132 clk_div2 -0.210 hclk to clk_core bound -0.438; its ECO stage was stopped after it started),b60d375,-1.132,,,1474,649,,
top-c13b-place,rdr_top,place (trial: top-c13 with a placement density of 0.50 against 0.60; 5.19e6 um of half-perimeter wire after global placement against 4.70e6; detailed placement failed on four wire buffers of the design repair (DPL-0036); dropped),b60d375,,,,,,,
top-c13c-grt,rdr_top,grt (trial from synthesis on 7 threads: top-c13 with the AHB and test pins over the bank row 1 gap and the memory Metal5 stripes every 12 um and C2's seeded cells started in the bank channel; 436 hold buffers in the clock tree repair; clk_core mean insertion 2.739 ns; setup -1.214 on 219 endpoints before the global route repair and -0.083 after it; hold on 1770 endpoints before it and -0.165 after it; overflow 389 of it on Metal5),64f407e,-0.083,,-0.165,537,,,
top-c13c-route,rdr_top,final (router violations after 8 iterations 59341 20238 17454 1499 575 343 310 286: 228 over partition 2's status pins and 15 at the quality table's north-east corner; routed timing before the ECO stage clk_core -0.741 clk_div2 -2.157 hclk to clk_core bound -0.251),64f407e,-0.741,,,537,286,,
top-c13c-eco,rdr_top,eco (the ECO stage on top-c13c-route on 7 threads: 529 diodes placed and 69 removed; slew and capacitance repaired (setup -2.725 to -0.590 by its own timing); hold +0.030 slow +0.031 fast; router 235 violations after iteration 8; sign-off figures of its layout in signoff-top-tenth at 64f407e: func setup at the slow corner on 120 endpoints; hold met; electrical met; 28 antenna nets; 227 routing check violations; DRC 43; LVS 31 shorts; 4 clock pins over 150 ps at the typical corner),64f407e,-0.646,-22.15,0.031,,227,1.31073e6,
top-c13e-grt,rdr_top,grt (trial from the floorplan on 7 threads: top-c13c with cells at most 30% of the 8 rows beyond each partition's status pins in global placement; 1960 hold buffers in the clock tree repair; clk_core mean insertion 2.806 ns; setup -2.013 on 401 endpoints before the global route repair and +0.054 after it; hold on 2062 endpoints before it and -0.353 after it; overflow 443 of it on Metal5),24c1e5b,0.054,,-0.353,652,,,
top-c13e-route,rdr_top,final (router violations after 8 iterations 61266 21383 18817 1615 597 387 271 250: 155 at bank 2's north-west corner and none over partition 2's status pins),24c1e5b,,,,652,250,,
top-c13e-eco,rdr_top,eco (the ECO stage on top-c13e-route on 8 threads after its first run stopped on EST-0104: 558 diodes placed and 85 removed; slew and capacitance repaired; hold +0.030 slow +0.030 fast by its own timing; router 194 violations after iteration 8; sign-off figures of its layout in signoff-top-eleventh at 496fa9c: func setup at the slow corner on 146 endpoints and output setup -0.367 on 8; hold met; one capacitance miss (306.5 fF); 35 antenna nets; 190 routing check violations; DRC 11; LVS 21 shorts; 12 clock pins over 150 ps at the typical corner; port register skew 0.819 ns on clk_core),496fa9c,-0.708,-26.12,0.014,,190,1.33218e6,
top-c13f-grt,rdr_top,grt (trial from the floorplan on 7 threads: top-c13e with each memory's sides closed to cells for 5 um and the AHB bridge left out of the placement seed; 1594 hold buffers in the clock tree repair; clk_core mean insertion 2.749 ns; setup -1.953 on 471 endpoints before the global route repair and +0.051 after it; hold on 1667 endpoints before it and -0.287 after it; overflow 334 of it on Metal5; hclk leaf nets to the bridge still 90 to 368 um),a9ced95,0.051,,-0.287,456,,,
top-c13f-route,rdr_top,final (detailed route on 12 threads; router violations after 8 iterations 59536 20453 17820 1326 134 42 22 21: no more than 4 in any 50 um tile; routed timing before the ECO stage (flow constraints; slow corner) clk_core -0.701 clk_div2 +0.041 hclk to clk_core bound -0.621),a9ced95,-0.701,,,456,21,,
top-c13f-eco,rdr_top,eco (the ECO stage on top-c13f-route on 12 threads: 510 diodes placed and 99 removed; slew and capacitance repaired; hold +0.032 slow +0.033 fast; router 0 violations after iteration 7; its own timing of the repaired layout setup -1.011 (-0.524 before its router); sign-off figures of its layout in signoff-top-twelfth at a9ced95: func setup at the slow corner on 190 endpoints; hold met; 3 slew misses; 35 antenna nets; routing check 0; DRC 0; LVS clean; 4 clock pins over 150 ps at the typical corner),a9ced95,-0.521,-36.06,0.045,,0,1.31511e6,
top-c14-grt,rdr_top,grt (from synthesis on this machine on 8 threads: the RTL with the AHB bridge released by hresetn and the slot control's status age; flow of a9ced95; 1098 seed names not in the netlist; 478 hold buffers in the clock tree repair; clk_core mean insertion 2.822 ns; setup -0.490 after the global route repair on 536 endpoints before it; hold -0.335 at u_intake1/word_data[29] after it; overflow 411 of it on Metal5),ef23ec8,-0.490,,-0.335,641,,,
top-c14-route,rdr_top,final (detailed route on 12 threads, 5871 s with its fill stages; router violations after 8 iterations 58309 19533 17460 1848 474 174 112 77),ef23ec8,,,,641,77,,
top-c14-eco,rdr_top,eco (the ECO stage on top-c14-route on 12 threads: 449 diodes placed and 79 removed; 12 slew and 5 capacitance misses repaired; hold +0.031 slow +0.030 fast; router 0 violations after iteration 8; its own timing of the repaired layout setup -0.663 (-0.492 before its router); sign-off figures of its layout in signoff-top-thirteenth at 0488bd0: func setup at the slow corner on 119 endpoints; hold met; one capacitance miss (312.8 fF); 26 antenna nets; routing check 0; DRC 0; LVS clean; clock pin slew met),0488bd0,-0.493,-22.06,0.030,,0,1.30414e6,
head-c15,rdr_head,eco (make -j2 signoff from an empty build folder on 8 threads: synthesis to the repaired layout in 1251 s and the three views one corner a session; signoff-head-fourteenth SIGNOFF PASS with every recorded figure as in signoff-head-thirteenth),8d8ecc5,0.367,,0.023,,0,399892,24706
top-c15-grt,rdr_top,grt (make -j2 signoff from an empty build folder on 8 threads; place 1452 s; CTS 475 s; global route 1214 s; overflow and repair as on top-c14-grt: 536 setup endpoints before the repair and setup -0.490 after it),8d8ecc5,-0.490,,,641,,,
top-c15-route,rdr_top,final (detailed route on 8 threads in 3364 s with its fill stages; router violations after 8 iterations 58309 19533 17460 1848 474 174 112 77 as on top-c14-route on 12 threads),8d8ecc5,,,,641,77,,
top-c15-eco,rdr_top,eco (the ECO stage on top-c15-route on 8 threads in 1153 s: 449 diodes placed and 79 removed; 12 slew and 5 capacitance misses repaired; hold +0.031 slow +0.030 fast; router 6450 682 617 125 90 18 12 12 0; its own timing of the repaired layout setup -0.663 (-0.492 before its router); signoff-top-fourteenth SIGNOFF OPEN with 27 checks passed and open only under the mutants antenna slack and electrical rows: func setup -0.493 at the slow corner on 119 endpoints; one capacitance miss 312.8 fF; 26 antenna nets; every recorded figure as in signoff-top-thirteenth),8d8ecc5,-0.493,-22.06,0.030,,0,1.30414e6,
head-c16,rdr_head,eco (make -j2 signoff-top from an empty build folder in a clean clone on 8 threads: synthesis to the repaired layout and the three views one corner a session; signoff-head-fifteenth SIGNOFF PASS with every recorded figure as in signoff-head-fourteenth),c3e2043,0.367,,0.023,,0,3.9989e5,
top-c16-eco,rdr_top,eco (the same make: place 1684 s; CTS 508 s; global route 1086 s with overflow 641; detailed route 3272 s with router counts as on top-c15-route; ECO stage 1295 s with router 0 and its own timing -0.663; signoff-top-fifteenth after signoff-head-fifteenth: SIGNOFF OPEN with 27 checks passed and open only under the mutants antenna slack and electrical rows; levels lvs power and record pass with each rdr_head at 9.383 mW; every recorded figure as in signoff-top-fourteenth),c3e2043,-0.493,-22.06,0.030,641,0,1.30414e6,
