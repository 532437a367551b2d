Limmat-CMB integration notes
============================

Limmat-CMB sits in a strip between the time-tagger (south) and the PPM decoder (north). Its ports, registers and their behaviour are in the Limmat-CMB interface description, and its function in the Limmat-CMB specification.

Placement in the chip
---------------------

The block is a strip of 5405.92 by 1368.16 um, its long edges facing its neighbours. The tagger's events and forwarded clock enter on the south edge, in the tagger's channel order with channel 0 at the west end, each channel's 32 data inputs under that channel's column and its valid bit beside them. ``tag_clk`` and ``tag_rst_n`` are in the middle of the south edge. The decoder link leaves on the north edge over the middle of the block. The core clock, the core reset, the APB port and the scan ports are on the west end. The table is generated from the final layout.

.. include:: pins.rst

Signals are routed on met1 to met4 inside the block, and the power grid uses met4 and met5. The abstract obstructs every layer from li1 to met5 over the whole outline, so the chip's cells and wires stay outside it, and the chip meets the block only at its pins, the supply pins included. The block's rows end 10 um inside the die edge, so no halo is needed beyond the outline. The pins are on the die edge, on met3 at the west end and met2 on the long edges, and want a short straight approach from outside.

Clocks and resets
-----------------

==============  ===========  ===========================================================================
clock           frequency    notes
==============  ===========  ===========================================================================
``core_clk``    106 MHz      from the chip PLL
``tag_clk``     100 MHz      forwarded with the events; the tagger inputs are timed against it at the pin
``apb_pclk``    40 MHz       host bus clock
==============  ===========  ===========================================================================

The three clocks are asynchronous to each other. For the chip's clock balancing, the insertion delay from each clock port to the block's registers is given by corner. The figures come from the clock report of the final layout (run r27, commit 5e77468), on the final extraction of each corner, without the variation derates.

============  ======  =========  ========  ========  ========  ========
clock         corner  registers  min (ns)  max (ns)  mean      skew
============  ======  =========  ========  ========  ========  ========
``core_clk``  ss          17200     3.400     3.764     3.542     0.364
``core_clk``  tt          17200     1.895     2.115     1.981     0.219
``core_clk``  ff          17200     1.267     1.413     1.326     0.146
``tag_clk``   ss           7311     2.092     2.395     2.299     0.304
``tag_clk``   tt           7311     1.196     1.364     1.307     0.168
``tag_clk``   ff           7311     0.823     0.938     0.900     0.115
``apb_pclk``  ss             53     0.752     0.756     0.754     0.004
``apb_pclk``  tt             53     0.429     0.432     0.430     0.003
``apb_pclk``  ff             53     0.298     0.301     0.300     0.003
============  ======  =========  ========  ========  ========  ========

The corners are ss_100C_1v60 on maximum-RC extraction, tt_025C_1v80 on nominal and ff_n40C_1v95 on minimum. The SRAMs' clock pins and the lockup latches are loads of the same networks and are not counted as registers. Of the 17,040 flops on the core clock, 15,159 (89.0%) stand behind the nine regional gates. The clock report of the hand-off views also gives each gate's own insertion and skew.

Each reset is active low and may be asserted and released at any time; it is synchronized inside the block and used as a synchronous reset. The minimum low times are 200 ns for ``core_rst_n`` and ``apb_presetn`` and 80 ns for ``tag_rst_n``. The resets can be applied together or alone, in any order. After power-up all three are applied together; a core reset alone disables every channel and keeps the tagger time running in its epoch, a tagger reset alone clears the channels' data paths with every gate open, and an APB reset alone drops an access in flight. No port accepts a transfer while the logic behind it is in reset.

Programming sequence
--------------------

After a core reset every channel is disabled. Software sets ``GRID_PHASE``, ``TAG_TIMING``, ``LOOP`` and ``WINDOW``, then each channel's ``COARSE_DELAY`` and ``CONTROL`` with ``ENABLE`` last. ``TAG_TIMING`` and ``FLAG_MASK`` are quasi-static, because they reach the tagger clock without a synchronizer, and may be written only while the channels they concern are disabled, as in this sequence (see the interface description, Requests that meet). ``GRID_PHASE`` is read on the core clock, and a write while running moves the symbol grid from the next item on. After a tagger reset ``GRID_PHASE`` must be written again, because the tagger time restarts in epoch 0.

The tagger must deliver each channel's events in time order, no event later than ``LATENCY`` units after its tag, and its bursts within the limit of the interface description, Tagger inputs, reckoned with the core cycles of a symbol at the chip's slowest core clock and fastest tagger clock. The decoder must accept every symbol of four beats. When it stalls for longer than about 125 symbols, symbols are dropped and replaced by all-zero symbols (see the specification, Output buffer and decoder link). The zeros take link time, and the link is only 6% faster than the symbol rate, so drops go on after the stall has ended, and from an empty buffer a stall of 166 symbols loses 113 symbols and one of 235 loses 578 (run record B04).

Scan
----

In scan shift, ``scan_en`` is held at 1 and one 25 MHz scan clock is driven into ``core_clk``, ``tag_clk`` and ``apb_pclk`` together, in phase. Ten chains run from ``scan_in[9:0]`` to ``scan_out[9:0]``, each of 2456 or 2457 flops; every chain begins and ends on the core clock's tree. Each chain takes one slab of the die, from chain 0 at the west end to chain 9 at the east end. A lockup latch (``sky130_fd_sc_hd__dlxtn``, 22 in all) stands wherever a chain passes from one clock tree to another, within 21 um of the flop that launches into it and on that flop's tree, and at most 174 um from the flop that it feeds (cell origins, run r27); it gives that hop about half a scan period of hold. No synchronizer's first stage launches a hop. ``scan_en`` also holds every regional clock gate open through its test enable. The scan description of the hand-off views lists every chain in shift order. The functional mode must start from a core, tagger and APB reset after shift. In functional mode ``scan_en`` must be 0 and ``scan_in`` may be left at any level.

Timing budgets at the ports
---------------------------

===================  =====================================================================
interface            budget given to the neighbour
===================  =====================================================================
tagger inputs        valid from 2.5 ns to 4.5 ns after the ``tag_clk`` edge at the pin
decoder link         outputs valid 4.0 ns after the core clock; ``dec_ready`` 4.0 ns
APB                  12 ns in and out against the APB clock
scan shift           10 ns in and out against the port's own scan clock
===================  =====================================================================

Every input is assumed driven by a ``sky130_fd_sc_hd__buf_2`` and every output loaded with 10 fF.

The SDC views carry these budgets: each input and output delay is set against a register clock pin of mean insertion delay (``-reference_pin``), so they are read with the flat netlist and the SPEF of the same corner. The timing models hold the block's own timing at its pins instead (see Hand-off views).

Power
-----

The supply pins are ``VPWR`` and ``VGND`` on met5. The block's grid has met5 straps 1.6 um wide and 27.2 um apart (51 of ``VPWR`` and 52 of ``VGND``, alternating, with met4 below at 27.6 um), and each strap runs from the die's west edge to its east edge. Each net's pins are the last 10 um of each of its straps at both edges, and the abstract obstructs met5 everywhere else. The chip must join every strap at both edges to its ``vccd1`` or ``vssd1``, because the grid carries the block's current to each strap's two ends and has no other entry. Each SRAM's supply rails are strapped from met5. With the supply at those pins alone, the static IR drop in sign-off is 2.36% (42.5 mV) on ``VPWR`` and 2.32% (41.8 mV) on ``VGND`` (run r27), worst near the middle of the block, counting 5 mW for each SRAM. The limit of 3% per rail holds for the block and the chip's supply to it together, since their drops add: the block's share is 2.4% (43.2 mV), which these drops meet, and the chip's drop from its supply up to the block's pins must stay within the remaining 0.6% (10.8 mV) on each rail. A grid fed from one edge only was not analysed, and its drop would be several times as large.

Each channel region and the merge and output region have their own gate on the core clock. A channel's gate closes when the channel is disabled, or when it holds no work and no symbol result reaches it. The tagger clock and the core clock's feed, trunk and ungated taps are never gated. The table gives the power of the final layout at tt_025C_1v80 on the nominal extraction, over 50 us of each workload (run r27, ``make power``). The SRAMs are taken by their Liberty, which charges a fixed energy for every clock edge. The last column adds the flat 5 mW per SRAM that the requirements take, as sign-off does. Both SRAM figures are estimates.

=========  =====================================  =======  =========  ======  =====  ======  =======  ==================
workload   what runs                              total    held open  saving  clock  SRAMs   with     channel gates
                                                  (mW)     (mW)       (mW)    tree           stated   open (share)
=========  =====================================  =======  =========  ======  =====  ======  =======  ==================
full       eight channels at the sustained load   283.47   283.60     0.13    85.52  58.70   333.47   0.994 to 1.000
half       four channels disabled, four at the    227.41   280.40     52.99   70.93  35.32   277.41   0 (1, 3, 5, 7),
           same aggregate load                                                                        0.999 to 1.000
idle       every channel enabled, photons stop    266.44   270.50     4.06    84.40  56.96   316.44   0.885 to 1.000
           at 15 us
unmarked   as idle, with the frame markers off    236.30   263.26     26.96   77.78  47.02   286.30   0 (4, 6), 1.000
dark       every channel enabled, no events       153.99   260.49     106.50  55.78  11.89   203.99   0
off        every channel disabled at 15 us        81.96    263.26     181.30  35.72  0.18    131.96   0
=========  =====================================  =======  =========  ======  =====  ======  =======  ==================

"Held open" is the same workload with every regional gate's enable tied high in a copy of the netlist; the saving is measured, not estimated. "Clock tree" and "SRAMs" are those of the working gates; the merge and output region's gate is open in every workload but off. In the off workload 18.06 mW of the core clock's tree (its feed, trunk and taps, which are never gated) and 7.99 mW of its registers remain, beside the ungated tagger clock's tree (17.58 mW) and registers (35.78 mW).

To idle a channel, disable it: an enabled channel whose photons stop keeps its gate open most of the time, because every symbol result opens the gate of every enabled channel once any channel has seen a tag.

Hand-off views
--------------

``make gds views`` writes the views of the routed block from its final layout database into ``build/flow`` and ``build/flow/views``. Each timing model and each parasitics file is written in a session with only its own corner loaded. ``make views-check`` holds the views to the layout and to each other (run record V01).

=============================  ==================================================================
view                           content
=============================  ==================================================================
``final.gds``                  layout, pin shapes on datatype 16 and 20, labels on datatype 5
``limmat_cmb.lef``             abstract: signal pins on the die edge (met3 west, met2 south and
                               north), supply pins ``VPWR`` and ``VGND`` at both ends of every
                               met5 strap, obstruction over the whole outline on li1 to met5
``limmat_cmb.v``               netlist without fill, tap, decap and antenna diode cells
``limmat_cmb_pg.v``            netlist of every cell, with the supply connections
``limmat_cmb_<corner>.lib``    timing model of the functional mode at ss_100C_1v60, tt_025C_1v80
                               and ff_n40C_1v95
``limmat_cmb_<corner>.spef``   parasitics of the corner, extracted with the kit's max, nom or min
                               rules, named in ``limmat_cmb_<corner>.spef.rules`` beside it
``limmat_cmb_func.sdc``,       constraints of both modes, with the port budgets
``limmat_cmb_shift.sdc``
``limmat_cmb_scan.json``       scan chains, traced from the layout database
clock report                   each gate's insertion delay and skew, the insertion at each clock
                               port by corner, and the gate enable slack table
                               (``build/flow/reports/clock_final``)
=============================  ==================================================================

A timing model holds the block's own timing at its pins: setup and hold at each input against its clock port, and clock to output at each output from the clock port, with the clock tree inside the block. Its setup and hold arcs include the block's derate of 5%, and its clock-to-output arcs include none, so the top applies its own derate (0.95 early, 1.05 late) to them. The models contain no clock uncertainty and no driving cell. They time the resets as ordinary inputs of their own clock, so the top must keep the bound of one core period on each reset input itself. The models cover the functional mode only; in shift the block is timed flat from the shift SDC with the netlist and the SPEF of the corner. Timing that involves the SRAMs rests on their typical view with a 10% derate, so those figures are estimates.

Known misses
------------

Release 1.3 is signed off: its whole sign-off run r27 (commit 5e77468) ended in SIGNOFF PASS, and every target of the requirements is met on its layout. One item of the flow stays open, in the sign-off configuration's pending list and in the README, with its figure. It does not change what the chip sees.

================================  ===================================================================================
item                              figure and effect on integration
================================  ===================================================================================
global route overflow             93 tracks before detailed routing; the router ends with no violation.
================================  ===================================================================================
