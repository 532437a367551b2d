run,commit,stage reached,setup WNS (ns),setup TNS (ns),hold WNS (ns),global route overflow,router DRC,std-cell area before fill (um2),record,note
s01,dd6431f,synthesis,,,,,,909645,s01_first_synthesis,"72,903 cells at CHANNELS=8; area from the synthesis report, SRAMs excluded"
p01,c0321c4,global route,not recorded,not recorded,not recorded,about 22900,,,p02_band_fences,first floorplan with channel fences only
p02,e9f2b87,global route,-0.037,-0.091,0.118,59,,1541404,p02_band_fences,band fences; placed WNS +0.316 and stitched 0.000 before the clock tree
c01,1a104f3,final (filled and extracted),0.000,0.000,0.058,138,0,1573531,c01_core_clock_trunk,first routed layout; core clock insertion 5.90 ns routed
r02,75f3cbf,final and GDS,-0.074,-0.074,0.049,77,0,1549901,c01_core_clock_trunk,merge gate at the clock root; flow figures with scan_en free
r03,78c509e,whole sign-off,0.000,0.000,0.023,200,0,1495028,r03_first_signoff,routed repair; chains end on the core tree; sign-off FAIL (DRC 32 npc.2; timing timed out)
r04,c2154bb,sign-off checks run alone,0.000,0.000,-0.0015,148,0,1513400,r03_first_signoff,tie-cell padding in every stage; shift hold miss on tag_rst_n at ff; clock slew and diode slew open
r05,407e86d,whole sign-off,0.000,0.000,0.013,441,0,1550100,r05_clock_leaves,"leaf clock buffers beside registers; and2_0 kept out; sign-off FAIL on slack (setup -0.069, hold -0.332 ns, sign-off timing), electrical slew open; DRC and LVS clean"
r06,87c7dbb,whole sign-off,0.000,0.000,0.012,441,0,1550600,r06_tagger_hold,routed repair with 0.45 ns of hold margin at the tagger inputs; sign-off OPEN: setup -0.067 ns (listed) and clock-tree slew (listed); hold met; DRC and LVS clean
r07a,trial on 5e04e0f,global route (stopped),,,,20172,,,c03_core_clock_budget,"every clock net above the registers held to met3 and met4 with fitted wire values; global routing overflowed"
r07b,trial on 5e04e0f,final (filled and extracted),-1.79,,,227,0,,c03_core_clock_budget,"trunk on met3 and met4 routed first; tree cells moved to their loads; core insertion 6.45 ns and tagger 6.29 ns at ss"
r07c,trial on 5e04e0f,final (filled and extracted),-1.67,,,555,0,,c02_extraction_correlation,"r07b with the fitted wire values in the estimates"
r07d,trial on ff84507,final (filled and extracted),-0.184,-8.861,0.013,169,0,,c03_core_clock_budget,"first tree cells left in place; core insertion 6.13 ns and skew 0.94 ns at ss"
r07e,trial on fa8e320,final (filled and extracted),-0.166,-3.228,0.004,160,0,,c03_core_clock_budget,"paired trunk stages; core insertion 5.91 ns"
r07f,trial on fa8e320,final (filled and extracted),0.000,0.000,0.020,166,0,,c03_core_clock_budget,"paired stages to 1.4 mm; core insertion 6.26 ns and skew 1.18 ns"
r07g,4ebbf68,final (filled and extracted),0.000,0.000,0.038,150,0,,c03_core_clock_budget,"leaf trees at 0.3 ns edges; core insertion 5.69 ns and skew 0.83 ns"
r07h,trial on 4ebbf68,final (filled and extracted),0.000,0.000,0.021,128,0,,c03_core_clock_budget,"first cells beside their gates; core insertion 5.43 ns and skew 0.81 ns"
r07j,28d7fdf,final (filled and extracted),0.000,0.000,0.020,177,0,,c03_core_clock_budget,"leaf trees at 0.25 ns edges; core insertion 5.63 ns and skew 0.60 ns; sign-off slack passes and 977 clock pins over the slew limit"
r07l,trial on 28d7fdf,final (filled and extracted),0.000,0.000,0.038,86,0,,c03_core_clock_budget,"r07h with the placer's routing target at 0.75; core insertion 5.34 ns and skew 0.92 ns"
r07o,a7d2dbe,final (filled and extracted),-0.002,-0.002,0.053,216,0,,c03_core_clock_budget,"tree builder placing inside the fences; trunk stages to 1.0 mm; core insertion 5.99 ns and skew 1.24 ns; 54 pins over the slew limit in the flow's extraction"
r07u,trial on a7d2dbe,final (filled and extracted),0.000,0.000,0.043,120,0,,c03_core_clock_budget,"moved tree cells with overloaded drivers copied; tagger root driver overloaded; core insertion 5.88 ns and skew 1.40 ns"
r08,a7d2dbe,final (filled and extracted),-0.002,-0.002,0.053,216,0,,c03_core_clock_budget,"r07o's distribution from a clean checkout; sign-off slack met, 84 pins over the slew limit at ss, clock-pin slew at tt 215 ps and core port skew 0.587 ns"
r08b,trial on a7d2dbe,final (filled and extracted),-0.112,-1.640,0.002,201,0,,c03_core_clock_budget,"one more trunk stage a side and three cells at the root; core insertion 6.61 ns; 104 pins over the slew limit in sign-off"
r09,7b9d852,sign-off (whole run),0.000,,0.038,177,0,,r10_release,"release layout from a clean checkout; SIGNOFF FAIL on the record of r06 (27 passed, electrical open); equivalence step refused the paired trunk inverters until they were folded"
r10,cbf08e5,sign-off (whole run with --record),0.000,,0.038,177,0,,r10_release,"the same final DEF from a clean checkout; whole sign-off run with --record: SIGNOFF OPEN, 27 passed, electrical open on its listed slew item; figures written to runs/signoff.csv"
r11,e7fbc26,sign-off (whole run with --release),0.000,,0.038,177,0,,r10_release,"the same final DEF from a clean checkout of the release candidate; release bars: SIGNOFF FAIL, 28 passed, electrical failed on its listed slew item, record matched r10"
r12a,trial on 4f22620,final (filled and extracted),0.000,0.000,0.014,168,0,,c05_clock_tree_slew,"trunk's rule at double width only; 948 pins over the slew limit in the flow's extraction; core insertion 5.59 ns and skew 0.564 ns"
r12b,trial on 4f22620,final (filled and extracted),0.000,0.000,0.030,191,0,,c05_clock_tree_slew,"r12a with tree cells over 0.35 pF copied; 12 pins over the slew limit; core skew 0.853 ns"
r12c,trial on 4f22620,final (filled and extracted),0.000,0.000,0.046,157,0,,c05_clock_tree_slew,"r12a with trunk stages of 0.7 mm; 861 pins over the slew limit, none on the feed or trunk; core skew 0.921 ns"
r12d,trial on 4f22620,final (filled and extracted),0.000,0.000,0.038,157,0,,c05_clock_tree_slew,"r12b and r12c; 3 pins over the slew limit; core skew 0.956 ns; global-route hold -0.034 ns"
r12e,trial on 4f22620,final (filled and extracted),0.000,0.000,0.022,148,0,,c05_clock_tree_slew,"r12d with delay cells at early copies; 1 pin over in the flow, 3 in sign-off's timing checks; core skew 0.649 ns"
r12f,trial on 4f22620,final (filled and extracted),-0.017,-0.017,0.037,155,0,,c05_clock_tree_slew,"r12e with a buffer to a far single load and six rounds of routed repair; 4 data pins over the slew limit; core skew 0.691 ns"
r12g,trial on 4f22620,final (filled and extracted),0.000,0.000,0.047,131,0,,c05_clock_tree_slew,"r12f with copies above 0.30 pF; no pin over in the flow, 1 in sign-off's timing checks; core skew 0.821 ns"
r12h,trial on 4f22620,final (filled and extracted),0.000,0.000,0.049,149,0,,c05_clock_tree_slew,"r12g with wide leaves on copies and delay cells at every early leaf; 7 pins over; core skew 0.693 ns"
r12i,trial on 4f22620,final (filled and extracted),0.000,0.000,0.065,170,0,,c05_clock_tree_slew,"r12h with copies above 0.25 pF and double-drive leaf delay cells; 1 pin over in the flow, 3 in sign-off's timing checks; core insertion 5.26 ns and skew 0.594 ns; the same final DEF with eight threads"
r12j,trial on 4f22620,final (filled and extracted),-0.926,-32.253,0.022,140,0,,c05_clock_tree_slew,"r12i with loads cut where the larger part's estimate is least; upper levels overloaded; core skew 1.066 ns"
r12k,trial on 4f22620,final (filled and extracted),0.000,0.000,0.026,265,0,,c05_clock_tree_slew,"r12i with loads far from the median copied alone and routed repair at 0.45 ns; 28 pins over; core skew 0.786 ns"
r12l,trial on 4f22620,final (filled and extracted),0.000,0.000,0.032,221,0,,c05_clock_tree_slew,"r12k with only isolated leaf drivers copied alone; 18 pins over; core skew 0.794 ns"
r12m,trial on 4f22620,final (filled and extracted),0.000,0.000,0.065,170,0,,c05_clock_tree_slew,"r12i with routed repair at 0.45 ns; no pin over in the flow, 2 clock pins in sign-off's timing checks (0.528 and 0.511 ns); core insertion 5.26 ns and skew 0.594 ns"
r12n,trial on 4f22620,final (filled and extracted),0.000,0.000,0.017,133,0,,c05_clock_tree_slew,"r12m with loads cut at any gap over 600 um; 34 pins over; core skew 0.836 ns"
r12o,trial on 4f22620,final (filled and extracted),0.000,0.000,0.067,176,0,,c05_clock_tree_slew,"r12m with wide parts of leaf drivers cut again; the two far pins cleared, the net two levels up over; core skew 1.190 ns"
r12p,trial on de1e597,final (filled and extracted),-3.229,-3.229,0.050,186,0,,c05_clock_tree_slew,"r12m with each lockup latch beside its launching flop; no clock pin over the slew limit in the flow, but the flow times a lockup latch's long hop to an APB flop at the functional clocks (-3.2 ns); core skew 0.633 ns"
r14s1,trial on c1239cc,clock tree,,,,,,,c06_script_leaf_trees,"script leaf trees, three levels with paralleled root drivers; the timer reads four clkbuf_16 in parallel on 0.47 pF at 0.71 ns of slew"
r14s2,trial on c1239cc,clock tree,,,,,,,c06_script_leaf_trees,"three levels, one cell per net; a channel's root clkinv_16 drove 0.9 pF over 39 region drivers"
r14s3,9a078a5,final (filled and extracted),0.000,0.000,0.057,157,0,,c06_script_leaf_trees,"script leaf trees, four levels; no clock pin over the slew limit; core insertion 4.92 ns and skew 0.890 ns"
r14s4,trial on 9a078a5,final (filled and extracted),-0.021,-0.036,0.067,159,0,,c06_script_leaf_trees,"r14s3 with the lockup chains on a root driver and the root at 0.06 pF; core skew 0.800 ns; 9 data pins over the slew limit in channel 3"
r14a,trial on 7154c31,final (filled and extracted),-0.140,-0.242,0.064,155,0,,c07_clock_distributions,"routed trunk and tree builder's leaves of r13, lockup latches beside their launching flops, both modes in the flow; 64 pins over the slew limit, core insertion 5.232 ns, skew 0.541 ns"
r14c,7154c31,final (filled and extracted),-0.139,-0.493,0.085,53,0,,c07_clock_distributions,"trunk drawn on met3 tracks, 0.55 mm stages of two inverters, tree builder's leaves; routed repair undid every round, 103 pins over the slew limit; core insertion 4.794 ns, skew 0.606 ns"
r14d,trial on 7154c31,final (filled and extracted),0.121,0.000,0.084,167,0,,c07_clock_distributions,"r14c with the script's leaf trees; no pin over the slew limit; core insertion 4.828 ns, skew 0.699 ns"
r14e,trial on 7154c31,final (filled and extracted),0.044,0.000,0.085,156,0,,c07_clock_distributions,"r14d with 1.1 mm stages of three inverters; root net 1.73 mm, 11 pins over the slew limit; core insertion 4.692 ns, skew 0.726 ns"
r14f,trial on 7154c31,final (filled and extracted),0.127,0.000,0.086,398,0,,c07_clock_distributions,"r14e with the tree builder's leaves; 11 pins over the slew limit on the root net; core insertion 4.709 ns, skew 0.615 ns"
r14g,trial on 7154c31,final (filled and extracted),0.073,0.000,0.087,135,0,,c07_clock_distributions,"r14e with one more stage a side at the root and two rounds of leaf delay cells; root edge 0.496 ns; core insertion 4.786 ns, skew 0.461 ns; global routes -0.006 ns"
r14h,trial on 7154c31,final (filled and extracted),-0.260,-2.429,0.085,786,0,,c07_clock_distributions,"r14g's trunk with the tree builder's leaves; 36 pins over the slew limit; core insertion 4.616 ns, skew 0.559 ns"
r14i,988651b,final (filled and extracted),0.037,0.000,0.085,172,0,,c07_clock_distributions,"two more stages a side at the root; root edge 0.546 ns with the merge region's stage on it, 19 pins over the slew limit; core insertion 5.026 ns, skew 0.452 ns; global routes -0.038 ns"
r14j,trial on 988651b,final (filled and extracted),0.119,0.000,0.050,90,0,,c07_clock_distributions,"r14i with both modes in the flow; global routes +0.134 ns; 9 pins over the slew limit on the root net; core insertion 5.015 ns, skew 0.467 ns"
r14k,trial on 988651b,final (filled and extracted),-0.995,-10.914,0.026,110,0,,c07_clock_distributions,"r14j's flow with one more stage a side and five inverters at the root; the stage before the root at 0.445 ns, the routed repair did not close, 103 pins over the slew limit"
r14l,aeb0780,final (filled and extracted),0.092,0.000,0.055,115,0,,c07_clock_distributions,"first trunk stages 150 um from the root; no pin over the slew limit; core insertion 4.666 ns, skew 0.421 ns; tagger skew 0.521 ns"
r14m,trial on aeb0780,final (filled and extracted),-2.291,-67.766,0.085,not recorded,0,,c07_clock_distributions,r14l with the scan enable free in the flow; global routes -6.871 ns in channel 0's mapping
r14n,trial on aeb0780,stopped at placement,,,,,,,c07_clock_distributions,r14l with the tagger tree's early leaves delayed on the global routes; stopped when r15 showed the scan enable's nets over the slew limit
r14o,trial on aeb0780,final (filled and extracted),-0.288,not recorded,0.085,204,0,,c07_clock_distributions,"scan enable free in placement and in the functional mode's repairs, tagger leaves delayed; global routes -0.634 ns; tagger skew 0.354 ns; 25 pins over the slew limit"
r14p,trial on aeb0780,final (filled and extracted),0.091,0.000,0.068,102,0,,c07_clock_distributions,scan enable free in the global routes' slew repairs and the routed repair; 64 pins over the slew limit on hold buffers of scan hops
r14q,trial on aeb0780,final (filled and extracted),0.106,0.000,0.067,102,0,,c07_clock_distributions,r14p with the routed repair on the enable held; 19 pins over the slew limit on four scan-enable nets
r14r,a0fd3a6,final (filled and extracted),0.131,0.000,0.067,102,0,,c07_clock_distributions,"r14q with a last routed slew round with the enable free; 16 pins over the slew limit on three scan-enable nets; core insertion 4.712 ns, skew 0.463 ns, tagger skew 0.461 ns"
r15,aeb0780,sign-off,0.379,,0.038,,,,c07_clock_distributions,"whole sign-off run on r14l's layout: SIGNOFF FAIL, 28 passed (DRC, LVS among them), electrical failed on 956 scan-enable pins over the slew limit at ss"
r16,cb9c880,sign-off (stopped),,,,,,,c07_clock_distributions,"whole sign-off run on r14r's layout, stopped after its IR check: electrical open on 16 pins of three scan-enable nets at ss (5 at tt and ff), the 20 other checks run by then passed"
r17,6ac22da,sign-off,0.191,,0.043,102,0,,c07_clock_distributions,"make signoff from a clean clone with an empty build folder: SIGNOFF PASS, 28 checks passed; core insertion 4.712 ns, skew 0.463 ns; final DEF MD5 c0a5d7a88faea19b2e6ef333bcbc2fa9"
r18,6ac22da,sign-off (release bars),0.191,,0.043,,0,,c07_clock_distributions,"signoff run --release on r17's build folder: SIGNOFF PASS, 29 checks passed, record check matching r17's figures"
r19,78ac7a6,sign-off,0.191,,0.043,102,0,,c07_clock_distributions,"make signoff from a clean clone of the release commit 78ac7a6 (Release 1.1) with an empty build folder and an empty home folder (83 min): SIGNOFF PASS, 28 checks passed, every figure equal to r17's; final DEF MD5 c0a5d7a88faea19b2e6ef333bcbc2fa9, equal to r17's; of the project's steps only the two clock reports miss (core insertion 4.712 ns)"
r20a,1b82c9e,final,0.101,,0.069,73,0,,x01_shift_hops,"flow trial: chains by slab, the ECO mend as in release 1.1; 22 hops of 2.7 to 69.8 um flop to flop as placed; one o21ai_0 net left at 0.73 ns (2 pins over the slew limit at ss); core insertion 4.390 ns"
r20b,(not committed),final,0.101,,0.069,73,0,,x01_shift_hops,"flow trial: r20a with the mend sizing any driver up; a flop made larger in two rounds was legalized 144 um away and its scan input net stood at 0.86 ns"
r20c,fb26d49,final,0.101,,0.069,73,0,,x01_shift_hops,"flow trial: the mend sizes combinational drivers once; no pin over the slew limit at ss (make slew-nets); final DEF MD5 b43896b66226324e5aaa7010575b50b5"
r20,fb26d49,sign-off,0.184,,0.053,73,0,,x01_shift_hops,"make signoff from a clean clone with an empty build folder (81 min), the layout of r20c bit for bit: SIGNOFF FAIL, 27 passed; crossings failed on four synchronizer first stages launching hops into lockup latches; 8 latches legalized 52 to 163 um from their launching flops; core insertion 4.386 ns"
r21a,(not committed),final,0.060,,0.033,96,0,,x01_shift_hops,"flow trial: latches moved beside their launching flops (13 moved), before the first-stage rule; the routed repair left 36 nets (96 pins) over the slew limit at ss, hold buffers of channel 1's mapping unit above all; the mend's legalizer took a resized xnor2 231 um away"
r21b,(not committed),final,0.060,,0.033,96,0,,x01_shift_hops,"flow trial: r21a with the mend placing its cells on the nearest free site, the search not yet bounded in x: the xnor2 still moved 231 um, 46 nets over the slew limit after the mend"
r21c,(not committed),final,0.060,,0.033,96,0,,x01_shift_hops,"flow trial: r21b with the search bounded and a cell without a free site kept as it was; 92 pins on 36 nets over the slew limit at ss"
r22a,(not committed),final,-1.859,,0.081,147,0,,x01_shift_hops,"flow trial: first-stage rule, latches left to the legalizer; final setup -1.859 ns, 26 nets (69 pins) over the slew limit at ss; not kept"
r22b,642f431,final,0.122,,0.081,81,0,,x01_shift_hops,"flow trial: first-stage rule, latches moved beside their launching flops (within 19 um), mend on free sites; setup at the global routes -0.314 ns; no pin over the slew limit at ss; crossings pass (signoff run --only crossings); core insertion 4.435 ns; final DEF MD5 299ad40533bb6c94c101048e54873a0d"
r22,73ea24d,sign-off,0.234,,0.078,81,0,,x01_shift_hops,"make signoff from a clean clone with an empty build folder and an empty home folder (81 min), the layout of r22b bit for bit (final DEF MD5 299ad40533bb6c94c101048e54873a0d): SIGNOFF FAIL, 27 passed, crossings among them; electrical failed on 3 pins of one tagger-tree net at up to 0.5135 ns at ss; core insertion 4.435 ns, skew 0.469 ns; tagger 3.096/0.491 ns; views check, scan hops, SCAN PASS, XCHECK, EQUIVALENT, exception table (19 exceptions, 15,256 endpoints) and correlation all passed"
r22c,(not committed),final,0.091,,0.081,147,0,,x02_closure_spread,"flow trial: r22a's latch placement (scan(lockup_reach) 0) on the flow of commit 7dfab5d; 19 nets (44 pins) over the slew limit, all in channel 1's fence beside its SRAM's write pins; 4 of 7 routed repair rounds undone; r22a's -1.859 ns not reproduced"
r22d,(not committed),final,-0.987,,,,0,,x02_closure_spread,"flow trial: repair without fences, stray cells moved back into their full fence afterwards (up to 272 um); not kept"
r22e,(not committed),final,0.091,,0.081,147,0,,x02_closure_spread,"flow trial: r22c with the routed repair without fences; every round kept, largest move 15.6 um, no pin over the slew limit"
r22f,(not committed),final,0.059,,0.081,81,0,,x02_closure_spread,flow trial: r22b's layout with the routed repair without fences; no pin over the slew limit
t1,(not committed),final,0.047,,0.082,165,0,,c08_four_stage_trunk,"flow trial: four-stage trunk, feed stage at 1.55 mm, halves' stages in pairs; core insertion 3.751 ns, skew 0.359 ns; tagger 3.104 ns, skew 0.514 ns; 3 pins of the tagger tree over 0.45 ns; global routes -0.012 ns"
t2,(not committed),final,0.187,,0.082,80,0,,c08_four_stage_trunk,"flow trial: t1 with tree cells held to the nearest point of their loads' fence; core 3.667 ns, tagger skew 0.307 ns; the tagger root's net at 0.65 ns"
t3,13c98a1,final,0.214,,0.082,67,0,,c08_four_stage_trunk,"flow trial: feed stage at 1.42 mm, halves' stages single, tree cells in the fence where they stand, tagger skew aim; core insertion 3.787 ns, skew 0.354 ns; tagger 2.535 ns, skew 0.246 ns; no pin over 0.446 ns; final DEF MD5 a3180f28a5fd7a0d8f8a2386cde49ff9"
r23,06c1216,sign-off (stopped),0.214,,0.082,67,0,,c08_four_stage_trunk,"make signoff from a clean clone with an empty build folder and an empty home folder: t3's layout bit for bit; stopped after 25 checks had passed (electrical, slack, clocks, LVS among them) and before DRC ended, once the routed repair without fences replaced the flow"
p1,(not committed),final,0.136,,0.082,60,0,,x02_closure_spread,"perturbation of t3: feed stage one site east; 4 pins of channel 1's deskew over 0.446 ns, up to 0.52 ns"
t4,b8ca20f,final,0.157,,0.082,67,0,,x02_closure_spread,t3's routed database with the routed repair without fences; no pin over 0.446 ns
p1b,(not committed),final,0.183,,0.082,60,0,,x02_closure_spread,perturbation p1 with the routed repair without fences; no pin over 0.446 ns
p2b,(not committed),final,0.035,,0.071,74,0,,x02_closure_spread,"perturbation of t3: both line stages one site toward the middle, routed repair without fences; no pin over 0.446 ns"
r24,b8ca20f,sign-off,0.218,,0.078,67,0,,c08_four_stage_trunk,"make signoff from a clean clone with an empty build folder and an empty home folder (1:20:04), the layout of trial t4 bit for bit (final DEF MD5 1e4a5f4296392df69fea25538fcc3353): SIGNOFF PASS, 28 passed; core insertion 3.787 ns, skew 0.354 ns; tagger 2.535 ns, skew 0.247 ns; every clock target met; every project step passed but the correlation, whose slew ratio read 1.131 against the flow's 1.12 (load_slew325519/X)"
r25,0b95cae,sign-off,0.218,,0.078,67,0,,c08_four_stage_trunk,"make signoff from a clean clone of the release commit (Release 1.2) with an empty build folder and an empty home folder (1:20:37): the layout of r24 bit for bit (final DEF MD5 1e4a5f4296392df69fea25538fcc3353), SIGNOFF PASS, 28 passed, r24's figures; every project check passed"
r26,0b95cae,release,0.218,,0.078,67,0,,c08_four_stage_trunk,"signoff run signoff/limmat_cmb.toml --release on r25's build folder (52 minutes): SIGNOFF PASS with 29 checks passed, its record check matching r25's 17 figures"
n1,(not committed),final,-5.124,,0.095,1910,0,,f02_three_repairs,"first trial of the three repairs: the marker replacement decided in the cycle of the write from the read pointer, whose flops the floorplan put in the channel's north band; placement setup -6.279 ns; sign-off's ir check alone on this layout read 2.36% on VPWR and 2.32% on VGND with the supply at the met5 straps' ends"
n3,5e77468,final,0.070,,0.093,93,0,,f02_three_repairs,"the kept repairs, built from the working tree before it was committed; every stage slack of the flow met, no pin over the slew limit; final DEF equal to r27's (MD5 fcea088ab99f36de55c53dea3d9bd627); sign-off's slack, electrical and clocks checks alone passed on it"
r27,5e77468,sign-off,0.270,,0.088,93,0,,f02_three_repairs,"make signoff from a clean clone with an empty build folder and an empty home folder (2:00:02): SIGNOFF PASS, 28 passed; core insertion 3.764 ns, skew 0.364 ns; tagger 2.395 ns, skew 0.304 ns; IR drop 2.36% and 2.32% with the supply at the straps' ends; every project step passed but the views check of this commit, which took each met5 strap for a whole supply pin; the views check of commit b42c851 passes on r27's views"
r28,5e77468,release,0.270,,0.088,93,0,,f02_three_repairs,"signoff run signoff/limmat_cmb.toml --release on r27's build folder (1:30:52): SIGNOFF PASS with 29 checks passed, its record check matching r27's 17 figures"
n4,be8a5e4,final,,,,,,,f02_three_repairs,"make flow THREADS=8 from a clean clone after a comment-only change of the RTL (output queue): final DEF equal to r27's (MD5 fcea088ab99f36de55c53dea3d9bd627), so every figure of r27 stands"
