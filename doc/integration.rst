Limmat-CMB integration notes
============================

Limmat-CMB sits in a strip between the time-tagger (south) and the PPM decoder (north). Its ports, registers and their behaviour are in the Limmat-CMB interface description, and its function in the Limmat-CMB specification.

Placement in the chip
---------------------

The block's long edges face its neighbours. The tagger's events and forwarded clock enter on the south edge, in the tagger's channel order with channel 0 at the west end, each channel's 33 inputs under that channel's column. ``tag_clk`` and ``tag_rst_n`` are in the middle of the south edge. The decoder link leaves on the north edge over the middle of the block. The core clock, the core reset, the APB port and the scan ports are on the west end. Signals are routed on met1 to met4 inside the block. The power grid uses met4 and met5, and the chip connects to the block's met5 straps.

Clocks and resets
-----------------

==============  ===========  ===========================================================================
clock           frequency    notes
==============  ===========  ===========================================================================
``core_clk``    106 MHz      from the chip PLL; the block budgets up to 4.0 ns of insertion delay
``tag_clk``     100 MHz      forwarded with the events; the tagger inputs are timed against it at the pin
``apb_pclk``    40 MHz       host bus clock
==============  ===========  ===========================================================================

The three clocks are asynchronous to each other. Each reset is active low and may be asserted and released at any time; it is synchronized inside the block. The minimum low times are 200 ns for ``core_rst_n`` and ``apb_presetn`` and 80 ns for ``tag_rst_n``. The resets can be applied together or alone.

Programming sequence
--------------------

After a core reset every channel is disabled. Software sets ``GRID_PHASE``, ``TAG_TIMING``, ``LOOP`` and ``WINDOW``, then each channel's ``COARSE_DELAY`` and ``CONTROL`` with ``ENABLE`` last. ``FLAG_MASK``, ``GRID_PHASE`` and ``TAG_TIMING`` are quasi-static: they are read by logic on the tagger clock without a synchronizer, so they must only be written while the channels concerned are disabled. After a tagger reset ``GRID_PHASE`` must be written again, because the tagger time restarts in epoch 0.

The tagger must deliver each channel's events in time order, and no event later than ``LATENCY`` units after its tag. The decoder must accept every symbol of four beats; when it stalls for longer than 128 symbols, symbols are dropped and replaced by all-zero symbols (see the specification, Output buffer and decoder link).

Scan
----

In scan shift, ``scan_en`` is held at 1 and one 25 MHz scan clock is driven into ``core_clk``, ``tag_clk`` and ``apb_pclk`` together. Ten chains run from ``scan_in[9:0]`` to ``scan_out[9:0]``. Every regional clock gate is held open by ``scan_en``. The functional mode must start from a core, tagger and APB reset after shift. In functional mode ``scan_en`` must be 0 and ``scan_in`` may be left at any level.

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

Hand-off views
--------------

``make gds views`` writes the views of the routed block into ``build/flow``: the GDS (``final.gds``, pin shapes on datatype 16 and 20), the LEF abstract, the netlist with and without power pins, the SPEF of the final extraction, the SDC of both modes, and a Liberty timing model for the slow (ss_100C_1v60) and the fast (ff_n40C_1v95) corner, each written in a session with only that corner loaded. The timing model covers the functional mode only. Timing that involves the SRAMs rests on their typical view with a 10% derate, so those figures are estimates.

The block is not signed off; its open items stand in the README and in the sign-off configuration's pending list. The largest for integration is the core clock's insertion delay of about 5.4 ns at the slow corner against the planned 4.0 ns, which moves the decoder link's output timing by the same amount.
