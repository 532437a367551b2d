S01: first synthesis at full size and the channel count
========================================================

The whole RTL of commit dd6431f was synthesized at the slow corner with the project's synthesis settings (registers kept under their RTL names, the regional gates kept), for three values of ``CHANNELS``:

==========  ========  ==========  ===================
CHANNELS    cells     registers   cell area (um2)
==========  ========  ==========  ===================
4           38,156    11,941      2,184,039
8           72,903    22,621      3,755,030
9           85,561    27,614      4,223,776
==========  ========  ==========  ===================

``CHANNELS`` stays at 8. The requirements put the block at about 85,000 cells with ten SRAMs as placed, and placement adds port, slew and timing-repair buffers to the synthesized count (see the placement runs for the placed count). Nine channels would give 85,561 cells before placement, well above 85,000 once placed, and eleven SRAMs. The area figures include the SRAMs.
