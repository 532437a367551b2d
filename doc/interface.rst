Limmat-CMB interface
====================

This is what an integrator and a testbench see of ``limmat_cmb``: its ports, its registers, and the outcome wherever two requests can meet on one register or resource. The function behind it is in the Limmat-CMB specification.

Ports
-----

``CHANNELS`` is the number of channels (default 8, 4 to 9).

=================  =====  ===============  ============  ===========================================================
port               dir    width            clock         function
=================  =====  ===============  ============  ===========================================================
``core_clk``       in     1                                core clock, 106 MHz
``core_rst_n``     in     1                asynchronous  core reset, active low
``tag_clk``        in     1                                tagger clock, 100 MHz, forwarded with the events
``tag_rst_n``      in     1                asynchronous  tagger reset, active low
``tag_valid``      in     CHANNELS         ``tag_clk``   bit i: an event on channel i in this cycle
``tag_data``       in     32 x CHANNELS    ``tag_clk``   bits 32i+25:32i time tag, 32i+31:32i+26 pixel flags
``apb_pclk``       in     1                                APB clock, 40 MHz
``apb_presetn``    in     1                asynchronous  APB reset, active low
``apb_psel``       in     1                ``apb_pclk``  APB3
``apb_penable``    in     1                ``apb_pclk``
``apb_pwrite``     in     1                ``apb_pclk``
``apb_paddr``      in     12               ``apb_pclk``  byte address; bits 1:0 are ignored
``apb_pwdata``     in     32               ``apb_pclk``
``apb_prdata``     out    32               ``apb_pclk``
``apb_pready``     out    1                ``apb_pclk``
``apb_pslverr``    out    1                ``apb_pclk``
``dec_valid``      out    1                ``core_clk``  a beat is offered
``dec_ready``      in     1                ``core_clk``  the decoder takes the beat
``dec_data``       out    64               ``core_clk``  four beats a symbol
``dec_last``       out    1                ``core_clk``  the fourth beat of a symbol
``scan_en``        in     1                              1 in scan shift; 0 in functional mode
``scan_in``        in     10               scan clocks   chain inputs
``scan_out``       out    10               scan clocks   chain outputs
=================  =====  ===============  ============  ===========================================================

Tagger inputs
~~~~~~~~~~~~~

The tagger may present an event on every channel in every tagger cycle. There is no back-pressure: an event is either taken into the channel's flop FIFO or dropped. Events of one channel must come in time order, and no event may carry a tag earlier than ``LATENCY`` units before the tagger time when it reaches the pins. The tagger time of a tagger cycle is the tag of the event that set it plus 80 units for each tagger cycle since that event was at the pins. An event that breaks either rule is moved to the channel's last position by the deskew clamp.

The design sustains one event a core cycle over all channels, at every channel count from 4 to 9. Bursts above that set the accumulator back behind real time, and they are absorbed without loss while its setback stays below 466 core cycles (110 symbols). For each symbol, with ``nA`` and ``nB`` its events on the root's inputs A and B (channels 0 and 1 and channels 2 and 3 at 4 channels, channels 0 to 3 and the rest at 5 to 8, channels 0 to 7 and channel 8 at 9), the setback and the output buffer's lag ``out`` become

.. code-block:: text

   setback = max(0, setback + max(nA, nB, 3) - T, out - 28)      core cycles
   out     = max(setback, out + 4 - T)

``T`` is the core cycles of a symbol, four tagger periods: 4.24 at the rated clocks (106 and 100 MHz), and 4 x f_core / f_tag in general, to be reckoned with the slowest core clock and the fastest tagger clock that the chip can have. The root pops one item a cycle from each input and closes a symbol at most every three cycles. The output buffer stores one symbol in four cycles, and the eight-entry queue in front of it lets the root run at most 28 cycles ahead of it. A setback therefore falls by up to 1.24 cycles a symbol until the queue is full, then by ``T`` - 4 (0.24 cycles a symbol, 1.5 symbols a microsecond), and a large one takes about seventeen times its own length to clear. The sustained load, spread evenly over the channels, keeps the setback low: at 0.98 events a core cycle for 5,000 symbols it stayed below 64 cycles at 5, 8 and 9 channels and the design lost nothing, and on random counts of that load it stays below 75 cycles over 1,000,000 symbols at every channel count from 4 to 9 (run record B05). A burst of one channel at one event a tagger cycle, with the other channels of its root input at one in fifty, loads that input to its whole rate: at the rated clocks it lost nothing in 4 ms, but with the tagger clock 0.2% faster against the core clock than rated (``T`` = 4.2315) it lost events after 2.8 and 3.1 ms, while a setback reckoned with 4.24 stayed below 166 cycles (run record B05). At 8 channels, every channel at one event a tagger cycle builds 2.94 cycles of setback a tagger cycle. Such a burst of 150 tagger cycles, after which one channel goes on at one event a tagger cycle, loses nothing, and one of 170 tagger cycles loses 9 events (run records B04 and B05). The limit rests on the deskew FIFO, which must hold a channel's words for the setback and the usual wait. A channel writes at most one word a tagger cycle, 128 symbols' worth in 512 places, and, while three or more words are stored, at most one marker after each event, so a channel that sends fewer events can stand a longer setback. The limit holds at the reset value of ``TAG_TIMING`` with equal delays, and it falls by one symbol for every 320 units of ``LATENCY`` above 800, every four tagger cycles of ``QUIET`` above 16, and every 320 units by which a channel's delay lies below that of the most delayed enabled channel. These shifts are derived and were not run.

Decoder link
~~~~~~~~~~~~

A beat is transferred at a rising edge of ``core_clk`` with ``dec_valid`` and ``dec_ready`` both high. Once ``dec_valid`` is high it stays high until the beat is taken, and ``dec_data`` and ``dec_last`` hold meanwhile. Symbols come in symbol order, four beats each, with metrics 4k to 4k+3 in beat k (metric 4k in bits 15:0) and ``dec_last`` on beat 3. Every symbol from the start of the accumulator is sent, with all-zero symbols in place of dropped ones (see the specification, Output buffer and decoder link). ``dec_valid`` is low during a core reset.

APB
~~~

APB3 with wait states. An access completes when ``apb_pready`` is high in its access phase, with ``apb_prdata`` valid for a read. Every access takes several APB cycles, because it crosses into the core clock and back. An access ends with ``apb_pslverr`` high and no effect when the address is not mapped, when a written value is out of range (noted below), or while the core is in reset.

Registers
---------

Global registers
~~~~~~~~~~~~~~~~

=======  ===================  ======  ============  ==============================================================
address  name                 access  reset         fields
=======  ===================  ======  ============  ==============================================================
0x000    ``ID``               RO      0x4C43010N    [31:16] 0x4C43, [15:8] version 1, [3:0] CHANNELS (N)
0x004    ``GRID_PHASE``       RW      0             [8:0] symbol boundary offset in units; a value above 319 is an error
0x008    ``TAG_TIMING``       RW      0x00100320    [15:0] ``LATENCY`` in units, [23:16] ``QUIET`` in tagger cycles (0 turns markers off)
0x00C    ``LOOP``             RW      0x00000024    [3:0] ``KP``, [6:4] ``KI``
0x010    ``WINDOW``           RW      0x00000400    [15:0] estimator window in symbols; a value below 256 is an error
0x014    ``SYMBOL``           RO      0             [21:0] the accumulator's current symbol, [31] started
0x018    ``SYMBOLS_DROPPED``  WC      0             [15:0] symbols dropped at a full output buffer, saturating
0x01C    ``ITEMS_LATE``       WC      0             [15:0] late items dropped at the accumulator, saturating
0x020    ``LINK_STATUS``      WC      0             [0] ``POSITION_LOST``, sticky
=======  ===================  ======  ============  ==============================================================

Channel registers
~~~~~~~~~~~~~~~~~

Channel *c* (0 to CHANNELS-1) has its block at 0x100 + 0x20 c. Addresses of channels that are not built are unmapped.

=======  ===================  ======  ============  ==============================================================
offset   name                 access  reset         fields
=======  ===================  ======  ============  ==============================================================
0x00     ``CONTROL``          RW      0             [0] ``ENABLE``, [1] ``TRACK``, [2] ``ADAPT``, [13:8] ``FLAG_MASK``
0x04     ``COARSE_DELAY``     RW      0             [9:0] ``COARSE_SYMBOLS``, [24:16] ``COARSE_UNITS``; symbols above 1022 or units above 319 are an error
0x08     ``DELAY``            RO      0             [8:0] ``Du``, [26:16] ``Ds`` (signed)
0x0C     ``WEIGHT``           RW      0x1000        [15:0] current weight, Q4.12
0x10     ``PHASE``            RO      0             [23:0] loop filter phase, signed, 12 fraction bits
0x14     ``INTEGRATOR``       RO      0             [19:0] loop filter integrator, signed
0x18     ``DESKEW_DROPS``     WC      0             [15:0] events dropped at a full deskew FIFO, saturating
0x1C     ``STATUS``           RO      0             [0] flop FIFO overflow seen (sticky while enabled)
=======  ===================  ======  ============  ==============================================================

A write of any value clears a WC register. Reserved bits read as zero and ignore writes. A write to a read-only register has no effect and no error.

Requests that meet
------------------

==================================================  ===================================================================================
case                                                outcome
==================================================  ===================================================================================
APB write to ``WEIGHT`` in the cycle the estimator  the APB value is kept; the estimator's value is lost
loads a new weight
APB write to a counter in the cycle it increments   the counter is cleared; that increment is lost
APB read of a register the core updates             the value of one core cycle, before or after the update; the order is free
``COARSE_DELAY`` written while tracking             the read offset takes the new coarse value in the next cycle; the loop state is kept
a flush (``ENABLE`` cleared) against an arriving    the event may be taken into the flop FIFO or not, but it never leaves the channel:
event                                               the flush discards every item until the tagger side sees the enable low
a delay update against a read in flight             items that leave the read side from the cycle after the load use the new delay; an
                                                    item already moved keeps the old one; the clamp keeps the stream in order
two events of one channel in one symbol             both are counted, in position order
events of two channels at the same position         both are counted; the lower channel leaves its node first
``TAG_TIMING`` or ``FLAG_MASK`` written while       not allowed. ``LATENCY``, ``QUIET`` and ``FLAG_MASK`` reach tagger-clock flops without a
a channel concerned is enabled                      synchronizer, so a value written while running can be taken partly old and partly
                                                    new. A torn ``LATENCY`` can put every due marker at the tagger time and clamp the next
                                                    events of every channel up to ``LATENCY`` late, a torn ``QUIET`` can lose or repeat an
                                                    event in the flop FIFO, and a torn mask can accept an event that both masks reject.
                                                    ``TAG_TIMING`` may be written only while every channel is disabled, and ``FLAG_MASK``
                                                    only in a ``CONTROL`` write made while that channel is already disabled. A write that
                                                    clears ``ENABLE`` and changes ``FLAG_MASK`` together is a write while enabled.
``GRID_PHASE`` written while running                it is read on the core clock, so each item is mapped with either the old or the new
                                                    value. The grid moves by the change, and items near the move can be clamped or late
``ENABLE`` set again while the flush is running     the channel restarts empty once the flush has ended; items of before the flush never
                                                    reach the merge tree
==================================================  ===================================================================================

Resets seen at the ports
------------------------

=====================================  =======================================================================================
reset alone                            seen at the ports
=====================================  =======================================================================================
``core_rst_n`` low                     ``dec_valid`` low; APB accesses end with ``apb_pslverr``; tagger events are ignored; after
                                       the reset every register holds its reset value and every channel is disabled
``tag_rst_n`` low                      tagger events are ignored; the link keeps sending what the output buffer holds; APB works;
                                       after the reset the accumulator starts again from the first new bound, and
                                       ``GRID_PHASE`` must be written again
``apb_presetn`` low                    ``apb_pready`` low; the core goes on; an access in flight may or may not take effect
=====================================  =======================================================================================

Each reset must be held low for its minimum length: 200 ns for ``core_rst_n`` and ``apb_presetn``, 80 ns for ``tag_rst_n``. The first access after a reset ends may come in the first cycle after the reset is released: an APB access then waits until the core side is out of reset and is served normally, or ends with ``apb_pslverr`` while the core is still in reset.
