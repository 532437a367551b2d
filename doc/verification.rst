Limmat-CMB verification plan
============================

The design is checked against a reference model written from the Limmat-CMB specification. The model (``model/limmat_model.py``) takes each channel's events with the tagger cycle at which they reach the pins, follows the tagger side cycle by cycle, and gives the symbols on the link, the decisions, each channel's delay and weight after every result, and every drop counter. ``model/gen_cases.py`` writes each run's stimulus and expected results into ``tests/cases``. A stimulus file can hold a group of events once, followed by a repeat entry that the testbench plays back with a step in tagger cycle and tag, so that a long run at full rate stays a small file.

The self-checking testbench ``tb_limmat_cmb`` drives the three clocks at their periods (9.434, 10.0 and 25.0 ns, with unrelated phases), the three resets, the tagger inputs from the stimulus file and APB programming, and checks the link and the registers against the expected files. Every run has a watchdog and ends in ``BENCH PASS`` or ``BENCH FAIL``.

The twelve runs listed in ``design.json`` form the bench that sign-off runs on the RTL and on both netlists. The ``saturate`` run is a thirteenth run of the same testbench, given as an extra bench in the sign-off configuration, so that sign-off runs it for coverage and mutants only. Its 11.1 ms of full-rate input would otherwise be repeated by each of the eight gate-level runs.

Comparison rules
----------------

Some results depend on cycle timing that the specification leaves free, so the bench compares only what the specification fixes:

* the link stream is aligned with the model's at the first symbol that is not all zero, because the number of leading empty symbols depends on when the first bound arrives;
* with static delays and weights every later symbol is compared exactly, beat by beat, up to the last symbol the model fixes;
* while the link is stalled, a symbol must equal the model's or be all zero, zeros standing only in the places of dropped symbols, and their count must equal ``SYMBOLS_DROPPED``;
* with tracking or adaptation on, which items a delay or weight update reaches first depends on timing. The ``adapt`` stimulus therefore places every photon where its slot and its half of the slot hold for any delay of the last 40 symbols, so the decisions, the early/late errors and the loop state follow exactly. ``PHASE``, ``INTEGRATOR`` and ``DELAY`` are read exactly while no symbol is decided, and otherwise within the values they take between the last symbol surely closed and the last one that can have closed. ``WEIGHT`` is read within the values that the window alignment and the load time allow.

Runs
----

=================  ===========================================================================
run                purpose
=================  ===========================================================================
``workload``       sustained load above one event a core cycle over all channels for at least 20,000 cycles, bursts, a different delay per channel; prints ``FIGURE sustained_events_per_kcycle`` and gives the activity for power
``sparse``         sparse photons, one channel quiet for long stretches, one dark from reset, ``FLAG_MASK`` on every channel against events carrying each flag bit, reset values and read-back of every channel's registers
``burst``          every channel at one event a tagger cycle, with the complementary ``FLAG_MASK`` values.
                   Then the sustained load with ``QUIET`` 1 and ``LATENCY`` 1600: channels 0, 1, 4 and 5, two on each first merge node, at 0.265 events a tagger cycle each and delays of 2 to 13 symbols, for 5,000 symbols with no event lost
``reset_core``     core reset alone in mid-traffic at its minimum length, APB access in the first cycle after it.
                   The tagger time wraps before the first reset and must run on through every reset, and after the third the first event is 600 units ahead of the tagger time
``reset_tag``      tagger reset alone in mid-traffic, at several phases of a FIFO transfer
``reset_apb``      APB reset alone, including in the middle of an access
``reset_all``      all resets together at their minimum lengths
``disable``        a channel disabled and enabled again in mid-traffic; every channel disabled, then a restart without markers in which channel 7 comes back last with the largest delay and must hold the merge back
``link``           random ``dec_ready``, then a decoder stall that drops symbols
``wraps``          tags that wrap the 26-bit range in mid-stream; after each tagger reset one channel (3, 5, 1) starts well behind the others and must hold the merge back.
                   The last tagger time then runs on for 8.4 ms to its second wrap, which every channel crosses with traffic.
                   Meanwhile channel 5 alone fills one estimator window with ``B`` above 2^17 (7,200 signal symbols and 27,600 erasures of four guard photons), and its ``WEIGHT`` is read exactly
``adapt``          delay tracking and weight adaptation on every channel, with each channel's delay normalized from both ends of the symbol, errors of both signs in every slot, a shuttered window, coarse delays written while tracking, and recovery
``overflow``       a core clock slowed for 1.5 us while channel 1 sends an event every tagger cycle, so that its flop FIFO overflows and ``STATUS`` is set, then cleared by a disable.
                   Channel 3, 400 symbols ahead of the others, fills its deskew FIFO, and ``DESKEW_DROPS`` is read within its bounds and cleared by its own write alone
``saturate``       channel 0 alone with ``ADAPT`` and no markers, at one event a tagger cycle for 11.1 ms (1,106,103 events). Each of 3,828 symbols holds 15 photons in slot 3 and 14 in every other data slot.
                   Every symbol but the last of a stretch also holds one photon on each of the 64 guard units, so that no guard photon is lost at a tagger reset.
                   The tags fall behind the tagger time by about 79 units a cycle, so two tagger resets, which keep the estimator's sums, split the input into three stretches before the lag reaches half a wrap.
                   ``B`` passes 2^20 - 1 at the last symbol, with S = 57,420 and a window of 3,928 results that ends in the empty symbols after it, and ``WEIGHT`` is read exactly (162)
=================  ===========================================================================

Mutants the runs do not catch
-----------------------------

One mutant of the sign-off draw survives all runs, because it cannot change an output.

==========================================  ==========================================================================
mutant                                      reason
==========================================  ==========================================================================
``filter_done`` of the tracker stuck at 0   it feeds ``offset_update``, which only the loop latency assertion reads, and the tracker's share of the channel's busy signal. That share holds the gate open for two cycles after an update, while the request history already holds it open and no gated flop changes. During a flush the enable echo takes longer than those two cycles, so the end of the flush does not move either. No port changes. In RTL simulation the loop latency assertion fails.
==========================================  ==========================================================================

The saturation value of ``B`` in the estimator is reached only by ``saturate``, because ``B`` saturates only once the background photons of one channel in one window reach 2^20. With the value's bit 10 inverted, that run reads a weight of 166 in place of 162. Sign-off does not count an extra bench at a release, so there this mutant is a survivor again (29 of 30 caught over all modules, against a bar of 26).

The mutant that inverts the ``SQUARE`` match for the estimator's ``held[19:17]`` is caught by the channel 5 window in ``wraps`` from the all-ones start that the mutant runs use. From a start of zeros it shows only if a flush or reset stops a computation on one of the three cycles where the step count is 15 and the fraction's top bit is set, and a window with ``B`` of at least 2^17 follows.

Assertions in the RTL
---------------------

=======================  ======================================================================
assertion                rule
=======================  ======================================================================
loop latency             every tracking channel's read offset holds the updated delay within 12 core cycles of the decided symbol's last metric update
gate idle                no valid item in a gated region while its registered gate enable is low
edge overflow            no write into a full edge buffer
link overflow            no beat arrives at a full link buffer
credit range             no more beats outstanding on the link than its four credits
ring range               the output ring never holds more than 128 symbols
SRAM collision           no output SRAM address is read while it is being written
zero alignment           a run of all-zero symbols starts and ends at a symbol boundary
port collision           no SRAM is read and written at one address in the same cycle
=======================  ======================================================================

Sign-off runs the twelve bench runs on the RTL, the synthesized netlist and the final netlist, and measures coverage and mutants with ``saturate`` added. Checks of the project's own, for the targets that sign-off does not measure, are listed in the README.
