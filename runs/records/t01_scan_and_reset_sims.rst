T01: scan shift of the stitched netlist and reset X check of the RTL
====================================================================

The make include ``tools/sim.mk`` gains two simulations, a scan shift of the stitched netlist and a reset X check of the RTL. They were run on commit e9f2b87 with the stitched netlist of the current layout run. Both pass, and each was seen to fail on a copy with one fault put in.

Scan shift
----------

``make -f Makefile -f tools/sim.mk scan-sim`` copies the netlist named by ``SCAN_NETLIST`` (default ``build/flow/5_stitch.v``) and the chain table ``SCAN_CHAINS`` (default ``build/flow/reports/scan_chains.tsv``) into ``build/sim/scan`` and simulates the copy from X with the kit's functional cell models and no specify blocks. The testbench ``tb_scan_shift`` drives one 40 ns scan clock into ``core_clk``, ``tag_clk`` and ``apb_pclk``, holds ``scan_en`` high and the resets released, ties every other input, and shifts a different pseudo-random sequence of 2,953 bits (512 more than the longest chain) into each of the ten chains. Each chain's length is taken from the table. Every bit must appear at its ``scan_out`` after exactly that many shift cycles. Before shifting, the table must agree with the netlist text: the sum of the chain lengths must equal the count of scan flops, the lockup latch count must match, and no flop without a scan input may remain.

::

    scan-sim: 24404 scan flops, 0 other flops, 2 lockup latches in build/flow/5_stitch.v
    SCAN chain 6: 2440 flops, 2953 bits out after 2440 shift cycles
    SCAN chain 9: 2441 flops, 2953 bits out after 2441 shift cycles
    SCAN PASS 10 chains, 5393 shift cycles at 40 ns

=====  =====  ===============  ======
chain  flops  trees            result
=====  =====  ===============  ======
0      2440   core             pass
1      2440   core             pass
2      2441   core             pass
3      2440   core             pass
4      2441   core             pass
5      2440   core             pass
6      2440   core, tagger     pass
7      2441   tagger           pass
8      2440   tagger           pass
9      2441   tagger, APB      pass
=====  =====  ===============  ======

The run takes about 3 s. The two lockup latches add no shift cycle, because each one is open only in the low phase after its launching edge.

Reset X check
-------------

``make -f Makefile -f tools/sim.mk xcheck`` simulates the RTL of ``design.json`` in four states from an all-X start. The testbench ``tb_reset_xcheck`` drives every input known from time 0, asserts all three resets together and releases each after its minimum length (200 ns for the core and APB resets, 80 ns for the tagger reset), then applies the core, tagger and APB resets alone, each at its minimum length, after at least 600 core cycles of tagger events on every channel, random ``dec_ready`` and APB traffic. The APB reset comes in the middle of an access. From the end of the first tagger reset to the end of the run, ``apb_pready`` and ``apb_pslverr`` are sampled in every APB cycle, ``dec_valid``, ``dec_last`` and ``scan_out`` in every core cycle, and ``dec_data`` on every cycle with ``dec_valid`` high. The first APB access starts in the first APB cycle after each release and must complete, and a read of ``ID`` must follow without error.

::

    XCHECK power-up reset: first access ended with apb_pslverr after 1 wait cycles
    XCHECK core reset: 602 core and 227 APB cycles checked, 0 unknown
    XCHECK APB reset: first access read ID after 10 wait cycles
    XCHECK 6264 tagger events, 2190 link beats, 116 APB accesses
    XCHECK PASS

===========  ============================  =====================  =======
reset        first access                  cycles checked after   unknown
===========  ============================  =====================  =======
all (start)  ``apb_pslverr``, 1 wait       612 core, 231 APB      0
core         ``apb_pslverr``, 1 wait       602 core, 227 APB      0
tagger       read ``ID``, 8 waits          602 core, 227 APB      0
APB          read ``ID``, 10 waits         602 core, 227 APB      0
===========  ============================  =====================  =======

An error on the first access after a core reset is allowed by the Limmat-CMB interface (Resets seen at the ports), because the core reset still holds the APB side for a few cycles. The run takes under a second.

Faults put in
-------------

Each fault was made in a copy under ``build/sim`` and run with the same rule, the netlist through ``SCAN_NETLIST`` and the RTL tree through ``XCHECK_RTL``.

=====================================================================  ==============================================
fault                                                                  result
=====================================================================  ==============================================
SCD pins of ``g_channel[2].u_channel.u_mapping.partial_high[13]``       ``SCAN FAIL`` on chain 4 (1462 of 2953 bits
and ``u_merge.g_input[7].u_sink.bound[8]`` exchanged in the netlist    wrong) and chain 6 (1597 bits wrong)
chain table with the lengths of chains 1 and 2 exchanged               ``SCAN FAIL`` on chains 1 and 2
chain table with chain 0 one flop longer                               fails on the flop count (24,404 in the
                                                                       netlist, 24,405 in the table)
chain table missing, or with an unparsed line                          fails before the shift
reset of ``active`` removed in ``apb_bridge``                          ``XCHECK FAIL`` with 776 errors, ``apb_pready``
                                                                       and ``apb_pslverr`` unknown from 365 ns and
                                                                       no APB access completing
reset of ``dec_valid`` removed in ``output_buffer``                    ``XCHECK FAIL`` with 3002 errors, ``dec_valid``
                                                                       unknown from 80 ns
reset of ``apb_pready`` removed in ``apb_bridge``                      ``XCHECK PASS``
=====================================================================  ==============================================

The last fault is not seen because ``apb_pready`` is loaded from ``finish``, which is 0 at the first APB edge while ``apb_psel`` is low, so the register needs no reset under known inputs.

Limits
------

The shift runs with zero-delay cell models. A flop on an ungated core tap that feeds one behind a regional gate (588 such hops) passes only because the gate's output follows the clock by one evaluation, so hold across the gates and the lockup latches is left to the shift-mode timing analysis. Capture, the scan path of the routed netlist and shift with the resets asserted were not run. The X check runs on the RTL, where an ``if`` or ``case`` on an unknown value takes a known branch, so an X that a netlist would carry can be masked. ``apb_prdata`` is checked only on completed reads, and no netlist was run through the reset sequence.
