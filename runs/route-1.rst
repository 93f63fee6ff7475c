route-1: clock trunk split by repair
====================================

Run route-1 was the first pass of the stages after placement on the full design: spare groups,
scan stitching, the clock trunk and tree, routing, the route ECO and the final reports. Timing
closed after extraction, but the clock check failed at the slow corner:

::

   clock     sinks  insertion   skew
   clk_adc    4395      3.826  1.708
   FAIL clk_adc insertion delay 3.826 ns over 3.0
   FAIL clk_adc skew 1.708 ns over 0.6
   FAIL u_capture.u_sram_f1_2.u_mem/A_CLK is -0.282 ns off its read registers

The trunk itself was the cause. Between ``clock_trunk_west_0`` and ``clock_trunk_west_1``, which
stand 850 um apart in the south band, a ``sg13g2_buf_2`` named ``fanout10450`` had been inserted by
timing repair after the tree. It drove the whole segment and took 0.44 ns, at 0.45 ns of slew:

::

   clock_trunk_west_0/X (sg13g2_buf_16)   0.12   3.88
   fanout10450/X (sg13g2_buf_2)           0.44   4.32
   clock_trunk_west_1/A (sg13g2_buf_16)   0.02   4.34

The taps had been balanced before that repair, so every tap behind such a buffer came late. The
trunk, feed, tap and delay cells and their nets are now held (dont_touch) once the taps are
balanced, and repair leaves them as they are.

Two other faults were found in the same run. The global route ended with 4,192 tracks of overflow
on 1,474 gcell edges, at the east end of the histogram channels and in the gap between the two
capture columns. The router reported all of them as tracks that are over the adjusted capacity
but free (GRT-9010), and the detailed route closed with one marker. The adjustments of 0.65 on
Metal2 and 0.5 on Metal3 had also made it drop the trunk's non-default rule on three nets. With
0.15 on Metal2, 0.1 on Metal3 and none above, the same database routed globally with no overflow.
Last, 65 hold buffers at the SRAM pins lay up to 191 um from the nearest spare group, since the
groups had been placed to cover the cells that existed before hold repair. The spare stage now
also covers the memories' signal pins and the ports.

==============================  ===========  ===========
Figure                          route-1      route-2
==============================  ===========  ===========
clk_adc insertion delay, ns     3.83         2.26
clk_adc skew, ns                1.71         0.39
setup WNS, ns (extracted)       -0.02        0.20
hold WNS, ns (extracted)        0.07         0.07
global route overflow, tracks   4,192        16
router markers before the ECO   1            0
farthest cell from spares, um   191          133
==============================  ===========  ===========

The 16 tracks of route-2 were over the adjusted capacity only, after the incremental route that
follows repair. Route-2 still failed the fanout limit of 8 on two trunk nets (11 and 9 loads) and
on ``u_engine.frame_start`` (38 loads), which is held for the B1 change, so repair could not
buffer it; route-3 covers that.

Not checked in these runs: the shift mode, sign-off's own parasitics, DRC and LVS.
