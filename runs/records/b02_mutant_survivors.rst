B02: mutants that survived the bench
====================================

The sign-off mutants check passed with 27 of 30 mutants caught over all modules and 19 of 20 in control logic, and it left four survivors::

    survivor 0 (all): rtl/tagger_time.sv:54: bit 3 of a constant inverted in '{1'b0, base_next[8:0]} + {1'b0, WRAP_UNITS}'
    survivor 6 (all): rtl/estimator.sv:61: bit 10 of a constant inverted in 'background_sum[20] ? 20'hFFFFF : background_sum[19:0]' (channel 0)
    survivor 28 (all): rtl/estimator.sv:129: the case match for 'SQUARE: begin' inverted, in the logic of held (channel 5)
    survivor 100 (control): rtl/delay_tracker.sv:95: filter_done stuck at 0 (channel 6)

No run reached these places. Every run sets the tagger time close to a wrap and crosses only one wrap, so the base of the wrap after next (mutant 0) was never used. That base comes into use only when the tagger time lies in the second half of the wrap after the first one, so at least 2^25 units (4.2 ms) after the first wrap, or at the second wrap itself (8.4 ms). No window held more than a few thousand background photons, while ``held[19:17]`` (mutant 28) carries ``B`` only from 2^17 on.

The ``wraps`` run now lets the tagger time of its last segment run on to a second wrap and crosses it with traffic on all eight channels, including three tags just ahead of the time that fall into the next wrap. All channels are disabled in between. Early in that wait, channel 5 alone with ``ADAPT`` fills one window of 35,200 results, made of 7,200 symbols with one photon in slot 3 and three in the guard slots, then 27,600 erasures of four guard photons, then empty symbols. This gives S = 7,200 and B = 132,000, and the weight of 146 is read exactly from ``WEIGHT``. The window is raised to 65,535 from the start of the run, so that this is channel 5's first full computation since power-on. The bench's event memory grew from 32,768 to 262,144 entries for the 140,904 events of the run.

Mutant 0 moves every position after the second wrap by 8 units, and the run fails on segment 5::

    BENCH MISMATCH 8457548.3 ns: segment 5 symbol 104: expected 0 0 0 0 0 0 0 10000 0 0 0 0 9000 0 0 0, seen 0 0 0 0 0 0 0 10000 0 0 0 0 0 9000 0 0

Mutant 28 leaves ``held[19:17]`` alone in ``SQUARE`` and writes it in the other states. After the first pass that makes no difference, because the second pass uses only ``held[16:0]``. In ``NORMALIZE`` it clears ``B``'s top bits when the step count is 15 and the fraction's top bit is set. From the all-ones start of the mutant runs the first computation begins that way, and the run fails with the weight of S = 7,200 and B = 928::

    BENCH MISMATCH 1506165.4 ns: register 0x1ac reads 0x00004fe3, expected 0x00000092 under mask 0x0000ffff

From a start of zeros, mutant 28 shows only if a flush or reset stops a computation on one of its three cycles with step 15 and the fraction's top bit set, and a window with B of at least 2^17 follows. No run does that.

Mutant 6 is still a survivor. ``B`` reaches 2^20 - 1 only after 2^20 - 511 photons of one channel in one window. At one event a tagger cycle that takes 10.5 ms, and a window of at most 65,535 results holds that many photons only if the channel's tags also run up to 2^25 units ahead of and behind the tagger time, with markers off. Such a run would add about 1.1 million events and 11 s of simulation.

Mutant 100 cannot change a port. ``filter_done`` feeds ``offset_update``, which only the loop latency assertion reads, and the tracker's share of the channel's busy signal. That share keeps the gate open for two cycles after an update, while the request history keeps it open anyway and no gated flop changes. During a flush the enable echo takes longer than two cycles, so the end of the flush does not move. The mutants check simulates without assertions. With the same change made in a copy of the RTL, ``adapt`` stops on the assertion::

    %Error: limmat_cmb.sv:325: Assertion failed in tb_limmat_cmb.dut.g_loop_check[0].loop_latency: channel 0 read offset not updated within 12 cycles of a close

=========================  ===============  ===============
sign-off figure            before           after
=========================  ===============  ===============
mutants, all modules       27 of 30 (90%)   29 of 30 (97%)
mutants, control logic     19 of 20 (95%)   19 of 20 (95%)
RTL simulation, 12 runs    1.6 s            7.1 s
``wraps`` simulated time   85 us            8.5 ms
``wraps`` events file      23 kB            2.4 MB
=========================  ===============  ===============

The lock, design, bench and coverage checks pass (coverage at 98.9% of lines and 97.6% of branches). Gate-level simulation was not run. It repeats ``wraps``, now 8.5 ms long, from four starts on two netlists, and will take much longer than before.
