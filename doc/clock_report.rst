Limmat-CMB clock report
=======================

The clock report measures the three clock trees of a layout database: the latency at every register clock pin, how the core clock's registers divide among the nine regional gates and their taps, and the timing of each regional gate's enable. It is the project's own check of the clock targets that sign-off does not measure, and the source of the insertion delays that the chip's clock balancing needs.

Corners and parasitics
----------------------

Every corner is timed in a session of its own, with only that corner's cell library read, because a session that holds several corners lets one corner's library take part in another's delays. The SRAMs have their typical view at every corner.

==========  ============  ===============================  ==================
corner      cell library  parasitics of the final layout   make variable
==========  ============  ===============================  ==================
slow (ss)   ss_100C_1v60  maximum RC (``final_max.spef``)  ``CLOCK_SPEF_MAX``
typical     tt_025C_1v80  nominal RC (``final_nom.spef``)  ``CLOCK_SPEF_NOM``
fast (ff)   ff_n40C_1v95  minimum RC (``final_min.spef``)  ``CLOCK_SPEF_MIN``
==========  ============  ===============================  ==================

A database that is not routed (the clock tree stage's ``6_cts.odb``, for example) is timed on parasitics estimated from its global route where it has one, else from its placement. A routed database must be given all three extractions.

Each session times both modes from their own constraints, the functional mode with ``scan_en`` held at 0 and the shift mode with it held at 1. The flow frees ``scan_en`` during repair, but the report keeps the case analysis of the constraints as sign-off does.

Figures
-------

A latency is the late arrival of the rising clock edge at a clock pin in the functional mode, without the variation derates of the constraints, as sign-off lists its clock arrivals and as insertion delay is quoted for clock balancing. The enable slacks keep the derates, and so do the latencies in the enable table, which explain those slacks. Only flops count as registers. The SRAM clock pins, the lockup latches and the clock gates are listed apart as other loads of the clock networks.

Each core-clock flop belongs to the regional gate whose tree clocks it, or to the ungated tap of the region whose gate is nearest to it along the trunk. A core-clock flop that takes its clock from neither is a fault.

For every regional gate, corner and mode the report gives the worst setup and the worst hold slack at the gate's enable (the ``GATE`` pin of its ``sky130_fd_sc_hd__sdlclkp`` cell), the clock latency at the gate's ``CLK`` pin, and the launching register of the worst setup path with the clock latency at its clock pin. A check for which the timer finds no path is reported as ``untimed``. In shift mode the test enable holds every gate open, so the enable slack there is what the timer gives for the shift clock's period and is not needed for shifting.

Targets
-------

=====================  ==============  ==========================================================
target                 limit           judged on
=====================  ==============  ==========================================================
``core_insertion``     at most 4.0 ns  largest core-clock latency, slow corner
``core_skew``          at most 0.6 ns  spread of the core-clock latencies, slow corner
``tag_insertion``      at most 3.5 ns  largest tagger-clock latency, slow corner
``tag_skew``           at most 0.5 ns  spread of the tagger-clock latencies, slow corner
``gated_share``        at least 75%    core-clock flops behind a regional gate, slow corner
``gate_enable_slack``  at least 0 ns   worst setup or hold slack of any regional gate enable,
                                       every corner in both modes
=====================  ==============  ==========================================================

An enable check that is untimed or missing counts as a miss of ``gate_enable_slack``, because no slack has then been shown. The limits can be changed by a ``cts()`` setting of the same name in the flow settings.

Running the report
------------------

``make clock-report`` runs one session per corner and then merges the corners. The database is no prerequisite of the target, so the report never starts a stage of the flow.

==================  ====================================================================================
variable            meaning
==================  ====================================================================================
``CLOCK_DB``        the layout database (required)
``CLOCK_SPEF_MAX``  parasitics of the slow corner: ``$(BUILD)/final_max.spef`` when ``CLOCK_DB`` is
                    ``$(BUILD)/final.odb``, else none
``CLOCK_SPEF_NOM``  parasitics of the typical corner: ``$(BUILD)/final_nom.spef`` for the final database
``CLOCK_SPEF_MIN``  parasitics of the fast corner: ``$(BUILD)/final_min.spef`` for the final database
``CLOCK_REPORTS``   output folder, ``$(REPORTS)`` by default
``BUILD``           the build folder, whose ``lib`` folder must hold the run-time SRAM view
==================  ====================================================================================

For example, the routed layout and the clock tree of a build are reported with::

    make clock-report CLOCK_DB=build/flow/final.odb CLOCK_REPORTS=build/flow/reports/clock_final
    make clock-report CLOCK_DB=build/flow/6_cts.odb CLOCK_REPORTS=build/flow/reports/clock_cts

The target ends non-zero when a target is missed, when a fault is found, and when the report cannot be made: a missing database or parasitics file, only some of the three parasitics given, a routed database without them, a corner whose session did not finish, or a line of a corner's figures that cannot be read. Each of these is named in the message.

Outputs
-------

=====================  ==========================================================================
file                   content
=====================  ==========================================================================
``clock_slow.tsv``     the figures of one corner, one record a line (also ``clock_typical.tsv``
                       and ``clock_fast.tsv``), read only by the merge
``clock_report.txt``   the report: regional gates and taps at the slow corner, insertion delay at
                       the clock ports by corner, the gate enable table, targets and faults
``clock_report.json``  the same figures for other documents and scripts
=====================  ==========================================================================

The figures of ``clock_report.json`` are in ns and sit under these keys:

================  ===========================================================================================
key               content
================  ===========================================================================================
``result``        ``pass`` or ``fail``, with ``misses`` (a count) and ``faults`` (a list)
``corners``       each corner's cell library, with its role and the source of its parasitics
``targets``       for each target its ``value``, ``limit``, ``sense`` and ``result``, and for the gate enable
                  target the worst check (``where``)
``insertion``     by clock and corner: ``registers``, ``min``, ``max``, ``mean`` and ``skew``
``regions``       by region and corner: the gate, its ``gate_clk``, and the latencies of its ``gated`` and
                  ``tap`` registers
``flops``         by corner: the core-clock flops, gated, on taps and elsewhere
``other_loads``   the clock network loads that are not registers
``gate_enables``  one entry per region, mode and corner: ``setup_slack``, ``hold_slack``, ``gate_clk``,
                  ``launch`` and ``launch_clk``
================  ===========================================================================================
