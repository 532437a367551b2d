B05: the burst rule at 5, 8 and 9 channels
==========================================

The burst rule of the interface description (Tagger inputs) charges each symbol ``max(nA, nB, 3) - T`` core cycles of setback, with the output buffer's lag as a floor, where ``T`` is the core cycles of a symbol. These runs test it against the design at 5, 8 and 9 channels, under the sustained load, under bursts, and with the clocks off their rated ratio.

How the runs were made
----------------------

The bench ``tb_limmat_cmb`` builds eight channels. For these runs a copy of it was built at ``CHANNELS`` = 5, 8 and 9, with the design's ``CHANNELS`` set to match, the event driver's channel field widened from three bits to four (at 9 channels the committed bench drives channel 8's events onto channel 0), and, for the runs of 1 and 4 ms, larger stimulus arrays. The RTL is that of commit a0f2b1d (release 1.3), built by the simulator with a behavioural model of the clock gate, at the bench clocks (core 9.434 ns, tagger 10 ns, APB 25 ns). The cases were made with the case generator's own classes at that ``CHANNELS``: all three resets, ``TAG_TIMING`` at its reset value (``LATENCY`` 800 units, ``QUIET`` 16), ``GRID_PHASE`` 0, every channel enabled. Every symbol was compared against the reference model. ``SYMBOL`` was read every microsecond (every 10 us in the runs of 1 and 4 ms) with a range check that no value meets, so that the bench printed the value read, and each channel's ``DESKEW_DROPS``, ``ITEMS_LATE``, ``SYMBOLS_DROPPED`` and ``LINK_STATUS`` were read at the end. The probe cases and the copy of the bench are not committed.

The lag is the tagger time's symbol at the end of a read less the value read, and the setback is the lag above its value at the third read. A read resolves one symbol, and the steady lag moves by about two symbols with the events' arrival, so a measured setback is good to about two symbols (8.5 cycles). The rule was evaluated on each case's own events, with ``nA`` and ``nB`` counted by the symbol to which each event maps.

Sustained load
--------------

Every channel enabled with ``COARSE_DELAY`` 4 symbols and 100 units; in every tagger cycle each channel has an event with probability 0.98 x 1.06 / ``CHANNELS`` (0.98 events a core cycle in all), its tag the tagger time of its cycle, for 20,000 tagger cycles (5,000 symbols); three seeds at each channel count.

========  ====  ======  =================  ==========  ============================  ===============
channels  seed  events  lag (symbols):     lost        rule of release 1.3: peak     restated rule:
                        start, max, min                (cycles), 466 passed after    peak (cycles)
========  ====  ======  =================  ==========  ============================  ===============
5         1     20,856  17, 19, 15         nothing     667, 12,896 tagger cycles     17.2
5         2     20,687  17, 19, 15         nothing     547, 15,848                   13.4
5         3     20,886  16, 19, 15         nothing     622, 16,072                   10.6
8         1     20,661  18.2, 20.2, 16.2   nothing     7.7, never                    5.3
8         2     20,669  18.2, 20.2, 16.2   nothing     6.2, never                    5.3
8         3     20,656  19.2, 20.2, 16.2   nothing     8.9, never                    7.6
9         1     20,704  19.2, 25.2, 18.2   nothing     1,681, 4,436                  63.0
9         2     20,703  20.2, 23.2, 18.2   nothing     1,565, 5,988                  32.0
9         3     20,681  21.2, 24.2, 18.2   nothing     1,621, 6,044                  34.5
========  ====  ======  =================  ==========  ============================  ===============

In every run all 5,009 symbols matched the model, and every ``DESKEW_DROPS``, ``ITEMS_LATE``, ``SYMBOLS_DROPPED`` and ``LINK_STATUS`` read 0. ``SYMBOL`` stayed within 6 symbols of its start. The rule of release 1.3, which charged every symbol at least four cycles, grew without bound at 5 and 9 channels, where input A carries four of five or eight of nine channels and often five or more events a symbol; the design gains those cycles back on the symbols with three events or fewer, which it closes three cycles apart while the output queue has room.

Evaluated on random event counts of the same load for 1,000,000 symbols (40 ms) at each channel count from 4 to 9, without a run of the design, the restated rule's setback peaked at 7.0, 22.4, 12.2, 10.6, 11.6 and 61.3 cycles for 4 to 9 channels, and at 74.5 cycles at most with ``T`` = 4.2315; the rule of release 1.3 ended at 124,827 cycles at 5 channels and 331,435 at 9.

Bursts
------

The burst cases of run record B04, at each channel count: each channel sends one event in fifty tagger cycles, with tags 80 to 560 units behind the tagger time; every channel sends one event a tagger cycle for the first number of tagger cycles, then either no event comes for 2,500 core cycles and channel 0 sends one event a tagger cycle for 800 tagger cycles, or channel 0 goes on at one event a tagger cycle for 1,500 tagger cycles, while the others go on at one in fifty.

=======================================  ===========================  ===========================  ===========================
case                                     5 channels: measured peak    8 channels                   9 channels
                                         setback (symbols); rule's
                                         peak (cycles); channel 0's
                                         drops
=======================================  ===========================  ===========================  ===========================
all for 120, quiet, channel 0 for 800    80; 349; 0                   83; 399; 0                   189; 829; 133
all for 160, quiet, channel 0 for 800    103; 468; 0                  110; 537; 0                  254; 1,106; 271
all for 200, quiet, channel 0 for 800    135; 585; 0                  138; 666; 0                  320; 1,382; 278
all for 240, quiet, channel 0 for 800    158; 704; 8                  167; 822; 36                 385; 1,660; 281
all for 100, channel 0 goes on           73; 374; 0                   81; 444.5; 0                 172; 864; 327
all for 130, channel 0 goes on           96; 472; 0                   102; 526; 0                  224; 1,114; 483
all for 150, channel 0 goes on           109; 527; 0                  117; 605; 0                  253; 1,215; 527
all for 170, channel 0 goes on           124; 592; 0                  126; 646; 9                  288; 1,386; 655
=======================================  ===========================  ===========================  ===========================

Every loss came with the rule's setback above 466 cycles, and no case whose rule's setback stayed below 466 lost an event. No channel but channel 0 dropped an event, and ``ITEMS_LATE`` and ``SYMBOLS_DROPPED`` stayed 0. At 8 channels the drops equal those of run record B04. At 9 channels input A carries eight channels, so a burst of all nine sets the accumulator back twice as fast, and every burst case lost events. Over every read of every run of this record, the measured setback lay at most 8.5 cycles above the restated rule's, within the reading's two symbols.

Clocks off their rated ratio
----------------------------

At 8 channels, channel 0 sends one event a tagger cycle (tags the tagger time of the cycle) and channels 1 to 7 one in fifty, so input A carries 4.24 events a symbol, its whole rate at the rated clocks. The core clock ran at 9.434 ns (rated ratio, ``T`` = 4.24) or at 9.4529 ns, which sets the tagger clock 0.2% faster against the core clock than rated (``T`` = 4.2315).

=====  ========  ======  ====================  ======================  ======================  ======================
seed   length    T       lag (symbols):        channel 0's drops       restated rule's peak    the rule reckoned with
                         start, max            (first seen)            (cycles) with this T    4.24 (cycles)
=====  ========  ======  ====================  ======================  ======================  ======================
1      1 ms      4.24    22.2, 37.2            0                       78.9                    78.9
1      1 ms      4.2315  23.2, 67.2            0                       212.7                   78.9
1      4 ms      4.24    24.2, 57.2            0                       165.8                   165.8
1      4 ms      4.2315  25.2, 144.2           269 (from 3.11 ms)      823.7 (466 at 2.50 ms)  165.8
2      4 ms      4.24    20.2, 44.2            0                       108.5                   108.5
2      4 ms      4.2315  21.2, 143.2           233 (from 2.75 ms)      787.5 (466 at 2.32 ms)  108.5
=====  ========  ======  ====================  ======================  ======================  ======================

At the rated ratio every symbol matched the model. Times are from the first event. With the tagger clock 0.2% faster the lag grew by about 0.035 symbols a microsecond, channel 0 lost events once it had grown by about 120 symbols, and 207 and 178 symbols differed from the model; the rule reckoned with the true ``T`` passed 466 cycles 0.4 to 0.6 ms before the first loss, while reckoned with 4.24 it stayed below 166 cycles. So ``T`` must come from the chip's actual clocks, not from their rated values.

Not checked
-----------

The design was run at 5, 8 and 9 channels only; 4, 6 and 7 channels were evaluated on random counts alone. The burst cases used one seed each. Other values of ``LATENCY`` and ``QUIET``, and unequal delays, were not run. The committed bench still builds eight channels only.
