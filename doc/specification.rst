Limmat-CMB specification
========================

Limmat-CMB combines the photon events of the telescope channels of a ground-station optical downlink receiver into one stream of 16-ary PPM symbol metrics. Each channel delivers time-tagged photon events on the tagger clock. The block places every event on the symbol grid, delays each channel by its tracked path delay, weights it by the channel's signal-to-background estimate, merges all channels in time order and sums the weights into sixteen slot metrics per symbol. The metrics go to the PPM decoder over a 64-bit valid/ready link, and each symbol decision is fed back to the channels' delay trackers and estimators.

The block is one flat level, ``limmat_cmb``, in sky130hd. Its size parameter is ``CHANNELS`` (planned 8, accepted 4 to 9). The register interface, ports and the behaviour seen at them are in the Limmat-CMB interface description.

Numbers that set the design
---------------------------

=============================  ==========================  ================================================
quantity                       value                       derivation
=============================  ==========================  ================================================
core clock period              9.434 ns                    106 MHz
tag unit                       125 ps                      16 units a slot of 2 ns
symbol                         320 units (40 ns)           16 data slots and 4 guard slots
symbol rate                    25 Msymbol/s                1 / 40 ns
tagger clock                   10 ns, 80 units a cycle     exactly 4 tagger cycles a symbol
core cycles a symbol           4.24                        40 ns / 9.434 ns at the rated clocks (T of the
                                                           burst rule, interface description)
link capacity                  26.5 Msymbol/s              4 beats a symbol, one beat a core cycle
sustained load                 1 event a core cycle        over all channels, 13.25 Mevent/s a channel at 8
tag wrap                       2^26 units (8.39 ms)        2^26 = 209715 x 320 + 64
deskew depth                   512 items                   38.6 us of one channel's average stream at 8
output buffer                  128 symbols                 4 beats of 64 bits a symbol in two 512x32 SRAMs
burst setback absorbed         110 symbols (466 cycles)    512 places of a deskew FIFO hold 128 symbols of
                                                           one word a tagger cycle, and the usual wait
                                                           takes about 10 (losses from about 120 symbols
                                                           of setback in run record B04)
setback recovery               1.5 symbols a us            one symbol in 4 cycles against 4.24
=============================  ==========================  ================================================

Time representation
-------------------

Inside the core every time is a *position*: a symbol number ``sym`` (22 bits, modulo 2^22) and an offset ``off`` (0 to 319 tag units) within the symbol. The slot is ``off >> 4`` (0 to 15 data, 16 to 19 guard) and the sixteenth of a slot is ``off & 15``. A position packs into the 31-bit key ``{sym, off}``. Two positions are compared by the sign of the 31-bit difference of their keys, which is exact while they lie less than 2^30 keys (about 84 ms) apart. Symbol numbers are compared likewise by the sign of their 22-bit difference.

Edge bounds extend the positions by two values: *none* (below every position; no bound is known yet) and *unlimited* (above every position).

Data path
---------

Each channel is built from the same RTL and instantiated ``CHANNELS`` times. Its stages, in order, are the ingest capture and flop FIFO (tagger clock), the ingest mapping, the deskew FIFO and its read side, and the leaf of the merge tree. The delay tracker and the estimator sit beside the read side.

Tagger time
~~~~~~~~~~~

One tagger time serves all channels. It is unset after a tagger reset. In the first cycle in which any enabled channel's capture register holds an event that passes its flag mask, the tagger time is loaded with that event's tag (lowest channel index first) and marked set. From the next cycle on it advances by 80 units every tagger cycle and is never gated.

The tagger time is kept as its low 26 bits ``T`` and the position of the base of its current wrap, ``(Esym, Eoff)``, which is ``(0, 0)`` when the time is set. When ``T + 80`` carries out of 26 bits, the base advances by one wrap, 2^26 units: ``Esym += 209715`` and ``Eoff += 64``, with ``Eoff`` taken modulo 320 and the carry added to ``Esym``. The bases of the previous and next wraps are formed the same way.

Ingest capture
~~~~~~~~~~~~~~

``tag_valid`` and ``tag_data`` are registered at the pins in every tagger cycle. ``tag_data[25:0]`` is the 26-bit time tag and ``tag_data[31:26]`` the pixel flags. An event is accepted when the channel is enabled (its enable bit as synchronized into the tagger clock), the tagger side is out of reset, and ``flags & FLAG_MASK`` is zero; other events are dropped without a count.

An accepted event held in the capture register in cycle *c* is extended and written into the flop FIFO at the end of cycle *c* + 1. The extension takes the epoch nearest the tagger time. With ``d`` the 26-bit difference ``tag - T`` read as a signed number, the event lies in the previous wrap when ``d < 0`` and ``tag > T``, in the next wrap when ``d >= 0`` and ``tag < T``, and in the current wrap otherwise. For the wrap found, with base ``(Esym, Eoff)``, the flop FIFO word is

==========  ======  ===================================================
bits        width   content
==========  ======  ===================================================
49          1       marker flag (0 for an event)
48:27       22      ``Esym`` of the event's wrap
26:0        27      ``x = tag + Eoff`` (``Eoff`` of the event's wrap)
==========  ======  ===================================================

While the tagger time is unset, the event that sets it uses ``T = tag``, so it lies in wrap 0.

Time markers
~~~~~~~~~~~~

A marker is a lower bound on the channel's next tag. Each channel counts the tagger cycles since its last FIFO write. When the tagger time is set, the channel is enabled, ``QUIET`` is not zero, no event is written in the cycle and the count has reached ``QUIET - 1``, a marker is written instead and the count restarts. The marker's tag is ``(T - LATENCY) mod 2^26``, where ``LATENCY`` is the tagger's programmed latency bound in units, and it is extended like an event, with the marker flag set. A marker therefore exists as soon as any channel has seen a tag, also on a channel that has been dark since reset.

Flop FIFO
~~~~~~~~~

A 16-entry flop FIFO of 50-bit words crosses each channel's stream into the core clock. Its pointers are 5-bit Gray counts, each synchronized by two flops into the other clock. The core side reads at most one word a core cycle and never stalls, and the tagger side writes at most one a tagger cycle, so the FIFO does not fill in operation. A write that finds it full is dropped and sets the channel's sticky overflow flag, which is synchronized into the core clock and cleared while the channel is disabled.

Ingest mapping
~~~~~~~~~~~~~~

The mapping turns a FIFO word into a position on the symbol grid, with ``GRID_PHASE`` (0 to 319 units) the offset of the symbol boundary from the extended time's zero:

.. code-block:: text

   x'  = x + 320 - GRID_PHASE          (27 bits, at least 1)
   q   = floor(x' / 320)
   off = x' - 320 q                    (0 to 319)
   sym = (Esym - 1 + q) mod 2^22

The division is pipelined. Because ``x' >> 6`` is less than 2^21, ``q = ((x' >> 6) * 6710887) >> 25`` is exact. The mapping emits one 32-bit item a cycle, ``{marker, sym[21:0], off[8:0]}``, toward the deskew FIFO. A marker keeps its flag.

Deskew FIFO
~~~~~~~~~~~

Each channel has one 512x32 SRAM as its deskew FIFO, written on port 0 and read on port 1. A marker that arrives while the last stored item is a marker, and three or more items were stored in the cycle before, is written over that marker, and the write pointer stays. Only the later bound counts, and while the read side waits for a credit the stored items then grow by at most two for each event from three stored items on. Any other item that finds the FIFO full (512 items stored) is dropped. A dropped event increments ``DESKEW_DROPS``, and a dropped marker is not counted. An item is readable from the cycle after its write.

The read side reads one word a cycle into a flop prefetch buffer. The SRAM returns data after the falling edge, so the read data is captured by flops at the SRAM's pins on the next rising edge and has half a cycle. From the prefetch buffer each item is moved to the channel's current delay:

.. code-block:: text

   off' = off - Du ;  borrow = off' < 0 ;  if borrow then off' += 320
   sym' = sym - Ds - borrow            (mod 2^22)

where ``(Ds, Du)`` is the channel's delay (see Delay tracker). The result is then clamped so that the channel's stream never goes back in time: if it lies before the last item that left the read side, it takes that item's position. The first item after a flush or reset is not clamped. Markers are moved and clamped like events.

Leaf
~~~~

The leaf attaches the channel's current weight and index to each event and sends it into the merge tree as a 51-bit item ``{sym[21:0], off[8:0], weight[15:0], channel[3:0]}``. A marker sends no item. Each event or marker sets the edge's bound to its position. The bound is *none* after a flush or reset until the first event or marker, and *unlimited* while the channel is disabled.

Merge tree
~~~~~~~~~~

The tree orders the channels' events by position. It has ``LEAVES`` inputs, the next power of two at or above ``CHANNELS`` (at least 4); inputs without a channel are always empty with an unlimited bound. At 8 channels it has four nodes in the first level, two in the second and the root, all in the merge and output region. Channels 0 to 3 form the root's input A and channels 4 to 7 its input B.

Every edge (leaf to node, node to node, node to root) is registered at the producer and at the consumer and uses credits: the consumer has a four-entry buffer, the producer starts with four credits, spends one per item and gets one back for each item that the consumer pops, through one register at each end. The round trip is four cycles, so an edge carries one item a cycle. Beside its items an edge carries the producer's bound, which is a lower bound on the position of every item that the producer will still send. The consumer updates its copy of the bound in the same cycle as it writes the item that came with it.

For each input, ``hob`` (head or bound) is the position of the buffer's head if the buffer holds an item, else the input's bound. A node pops input 0 when it holds an item, ``hob0 <= hob1`` and the node has a credit; otherwise it pops input 1 when that holds an item, ``hob1 < hob0`` and the node has a credit. Input 0 wins ties. A *none* bound holds the other input back; an *unlimited* one lets it through. The node's output bound is ``min(hob0, hob1)``, taken before the cycle's pop. Each node makes its compare-and-pop decision in one cycle.

Symbol accumulator
~~~~~~~~~~~~~~~~~~

The accumulator sums the current symbol ``cur``. It holds sixteen 16-bit saturating slot metrics and, for each channel and data slot, a photon count (4 bits, saturating at 15) and an early/late sum (signed 5 bits, saturating at -16 and 15), and for each channel a data photon total (8 bits, saturating) and a guard photon count (8 bits, saturating). ``low`` is ``min(hobA, hobB)`` of the root's two inputs.

*Start.* The accumulator is idle after a reset. When it is idle, at least one channel is enabled and ``low`` is a position, ``cur`` is loaded with the symbol of ``low`` and the accumulator starts. While no channel is enabled it returns to idle, clears its metrics and counts, and pops and drops every item that reaches the root without counting it, so that no symbol is closed and the tree drains.

*Pops.* When started, the root pops the head of input A if its symbol is at or before ``cur``, or is ``cur + 1`` while ``cur`` is closed, and independently the head of input B under the same rule, so it takes up to two items a cycle. Each channel's items arrive in position order, and the order between the two inputs does not change the sums. A popped item is

* *late* if its symbol is before ``cur``, or it lies in a data slot of ``cur`` after ``cur`` has closed: it is dropped and ``ITEMS_LATE`` is incremented;
* a *data* photon if it lies in data slot *s* of the open symbol (``cur`` before its close, ``cur + 1`` after it): ``metric[s] += weight`` (saturating at 65535; two items in one slot add both), the channel's count and total for the slot go up by one, and its early/late sum goes down by one for a sixteenth 0 to 7 and up by one for 8 to 15;
* a *guard* photon if it lies in a guard slot of ``cur``, or of ``cur + 1`` after ``cur`` has closed: the channel's guard count goes up by one, and no metric changes.

*Close.* The open symbol closes when all its data slots are passed: when ``cur`` is open and ``low`` is at or after ``(cur, 256)`` (the start of slot 16), or when ``cur`` is closed and ``low`` is at or after ``(cur + 1, 256)``, in which case ``cur`` advances and closes in the same cycle. A close also needs the previous close to lie at least three cycles back and the output queue to have room. The cycle of the close is the symbol's *last metric update*: its sixteen metrics are final. The metrics and the channel counts are copied to the decision stage, the live metrics, counts, totals and guard counts are cleared, and ``cur`` is marked closed. Data photons of the next symbol are summed from the next cycle on, so a symbol boundary costs the root no pop cycle.

*Advance.* When ``cur`` is closed and ``low`` is at or after ``(cur + 1, 0)``, ``cur`` advances by one and is open again; what the next symbol has summed so far stays in the metrics. Guard photons of the closed symbol are popped until then and counted toward the next close.

Decision
~~~~~~~~

The decision takes the largest of the sixteen metrics, the lowest slot on a tie; when all sixteen are zero the symbol is an erasure. It takes two cycles and never waits for the output buffer, so the loop latency is fixed. A further cycle selects, for every channel, the counts of the decided slot and forms the channel's result:

===============  =====  ================================================================
field            width  value
===============  =====  ================================================================
decided          1      1 unless the symbol is an erasure
s_count          4      photons of the channel in the decided slot (0 on an erasure)
b_count          9      total minus s_count plus the guard count, saturating at 511
error            5      early/late sum of the decided slot (0 on an erasure)
===============  =====  ================================================================

The results travel to the channels through two registers. The symbol's metrics go through an eight-entry output queue to the output buffer, which stores one symbol every four cycles, against 4.24 cycles a symbol on average. A symbol takes as many root cycles as the busier root input has items in it, so under bursts closes come faster than four cycles apart for a while, down to three; the queue takes up that difference.

Delay tracker
~~~~~~~~~~~~~

The tracker is a second-order loop on the early/late error. ``KP`` (0 to 15) and ``KI`` (0 to 7) are shift counts. On each result with ``decided = 1``, while the channel is enabled and its ``TRACK`` bit is set:

.. code-block:: text

   integ = sat20(integ + (error << KI))                  signed 20 bits
   phase = clamp(phase + (error << KP) + integ,          signed 24 bits, 12 fraction bits
                 -319*4096, 319*4096 + 4095)
   fine  = phase >>> 12                                  -319 to 319 units

The channel's delay is ``COARSE_DELAY + fine``, normalized to ``(Ds, Du)`` with ``0 <= Du < 320``: with ``u = COARSE_UNITS + fine``, ``Du = u + 320`` and ``Ds = COARSE_SYMBOLS - 1`` when ``u < 0``, ``Du = u - 320`` and ``Ds = COARSE_SYMBOLS + 1`` when ``u >= 320``, else ``Du = u`` and ``Ds = COARSE_SYMBOLS``. ``Ds`` is a signed 11-bit number from -1 to 1023, which is why ``COARSE_SYMBOLS`` stops at 1022. The delay register that the read side uses (the read offset) is loaded from this in every cycle, so a write of ``COARSE_DELAY`` also takes effect at once. Clearing ``ENABLE`` clears ``PHASE`` and ``INTEGRATOR``, so the channel restarts from ``COARSE_DELAY``.

Loop latency
~~~~~~~~~~~~

From the last metric update of a symbol to the cycle in which each tracking channel's read offset holds the updated delay is 8 core cycles: 1 to register the close, 2 for the decision, 1 to select the counts, 2 to carry the result to the channel, and 2 for the loop filter and the offset load. The limit is 12 cycles. If the channel's gate is closed when the result arrives, it opens within the margin. An assertion in the RTL measures every update against the limit.

Signal and background estimator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each channel the estimator adds up, over a window of ``WINDOW`` results (decided or not, 256 to 65535), ``S = sum(s_count)`` and ``B = sum(b_count)``, each saturating at 2^20 - 1. ``S`` counts photons in decided slots and ``B`` photons in the 15 other data slots and the 4 guard slots. With ``W`` the window, ``ns = S/W - nb`` and ``nb = B/(19 W)``, so the Poisson weight is

.. code-block:: text

   ln(1 + ns/nb) = ln(19 S / B)

At the result that completes a window, ``S`` and ``B`` are latched, the counts restart from zero, and the weight is computed from the latched values:

.. code-block:: text

   L(x):  e = index of the most significant one of x (x < 2^25)
          y = (x << (24 - e)) >> 9                 16 bits, Q1.15, 1 <= y < 2
          repeat 12 times:  y = (y * y) >> 15
                            bit = (y >= 2^16);  if bit then y = y >> 1
                            f = (f << 1) | bit
          L = e * 4096 + f                         log2(x) in Q5.12

   if S = 0:      weight = 1
   elif B = 0:    weight = 65535
   else:          d = L(19 S) - L(B)
                  weight = 1 if d <= 0, else min(65535, max(1, (d * 45426) >> 16))

``45426`` is ln 2 in Q0.16, so the weight is ln(19 S / B) in Q4.12 (1.0 is 4096). The least weight is one LSB, so every photon adds to the metrics and a window without signal can't leave every weight at zero. The computation takes fewer than 600 core cycles, well within the shortest window (256 symbols, about 1,090 cycles). When it ends, the weight register is loaded if the channel's ``ADAPT`` bit is set. The weight is 4096 (1.0) after reset and can be written over APB.

The estimator runs only while the channel is enabled. Clearing ``ENABLE`` clears its sums and count and ends a computation in progress, so a channel's first window starts at its enable and ``ADAPT`` loads nothing while the channel is disabled. A write of ``WINDOW`` applies to the window in progress, and a value at or below the number of results already summed ends that window with the next result.

Output buffer and decoder link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two 512x32 SRAMs, read in parallel, hold 128 symbols of four 64-bit beats. Beat *k* of a symbol carries metrics 4k to 4k+3, metric 4k in bits 15:0 and metric 4k+3 in bits 63:48; ``dec_last`` marks beat 3. Every symbol, erasures and empty symbols included, is sent.

A symbol that finds the buffer full is dropped and ``SYMBOLS_DROPPED`` is incremented. So that the decoder keeps every later symbol's position, consecutive dropped symbols are counted as a gap in a four-entry gap queue, tagged with the buffer place where the next stored symbol goes. Before the reader sends the symbol at that place, it sends as many all-zero symbols as the gap counts. A gap is queued when the next symbol is stored; if the queue is full then, the gap can't be kept. Nor can a gap that grows past 65535. Either way its symbols are still counted as dropped, ``POSITION_LOST`` is set, and the stream shifts.

``dec_valid``, ``dec_data`` and ``dec_last`` come from flops. ``dec_ready`` loads the output register directly from its pin (the register loads when it is empty or ``dec_ready`` is high); a registered copy of it paces the SRAM reads, and a three-entry buffer between the SRAM's pin flops and the output register covers the delay. With ``dec_ready`` held high, the link carries one beat a cycle. A gap's zeros take link time but free no place, and the link is only 6% faster than the symbol rate, so drops go on after a long stall has ended: from an empty buffer a stall of 166 symbols loses 113 symbols and one of 235 loses 578 (run record B04).

Register bus
~~~~~~~~~~~~

The APB bridge works in its own clock. An access is carried into the core clock by a request toggle and back by an acknowledge toggle, each through a two-flop synchronizer, with address, data and direction held steady meanwhile. In the core clock a pipelined register bus along the north band takes the request to every region, and exactly one responder answers each address: the addressed region, or the global registers for an unmapped address. One access is in flight at a time. The bus stages and the per-region registers are on ungated clock taps, so an access is served whatever the regions' gates are doing.

Clocks, resets and modes
------------------------

=========================  ==============  ========  ==========================================
clock (SDC name)           port            period    use
=========================  ==============  ========  ==========================================
``core_clk``               ``core_clk``    9.434 ns  all but the capture side and the APB slave
``tag_clk``                ``tag_clk``     10.0 ns   tagger time, ingest capture, FIFO writes
``apb_pclk``               ``apb_pclk``    25.0 ns   APB slave
``scan_core_clk``          ``core_clk``    40.0 ns   shift mode
``scan_tag_clk``           ``tag_clk``     40.0 ns   shift mode
``scan_apb_clk``           ``apb_pclk``    40.0 ns   shift mode
=========================  ==============  ========  ==========================================

The three functional clocks are asynchronous to each other. In shift mode (``scan_en`` = 1) one 25 MHz scan clock is driven into all three clock ports, and every regional gate is held open through its test enable. Ten scan chains run through all three domains, with a lockup latch wherever a chain passes from one clock tree to another. Functional mode starts from a reset after shift.

Regional clock gates
~~~~~~~~~~~~~~~~~~~~

The core clock has one regional gate for each channel and one for the merge and output region. Each gate is a ``sky130_fd_sc_hd__sdlclkp`` behind the ``clock_gate`` wrapper, with ``scan_en`` on its test enable. A gate's enable comes from a flop on the ungated clock beside the gate.

A channel's gate is open while the channel is enabled and any of its stages holds work (the flop FIFO not empty, an item in the mapping pipeline, the deskew FIFO, an SRAM read in flight, the prefetch buffer, the leaf, a credit not yet returned by the merge region, a result in the tracker's mailbox, the loop filter or the estimator's computation), and for two cycles after the last of them. It is also open while the channel is disabled and being flushed (while its enable is low and its pipeline still holds state) and during every reset listed below. The merge and output gate is open while any channel is enabled, while any tree buffer, the accumulator, the decision stage or the output buffer holds data, and during the resets.

Core-clock flops outside the gates are the register bus, the configuration and status registers, the synchronizers, the gate enables, the tagger time's core side, and each tracker's result mailbox.

Resets
~~~~~~

Each clock has its own active-low reset: ``core_rst_n``, ``tag_rst_n`` and ``apb_presetn``. Each is synchronized by two flops in its own clock and used as a synchronous reset. Each synchronized reset is also synchronized into the other clocks that share a crossing with it, so every crossing is cleared when either of its sides is in reset.

===============  ========================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
reset            effect
===============  ========================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
``core_rst_n``   everything on the core clock: configuration and status to their reset values (every channel disabled), the data path, tracker and estimator state, the output buffer and link (``dec_valid`` low). The tagger side's FIFO write pointers and capture stop while the core is seen in reset, and the tagger time runs on in its epoch. APB accesses end with ``apb_pslverr`` and no effect.
``tag_rst_n``    the tagger time (unset), capture registers, FIFO write sides and markers. In the core clock it clears every channel's data path (FIFO read side, mapping, deskew pointers, prefetch, clamp, leaf), the merge tree, the accumulator, which returns to idle, and the decision stage with its output queue, so symbols closed in the last cycles before the reset are not sent. Configuration, status counters, tracker and estimator state, the output buffer and the link are kept. After a tagger reset the tagger time restarts from the next tag in epoch 0, so ``GRID_PHASE`` must be written again.
``apb_presetn``  the APB slave and the core side of its handshake. An access in flight when the reset comes may or may not take effect, and gets no response.
===============  ========================================================================================================================================================================================================================================================================================================================================================================================================================================================================================

Any reset that clears a crossing into the core clock (the core reset, or the tagger reset as seen through its synchronizer) forces every gate open while it lasts, so that gated flops see it, disabled channels included. No port accepts a transfer while the logic behind it is in reset: the tagger inputs are ignored while the tagger side or the core is in reset, the APB slave gives no ready in its own reset and an error during a core reset, and ``dec_valid`` stays low during a core reset.

The minimum length of each reset covers its own two-flop synchronizer (up to 2 cycles of its clock plus one for the sampling edge), the synchronizer into each other clock it must reach (up to 3 of those cycles), two cycles to open every gate, and one cycle of gated clock with the reset seen:

===============  =====================  =========================================================================================================
reset            minimum low time       derivation
===============  =====================  =========================================================================================================
``core_rst_n``   200 ns (8 APB cycles)  it must reach the APB clock (25 ns): 3 + 3 cycles there, with margin, covers 21 core and 20 tagger cycles
``tag_rst_n``    80 ns (8 tagger cyc.)  3 tagger cycles, then 3 + 2 + 1 core cycles (57 ns), rounded up
``apb_presetn``  200 ns (8 APB cycles)  3 APB cycles, then 3 core cycles to clear the handshake, with the same margin as the core reset
===============  =====================  =========================================================================================================

Floorplan
---------

The block is a strip about 5.25 by 1.31 mm, its long edges facing the tagger (south) and the decoder (north). Data flows from south to north. The eight deskew SRAMs stand in one row across the core, each turned a quarter turn so that it is 683 um tall and 416.5 um wide, with its write port facing the south band and its read port facing the north band. The south band (about 200 um) holds the ingest units and the tagger clock tree. The north band (about 430 um) holds the read sides, trackers, estimators, leaves, the register bus and the core-clock trunk. The gaps of about 60 um between SRAMs carry the port flops and the vertical buses.

Channels 0 to 3 lie west of the middle and channels 4 to 7 east of it, each in a column under its own tagger pins. The merge and output region (about 1.2 mm) is in the middle and holds the whole merge tree, the accumulator and the two output SRAMs, turned like the deskew SRAMs with their read ports toward the decoder pins on the north edge. A leaf's edge is one registered hop of at most 2.4 mm along the north band (about 1 ns of wire).

The outline has an aspect of 4:1 and 55% starting utilization: standard-cell area after the scan flops are swapped in, plus the SRAMs' area, over the core area. It is fixed at RTL freeze from the measured cell area. Ten SRAMs take 2.85 mm2 (683.1 x 416.54 um each); with the estimated 0.94 mm2 of cells the core is 6.9 mm2, about 5.25 by 1.31 mm.

Signals use met1 to met4 and the power grid met4 (vertical) and met5 (horizontal). A turned SRAM has its supply rails as horizontal met4 stripes at its ends, and a met5 strap lands on each. Every met5 strap runs from the die's west edge to its east edge, and the supply pins are its last 10 um at either edge, where the chip joins it.

Core clock
~~~~~~~~~~

The core clock enters at the west end at the height of the north band and reaches every channel gate in four inverter stages. The pin's cell drives a feed wire of 1.42 mm to the feed stage, whose net, the root net, runs to the middle of the block. There the root net feeds the merge and output region's gate and its tap directly, and one stage for each half of the trunk, placed beside the merge gate. Each half's stage drives a wire of about 0.87 mm to the half's innermost channel gate, beside which the half's line stage drives one wire past all four of the half's gates. No stage ends at a branch point, and the gates and taps are tapped off the line stage's wire by short stubs. Each gate sits on the trunk at its region, beside an ungated tap (a sky130_fd_sc_hd__clkbuf_4) that drives the region's ungated registers. The merge region's gate takes the clock two stages ahead of the channels' gates, because its leaf trees are the deepest, and its leaves are evened out with the others' (below).

The feed and trunk stand in one row, the gates' row, which the floorplan keeps free of other cells. Every stage is sky130_fd_sc_hd__clkinv_16: the pin's cell single, since the board's driver sees its input, the feed stage two in parallel, the halves' stages single and the line stages three in parallel. Each net of the feed and trunk is drawn as one straight met3 wire of minimum width over the gates' row or the row above, with a via stack and a met2 stub to each pin, and the router keeps these wires. Nets that run side by side are drawn a track apart, since a trunk net beside another one carries about 0.03 fF/um more for each such neighbour.

The length of each stage is set by the slew limit alone. The timer computes the edge at a net's loads as if each of its parallel drivers drove the whole net, so parallel copies shorten a stage's delay but not its edge, which follows the net's capacitance: a clkinv_16 gives about 0.40 ns at 0.35 pF at ss. Sign-off's extraction reads edges near the limit up to 11% higher than the flow's (the extraction correlation), so the flow's slew checks hold edges to 0.446 ns, a ratio of 1.12, and the feed's two nets, the longest, are held near 0.35 pF. The halves' stages are single because their inputs load the root net; in pairs they would take the root net's edge to 0.44 ns for 0.05 ns less delay.

The clock stage builds the leaf trees below the gates and taps itself. Each tree has four levels from its gate or tap, clkbuf_16, clkinv_16, clkinv_16 and clkbuf_16 at the registers, the same in all eighteen trees, so that their delays match by construction. The registers are cut along the longer side of their box into clusters of at most 32 clock pins within 100 um, with a driver at each cluster's centre in the fence of its registers, and each level above is clustered the same way within the load that gives about 0.25 ns edges at ss (0.22 pF for clkinv_16, 0.15 pF for clkbuf_16). A gate drives its root drivers at 0.06 pF. Two rounds of delay cells bring every leaf's mean arrival to within 0.08 ns of the latest leaf's, and delay cells in front of the gates and taps bring every tree's mean to the latest tree's, on placement parasitics and again on the global routes. The tagger and APB trees are the tree builder's (Tagger clock).

The budget below comes from the timer on the planned stages (``make trunk-budget``): the Liberty tables of each corner and each drawn wire as a distributed line at 0.25, 0.19 and 0.148 ohm/um and 0.19, 0.17 and 0.15 fF/um at maximum, nominal and minimum RC, as the drawn trunk of trial t1 was extracted, without the variation derates. The gates, leaf trees and the latest register's offset from its gate are as measured on run r22, 2.11 ns at ss from a channel gate's clock to the latest register, and are scaled to tt and ff by the ratio of the trunk's own arrivals.

=======================================================  =========  ========  ========  ==========
stage                                                    length     ss        tt        ff
=======================================================  =========  ========  ========  ==========
port, with the board's driver, to the pin cell's input              0.238 ns  0.143 ns  0.105 ns
pin cell, one clkinv_16, to the feed stage               1.42 mm    0.467 ns  0.256 ns  0.169 ns
feed stage, two clkinv_16, root net to the middle        1.35 mm    0.346 ns  0.209 ns  0.144 ns
half's stage, one clkinv_16, to the innermost gate       0.87 mm    0.429 ns  0.235 ns  0.152 ns
line stage, three clkinv_16, past four gates             1.52 mm    0.261 ns  0.159 ns  0.110 ns
channel gates' clock                                                1.69 to   0.97 to   0.65 to
                                                                    1.74 ns   1.00 ns   0.68 ns
merge region gate's clock, on the root net                          1.05 ns   0.61 ns   0.42 ns
gate, leaf tree and latest register (r22)                           2.11 ns   1.21 ns   0.82 ns
insertion, latest register                                          3.85 ns   2.21 ns   1.50 ns
=======================================================  =========  ========  ========  ==========

The layout of run r27 brings the channel gates' clock to 1.66 to 1.76 ns at ss, each stage within 0.03 ns of its budget, and the core insertion to 3.764 ns (``make trunk-stages`` and the clock report on run r27; run record C08 for the trials). The largest edge of the feed and trunk is 0.40 ns at ss in the budget, on both feed nets, 0.24 ns at tt and 0.17 ns at ff. The channel gates' clocks spread by 0.05 ns along the line stages' wires. The merge gate leads the channels' gates by 0.69, 0.39 and 0.26 ns at ss, tt and ff, against the 0.35, 0.20 and 0.14 ns by which its trees are deeper (run r22), so its leaves are the early ones that the leaf balance delays. A tree-level delay cell in front of the merge gate would overshoot: behind the root net's 0.40 ns edge the smallest one, clkbuf_2, takes 0.37 ns at ss where 0.16 ns is listed, so the balance takes out any cell that leaves its tree later than the latest.

A gate's enable launches from its flop on the region's tap, at full insertion delay, while the gate sees the clock one leaf tree earlier: about 2.0 ns at ss and 0.7 ns at ff for the channels, more for the merge region. Hold at ff therefore binds, not setup. The clock report gives the gate enables' slack at every corner in both modes; the least is above 0.7 ns.

Tagger clock
~~~~~~~~~~~~

The tagger clock is a balanced tree along the south band from its pin in the middle of the south edge to the ingest units, built by the tree builder. The tagger inputs are timed against the clock at its pin, so the capture edge comes one insertion delay late; with 2.5 ns of minimum input delay the insertion is held near 2.0 to 2.5 ns at the slow corner (limit 3.5 ns, skew 0.5 ns). Every capture register sits at its pin. Each leaf driver stands at the centre of its registers, in their fence, and each cell between the root and the leaves halfway toward its loads, in the fence where it stands. On the global routes the leaves are delayed to within 0.35 ns of the latest leaf, since sign-off's extraction reads the tagger clock about 5% later than the flow's.

Timing budgets
--------------

==================  =================================================  =========================================
interface           budget                                             reference
==================  =================================================  =========================================
tagger inputs       input 2.5 ns min, 4.5 ns max                       ``tag_clk`` edge at its pin
decoder link        output 4.0 ns, ``dec_ready`` input 4.0 ns, min 0   mean core clock arrival at the registers
APB                 input and output 12 ns, min 0                      mean APB clock arrival
scan ports, func    input and output 1.0 ns, min 0, carry nothing      mean core clock arrival at the registers
shift mode          every port input and output 10 ns, min 0           mean arrival of the port's own scan clock
==================  =================================================  =========================================

Setup is met at ss_100C_1v60 with 5% on-chip variation and 0.28 ns of uncertainty; hold at ss_100C_1v60 and ff_n40C_1v95 with 50 ps. Every crossing is bounded by a maximum delay of one core period with the hold check removed. The SRAMs have a typical timing view only, so their figures are estimates with a 10% derate. ``dec_ready`` has about 4.7 ns from its pin to the output register's load enable after its 4.0 ns input delay.

Timing exceptions
~~~~~~~~~~~~~~~~~

The constraints of the two sign-off modes hold 19 exceptions. The functional mode has the case analysis on ``scan_en``, a maximum delay and a hold false path for each of the four clock crossings of the core, and the same pair for each of the three resets. The shift mode has its own case analysis on ``scan_en``, one hold false path to the receivers of the crossings into the core, and one pair for the resets. The table below is generated by the project's exception table (``make exception-table``) from the routed layout of run r27 (commit 5e77468) at ss_100C_1v60, on the flow's maximum-RC extraction, which gave the same endpoints as sign-off's own on run r13.

An exception covers an endpoint when a setup or hold path to that endpoint matches the exception's ``-from``, ``-through`` and ``-to``. A false path is lifted while its paths are found, so that a hold false path counts the endpoints it would otherwise time. An endpoint covered by two exceptions counts once for each, so the rows add up to the total. A case analysis names no path and covers no endpoint. Its row gives the endpoints that its constant takes out of timing instead. The line is that of the exception in the mode's constraints, and the reason is the first line of the comment above it. The grounds say whether the paths come from an asynchronous input, run between asynchronous clocks, or run inside one clock, that is between clocks of one period and phase.

=====  ====  ===============  =================================================  ===============  ============================================================================================================================================  ===================  ================================================================================================
mode   line  exception        target                                             endpoints at ss  paths                                                                                                                                         grounds              reason in the constraints
=====  ====  ===============  =================================================  ===============  ============================================================================================================================================  ===================  ================================================================================================
func   6     case analysis 0  port scan_en                                       0                24,573 endpoints out of timing, 0 timed without it                                                                                            constant             scan enable is low in functional mode, so the regional gates follow their own enables
func   44    max delay 9.434  from clock core_clk to clock tag_clk               6,808            core_clk to tag_clk (6,808)                                                                                                                   asynchronous clocks  core to tagger
func   46    false path hold  from clock core_clk to clock tag_clk               6,808            core_clk to tag_clk (6,808)                                                                                                                   asynchronous clocks  core to tagger, hold void behind the synchroniser
func   48    max delay 9.434  from clock tag_clk to clock core_clk               467              tag_clk to core_clk (467)                                                                                                                     asynchronous clocks  tagger to core
func   50    false path hold  from clock tag_clk to clock core_clk               467              tag_clk to core_clk (467)                                                                                                                     asynchronous clocks  tagger to core, hold void behind the synchroniser
func   52    max delay 9.434  from clock core_clk to clock apb_pclk              36               core_clk to apb_pclk (36)                                                                                                                     asynchronous clocks  core to apb
func   54    false path hold  from clock core_clk to clock apb_pclk              36               core_clk to apb_pclk (36)                                                                                                                     asynchronous clocks  core to apb, hold void behind the synchroniser
func   56    max delay 9.434  from clock apb_pclk to clock core_clk              39               apb_pclk to core_clk (39)                                                                                                                     asynchronous clocks  apb to core
func   58    false path hold  from clock apb_pclk to clock core_clk              39               apb_pclk to core_clk (39)                                                                                                                     asynchronous clocks  apb to core, hold void behind the synchroniser
func   63    max delay 9.434  from port core_rst_n                               1                unclocked to core_clk (1)                                                                                                                     asynchronous input   core reset, bounded to one core period
func   65    false path hold  from port core_rst_n                               1                unclocked to core_clk (1)                                                                                                                     asynchronous input   core reset, no hold at the synchroniser
func   67    max delay 9.434  from port tag_rst_n                                1                unclocked to tag_clk (1)                                                                                                                      asynchronous input   tagger reset, bounded to one core period
func   69    false path hold  from port tag_rst_n                                1                unclocked to tag_clk (1)                                                                                                                      asynchronous input   tagger reset, no hold at the synchroniser
func   71    max delay 9.434  from port apb_presetn                              1                unclocked to apb_pclk (1)                                                                                                                     asynchronous input   apb reset, bounded to one core period
func   73    false path hold  from port apb_presetn                              1                unclocked to apb_pclk (1)                                                                                                                     asynchronous input   apb reset, no hold at the synchroniser
shift  7     case analysis 1  port scan_en                                       0                24,573 endpoints out of timing, 24,573 timed without it                                                                                       constant             scan enable is high while shifting, which holds every regional gate open through its test enable
shift  46    false path hold  from clock scan_tag_clk, scan_apb_clk to 872 pins  544              scan_apb_clk to scan_apb_clk (1), scan_apb_clk to scan_core_clk (38), scan_tag_clk to scan_core_clk (457), scan_tag_clk to scan_tag_clk (48)  inside one clock     tagger and APB to core, hold at the receivers' D inputs only
shift  51    max delay 40.0   from port core_rst_n, tag_rst_n, apb_presetn       3                unclocked to scan_apb_clk (1), unclocked to scan_core_clk (1), unclocked to scan_tag_clk (1)                                                  asynchronous input   resets, bounded to one scan period
shift  53    false path hold  from port core_rst_n, tag_rst_n, apb_presetn       3                unclocked to scan_apb_clk (1), unclocked to scan_core_clk (1), unclocked to scan_tag_clk (1)                                                  asynchronous input   resets, no hold at the synchronisers
all          19 exceptions                                                       15,256
=====  ====  ===============  =================================================  ===============  ============================================================================================================================================  ===================  ================================================================================================

Timed endpoints (setup, ss) by mode: func 64,396 of 64,849, shift 64,396 of 64,849. Endpoints covered by at least one exception: 7,900.

========================================  ===============  ======================
figure (run r27, ss)                      exception table  sign-off record of r27
========================================  ===============  ======================
exceptions                                19               19
endpoints covered, summed by exception    15,256           15,256
timed endpoints, summed by mode           128,792          128,792
========================================  ===============  ======================

Sign-off's help names what it counts as an exception but does not define its two endpoint figures. The definitions above give the same numbers, which shows agreement in the count only. An endpoint is timed when it has a setup check with a constrained path at ss. Each mode has 64,396 such endpoints out of 64,849; the others are antenna diodes, unused SRAM outputs and unloaded cell outputs, none of them with a path. The exceptions cover 7,900 distinct endpoints, since each crossing's maximum delay and hold false path cover the same endpoints.

The case analysis on ``scan_en`` takes 24,573 endpoints out of timing in each mode, the scan enables of 24,564 scan flops and 9 clock gates. Neither sign-off figure counts them. Without it the shift mode would time them all from the port's input delay, while the functional mode gives ``scan_en`` no input delay and would time none.

Every path exception of the functional mode comes from an asynchronous input or runs between asynchronous clocks. Each crossing of the core passes through a synchronizer, except the quasi-static ``LATENCY``, ``QUIET`` and ``FLAG_MASK``, and sign-off's crossing check passed on run r27. The scan chains' hops between trees fall under the same pairs: the scan flops' Liberty times SCD whatever ``scan_en`` holds, and every hop runs from the core clock's tree into the tagger's or the APB tree or back, since each chain enters the other trees' flops from a core-clock flop and returns to one. Release 1.1 had one hop from the tagger's tree to the APB tree, with a pair of its own for it; the chains no longer make that hop, and the pair is gone. Each reset reaches only the first stage of its own synchronizer. They need no proof beyond that. The shift mode's resets are asynchronous inputs in the same way.

The shift mode's hold false path to the receivers runs inside one clock, because one tester clock drives all three clock ports. It is justified by a proof and not by a testbench assertion. Every scan flop samples SCD while its SCE is high, so no D input is sampled in shift. The case analysis holds ``scan_en`` at 1, and the scan hop check fails when any scan flop's SCE is not held at 1 under the shift constraints (run record X01). The proof covers the receivers reached from the tagger clock's own flops and from the APB clock's own flops as well, since it does not depend on the launching clock. The scan shift simulation of the routed netlist shifts every chain with ``scan_en`` high but asserts nothing about the D inputs.

Implementation structure
------------------------

One module per file. SRAMs, clock gates and synchronizers sit behind wrappers (``sram_512x32``, ``clock_gate``, ``sync_bits``, ``reset_sync``).

==========================  ====================================================================================================================================================
instance                    contents
==========================  ====================================================================================================================================================
``u_reset``                 reset synchronizers and their cross-clock copies
``u_apb_bridge``            APB slave and the request/acknowledge handshake
``u_tagger_time``           tagger time
``g_channel[i].u_channel``  one channel: ``u_capture``, ``u_fifo``, ``u_mapping``, ``u_deskew`` (``u_sram``), ``u_tracker``, ``u_estimator``, ``u_leaf``, ``u_regs``, ``u_gate``
``u_merge``                 merge tree nodes and edge buffers, ``u_accumulator``, ``u_decision``, ``u_output`` (``u_sram_low``, ``u_sram_high``), ``u_regs``, ``u_gate``
==========================  ====================================================================================================================================================
