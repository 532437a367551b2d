Design review
=============

The plan was reviewed before any design work by working concrete cases through it: throughput and buffer sizes against the load, the loop and merge latencies, the clock gates' conditions, the reset and mode changes, the clock, port and floorplan budgets. Each finding below was shown by a failing case and fixed in the plan before the RTL was written. A second reading of the plan gave the cases S1 to S5. The last column names the bench run of the Limmat-CMB verification plan, the assertion or the layout run that covers the finding.

===  ==========================================================================  ========  ==========================================================================  ====================================================
#    failing case                                                                severity  fix                                                                         covered by
===  ==========================================================================  ========  ==========================================================================  ====================================================
R1   A root that pops one item a cycle, with markers taking pops too, gets       serious   Markers become each edge's bound at the leaf and never take a pop. The      ``test=workload`` (figure at 1.1 events a cycle,
     1.115 items a cycle at a 16-cycle quiet time against 1.0 served, and the              root takes one head from each half in a cycle while both lie in the         no drop), ``test=sparse``
     deskew FIFOs fill in about 0.35 ms.                                                   current symbol, and the accumulator adds two weights a cycle.
R2   Edges registered at both ends with two-entry skid buffers carry two items   serious   Credits with a four-entry buffer at each consumer, which covers the         ``test=burst``; edge buffer overflow assertion
     in four cycles, half the load.                                                        four-cycle round trip.
R3   Counting the loop latency from the next symbol's first item puts the        serious   A symbol closes when the root's head or bound passes slot 16; guard         loop-latency assertion, ``test=adapt``
     offset change 13 cycles after the last metric update when guard photons               photons count only as background. The chain is 8 cycles.
     or markers come first.
R4   A gate enable that sees only the FIFOs and the mailbox freezes an event     serious   The enable takes every stage's valid bit, held two cycles past the last,    gate-idle assertion in every run, ``test=sparse``
     in the SRAM read or prefetch stage, or a loop result between stages.                  and stays open during flushes and resets.
R5   A channel dark since reset sends no marker, and a decoder stall longer      serious   One free-running tagger time extends every tag and bounds every marker.     ``test=sparse`` (dark channel), ``test=wraps``,
     than one tag wrap loses the epoch.                                                    A full output buffer drops whole symbols, so the merge never stalls on      ``test=link``
                                                                                           the decoder.
R6   ``dec_ready`` registered at the pin makes the link repeat or lose a beat,   serious   ``dec_ready`` loads the output register from the pin; a registered copy     ``test=link``; port timing of ``dec_ready``
     or send every other cycle.                                                            paces the reads.
R7   A disabled channel's deskew and leaf items stay behind its closed gate      serious   Disabling flushes the channel with its gate open; an item behind the        ``test=disable``
     and corrupt the open symbol when it is enabled again.                                 accumulator's symbol is dropped and counted.
R8   A tagger reset clears the write pointer while a disabled channel's read     serious   Every reset that clears a crossing into the core forces every gate open     ``test=reset_tag``, ``test=reset_all``
     side keeps its old pointer behind a closed gate: phantom entries.                     while it lasts.
R9   Enable flops one leaf buffer after the gate give 1.0 ns of skew against     serious   Ungated flops sit on taps balanced to the gated leaves.                     own clock report on the routed layout
     0.6 ns.
R10  One scan clock on all three trees judges APB and decoder port registers     serious   One 40 ns scan clock for each clock port.                                   sign-off timing in shift mode (clocks check)
     against one mean 1.9 ns apart.
R11  Core insertion at 0.3 ns/mm and a merge leaf tree over 4 mm give 3.6 to     serious   All tree nodes in the merge region; feed and trunk at double width and      own clock report at the clock tree and after routing
     4.6 ns against 4.0.                                                                   spacing, budget 3.4 ns at 0.38 ns/mm.
R12  A register bus through gated stages never answers the first write after     serious   Bus stages and per-region registers on ungated taps.                        first APB access after each reset in
     reset, with every gate closed.                                                                                                                                    ``test=reset_*``
R13  Two unturned output SRAMs need 1,366 um beside the deskew row, which        minor     Output SRAMs turned like the deskew SRAMs.                                  floorplan check and the placed layout picture
     leaves 1,314 um.
S1   A sparse channel's event waits in the merge buffer while its own stages     serious   A credit not yet returned counts as work that holds the channel's gate      ``test=sparse``; gate-idle assertion
     empty, its gate closes, and the returned credit is lost; after four such              open.
     events the channel, and with it the merge, stops.
S2   A window with every telescope shuttered gives ns = 0 and weight 0 on        serious   Weights start at 1.0 (4096) and never fall below one LSB, so every photon   ``test=adapt`` (shuttered window, then recovery)
     every channel, so every later symbol is an erasure and the estimators                 adds to the metrics.
     never recover.
S3   A tagger reset alone sets the tagger time back to epoch 0 while the core    serious   A tagger reset also clears every channel's data path, the tree and the      ``test=reset_tag``
     keeps its clamps and current symbol, so output stops for as long as the               accumulator, with the gates forced open; the accumulator restarts from the
     block had run.                                                                        first new bound, and the grid phase is written again.
S4   With every channel disabled, unlimited bounds let the accumulator close     serious   While no channel is enabled the accumulator is idle and closes nothing;     ``test=disable``
     empty symbols faster than real time, so a channel enabled later has its               on the next enable it starts from the first head or bound.
     events dropped as late.
S5   Dropped symbols shift every later symbol's place in the decoder's stream,   serious   Each run of dropped symbols is kept in a gap queue and sent as as many      ``test=link``
     with no sign at the link.                                                             all-zero symbols in its place; a gap that can't be kept sets
                                                                                           ``POSITION_LOST``.
===  ==========================================================================  ========  ==========================================================================  ====================================================

Checked and found sound: the 26.5 Msymbol/s link against 25 Msymbol/s, four tagger cycles a symbol, the 64-unit grid move at each tag wrap, 38.6 us of deskew, 1,024 output words, the flop FIFO drain rate, the area and outline (6.88 mm2, 5.25 x 1.31 mm), the pin counts on each edge, met5 straps on a turned SRAM's met4 rails, the SRAM read at 5.3 ns with derate against 8.7 ns, the tagger input window at 2.5 ns insertion (hold +0.23 ns), the gate enable slack in both modes, the tree hops, the gated share and the cell estimate.

Results on the routed layout
----------------------------

The tests and runs named in the table were run on the RTL of commit b44523a (bench) and on the routed layouts of runs r03, r04 and r05.

=====  =======================================================================  ==========================
#      result                                                                   state
=====  =======================================================================  ==========================
R1     ``test=workload`` merges 1092 events per 1000 core cycles with none      met
       dropped, against the goal of 1000
R2     ``test=burst`` passes; the edge buffer overflow assertion never fires    met
R3     the loop-latency assertion holds in every run                            met
R4     the gate-idle assertion holds in every run                               met
R5     ``test=sparse``, ``test=wraps`` (two tag wraps) and ``test=link`` pass   met
R6     ``test=link`` with random ``dec_ready`` passes; ``dec_ready``'s port     met
       timing meets setup and hold at the slow corner (sign-off, r05)
R7     ``test=disable`` passes                                                  met
R8     each reset alone and all together at their minimum lengths in            met; random start states
       mid-traffic pass (``test=reset_tag`` at several phases of a FIFO         only in the gate-level
       transfer), and the reset X check finds no unknown control output         runs, not every cycle of
                                                                                a transfer
R9     core skew over gated and ungated registers 0.84 ns routed, 0.54 ns at    miss, listed as pending
       the clock tree (clock report, r05); 0.38 ns in r04
R10    shift-mode port timing against each port's own scan clock meets setup    met
       and hold at every corner (sign-off, r05)
R11    core insertion 6.62 ns against 4.0 ns (clock report, r05)                miss, listed as pending
R12    ``test=reset_core`` makes an APB access in the first cycle after the     met for the core reset;
       core reset, and the reset X check's first access after each reset        no run accesses every
       completes                                                                region with all idle
=====  =======================================================================  ==========================

Closure review
--------------

A review of the routed layout of run r06 and of its sign-off run, made after the RTL freeze, worked the same kind of cases through the flow and the layout: the flow's timing against sign-off's, the clock's stages against its budget, the gate enables, the shift-mode exceptions, the global routes and the verification that sign-off's mutants leave. Each finding below was shown by a failing case on that layout or on the frozen RTL. A finding found by measuring the block's own workloads is added as P1, and one found by the sign-off run of the release layout (run r11) as C7.

===  ==========================================================================  ========  ==========================================================================  ====================================================
#    failing case                                                                severity  fix                                                                         covered by
===  ==========================================================================  ========  ==========================================================================  ====================================================
C1   The flow extracts every corner with one nominal rule file; on r05 it read   serious   Each corner is extracted with the kit's rules for it (maximum RC at ss,     run record C02 (correlation on r06)
     a tagger input's hold as +0.013 ns where sign-off read -0.332 ns, and on              nominal at tt, minimum at ff) and sign-off's cut resistances, in the final
     r06 setup as 0.000 ns for -0.067 ns.                                                  stage, the routed repair and the clock report.
C2   The router lays the clock trunk's long runs on met1 at about 1.7 ohm/um,    serious   The trunk's nets are held to met3 and met4 and every clock net is routed    run record C03; clock stage report
     0.16 to 0.22 ns of wire a stage.                                                      first.
C3   The tree builder's cells join no fence and stand in the channels, up to     serious   Each tree cell moves towards its loads and joins their fence; the trunk is  run record C03; clock report; plan picture
     1.1 mm from their loads; 2,004 added leaf buffers cost one more level,                built of paired stages; the leaf trees aim at 0.25 ns edges.
     and the core insertion is 6.61 ns against 4.0 ns.
C4   The gate enables' slack is nowhere reported at every corner and mode,       minor     The clock report gives each gate's enable setup and hold slack at ss, tt    clock report (run record C04)
     although the requirements allow no negative slack on any of them.                     and ff in both modes, with the gate's and the launching register's clock.
C5   The shift constraints drop hold between the three scan clocks, so 20 of     serious   The clock-to-clock exceptions are removed and every hop is timed through    own scan hop check (run record X01); sign-off
     the 21 chain hops between trees have no hold check from their lockup                  its lockup latch; hold stays false only from the tagger and APB clocks to   timing in shift mode
     latch; a hop without its latch misses hold by 1.152 ns at ss and would                the named receivers of the crossings into the core, which no scan flop
     go unseen.                                                                            samples while ``scan_en`` is high.
C6   Global routing overflows by 441 tracks, mostly horizontal, in the north     minor     The tree cells leave the channels (C3); the rest is listed with its         congestion picture; flow check
     band beside the output SRAMs and in the south band by the tagger region.              picture.
C7   Sign-off's electrical check finds 977 clock-tree pins over the 0.5 ns     serious   Feed and trunk stages of at most 0.7 mm; every tree cell over 0.25 pF on    run record C05; ``make slew-nets``; sign-off
     slew limit at ss on the release layout (run r11): the feed's stages step              placement parasitics shares its loads with copies of itself, a wide         electrical
     between met3 tracks through a via pair at every power stripe, and the                 leaf's second half moves to a copy of its driver, early leaves get delay
     nets above the moved leaf drivers carry 0.5 to 0.73 pF on one clkinv_16.             cells, and the routed repair aims 10% under the slew limit.
V1   No run brings a channel's ``B`` to its saturation value, so an inverted     minor     The saturate run sends 1,106,103 events of channel 0 at one event a tagger  ``test=saturate`` (extra bench of the sign-off
     bit of the value 2^20 - 1 changes no result (sign-off mutant 6).                      cycle, split by two tagger resets into three stretches; ``B`` saturates at  configuration)
                                                                                           the last symbol of one window, and ``WEIGHT`` is read exactly.
P1   An enabled channel whose photons stop keeps its gate open 88 to 100% of     minor     None in the frozen RTL: every symbol result counts as work for every        power workloads (run record W01)
     the time, because every symbol result (one each 4.24 core cycles while                enabled channel. The saving is measured per workload and stated in the
     any channel has seen a tag) counts as work for it; the tagger clock has               integration notes.
     no gate (59.5 mW at typical).
===  ==========================================================================  ========  ==========================================================================  ====================================================

Each finding's state on the layout of run r13 (commit de1e597, run record C05); the release layout of runs r09 to r11 (run record R10) differed in C3, C6 and C7:

===  ===================================================================================================================
#    state on the layout of run r13
===  ===================================================================================================================
C1   Closed. The flow's final slack is 0.000 ns of setup and +0.065 ns of hold; sign-off reads every setup and hold
     item met at ss, tt and ff in both modes (+0.073 ns of hold at ff). The correlation itself was measured on r06
     (run record C02); on slew, sign-off's extraction reads about 8% more than the final stage's on long nets, which
     the routed repair now keeps in hand (run record C05).
C2   Closed. The trunk stays on met3 and met4; routed, the feed and trunk take about 0.55 ns/mm (run records C03 and
     C05).
C3   Open in part. The tree cells stand in their fences (plan picture) and the core skew is 0.597 ns, but the core
     insertion is 5.26 ns against 4.0 ns; it is in the pending list with its attempts.
C4   Closed. The clock report's table of the nine gates' enables: least slack 0.648 ns.
C5   Closed. Shift mode times all 21 hops: least hold 0.35 ns and least setup 13.14 ns at ss and ff
     (``make scan-hops``), and sign-off's shift-mode slack items all pass.
C6   Open. 170 tracks of overflow, 162 on horizontal edges (congestion picture); the router then finds no
     violation. Listed as pending.
C7   Open in part. 2 pins over the slew limit at ss, where the release layout had 977: the two leaf drivers of
     the merge region's tree that clock the scan lockup latches of two chain hops into channels 1 and 3, 0.8 and
     1.6 mm from the rest of their net. Listed as pending with its attempts.
V1   Closed. Sign-off's mutants: 30 of 30 caught, and 19 of 20 in the control logic, where the one survivor is
     a channel tracker's ``filter_done`` stuck at 0 (run record B03).
P1   Stays as designed in the frozen RTL; the power of each workload is given in the integration notes.
===  ===================================================================================================================
