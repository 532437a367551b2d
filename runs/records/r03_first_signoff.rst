R03 and R04: first whole sign-off on a routed layout, and its follow-up
=======================================================================

Run r03 is the flow of commit 78c509e taken to a filled, extracted layout and GDS, then the whole sign-off command on it in both modes at every corner. The continuous-integration script, run on a clean clone of commit c30a736, rebuilt it and wrote a byte-identical final DEF, so the layout follows from the committed scripts (the constraint change of that commit touches only the shift mode, which no layout stage reads).

Flow figures
------------

The layout stages time the functional mode at ss_100C_1v60 with the scan enable left free, so that the nets behind it are buffered and the shift paths get hold repair. Their reports therefore also hold scan hops timed at the functional period, which the sign-off's shift mode times at 40 ns.

========================  ===========  ===========  ==========  =========================================
stage                     setup WNS    setup TNS    hold WNS    other
========================  ===========  ===========  ==========  =========================================
placement                 -0.648 ns    -14.342 ns   0.114 ns    channel 7 deskew read pointer
scan stitch               -0.081 ns    -0.292 ns    0.107 ns    ten chains of 2440 to 2441, 21 lockups
clock tree                0.000 ns     0.000 ns     0.069 ns    16 delay cells balance the leaf trees
global route              -0.102 ns    -0.441 ns    0.077 ns    overflow 200 tracks on single edges
detailed route            n/a          n/a          n/a         0 violations, 0 antennas, 0 opens
routed repair, extracted  0.000 ns     0.000 ns     0.023 ns    at the final stage after fill
========================  ===========  ===========  ==========  =========================================

The global route's 200 tracks of overflow are against the adjusted capacity, one or two tracks on single gcell edges that all still had free tracks; the router closed with no violation. The growth from 77 (run r02) comes from the scan chains, which now jump from a core piece to a tagger piece and back in every chain, so that each chain begins and ends on the core tree.

Clock report (routed, final SPEF)
---------------------------------

=======================  ==========  ==========  =======
figure (ss_100C_1v60)    r03         r04         limit
=======================  ==========  ==========  =======
core insertion           6.03 ns     6.08 ns     4.0 ns
core skew                0.40 ns     0.38 ns     0.6 ns
tagger insertion         2.98 ns     2.51 ns     3.5 ns
tagger skew              0.25 ns     0.23 ns     0.5 ns
gated share              89.0%       89.0%       75%
=======================  ==========  ==========  =======

Sign-off
--------

The whole run on r03 took 69 minutes at eight jobs and ended in SIGNOFF FAIL with 19 checks passed: lock, design, bench, size, coverage, structure, grid, equiv, rtl, macros, placement, antenna, gatesim, power, mutants, ir (0.05% drop), lvs, routing and goals. It failed or could not finish:

==============================  ==============================================================================
check                           result on r03
==============================  ==============================================================================
crossings                       one entry matched nothing: it named a chain end on the tagger tree, which the
                                new chain order no longer has; dropped, and 11 of 11 items then passed
drc                             32 npc.2 violations beside sky130_fd_sc_hd__conb_1, whose placement padding
                                was set at placement only and lost in later legalizations
timing group                    the timer had not finished after 60 minutes: the four shift-mode hold
                                exceptions through every D pin (25,759 pins) slowed it past its limit
==============================  ==============================================================================

The padding is now set in every stage that legalizes, and the shift mode drops hold between the scan trees clock to clock, with its reason written above the exceptions. Run r04 is the same flow with these two changes. Its timing group, run alone, finished in 14 minutes:

::

    PASS  corners      12 of 12 items passed
    FAIL  slack        35 of 36 items passed
            fail hold/shift/ff_n40C_1v95: -0.001468 ns (at least 0), tag_rst_n to u_reset.u_tag_sync.stage1$_DFF_P_/D
    FAIL  clocks       20 of 22 items passed
            fail slew/func/tt_025C_1v80: 378.46 ps (at most 150), u_merge.u_decision.queue_entry[6][191]$_DFFE_PP_/CLK; 10695 of 24425 pins over
    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 24 pins over; worst ANTENNA_139/DIODE 0.549 ns (at most 0.5)
    FAIL  sdc          20 of 22 items passed
            fail input_delay/func: scan_in[0], ... no [[timing.port]] gives input_ns

The reset's shift-mode hold check and the scan ports' functional budget were mended in the constraints and the configuration afterwards (commit 49b4787); the slack check then passed all 36 items on the same layout. The resets are now asynchronous inputs in shift as in the functional mode (commit 694b700), and the sdc check still asks a budget for the scan ports in the functional mode, which the specification does not give (listed as pending). The continuous-integration script passed on a clean clone of commit 694b700 in 15 minutes. The DRC of r04 had not finished when this record was written.

What failed or went unchecked
-----------------------------

- The core clock insertion misses by about 2 ns (record C01).
- Clock-pin slew at typical misses. A tree built for 150 ps at the slow corner (a trial on the placement of this run) overflowed global route by 3,880 tracks, so it was not kept.
- 24 antenna diodes added by the router after the last repair see 0.549 ns of slew.
- Global route ends with 148 tracks of overflow against the adjusted capacity; detailed routing closes.
- Power and IR drop rest on the SRAMs' stated 5 mW each and their typical Liberty; IR drop is static with ideal supplies on the met5 pins.
- The whole sign-off was not run again on r04; its figures for bench, gatesim, equivalence, power, IR and LVS are those of r03.
