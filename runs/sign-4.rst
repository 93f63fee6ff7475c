sign-4: make signoff after the repeated route ECO
=================================================

``make signoff`` ran again in the clone of sign-3, now at 90b1b62. Synthesis, placement, the
clock stage and the route were unchanged by content, so the flow restarted at the route ECO,
which took two rounds:

::

   eco: 36 markers on 44 nets and 32 cells
   eco: 368 nets routed again
   eco: 5 markers on 7 nets and 4 cells
   eco: 17 nets routed again
   eco: 0 markers on 0 nets and 0 cells
   eco: antenna violations 116 before, 0 after

The project's own checks passed, and each failed its bad input. Sign-off passed every check but
two, and those two failed only on the pending rows that sign-3 had left, since nothing failed
under them any more:

::

   FAIL  antenna      1 of 2 items passed
         fail pending/nets: nothing fails under the pending row adccal:antenna:nets: remove the row
   FAIL  routing      6 of 7 items passed
         fail pending/rules/Metal_Spacing/Metal1: nothing fails under the pending row adccal:routing:rules/Metal_Spacing/Metal1: remove the row
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   SIGNOFF FAIL adccal (not signed off): 28 passed; failed: routing, antenna

Both rows are removed, which leaves the pending list empty. The design is signed off only once a
whole run says SIGNOFF PASS, and no run has been made since.

================  ==============  =============  ==============  =============
Corner            func setup ns   func hold ns   shift setup ns  shift hold ns
================  ==============  =============  ==============  =============
slow              0.522           0.286          1.429           0.370
typical           2.489           0.197          3.841           0.197
fast              2.982           0.087          5.132           0.087
================  ==============  =============  ==============  =============

No endpoint misses in either mode. Sign-off read a clk_adc latency of 2.04 ns, a skew of 0.18 ns
and a clock slew of 77 ps at the slow corner, a port skew of 57 ps, 91.6 mW, a static drop of
0.13% (1.5 mV), 2.46 m of signal wire and 56.8% utilization. The project's clock check read an
insertion delay of 2.24 ns and a skew of 0.30 ns over all clk_adc sinks, SRAM clock pins
included, and every SRAM clock pin within 0.1 ns of its read registers.

Not checked in this run: density, and the inside of the SRAMs.
