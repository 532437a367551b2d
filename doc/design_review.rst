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

A review of the routed layout of run r06 and of its sign-off run, made after the RTL freeze, worked the same kind of cases through the flow and the layout: the flow's timing against sign-off's, the clock's stages against its budget, the gate enables, the shift-mode exceptions, the global routes and the verification that sign-off's mutants leave. Each finding below was shown by a failing case on that layout or on the frozen RTL. A finding found by measuring the block's own workloads is added as P1, one found by the sign-off run of the release layout (run r11) as C7, those found on the layout of run r13 as C8 to C13, and those found after release 1.1 as C14 to C17.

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
C7   Sign-off's electrical check finds 977 clock-tree pins over the 0.5 ns       serious   Feed and trunk stages of at most 0.7 mm; every tree cell over 0.25 pF on    run record C05; ``make slew-nets``; sign-off
     slew limit at ss on the release layout (run r11): the feed's stages step              placement parasitics shares its loads with copies of itself, a wide         electrical
     between met3 tracks through a via pair at every power stripe, and the                 leaf's second half moves to a copy of its driver, early leaves get delay
     nets above the moved leaf drivers carry 0.5 to 0.73 pF on one clkinv_16.              cells, and the routed repair aims 10% under the slew limit.
C8   Every attempt at the core insertion in run records C03 and C05 is the same  serious   Two more distributions built to the end: the trunk drawn on its own tracks  run record C07 (table of distributions)
     tree builder under the same routed trunk, with other settings, so the                 with the tree builder's leaves, and with leaf trees built by the clock
     pending item has one distribution where it claims three.                              stage's own script.
C9   The trunk loses its time in its route: the router steps each stage between  serious   The gates' row is kept free for the stages, and every feed and trunk net    ``make trunk-stages``; run record C07
     met3 tracks through a via pair beside every power stripe, 0.55 ns/mm                  is drawn as one straight met3 wire on a track between the grid's via
     routed where the tables give 0.29 for a pair.                                         stacks; stages of 1.1 mm of three inverters, each half's first 150 um from
                                                                                           the root.
C10  The tree builder's leaf trees take four to six levels, 1.3 to 1.8 ns, and   serious   The clock stage builds the eighteen trees below the gates and taps itself,  level table ``cts_leaf_trees.txt`` (run records C06
     balance cells then delay whole trees by up to 1 ns to the deepest.                    four levels each, clustered by the slew limit, with delay cells evening     and C07)
                                                                                           out the leaves.
C11  The two clock pins over the slew limit in r13 are leaves that reach a       serious   Each lockup latch stands beside its launching flop; the tagger-to-APB       ``make scan-hops``; ``make slew-nets``; sign-off
     lockup latch beside its receiving flop, up to 1.6 mm away; and the scan               crossing is bounded like the others; the flow times both modes from the     electrical
     flops' Liberty times SCD whatever scan_en holds, so a latch's hop is timed            clock tree on, with hold repaired in shift too.
     in the functional mode too, where the tagger-to-APB crossing has no bound
     (-2.525 ns).
C12  The correlation of the flow's extraction with sign-off's (C1) was measured  minor     ``make correlation`` times a layout on both extractions at every corner     ``make correlation`` on the release layout
     on r06, whose trunk lay on met1, and not repeated.                                    and tables slacks, register arrivals and the nine gates' clock.
C13  No document accounts for sign-off's count of timing exceptions and the      minor     ``make exception-table`` counts each exception's endpoints at ss in each    ``make exception-table``; specification, Timing
     endpoints they cover.                                                                 mode against sign-off's record; the specification lists them.               exceptions
V1   No run brings a channel's ``B`` to its saturation value, so an inverted     minor     The saturate run sends 1,106,103 events of channel 0 at one event a tagger  ``test=saturate`` (extra bench of the sign-off
     bit of the value 2^20 - 1 changes no result (sign-off mutant 6).                      cycle, split by two tagger resets into three stretches; ``B`` saturates at  configuration)
                                                                                           the last symbol of one window, and ``WEIGHT`` is read exactly.
P1   An enabled channel whose photons stop keeps its gate open 88 to 100% of     minor     None in the frozen RTL: every symbol result counts as work for every        power workloads (run record W01)
     the time, because every symbol result (one each 4.24 core cycles while                enabled channel. The saving is measured per workload and stated in the
     any channel has seen a tag) counts as work for it; the tagger clock has               integration notes.
     no gate (59.5 mW at typical).
C14  The chains pass between clock trees wherever the ten pieces of each tree's  minor     Each chain takes one slab of the die; the other trees' flops of the slab    run record X01 (chains after release 1.1);
     serpentine end: on r17 the hops ran 0.3 to 6.3 mm from latch to receiving             form loops that join the chain between the nearest neighbouring core-clock  ``reports/scan_tree_hops.tsv``; ``make scan-hops``
     flop, each net with repair buffers, and the latches stood up to 102 um                flops; a latch legalized over 20 um from its launching flop is moved to
     from their launching flops.                                                           the nearest free site beside it. 22 hops, no tagger-to-APB hop and its
                                                                                           pair of exceptions gone.
C15  The new order let a synchronizer's first stage launch a hop into a lockup   serious   No first stage launches a hop between trees.                                sign-off crossings (runs r22b, r22)
     latch; sign-off's crossing check failed four such stages (run r20).
C16  The ECO stage's slew mend treated buffers only, and left an o21ai_0 at      serious   A combinational driver takes its next size once, a flop keeps its size,     ``make slew-nets``; sign-off electrical (run r22)
     0.73 ns into one load (r20a); sizing a flop up or legalizing a resized                and each changed cell takes the nearest free site within 50 um or keeps
     cell then moved cells 144 to 231 um (r20b, r21a).                                     its size and place.
C17  Sign-off reads three pins of one net of the tagger clock's tree at up to    serious   The net's long branch came from a tree cell legalized 1.05 mm into the      sign-off electrical (run r22)
     0.5135 ns against 0.5 ns, where the flow's check read 0.47 ns (run r22): a            fence of its loads; such cells now join the fence where they stand (C21),
     clkbuf_16 drives two loads 1.1 mm and 0.38 mm away, and the mend's move to            and the flow's slew checks allow for sign-off's extraction (C19).
     their centre would leave the driver's fence.
C18  The three distributions of run record C07 reach the channel gates in eight  serious   Four stages from the pin to every channel gate, each as long as the slew    ``make trunk-budget``, ``make trunk-stages``, clock
     stages with a boundary at every branch point, and a stage's delay barely              limit allows, with the gates tapped off the line stages' wires              report; run records C07 and C08
     grows with its length (0.25 to 0.28 ns from 0.59 to 1.16 mm), so the feed             (specification, Core clock; review T1 to T10).
     and trunk alone took 2.28 to 2.32 ns and the insertion missed 4.0 ns on
     every layout.
C19  The flow's slew checks held edges to the constraints' 0.5 ns, which         serious   The routed repair, its last report, ``make slew-nets`` and ``make           ``make flow-check`` failing on r22's database;
     sign-off's extraction reads up to 11% higher near the limit, so the flow              flow-check`` take the limit over a ratio of 1.12 (0.446 ns), and ``make     ``make correlation`` (run record C08)
     passed at 0.47 ns what sign-off failed at 0.5135 ns (run r22).                        correlation`` fails where the measured ratio exceeds it.
C20  Trials r22a and r22b differ only in where the lockup latches stand and      serious   The fences are lifted for the routed repairs and rebuilt afterwards, so an  trials r22c to r22f, t4, p1b and p2b (run record
     ended 1.98 ns apart in final setup: the routed repair legalized the cells             added cell takes the nearest free site.                                     X02)
     it added inside channel 1's full fence beside its SRAM, up to 789 um from
     their pins, and undid the rounds that mended their slews.
C21  The tagger tree's skew was 0.491 ns against 0.5 ns on r22, and the flow     serious   A tree cell between the root and the leaves joins the fence where it        clock report; sign-off electrical (run record C08)
     reads the tagger clock 5% early. Its cells above the leaves joined the                stands, and the tagger's leaves are brought within 0.35 ns of the latest
     fence of their loads, and the legalizer took some up to 1.05 mm from their            on the global routes.
     place.
===  ==========================================================================  ========  ==========================================================================  ====================================================

Each finding's state on the layout of run r17 (commit 6ac22da, run record C07), whose whole sign-off run ended in SIGNOFF PASS:

===  ===================================================================================================================
#    state on the layout of run r17
===  ===================================================================================================================
C1   Closed. The flow's final slack is +0.098 ns of setup and +0.067 ns of hold; sign-off reads every setup and hold
     item met at ss, tt and ff in both modes (+0.191 ns of setup at ss, +0.043 ns of hold in shift at ff). The
     correlation was repeated on r17 (run record C02): slacks within 0.1 ns, the flow on the safe side for setup.
C2   Closed. The feed and trunk are drawn on met3 tracks and take 0.25 to 0.38 ns/mm routed (C9).
C3   Open in part. The tree cells stand in their fences (plan picture) and the core skew is 0.463 ns, but the core
     insertion is 4.712 ns against 4.0 ns; it is in the pending list with three distributions (run record C07).
C4   Closed. The clock report's table of the nine gates' enables: least slack 0.776 ns.
C5   Closed. Shift mode times all 21 hops: least hold 0.208 ns and least setup 10.13 ns at ss and ff (``make scan-
     hops``), and sign-off's shift-mode slack items all pass.
C6   Open. 102 tracks of overflow (congestion picture); the router then finds no violation. Listed as pending.
C7   Closed. Sign-off's electrical check passes every item at every corner in both modes (run r17).
C8   Closed as a finding. Three distributions built to the end, all missing 4.0 ns by 0.6 to 0.8 ns at best; the best
     stays in the pending list with its stages (run record C07).
C9   Closed. Routed stages within 12% of the estimate, 0.25 to 0.38 ns/mm for stages over 0.5 mm (``make trunk-stages``,
     run r17); DRC and LVS pass with the drawn wires.
C10  Open in part. Four levels in every tree, equal by construction, and skew 0.463 ns; the leaf trees take 1.43 to 1.49
     ns to their registers' mean against 1.2 ns (run record C07).
C11  Closed. No clock pin over the slew limit, the chain hops met in shift, and the flow times both modes from the clock
     tree on; the scan enable's own nets are repaired with it free, after r15 found 956 of their pins over the limit.
C12  Closed. ``make correlation`` on r17 (run record C02).
C13  Closed. 21 exceptions over 15,254 endpoints, equal to sign-off's count (specification, Timing exceptions).
V1   Closed. Sign-off's mutants: 30 of 30 caught, and 19 of 20 in the control logic, where the one survivor is a channel
     tracker's ``filter_done`` stuck at 0 (run record B03).
P1   Stays as designed in the frozen RTL; the power of each workload is given in the integration notes.
===  ===================================================================================================================

The states of C14 to C17 on the layout of run r22 (commit 73ea24d), made after release 1.1:

===  ===================================================================================================================
#    state on the layout of run r22
===  ===================================================================================================================
C14  Closed. 22 hops, each latch 2.7 to 19.0 um from its launching flop and 4.1 to 69.4 um from its receiving flop as
     legalized; least hop hold 0.168 ns and setup 15.007 ns at ss and ff (run record X01).
C15  Closed. Sign-off's crossing check passes 11 of 11 items on r22.
C16  Closed for what the mend treats: no pin over the slew limit at ss in the flow's check on r22. Sign-off's electrical
     check still fails on one net that the mend could not move (C17).
C17  Open, in the pending list: 3 pins up to 0.5135 ns at ss in both modes (run r22).
===  ===================================================================================================================

Four-stage trunk
----------------

The three distributions of run record C07 all reach the gates in eight stages, with a stage boundary at every branch of the trunk. The fourth distribution (specification, Core clock) reaches them in four, each as long as the slew limit allows, and was reviewed before the kept build by working concrete cases through its budget, apart from its design. The findings, with the fix that went into the plan or the flow:

===  ==========================================================================  ========  ==========================================================================  ====================================================
#    case                                                                        severity  fix                                                                         covered by
===  ==========================================================================  ========  ==========================================================================  ====================================================
T1   The budget rests on the timer giving every parallel driver the whole net's  note      The rule holds for the timer and is stated in the specification as the      ``make trunk-budget``; ``make trunk-stages``
     load when it computes the edge at the loads. Worked by hand on the root               timer's model. The stages are sized by it.
     net (0.365 pF, a 0.384 ns input edge): the Liberty tables give 0.378 ns
     rise and 0.403 ns fall at a driver, the wire about 80 ps more, and the
     timer 0.410 ns at the loads. On run r22's clock_feed_1_out (three drivers,
     0.336 pF) the timer gives 0.118 ns at the driver pins and 0.367 ns at the
     loads.
T2   The budget's wire capacitance is too low. It took 0.16 fF/um at maximum RC  serious   The budget takes 0.19, 0.17 and 0.15 fF/um at maximum, nominal and minimum  ``make trunk-stages`` (budget beside routed figures)
     from r22's extraction less the coupling to other trunk nets, but r22's                RC, as trial t1's routed trunk was extracted (0.175 to 0.215 fF/um). The
     trunk nets without a trunk neighbour read 0.17 to 0.19 fF/um with their               halves' stages are single and the feed stage stands 1.42 mm from the pin,
     stubs and via stacks. At 0.185 fF/um the root net reaches 0.446 ns at ss,             which holds both feed nets near 0.35 pF and 0.40 ns at ss.
     and 10% more capacitance takes it past the flow's check.
T3   A balance cell in front of the merge gate overshoots. The balance chooses   serious   The merge gate takes the root net with no planned delay. The tree balance   clock report (region means); clock stage log
     cells by listed delays that hold for a sharp edge: behind the root net's              takes out a cell whose tree then ends up later than the latest tree by
     0.41 ns edge clkbuf_2, listed at 0.16 ns, takes 0.33, 0.17 and 0.10 ns at             more than the tolerance, and the leaf balance evens out the merge region's
     ss, tt and ff where the merge region lacks 0.19, 0.10 and 0.06 ns. On r22             early leaves with the rest.
     a clkdlybuf4s18_1 listed at 0.33 ns took 0.507 ns there.
T4   The track order was checked along the row: nets side by side always have a  note      None needed.                                                                global route stage log (trunk tracks)
     free track between them but for a few microns at stage ends, and the
     router's tracks next to a drawn wire are blocked.
T5   A gate's enable flop is on the region's tap, which shares the gate's net,   note      The specification quotes the enables' hold at ff; the clock report's        clock report (regional gate enables)
     and the balance brings both trees to the same mean. The enable's offset               enable table is read on the kept layout.
     from the gate's clock therefore stays the gate's own tree depth, 1.85 to
     2.14 ns at ss and 0.69 to 0.79 ns at ff on r22, and hold at ff binds
     (least 0.757 ns on r22), not setup.
T6   The insertion of 3.68 ns is optimistic: with r22's capacitance the latest   minor     The table was rebuilt with the capacitance of T2 and single halves'         clock report on the kept layout
     gate's clock is 1.67 ns, for 3.78 ns, and the tt and ff leaf figures                  stages: 3.85 ns at ss.
     scaled from ss are 0.04 ns high.
T7   Should the merge region's trees land late at ff, hold on paths from the     minor     Hold at ff in both modes is repaired in the flow and read in sign-off on    sign-off slack, hold at ff in both modes
     channels into the merge region loses 0.06 to 0.08 ns against r22's +0.076             the kept layout.
     ns (functional) and +0.043 ns (shift).
T8   The specification gave sign-off's extraction as 8% above the flow's, while  minor     The flow's slew checks take a ratio of 1.12 (0.446 ns), which the           ``make correlation``
     the flow's checks used a ratio of 1.10; on release 1.1's layout sign-off              extraction correlation checks against the measured ratio of every edge of
     read one buffer input 1.106 times the flow's figure.                                  0.4 ns or more.
T9   Positions: the merge gate has 27.6 um free to the west, and each line       note      None needed.                                                                ``make trunk-stages``
     stage clears the tap of gate 3 or the cell of gate 4. Gates 3 and 4 lead
     the others by 0.05 ns, under the balance tolerance. A clkinv_16 may drive
     1.45 pF, far above any trunk net.
T10  The budget leaves out the variation derates and the delay cells' own        note      ``make trunk-stages`` prints the budget beside the routed figures of each   ``make trunk-stages``
     edges, and takes the gates' positions from the scan stage's database. Its             net and corner; trial t1 found the loads 8 to 18% over the first budget,
     method had not been checked against a built trunk.                                    which gave T2.
===  ==========================================================================  ========  ==========================================================================  ====================================================

The states on the layout of run r24 (commit b8ca20f, release 1.2), whose whole sign-off run ended in SIGNOFF PASS, for the findings that it changed:

===  ===================================================================================================================
#    state on the layout of run r24
===  ===================================================================================================================
C3   Closed. The core insertion is 3.787 ns at ss (3.853 ns on sign-off's extraction) and the skew 0.354 ns, with the
     tree cells in their fences (plan picture).
C6   Open. 67 tracks of overflow (congestion picture); the router then finds no violation. Listed as pending.
C8   Closed. A fourth distribution, with four stages from the pin to every channel gate, meets 4.0 ns (run records C07
     and C08).
C10  Open in part as before: four levels in every tree, 893 leaf delay cells, and the gates and leaf trees take 1.96 to
     2.04 ns from a channel gate's clock to its latest register.
C17  Closed. Sign-off's electrical check passes every item at every corner in both modes; the worst edge is 0.474 ns.
C18  Closed. The channel gates' clock is 1.69 to 1.76 ns at ss, each stage within 0.03 ns of its budget (``make
     trunk-stages``).
C19  Open in part. No pin is over 0.446 ns in the flow, and sign-off passes every slew item, but sign-off's extraction
     reads one buffer output 1.131 times the flow's figure, over the ratio of 1.12; listed as pending.
C20  Closed. The kept flow closes on its own layout and on two perturbations of it within +0.035 to +0.183 ns of final
     setup, with no pin over the slew limit (run record X02).
C21  Closed. The tagger skew is 0.247 ns (0.248 ns on sign-off's extraction) and its insertion 2.535 ns.
T2   Closed. The routed loads are within 11% of the budget's, the edges at most 0.416 ns.
T3   Closed. The tree balance put one delay cell in front of the merge gate on placement parasitics, which left the
     merge region within the tolerance of the latest tree; its registers' mean is within 0.09 ns of the channels'.
T5   Closed. The least gate enable slack is 0.804 ns, a hold at ff.
T7   Closed. Hold at ff is +0.078 ns in sign-off in both modes (+0.076 ns on release 1.1).
===  ===================================================================================================================

The states on the layout of run r27 (commit 5e77468, release 1.3), whose whole sign-off run ended in SIGNOFF PASS, for the findings that it changed:

===  ===================================================================================================================
#    state on the layout of run r27
===  ===================================================================================================================
C3   Closed. The core insertion is 3.764 ns at ss (3.819 ns on sign-off's extraction) and the skew 0.364 ns.
C6   Open. 93 tracks of overflow (congestion picture); the router then finds no violation. Listed as pending.
C17  Closed. Sign-off's electrical check passes every item at every corner in both modes; the worst edge is 0.376 ns.
C18  Closed. The channel gates' clock is 1.66 to 1.76 ns at ss, each stage within 0.03 ns of its budget (``make
     trunk-stages``).
C19  Closed. Sign-off's extraction reads edges of 0.4 ns or more at most 1.080 times the flow's figure, within the
     ratio of 1.12 (``make correlation``).
C21  Closed. The tagger skew is 0.304 ns (0.298 ns on sign-off's extraction) and its insertion 2.395 ns.
T5   Closed. The least gate enable slack is 0.789 ns, a hold at ff.
T7   Closed. Hold at ff is +0.091 ns in the functional mode and +0.088 ns in shift in sign-off.
===  ===================================================================================================================
