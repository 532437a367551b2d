B03: saturation of the background count
=======================================

On commit 5e04e0f the sign-off mutants check passed with 29 of 30 mutants caught over all modules and 19 of 20 in control logic, and it left two survivors::

    note: survivor 6 (all): rtl/estimator.sv:61: bit 10 of a constant inverted in 'background_sum[20] ? 20'hFFFFF : background_sum[19:0]', in the logic of g_channel[0].u_channel.u_estimator.background_next (Yosys's $mux, pin B, bit 10 of 20)
    note: survivor 100 (control): rtl/delay_tracker.sv:95: g_channel[6].u_channel.u_tracker.filter_done stuck at 0

The coverage report listed the saturating arm of the same line as never taken. The largest ``B`` of any run was 132,000, in channel 5's window in ``wraps``. ``B`` saturates only after 2^20 background photons of one channel in one window, and the weight depends on ``B`` only while ``19 S > B``, so channel 0 needs at least 1.104 million photons in one window, 11 ms at one event a tagger cycle. A window of at most 65,535 results cannot take them within one tagger time. The symbols would have to hold about 17 photons each, and over 11 ms the tags would then fall at least 67.3 million units behind the tagger time, more than the 2^26 units (67.1 million) between half a wrap ahead and half a wrap behind.

A tagger reset restarts the tagger time but keeps the estimator's sums (the specification, Resets), so the new ``saturate`` run splits the input into three stretches of 1,276 symbols with a tagger reset between them. Within a stretch channel 0 alone sends one event every tagger cycle, with ``ADAPT`` set and markers off. Each symbol holds 15 photons in slot 3 and 14 in every other data slot, and all but the last of a stretch one photon on each of the 64 guard units, so that ``S`` grows by 15 and ``B`` by 274 a symbol. Guard photons popped after a close count toward the next one, so each stretch ends on a symbol without guard photons and one photon in the next symbol, which closes it and is lost at the reset. ``B`` then passes 2^20 - 1 exactly at the last symbol (1,048,680 unsaturated, S = 57,420), the window of 3,928 results ends in the empty symbols after it, and ``WEIGHT`` is read exactly. The tags end each stretch at most 29.1 million units behind the tagger time.

The twelve runs of ``design.json`` are the most that sign-off takes, and gate-level simulation would repeat the 11 ms eight times, from four starts on two netlists (its runs of ``wraps``, 8.5 ms long and mostly idle, took 56 to 87 s each in the sign-off of run r06). ``saturate`` is therefore an extra bench of the same testbench in the sign-off configuration. The events file gives each stretch's first symbol once with a repeat entry, which the testbench plays back 1,274 times with a step of 289 cycles and 320 units, so the 1,106,103 events take 1,553 lines.

With the saturation value's bit 10 inverted, in a copy of the RTL and in sign-off's own mutant run alike, the run fails on the weight::

    BENCH MISMATCH 11096390.4 ns: register 0x10c reads 0x000000a6, expected 0x000000a2 under mask 0x0000ffff

==================================  ====================  ====================
figure                              before (5e04e0f)      after (2643484)
==================================  ====================  ====================
mutants, all modules                29 of 30 (96.7%)      30 of 30 (100%)
mutants, control logic              19 of 20 (95%)        19 of 20 (95%)
lines covered                       865 of 875 (98.9%)    865 of 875 (98.9%)
branches covered                    415 of 425 (97.6%)    417 of 425 (98.1%)
``saturate`` simulated time         none                  11.1 ms
``saturate`` simulation             none                  6.5 to 8.9 s, 13.4 s with mutant 6
coverage check                      45 s                  60 s
mutants check                       374 s                 392 s
``--only`` up to mutants, -j 3      6 min 15 s            6 min 33 s
==================================  ====================  ====================

Other work loaded the machine to a load average of 12 to 18 during both sign-off runs, so the times are rough. The run takes 6.5 s alone and 8 to 9 s in the coverage and mutants checks, well within the 35 s of processor time that sign-off allows a mutant run. The twelve bench runs, whose files are unchanged, pass as before.

The check was also seen to fail on bad inputs of its own. With the repeat's tag step off by one unit the run ends with 1,224 mismatches, and the case generator stops with two stretches (``stretch 0 falls behind the tagger time by 43634000``) and with a symbol more than the window plan (``B passes 2^20 - 1 at result 3827, not at the last symbol with photons``).

Mutant 100 is still a survivor, for the reason in the verification plan: it changes no port. Gate-level simulation does not run ``saturate``, and sign-off does not count an extra bench at a release, where mutant 6 is a survivor again (29 of 30, against a bar of 26). Started from random flop values, the RTL can stop on an assertion in the first cycle, before any reset has acted. In ``reset_apb`` this happened from 4 of 8 starts, on the gate idle, output ring and link credit assertions. Sign-off's RTL runs start from zeros and its mutant runs leave assertions out, so no check sees this, and the RTL is frozen.
