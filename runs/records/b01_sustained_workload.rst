B01: sustained workload falls behind
====================================

The bench run ``test=workload`` offers 1.1 events a core cycle over eight channels for about 218 us, with bursts of one event a tagger cycle on every channel. On commit bb4fee8 it failed::

    BENCH MISMATCH 143458.4 ns: segment 0 symbol 2690: expected 0 65535 0 0 65535 0 0 40000 ...
    segment 0: 4334 of 4970 symbols received 6000 ns after the last event

The deskew FIFOs overflowed from about 143 us on. Measured with even load, 0.8 events a cycle kept up and 1.0 ended 256 symbols behind. Each symbol cost the root two to three cycles with no pop: after a close it popped nothing of the next symbol until ``cur`` advanced, the per-channel counts were read by the decision three cycles after the close, and a close waited for the decision stage, which waited for the output buffer's four-cycle writes.

The root now pops the next symbol's heads from the cycle after a close, a close and an advance can share a cycle, the decision no longer waits (its counts lag the metrics by two stages and are read three cycles after the close), and an eight-entry queue holds closed symbols for the output buffer. A symbol still takes as many root cycles as the busier root input has items in it, so under bursts the closes bunch up; the close spacing and queue depth were settled by runs of the same workload:

===========================  ======================  ========
close spacing / queue depth  symbols late at +6 us   result
===========================  ======================  ========
4 / 2                        160                     fail
4 / 8                        160                     fail
2 / 4                        20                      fail
3 / 8                        0                       pass
===========================  ======================  ========

On commit 749839d all twelve runs pass and the workload prints ``FIGURE sustained_events_per_kcycle 1092``. The margin is small: 4.29 cycles a close on average against 4.24 cycles a symbol under this workload.
