Limmat-CMB verification plan
============================

The design is checked against a reference model written from the Limmat-CMB specification. The model (``model/limmat_model.py``) takes each channel's events with the tagger cycle at which they reach the pins, follows the tagger side cycle by cycle, and gives the symbols on the link, the decisions, each channel's delay and weight after every result, and every drop counter. ``model/gen_cases.py`` writes each run's stimulus and expected results into ``tests/cases``.

The self-checking testbench ``tb_limmat_cmb`` drives the three clocks at their periods (9.434, 10.0 and 25.0 ns, with unrelated phases), the three resets, the tagger inputs from the stimulus file and APB programming, and checks the link and the registers against the expected files. Every run has a watchdog and ends in ``BENCH PASS`` or ``BENCH FAIL``.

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
``burst``          every channel at one event a tagger cycle, with the complementary ``FLAG_MASK`` values
``reset_core``     core reset alone in mid-traffic at its minimum length, APB access in the first cycle after it
``reset_tag``      tagger reset alone in mid-traffic, at several phases of a FIFO transfer
``reset_apb``      APB reset alone, including in the middle of an access
``reset_all``      all resets together at their minimum lengths
``disable``        a channel disabled and enabled again in mid-traffic; every channel disabled, then a restart without markers in which channel 7 comes back last with the largest delay and must hold the merge back
``link``           random ``dec_ready``, then a decoder stall that drops symbols
``wraps``          tags that wrap the 26-bit range in mid-stream; after each tagger reset one channel (3, 5, 1) starts well behind the others and must hold the merge back.
                   The last tagger time then runs on for 8.4 ms to its second wrap, which every channel crosses with traffic.
                   Meanwhile channel 5 alone fills one estimator window with ``B`` above 2^17 (7,200 signal symbols and 27,600 erasures of four guard photons), and its ``WEIGHT`` is read exactly
``adapt``          delay tracking and weight adaptation on every channel, with each channel's delay normalized from both ends of the symbol, errors of both signs in every slot, a shuttered window, coarse delays written while tracking, and recovery
=================  ===========================================================================

Mutants the runs do not catch
-----------------------------

Two mutants of the sign-off draw survive all runs. One needs more tagger time than the runs can afford, and the other cannot change an output.

==========================================  ==========================================================================
mutant                                      reason
==========================================  ==========================================================================
saturation value of ``B`` in the estimator  ``B`` saturates only after 2^20 - 511 photons of one channel in one window. At one event a tagger cycle that is 10.5 ms of full-rate input, and a window of at most 65,535 results holds that many only if the channel's tags also run up to 2^25 units ahead of and behind the tagger time, with markers off.
``filter_done`` of the tracker stuck at 0   it feeds ``offset_update``, which only the loop latency assertion reads, and the tracker's share of the channel's busy signal. That share holds the gate open for two cycles after an update, while the request history already holds it open and no gated flop changes. During a flush the enable echo takes longer than those two cycles, so the end of the flush does not move either. No port changes. In RTL simulation the loop latency assertion fails.
==========================================  ==========================================================================

The mutant that inverts the ``SQUARE`` match for the estimator's ``held[19:17]`` is caught by the channel 5 window in ``wraps`` from the all-ones start that the mutant runs use. From a start of zeros it shows only if a flush or reset stops a computation on one of the three cycles where the step count is 15 and the fraction's top bit is set, and a window with ``B`` of at least 2^17 follows.

Assertions in the RTL
---------------------

=======================  ======================================================================
assertion                rule
=======================  ======================================================================
loop latency             every tracking channel's read offset holds the updated delay within 12 core cycles of the decided symbol's last metric update
gate idle                no valid item in a gated region while its registered gate enable is low
edge overflow            no write into a full edge buffer
=======================  ======================================================================

Sign-off runs the same bench on the RTL, the synthesized netlist and the final netlist, and measures coverage and mutants. Checks of the project's own, for the targets that sign-off does not measure, are listed in the README.
