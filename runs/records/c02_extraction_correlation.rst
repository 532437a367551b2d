C02: extraction by corner, correlated with sign-off
===================================================

The flow had extracted every corner with the platform's one nominal rule file, in the final stage, the routed repair and the clock report. Sign-off extracts the slow corner with the kit's maximum-RC rules, the typical corner with the nominal rules and the fast corner with the minimum-RC rules, at its own resistance for each cut. On run r05 that gap let a tagger input's hold miss by 0.332 ns at ss in sign-off while the flow read +0.013 ns, and on r06 the flow read 0.000 ns of setup where sign-off read -0.067 ns.

The flow now extracts each corner with the kit's rule file for it (maximum at ss, nominal at tt, minimum at ff) and sign-off's cut resistances (mcon 9.3, via 4.5, via2 3.41, via3 3.41 and via4 0.38 ohm). The final stage writes one SPEF a corner and times the slow corner on maximum RC and the fast one on minimum RC. The routed repair extracts with the maximum-RC rules, since setup and slew at ss bind there.

Correlation on one layout
-------------------------

Every figure below is from the routed layout of run r06 (commit 87c7dbb). "Flow" is the layout tool's own extraction with the rule file of the corner, timed by the layout tool in one session a corner. "Sign-off" is the whole sign-off run on r06: its worst slacks, its register clock arrivals (listed without the 5% derates) and its slew report. Sign-off lists no arrival at the gates' clock pins, so the gate column gives the layout tool's timer on sign-off's own SPEF files; on the registers that timer reads sign-off's arrivals to within 1 ps (core clock at ss: 6.614 against 6.613 ns latest, 6.244 against 6.243 ns mean).

=================================  ============  ============  ============  =====================
figure                             flow          sign-off      difference    share
=================================  ============  ============  ============  =====================
setup, ss                          -0.112        -0.067        -0.045        0.5% of the period
hold, ss                           +0.094        +0.118        -0.024        0.3% of the period
setup, tt                          +1.595        +1.600        -0.005        0.1% of the period
hold, tt                           +0.032        +0.065        -0.033        0.3% of the period
setup, ff                          +2.632        +2.627        +0.005        0.1% of the period
hold, ff                           +0.006        +0.008        -0.002        0.0% of the period
core clock, latest register, ss    6.770         6.613         +0.157        2.4%
core clock, mean register, ss      6.454         6.243         +0.211        3.4%
core clock, latest register, tt    3.895         3.801         +0.094        2.5%
core clock, latest register, ff    2.585         2.558         +0.027        1.1%
tagger clock, latest register, ss  3.356         3.469         -0.113        3.3%
worst clock-tree slew, ss          0.830         0.811         +0.019        2.3%
worst clock-tree slew, tt          0.531         0.536         -0.005        0.9%
=================================  ============  ============  ============  =====================

Clock arrival at the regional gates at ss, in ns, with the same extractions:

=========  =====  =====  =====  =====  =====  =====  =====  =====  =====
gate       ch0    ch1    ch2    ch3    ch4    ch5    ch6    ch7    merge
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====
flow       4.151  4.277  3.738  4.264  3.887  4.522  4.569  4.392  2.946
sign-off   3.832  3.958  3.425  3.939  3.514  4.140  4.191  4.012  2.737
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====

Before the change, the flow's timing on the nominal rules read 0.000 ns of setup at ss and +0.012 ns of hold at ff on this layout, and its clock report gave 6.62 ns as the latest core-clock arrival with the derates in, which is 6.30 ns without them, 4.7% below sign-off.

What is left
------------

Slacks now agree to within 0.05 ns (0.5% of the period) at every corner, and the flow reads them on the safe side but for the tagger clock. Register arrivals and clock-tree slews agree to within 2.5%, and the mean core-clock arrival to 3.4%. The trunk is where the two extractions part: the flow reads the gates' clock 0.2 to 0.4 ns (7 to 9%) late. On r06 the router had laid the trunk's long runs on met1, which the two extractors price differently; the flow now keeps the trunk on met3 and met4, and this figure is to be measured again on that layout. The flow's margin is therefore sized as 0.05 ns of setup and hold, which the routed repair's margins cover (0.1 ns of setup, 0.02 ns of hold with the tagger inputs' own 0.45 ns), and 2.5% on clock figures, which the clock report's readings carry on the safe side.

Wire values for the estimates
-----------------------------

Placement, the clock tree and global-route repair estimate wires from per-layer values. Those of the platform were fitted to nominal extractions of other designs. scripts/fit_wire_rc.py fits each layer's resistance and capacitance per micron (and the capacitance of a pin and the resistance of each cut) to sign-off's maximum-RC SPEF of r06, over the 6,423 two-pin signal nets of 100 um or more. The fit's mean values agree between the flow's and sign-off's maximum-RC extraction to 1%.

=====  ==========================  ==========================
layer  platform, C pF/um / R k/um  fitted, C pF/um / R k/um
=====  ==========================  ==========================
met1   1.72e-4 / 8.93e-4           2.35e-4 / 1.93e-3
met2   1.36e-4 / 8.93e-4           2.08e-4 / 2.03e-3
met3   2.15e-4 / 1.57e-4           2.59e-4 / 1.35e-4
met4   1.48e-4 / 1.57e-4           2.26e-4 / 1.33e-4
=====  ==========================  ==========================

The fit leaves 25 to 33% of scatter per net, because a net's neighbours and its number of vias vary, so the values hold for sums over many nets and not for one net. The fitted resistance of met3 and met4 also comes out below the kit's own maximum (2.32e-4 kohm/um for a minimum wire), since wide clock wires weigh in it.

A run with these values in the estimates (the capacitance fitted, the resistance of a minimum wire from the kit's maximum-RC rules, signal estimates weighted by the layers' share of routed wire: 2.38e-4 pF/um and 1.08e-3 kohm/um) placed and repaired with 40% more capacitance and twice the met1 resistance: it overflowed the global routes by 555 tracks where the same flow on the platform's values overflowed by 227, and ended at -1.67 ns of setup in the flow's timing against -1.79 ns (runs r07c and r07b, run record C03). The flow therefore keeps the platform's values for its estimates, which read the routed feed and trunk about 30% fast (run record C03), and leaves the correction to the routed repair on maximum-RC extraction.

Repeated on run r17
-------------------

``make correlation`` repeats the comparison on a routed layout and its sign-off run, and runs in ``make signoff``. On run r17 (the layout of commit 6ac22da, whose feed and trunk are drawn on met3 and whose sign-off run ended in SIGNOFF PASS) it gives, in the functional mode ("sign-off extraction" is the layout tool's timer on sign-off's SPEF files, which reads sign-off's own slacks to within 2 ps but for the fast corner's setup):

=================================

Every figure is from the routed layout of run r17 (final.odb), in the functional mode. "Flow" is the layout tool's timer on the flow's extraction of each corner, "sign-off extraction" the same timer on sign-off's extraction, each corner in a session of its own, and "sign-off" is sign-off's own figure from its report of run r17, whose verdict is PASS. Each difference is the flow's figure less sign-off's own where the report gives one, else less the timer's on sign-off's extraction. Slacks are the worst to registers and macros, with the derates, and once more without the latches, whose borrowing reads zero setup; clock arrivals are those of the rising edge at the register clock pins, without them, in ns. The margin is 0.05 ns of slack and 2.5% on clock figures.

=================================  ======  ===================  ========  ==========  ==================  =============
figure                             flow    sign-off extraction  sign-off  difference  share               within margin
=================================  ======  ===================  ========  ==========  ==================  =============

Clock arrival at the regional gates' CLK pins at ss, in ns (run r17):

=================================  ======  ===================  ========  ==========  ==================  =============

Clock arrival at the regional gates' CLK pins at ss, in ns, with the same extractions (run r17):

===================  ======  ======  ======  ======  ======  ======  ======  ======  ======
gate                 ch0     ch1     ch2     ch3     ch4     ch5     ch6     ch7     merge
===================  ======  ======  ======  ======  ======  ======  ======  ======  ======

The trunk now reads alike on both extractions: the flow reads the gates' clock 0.02 to 0.06 ns (under 2.5%) early, where on r06, with the trunk on met1, it read them 0.2 to 0.4 ns late. Register arrivals agree within 2% at every corner. The flow reads setup 0.09 ns low at ss and ff, on the safe side. Hold at ff, where it binds, agrees within 4 ps; at ss the flow reads 0.137 ns more hold than sign-off at a different endpoint (a tagger capture register against the APB bridge's), with 0.35 ns in hand there. The tagger clock's latest register reads 3.8% early in the flow, as on r06. The flow's margins therefore stand: 0.1 ns of setup in the routed repair covers the 0.09 ns, 0.02 ns of hold covers the fast corner's 4 ps, and the tagger inputs keep their own 0.45 ns hold margin against the early tagger clock; clock figures are read with 2.5% in hand, which the tagger clock's 3.8% exceeds, so its latest register is 2.86 ns on sign-off's extraction against the 3.5 ns limit.

Not checked
-----------

The per-corner extraction was first correlated on r06, a layout whose trunk lay on met1, and again on r17 above. The decoder-ready input's hold at ss reads -0.088 ns with the layout tool's timer on sign-off's SPEF and +0.094 ns on the flow's, where sign-off reads it above +0.118 ns; the port budget there follows the mean clock arrival that each extraction gives, and this was not traced further.
