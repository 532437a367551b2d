B04: decoder stalls and bursts above the sustained load
=======================================================

The bench ``tb_limmat_cmb`` ran probe cases on the RTL of commit 1458311, built with a behavioural model of the clock gate, at the bench clocks (core 9.434 ns, tagger 10 ns, APB 25 ns). The probe cases are not part of the bench's case list. They were made with the case generator's own classes at the reset values of ``TAG_TIMING`` (``LATENCY`` 800 units, ``QUIET`` 16), ``GRID_PHASE`` 0, every ``COARSE_DELAY`` 0 and all eight channels enabled, and nothing was compared against the model. Registers were read with a range check that no value meets, so that the bench printed every value read.

Decoder stalls
--------------

Every channel sends events at random at 0.03 a tagger cycle, with ``dec_ready`` held high. Ten microseconds after the first event, ``dec_ready`` is held low for a stall of *S* symbols (40 ns each) and then high again. ``SYMBOLS_DROPPED`` and ``LINK_STATUS`` are read after a further *S* / 1.5 us plus 40 us, by which time the backlog has drained.

=================  ========  ====================  ==============================
stall (symbols)    dropped   ``POSITION_LOST``     derived (recursion below)
=================  ========  ====================  ==============================
120                0         0                     0
124                0         0                     0
126                1         0                     0
128                3         0                     0
140                22        0                     16
150                47        0                     41
166                113       0                     101
200                311       0                     292
235                578       0                     557
300                1196      0                     1168
=================  ========  ====================  ==============================

Drops go on after the stall has ended. At its end the buffer holds 128 symbols and a gap of *G0* = *S* - 128. While the reader sends the 128 stored symbols at one symbol in four cycles, about 120.75 new ones are stored in the places it frees. Its gap's *G* zeros then take 4 *G* cycles but free no place, so of the 0.943 *G* symbols that arrive meanwhile, all beyond the 7.25 places still free are dropped and form the next gap: *G(k+1)* = 0.943 *G(k)* - 7.25, and the loss is the sum of the gaps. The recursion comes out a few symbols below the runs, whose buffer starts to drop after a stall of about 125 symbols rather than 128. ``POSITION_LOST`` stayed 0, so the gap queue never overflowed.

Bursts
------

Each channel sends one event in fifty tagger cycles, with tags 80 to 560 units behind the tagger time. ``SYMBOL`` is read every microsecond, and the lag is the tagger time's symbol at the end of the read less the value read. It is 15 symbols before any burst, which includes ``LATENCY`` (2.5 symbols), ``QUIET`` (4 symbols) and the read itself, and the setback is the lag above it. In the first set every channel sends one event a tagger cycle for *T* tagger cycles, no event comes for 2,500 core cycles, then channel 0 sends one event a tagger cycle for 800 tagger cycles while the others go on at one in fifty. In the second set channel 0 goes on at one event a tagger cycle for 1,500 tagger cycles right after the burst of all eight. The last two rows are channel 0 alone at one event a tagger cycle for 4,000 tagger cycles.

=====================================  ============  ====================  ===================
case                                   peak setback  setback while         ``DESKEW_DROPS``
                                       (symbols)     channel 0's burst     of channel 0
                                                     is summed
=====================================  ============  ====================  ===================
all eight for 120, quiet, channel 0    83            44 to 49              0
all eight for 160, quiet, channel 0    110           73 to 75              0
all eight for 200, quiet, channel 0    138           100 to 106            0
all eight for 240, quiet, channel 0    167           130 to 137            36
all eight for 280, quiet, channel 0    194           152 to 161            147
all eight for 320, quiet, channel 0    230           186 to 195            269
all eight for 400, quiet, channel 0    288           244 to 254            277
all eight for 100, channel 0 goes on   81            72 to 81              0
all eight for 130, channel 0 goes on   102           93 to 102             0
all eight for 150, channel 0 goes on   117           106 to 117            0
all eight for 170, channel 0 goes on   126           121 to 126            9
channel 0 alone, others at 1/50        22            22                    0
channel 0 alone, others silent         2             2                     0
=====================================  ============  ====================  ===================

No other channel dropped an event, and ``ITEMS_LATE`` and ``SYMBOLS_DROPPED`` stayed 0 in every run. A burst of all eight channels set the accumulator back by 0.69 symbols a tagger cycle (83 symbols after 120 cycles), as derived: each of the root's inputs then carries 16 events a symbol, popped one a core cycle, against 4.24 core cycles a symbol, which is 11.76 core cycles or 2.77 symbols of setback a symbol. Once the burst's items were popped, the lag fell by 1.52 symbols a microsecond (from 91 to 59 symbols between 23 and 44 us of simulated time in the run of 120), the output buffer's margin of one symbol in four cycles against 4.24. Channel 0 at one event a tagger cycle writes four words a symbol of lag into its deskew FIFO, so it lost events once the setback while its burst was summed passed about 120 symbols. Of the 128 symbols that its 512 places hold, the usual wait therefore takes about 8 to 11. With the others at one event in fifty, channel 0 alone took the lag up by about 0.55 symbols a microsecond over the 40 us, and without them the lag stayed within 2 symbols of its usual value. So a burst of one channel is not absorbed for an unlimited time when the other channels of its root input send as well.

Not checked
-----------

The bench has eight channels, so nothing was run at ``CHANNELS`` = 9, where the root's input A carries channels 0 to 7. Other values of ``LATENCY`` and ``QUIET``, unequal delays, and a burst on one half of the channels only were not run, and their effect on the limit in the interface description is derived, not measured. The runs used one seed each.
