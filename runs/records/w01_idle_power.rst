W01: power of the regional clock gates on the routed layout of run r06
======================================================================

``make power`` was run on commit bcdadb3 with the frozen files of run r06: the routed netlist, the final database, sign-off's own nominal extraction (``tt_025C_1v80.spef``, in place of the flow's ``final_nom.spef``, which the flow does not write yet) and the run's SRAM Liberty, with the typical cell Liberty ``tt_025C_1v80``::

    make -j4 power POWER_NETLIST=/var/cache/limmat_cmb/r06/final.v POWER_DB=/var/cache/limmat_cmb/r06/final.odb \
      POWER_SPEF=/var/cache/limmat_cmb/r06/signoff/parasitics/tt_025C_1v80.spef \
      POWER_SRAM_LIB=/var/cache/limmat_cmb/r06/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

Workloads
---------

The testbench ``tb_power`` resets the block, sets ``GRID_PHASE`` to 137, ``TAG_TIMING`` to its reset value (``LATENCY`` 800, ``QUIET`` 16 unless a workload changes it), the coarse delays of the bench's ``workload`` run and weights from 2000 to 6000, and enables the workload's channels. From 9 us each enabled channel takes an event in a tagger cycle with the same chance, so that the enabled channels together carry the sustained load of one event a core cycle. Tags lag the tagger time by 80 to 560 units and keep each channel in time order. A tagger lane without an event holds its last data. The link is always ready.

=========  ==================================  ===============================================================
workload   channels enabled                    events
=========  ==================================  ===============================================================
full       all eight                           sustained load throughout (998 per 1000 core cycles in the window)
half       0, 2, 4 and 6                       the same sum over four channels (1001 per 1000 core cycles)
idle       all eight                           none after 15 us; markers every 16 tagger cycles
unmarked   all eight                           none after 15 us; ``QUIET`` 0, so no markers
dark       all eight                           none since reset, so the tagger time is never set
off        none after 15 us                    none after 15 us, when every channel is disabled
=========  ==================================  ===============================================================

Activity is taken over 50 us from 25 us (5,300 core cycles, 1,250 symbols on the link where it runs), ten microseconds after the last change of any workload. The bench reads every drop counter, ``ITEMS_LATE``, ``SYMBOLS_DROPPED`` and ``LINK_STATUS`` in the last 12 us of the window while the traffic goes on, and checks that the link carries the weight of the driven events' data-slot share within 5%. Every run ended in ``POWER PASS``. The window is long enough: the full workload gave 309.50, 309.75 and 309.84 mW over 20, 50 and 100 us, 309.76 mW with another seed, and the off workload 85.35 mW over 20 us against 85.33 mW.

Each workload also runs on a copy of the netlist in which the test enable (``SCE``) of all nine ``sdlclkp`` cells is tied high, which is how shift mode holds the gates open. This copy changes nothing else, and the same events and the same link weight came out of it, so the comparison measures the gates alone. The power step of the held-open runs still reads the unchanged database.

The simulator dumps the nets of the netlist, and ``scripts/saif_pins.py`` gives each net's activity to its pins: 422,743 of 422,743 cell pins matched, and the power step reports ``saif 423182, unannotated 0``. The gate shares counted in the bench agree with the toggle counts of each gate's ``GCLK`` and ``CLK`` pins in the dump within 0.002.

Results
-------

Power in mW at tt_025C_1v80, with the SRAMs by their Liberty. "Saving" is the held-open figure minus the working one.

=========  ========  =========  ======  ======  ===========  ===========  ======================  =====
workload   total     held open  saving  share   clock tree   SRAMs        channel gates open      merge
                                                (working)    (working)    (share of cycles)       gate
=========  ========  =========  ======  ======  ===========  ===========  ======================  =====
full       309.75    309.87     0.13    0.0%    113.54       58.69        0.994 to 1.000          1.000
half       253.07    306.85     53.77   17.5%   97.74        35.32        0 (1, 3, 5, 7), 1.000   1.000
idle       293.17    297.21     4.05    1.4%    112.39       56.96        0.885 to 1.000          1.000
unmarked   264.09    290.45     26.36   9.1%    106.18       47.02        0 (4, 6), 1.000         1.000
dark       180.17    287.64     107.47  37.4%   81.97        11.89        0                       1.000
off        85.33     290.45     205.11  70.6%   39.07        0.18         0                       0
=========  ========  =========  ======  ======  ===========  ===========  ======================  =====

The clock tree is the power tool's clock group: the cells of the clock networks and the nets they drive. Held open, it is 113.57 mW in every workload and the SRAMs 58.72 to 58.74 mW. Of the saving in the off workload, 74.50 mW is clock tree, 72.06 mW register clock pins and 58.55 mW SRAM clocks.

From the report of the off workload::

    Group                  Internal  Switching    Leakage      Total
    Sequential           4.3843e-02 1.8196e-05 2.4076e-07 4.3861e-02  51.4%
    Clock                1.8839e-02 2.0228e-02 7.6016e-07 3.9068e-02  45.8%
    Macro                0.0000e+00 0.0000e+00 1.7726e-04 1.7726e-04   0.2%
    Total                6.3141e-02 2.2014e-02 1.7861e-04 8.5333e-02 100.0%

and of the bench in the idle workload::

    POWER gate channel_1 enable 0.8849 clock 0.8849
    POWER gate merge enable 1.0000 clock 1.0000
    POWER link 5000 beats, 1250 symbols, 0 events in the window, 618 in all

Findings
--------

The gates save power where channels are disabled or have never seen a tag, and almost none on an enabled channel that has gone quiet. Once any channel has seen a tag, markers keep every bound moving, the accumulator closes an all-zero symbol every 4.24 core cycles and the link keeps sending them. By the RTL each symbol's result reaches every enabled channel, and the result and its copy in the channel's mailbox each count as work for one cycle, after which the gate stays open for two more. A result every 4.24 cycles therefore leaves the gate rarely closed (idle: 88% to 100% of the cycles). With markers off the accumulator stops and the link falls silent, but six of the eight channels still hold items that the merge cannot release without a bound from the others, so their gates stay open too (unmarked). The merge and output gate is open whenever any channel is enabled, which leaves 180 mW in the dark workload.

What stays when every gate is closed (off, 85.33 mW) is mostly the tagger clock, which has no gate: its tree takes 23.67 mW and its 7,321 registers (capture, flop FIFO storage and write sides, tagger time) 35.78 mW, in every workload alike. The core clock's feed, trunk and ungated taps take 15.23 mW and the 17,050 core registers 7.98 mW, the APB clock 0.27 mW, logic 2.23 mW and SRAM leakage 0.18 mW.

Estimates and what was not checked
----------------------------------

- The SRAMs' figures are estimates. Their Liberty gives 13.81 pJ for each edge of each port's clock, whatever the access, and 17.7 uW of leakage, so a running SRAM is 5.85 mW and a stopped one 0.018 mW. The requirements take a flat 5 mW per SRAM for IR, which sign-off adds to each instance. With it added the totals become 359.75 (full), 303.07, 343.17, 314.09, 230.17 and 135.33 mW, and the saving of the off workload is 60% of the held-open 340.45 mW. Sign-off's own power figure for r06 is 358.2 mW on the bench's workload run, with the stated 5 mW included.
- The activity comes from a zero-delay simulation, so glitch power is not counted. In the full, idle and unmarked workloads 5,923 nets stay unknown through the window, most of them registers of the estimators' weight computation and of the output buffer, and more where channels never took data (21,265 in half, 50,742 in dark). They do not toggle and count as static.
- Only the typical corner was run, on sign-off's extraction of r06. The default ``POWER_SPEF`` (``build/flow/final_nom.spef``) is not written by the flow of r06, so ``make power`` with the defaults fails until it is.
- Tracking and adaptation are off, and the traffic has neither the bursts nor the pixel flags of the bench's ``workload`` run. The counter reads of the bench lie inside the window.
- The bench finds the gate cells by their names in the flat netlist and runs on netlists only.

Run time
--------

The whole target took 1 min 49 s at four jobs: twelve simulations of 75 us each took 5 to 27 s on one thread, the pin conversion about 7 s each and the power step 11 to 13 s each on one thread.

Faults put in
-------------

========================================================================  ===========================================================
bad input                                                                 result
========================================================================  ===========================================================
``POWER_NETLIST`` the stitched netlist of r06 against the final database  power step fails: "only 94.35% of 423182 pins have an
                                                                          activity from the dump"
half workload at 2.5 times the sustained load                             ``POWER FAIL with 5 errors`` (``DESKEW_DROPS`` of channels
                                                                          0, 2, 4, 6 from 0x228 to 0x2ab, link weight 33% short)
``POWER_SPEF`` left at its default, which does not exist                  stops at the layout stamp: "No such file or directory"
the clock group taken out of one power report                             table fails: "gives no total for Clock"
========================================================================  ===========================================================
