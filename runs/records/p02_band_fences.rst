P02: global route overflow from logic in the SRAM row
=====================================================

The first flow (commit c0321c4) fenced each channel to its column but let top-level cells without a path of their own, repair buffers and part of the merge logic stand anywhere. Global route then overflowed by about 22,900 tracks. About 3,600 nets crossed the top edge of the SRAM row, against about 3,200 tracks, because the SRAMs block met1 to met4 and every wire between the bands must use the 60 um gaps.

Each channel now has a south fence (capture, flop FIFO, mapping, the deskew write side and the strip beside the write port) and a north fence (everything else and the strip beside the read port). The merge tree's sinks keep to the ends of the middle column's north band, the rest of the merge region to its middle and to the block between the output SRAMs, and the tagger time to the middle of the south band. Cells without a path of their own join the fence of most of their neighbours, and buffers follow their connections. Synthesis keeps every module's border, so that no logic shared between channels is left at the top. The global router keeps to the technology's tracks.

================================  ==================  ===================
figure                            c0321c4             e9f2b87
================================  ==================  ===================
global route overflow             about 22,900        59 tracks
placed worst setup slack          not recorded        +0.316 ns
worst setup slack, stitched       not recorded        0.000 ns
worst setup slack, global route   not recorded        -0.037 ns
================================  ==================  ===================

The 59 tracks left over all lie on single gcell edges (at most two tracks over each) in the south band east of the tagger time, where the tagger time's bus to channels 4 to 7 is buffered through channel 4's write side; every such edge still had free tracks. The placed figures are at ss_100C_1v60 with 5% OCV and 0.28 ns of setup uncertainty, with scan flops and clock gates in, before the clock tree (ideal clocks).
