C04: clock report by corner on the routed layout of run r06
===========================================================

The clock report of commit 576bdd6 times each corner in a session of its own on that corner's extraction, and adds the insertion delay at the clock ports by corner and the regional gate enable table in both modes. It was run on the frozen routed database of run r06. The final stage of r06 wrote one extraction only, so sign-off's own extractions of that layout stand in for the three that the final stage is to write: ss_100C_1v60 on maximum RC, tt_025C_1v80 on nominal and ff_n40C_1v95 on minimum. The whole report is committed beside this record. Each corner took 11 to 15 s at four threads, and the whole report 36 s.

Why
---

The report before this change read the slow and the fast library into one session, timed the slow corner alone on the final stage's single extraction, and freed ``scan_en`` as the flow's repair does. The chip's clock balancing needs the insertion delay at every corner, and the gate enables had no check of their own.

Figures
-------

The figures in this section, and the report committed beside this record, were read with the late derate of the constraints in every latency. The report now reads latencies without the derates, in a scene of its own, and keeps them for the enable slacks: on the same database and parasitics it then gives 6.614 ns of core insertion, 0.821 ns of core skew, 3.469 ns of tagger insertion and 0.558 ns of tagger skew at ss, where sign-off's own clock arrivals of r06 give 6.613 ns and 3.469 ns.

The slow-corner figures move with the extraction, not with the session. The former report run on the same maximum-RC file gives the same figures to the last digit as the new one, so the increase comes from sign-off's maximum-RC rules, which give the clock wires more delay than the final stage's extraction. The tagger clock insertion now misses its limit too.

=====================  =============================  ===============================
figure at ss           former report, final stage's   this report, maximum RC
                       extraction
=====================  =============================  ===============================
core insertion         6.618 ns                       6.945 ns
core skew              0.839 ns                       0.862 ns
tagger insertion       3.264 ns                       3.643 ns
tagger skew            0.509 ns                       0.586 ns
gated share            89.0%                          89.0%
gate enable slack      not reported                   +0.937 ns (channel 6, hold, ff)
=====================  =============================  ===============================

From the report::

    clock target: core_insertion     6.945  at most   4.000  miss
    clock target: core_skew          0.862  at most   0.600  miss
    clock target: tag_insertion      3.643  at most   3.500  miss
    clock target: tag_skew           0.586  at most   0.500  miss
    clock target: gated_share        0.890  at least  0.750  pass
    clock target: gate_enable_slack  0.937  at least  0.000  pass

=========  =======  ================  ================  ================
clock      corner   min               max               mean
=========  =======  ================  ================  ================
core_clk   ss       6.082 ns          6.945 ns          6.556 ns
core_clk   tt       3.465 ns          3.992 ns          3.793 ns
core_clk   ff       2.318 ns          2.687 ns          2.541 ns
tag_clk    ss       3.057 ns          3.643 ns          3.356 ns
tag_clk    tt       1.762 ns          2.084 ns          1.925 ns
tag_clk    ff       1.192 ns          1.400 ns          1.302 ns
apb_pclk   ss       1.468 ns          1.486 ns          1.476 ns
apb_pclk   tt       0.825 ns          0.836 ns          0.829 ns
apb_pclk   ff       0.552 ns          0.560 ns          0.555 ns
=========  =======  ================  ================  ================

Every gate enable meets setup and hold at every corner in both modes. The worst setup slack is at the merge region's gate at every corner, the worst hold slack at channel 6's. Each enable launches from its own flop (``gate_enable``) on the region's tap, whose tree is balanced to the gated leaves, while the gate takes the clock from the trunk, so the enable launches 2.08 to 3.79 ns after its gate's clock at ss (0.83 to 1.45 ns at ff).

======  =======  ============  ===========  ==========================
mode    corner   worst setup   worst hold   launch after the gate CLK
======  =======  ============  ===========  ==========================
func    ss       +4.152 ns     +2.623 ns    2.08 to 3.79 ns
func    tt       +6.398 ns     +1.439 ns    1.22 to 2.17 ns
func    ff       +7.337 ns     +0.937 ns    0.83 to 1.45 ns
shift   ss       +34.718 ns    +2.623 ns    2.08 to 3.79 ns
shift   tt       +36.964 ns    +1.439 ns    1.22 to 2.17 ns
shift   ff       +37.903 ns    +0.937 ns    0.83 to 1.45 ns
======  =======  ============  ===========  ==========================

All 108 enable slacks lie within 1.6 ps of those in sign-off's timing reports of the same layout. The clock tree database of r06 (``6_cts.odb``, placement estimates) gives 5.733 ns of core insertion, 0.536 ns of core skew, 3.356 ns of tagger insertion, 0.358 ns of tagger skew and +0.972 ns of gate enable slack. The core insertion and skew and the tagger skew agree with the former report's 5.73, 0.54 and 0.36 ns.

Failing inputs
--------------

Each of these inputs ended the report non-zero with the message shown. The renamed gate was made in a copy of the routed database, as ``g_channel[5].u_channel.clock_gate_cell``.

==============================  ================================================================================
input                           message
==============================  ================================================================================
missing fast-corner SPEF        ``clock-report: parasitics file .../ff_n40C_1v95_missing.spef does not exist``
``CLOCK_SPEF_MAX`` alone        ``clock-report: give CLOCK_SPEF_MAX, CLOCK_SPEF_NOM and CLOCK_SPEF_MIN
                                together, or none of them``
routed, no parasitics           ``clock report: final.odb is routed, so corner slow needs its extracted
                                parasitics``
channel 5's gate renamed        ``ss, tt, ff: region channel_5 has no regional gate
                                (g_channel[5].u_channel.u_gate.u_cell is missing)``, 789 registers outside the
                                gates and taps, no enable figures for channel 5, ``gate_enable_slack`` missed,
                                17 faults in all
typical corner's figures gone   ``clock report: corner typical has no figures: .../clock_typical.tsv is missing,
                                so its session did not finish``
a slack altered to ``5.38x``    ``clock report: .../clock_fast.tsv, line 7: '5.38x' is no number``
merge given another database    ``clock report: corner slow timed final.odb, not 6_cts.odb``
==============================  ================================================================================

Not checked
-----------

- The final stage does not yet write ``final_max.spef``, ``final_nom.spef`` and ``final_min.spef``. The defaults for the final database were run only on links to sign-off's extractions in a scratch build folder, where they gave the same report.
- The SRAMs have their typical view at every corner, so the SRAM clock pins are listed as loads but no figure rests on their timing.
- The clock tree database's estimates use one set of wire values at every corner, so its typical and fast figures differ from each other only by the cell library.
