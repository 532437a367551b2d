E01: equivalence of the stitched netlist and the RTL
====================================================

The stitched netlist of the layout flow (``build/flow/5_stitch.v``, sha256 ``62a9221bab39``) was proved equal to the RTL of commit e9f2b87 with the equivalence checker. The netlist holds the scan flops, two lockup latches (chains 6 and 9), the ten SRAM macros, the buffers of repair, 55,767 tap cells and 6,150 endcaps. The check is run by::

    make -f Makefile -f tools/equiv.mk equiv

``EQUIV_NETLIST`` names another netlist, such as the routed one. The reference is written from the RTL files of ``design.json``. The scan outputs are tied low in the RTL and driven by the chains in the layout, so they are removed from the reference and from a copy of the netlist. The scan enable is held low, and all three clocks are listed. The RTL is synthesized once more in ``build/equiv`` to keep the inner stages of synthesis, which guide the search. That netlist was byte for byte the same as the flow's ``1_synth.v``. The SRAMs are compared at their pins, and cells without logic (taps and endcaps) are dropped. The run writes ``build/equiv/check.log`` and the result line ``build/equiv/check.result``::

    EQUIVALENT, exit 0 after 15 s: build/flow/5_stitch.v against the RTL of limmat_cmb

=============================  ==========  ===========
Figure                         RTL         netlist
=============================  ==========  ===========
outputs compared               100         100
SRAM pins compared             590         590
storage bits                   24,476      24,415
instances dropped              0           61,917
=============================  ==========  ===========

The netlist's 24,415 bits are its 24,404 flops, the latches of the nine regional clock gates and the two lockup latches. The 72 further bits of the RTL were removed by synthesis, and no compared point rests on them. From an empty ``build/equiv`` the target takes about 30 s with four threads (14 s synthesis, 15 s proof, peak memory 1.8 GB). The proof has a wall budget of 900 s.

Failing inputs
--------------

``make -f Makefile -f tools/equiv.mk equiv-fault`` turns the first ``and2_1`` of the netlist (``g_channel[0].u_channel.u_capture._0461_``) into an ``or2_1`` and runs the same check on that copy. It passes only if the check ends as not equivalent.

==========================================  ===================  ==========  ======
Netlist                                     result               exit code   time
==========================================  ===================  ==========  ======
``5_stitch.v``                              equivalent           0           15 s
``5_stitch.v``, one AND made an OR          not equivalent       1           263 s
``5_stitch.v``, pulse guard kept on         no answer            2           25 s
``final.v`` (not yet written)               not run              none        0 s
==========================================  ===================  ==========  ======

The difference was found at a write data pin of the channel 0 deskew SRAM (``din0[26]``). A missing netlist writes ``NOT_RUN, no netlist`` as its result line, and make fails.

What is not checked
-------------------

The proof holds only with the scan enable low. The chains themselves, the lockup latches and the scan outputs are not covered by this check. Glitches on clocks and resets and the crossings between the three asynchronous clocks are not looked at, because the checker's pulse guard gives no answer for a design with several clocks and is turned off. Registers are matched freely, and every power-up state of the netlist must act as one of the RTL's, so the reset sequence itself is not proved. The routed netlist may bring fill and antenna cells, which have not yet been seen by the check.
