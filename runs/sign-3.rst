sign-3: make signoff from a clean checkout
==========================================

``make signoff`` ran in a fresh clone at a7cd7f1, with six threads pinned: synthesis, the
floorplan to placement, the stages after placement, the GDS, the hand-off views, the project's
own checks and one whole sign-off run. The design, synthesis and placement were the same as in
route-6. The own checks all passed:

::

   scan_shift_sim: 8 chains shift correctly
   the scan simulation failed the broken chain, as it must
   clk_adc    4815      2.238  0.304
   check_clock: PASS
   check_spares: PASS
   the spare check failed the bad layout, as it must

Sign-off failed on four checks:

::

   FAIL  antenna      0 of 1 items passed
         fail nets: 3 nets break an antenna rule: net3366 on Metal3 at hold12159/A (ratio 480.35, at most 200.00),
         net9498 on Metal3 at hold11616/A (ratio 229.91, at most 200.00), net9514 on Metal3 at hold11618/A (ratio 221.99, at most 200.00)
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/Metal1: 5 in build/signoff-full/routing/violations.txt: VSS and net2704 at 441.222 739.783 um, ...
   FAIL  drc          3 of 4 items passed
         fail rule/M1.b: 5 of '5.16. M1.b: Min. Metal1 space or notch: 0.18μm.' at (314.37, 274.08) in adccal, ...
   FAIL  electrical   19 of 21 items passed
         fail pending/slew/func/slow_1p08V_125C: nothing fails under the pending row adccal:electrical:slew/func/slow_1p08V_125C: remove the row
   PASS  slack        39 of 39 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL adccal (not signed off): 26 passed; failed: routing, antenna, drc, electrical

The slew repair of the routing stages worked, so the two pending slew rows had to go. The five
DRC markers are the router's own five: the route ECO of this rebuild padded the cells at the
route's 36 markers once and left five new ones at other abutting cells, where the first route of
route-6 had left none. The three antenna nets are long Metal3 wires to hold buffers, which the
one round of diodes after the ECO's reroute did not reach.

The ECO now repeats both repairs, up to three rounds, with two sites of room around the cells at
the remaining markers in the second round. On this rebuild's routed database it cleared all five
markers and all antenna violations in one extra round, rerouting 17 nets.

=========================  ===========  ===========
Figure                     sign-2       sign-3
=========================  ===========  ===========
func setup WNS, ns         0.507        0.521
shift setup WNS, ns        1.313        1.429
hold WNS, ns               0.081        0.087
clk_adc latency, ns        2.05         2.04
clk_adc skew, ns           0.16         0.18
static drop, %             0.13         0.13
router and DRC markers     0            5
antenna nets               0            3
=========================  ===========  ===========

Not checked in this run: density, and the inside of the SRAMs.
