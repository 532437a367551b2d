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
