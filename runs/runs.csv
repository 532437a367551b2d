run,commit,stage reached,setup WNS (ns),setup TNS (ns),hold WNS (ns),global route overflow,router DRC,std-cell area before fill (um2),record,note
s01,dd6431f,synthesis,,,,,,909645,s01_first_synthesis,"72,903 cells at CHANNELS=8; area from the synthesis report, SRAMs excluded"
p01,c0321c4,global route,not recorded,not recorded,not recorded,about 22900,,,p02_band_fences,first floorplan with channel fences only
p02,e9f2b87,global route,-0.037,-0.091,0.118,59,,1541404,p02_band_fences,band fences; placed WNS +0.316 and stitched 0.000 before the clock tree
c01,1a104f3,final (filled and extracted),0.000,0.000,0.058,138,0,1573531,c01_core_clock_trunk,first routed layout; core clock insertion 5.90 ns routed
r02,75f3cbf,final and GDS,-0.074,-0.074,0.049,77,0,1549901,r02_first_signoff,merge gate at the clock root; flow figures with scan_en free (see record)
