F01: RTL freeze
===============

The RTL is frozen at commit 749839d, the last commit that changed it. The runs since then (r03 and r04) call for no RTL change: setup and hold are met in the functional mode, coverage and mutants pass, and the structure and crossing checks pass. The open items (core clock insertion, clock-pin slew at the registers, slew at antenna diodes, global route overflow) lie in the clock structure and the layout. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

The outline follows from the measured standard-cell area at the floorplan of run r04, at 55% starting utilization and a 4:1 aspect:

=================================  ==========================================================
figure                             value
=================================  ==========================================================
standard-cell area, scan flops in  1,140,803 um2, of which 152,671 um2 from the scan swap
SRAM area, ten macros              2,845,385 um2
core                               5385.68 x 1346.40 um, 7,251,280 um2
die                                5405.92 x 1368.16 um, 7,396,164 um2
starting utilization               54.97%
aspect of the core                 4.0001
=================================  ==========================================================

The outline is fixed from here on. The locked limits do not yet hold it.
