V01: hand-off views of the final layout and their check
=========================================================

The views were written from the frozen layout of run r06 (final.odb, final.def, final.v and final.gds of commit 87c7dbb) with the parasitics of the whole sign-off run on that layout standing in for the final stage's own extractions: sign-off's max, nom and min extractions were copied in as final_max.spef, final_nom.spef and final_min.spef. The layout flow was not run. ``make views`` took 39 s in four sessions of four threads, and ``make views-check`` 70 s from an empty views folder.

Views
-----

Every view is written from the final layout database by ``flow/views.tcl`` or ``flow/scan_view.tcl``. Each corner has a session of its own with only that corner's libraries and its own parasitics loaded.

=============================  ============================================================================
view                           content
=============================  ============================================================================
limmat_cmb.lef                 abstract, 439 signal pins and VPWR, VGND on the 103 met5 straps, obstruction
                               over the whole outline on li1 to met5
limmat_cmb.v                   netlist without fill, tap, decap and antenna diode cells (118,875 cells)
limmat_cmb_pg.v                netlist of every cell with the supplies (455,048 cells)
limmat_cmb_CORNER.lib          timing model of the functional mode at ss_100C_1v60, tt_025C_1v80 and
                               ff_n40C_1v95, from constraints without the board's driving cell
limmat_cmb_CORNER.spef         parasitics of the corner (max, nom, min rules), each with a note
                               ``.spef.rules`` of its source and rules
limmat_cmb_func.sdc,           constraints of both modes as the timer holds them, with the reference pins of
limmat_cmb_shift.sdc           the port budgets resolved to register clock pins of the layout
limmat_cmb_scan.json           scan chains traced from the database: each chain's flops and lockup latches
                               in shift order with their clock trees and inversions, the scan enable and
                               the scan clocks
=============================  ============================================================================

The slack that each model session reads agrees with sign-off on r06 within 0.022 ns (the hold at ss reads +0.140 ns against sign-off's +0.118 ns, because the model's constraints leave out the driving cell):

===============  ===============  ===============  ==================================
corner           setup            hold             sign-off on r06 (setup, hold)
===============  ===============  ===============  ==================================
ss_100C_1v60     -0.067 ns        +0.140 ns        -0.067 ns, +0.118 ns
tt_025C_1v80     +1.664 ns        +0.060 ns        +1.60 ns, +0.065 ns
ff_n40C_1v95     +2.669 ns        +0.008 ns        +2.63 ns, +0.008 ns
===============  ===============  ===============  ==================================

Before this change the views held the slow and fast models only, a single SPEF of the flow's own extraction without its rules, and no scan description. The plain netlist kept the antenna diodes, and ``make views`` named the final database as a prerequisite, so it could start the layout flow.

Checks
------

``scripts/check_views.py`` (``make views-check``) passes on r06 with 0 misses. The port timing of the flat layout comes from ``scripts/port_timing.tcl``, one session a corner with the same libraries, parasitics and constraints as the model. There every port delay is replaced by 0 ns against an ideal edge of each clock in turn, and the clock uncertainty and the resets' one-period bound are taken off, so that the worst path from or to a port gives the arc that the model should hold. A setup or hold arc must agree within 2 ps, because it is read at the table's first point (no slew), and a clock-to-output arc within 15 ps, because it is interpolated in the load and carries the derate of the top. Lines of the check on r06:

::

    pass  LEF pin shapes in the GDS: 542 of 542 rectangles on the same layer and place in the GDS pin and drawing shapes
    pass  supply pins on the grid: 103 met5 straps of the grid, 103 supply pin shapes, 0 straps not in their net's pin
    pass  port arcs at ss_100C_1v60: 1286 setup and hold arcs, worst 0.01 ps at tag_valid[5] hold fall (limit 2 ps); 440 output_max and output_min arcs, worst 10.24 ps at dec_data[11] output_min fall (limit 15 ps); ...
    pass  SPEF nets at ss_100C_1v60: 120038 nets, 119254 nets of the netlist with two pins or more, 0 of them missing []
    pass  SPEF capacitance by corner: ss_100C_1v60 1568.0 pF, tt_025C_1v80 1445.5 pF, ff_n40C_1v95 1295.1 pF
    pass  scan lockup latches: 21 latches, each where a chain passes to another tree
    pass  scan enable and shift clocks: scan_en at 1 on 24404 flops and 9 clock gates; scan_core_clk 40 ns (25 MHz), ...

==================================  ==========================================================================
check                               result on r06
==================================  ==========================================================================
LEF pins by edge and layer          67 north and 266 south on met2, 106 west on met3, one rectangle each
LEF and GDS                         542 rectangles on the same layer and place on the pin and drawing
                                    datatypes, 441 labels inside their pins, no GDS pin outside the LEF,
                                    LEF size equal to the GDS outline
ports                               439 in the LEF, both netlists, the GDS labels and all three models, of the
                                    same direction; supplies VPWR and VGND
port arcs                           1,726 at each corner, worst 0.04 ps (setup, hold) and 10.24 ps (clock to
                                    output, ss); none missing on either side
parasitics                          each a copy of its source, of the max, nom or min rules, covering all
                                    119,254 nets with two pins or more; capacitance falls from ss to ff
constraints                         every port and pin they name is in the netlist; scan_en at 0 and 1
scan                                10 chains of 2440 to 2441 flops, all 24,404 scan flops and 21 lockup
                                    latches of the netlist, a latch at every change of tree, every chain
                                    from and to the core tree, 25 MHz shift
==================================  ==========================================================================

Wrong inputs
------------

``scripts/check_views_faults.py`` (``make views-faults``, 2 minutes at four jobs) runs the check on 26 copies of the views, each with one fault, and asks that each copy fail exactly the checks its fault concerns. Every copy did:

=====================================================  ===========================================================
wrong input                                            checks that failed
=====================================================  ===========================================================
LEF macro renamed                                      LEF macro
dec_ready's LEF rectangle 0.1 um east                  LEF pin shapes in the GDS, GDS pin shapes in the LEF, GDS
                                                       pin labels
apb_psel's LEF rectangle on met4                       the same three and LEF pins by edge and layer
dec_valid renamed in the LEF                           LEF ports, GDS pin labels
VGND declared a power pin                              LEF supply pins
first VPWR strap on met4                               LEF supply pin layers, supply pins on the grid, both shape
                                                       checks
first VGND strap left out                              supply pins on the grid, GDS pin shapes in the LEF
no obstruction on met4                                 LEF obstructions
LEF 1 um wider                                         LEF size, LEF obstructions
GDS without the label of tag_clk                       GDS labels, GDS pin labels
scan_en or VGND left out of the power netlist          netlists equal in ports, or power netlist supplies
an antenna diode in the plain netlist                  netlist without physical cells
dec_ready left out of the tt model                     Liberty ports and port arcs at tt_025C_1v80
the ss model given as the ff one                       port arcs and Liberty conditions at ff_n40C_1v95
dec_ready's setup 5 ps larger in the tt model          port arcs at tt_025C_1v80
a reference pin on an unknown instance                 SDC of func
scan_en at 0 in the shift constraints                  SDC of shift, scan enable and shift clocks
no derate in the func constraints                      SDC derates, port arcs at every corner
ss parasitics said to come from the nom rules          SPEF rules at ss_100C_1v60
one net left out of the ff parasitics                  SPEF nets at ff_n40C_1v95
min extraction under the ss name, max under ff         SPEF capacitance by corner
a flop left out of chain 3                             scan coverage, scan lengths
a lockup latch left out of chain 9                     scan coverage, scan lockup latches
chain 4 said to end at scan_out[5]                     scan chains
a 20 ns shift period                                   scan enable and shift clocks
=====================================================  ===========================================================

Open
----

- The final stage does not yet write final_max.spef, final_nom.spef and final_min.spef, so ``make views`` fails on a fresh run of the flow until it does. The note beside each SPEF takes its rules from the views' make variables, which must name the rules that the final stage extracts with. On r06 the files are sign-off's own extractions.
- The block's supply pins are VPWR and VGND, as the layout and LVS have them. The chip connects them to its vccd1 and vssd1.
- The abstract obstructs the whole outline on every layer, the pins and the met5 straps included. The chip's met5 can meet the block only on its straps, and its router must reach the signal pins from outside the edge. No router run at a top was made on the abstract.
- The models cover the functional mode only. Shift is timed from the shift SDC with the netlist and the SPEF.
- The models time the resets as plain inputs of their clock, in place of the one-period bound of the constraints.
- The clock-to-output arcs carry no derate. The check multiplies them by the constraints' 0.95 and 1.05, so a top that applies another derate reads other clock-to-output times. The clock-tree arcs of the clock ports are not compared with the layout.
- The views and the check were not run on a layout made by the flow since the change, and the sign-off command was not run on them.
