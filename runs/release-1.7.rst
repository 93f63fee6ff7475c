release-1.7: all four revisions signed off in one run from a clean checkout
===========================================================================

Release 1.7 is commit d6cc5ba. Its RTL, constraints, flow and layouts are those of release 1.6
(commit 7beb19b, run record release-1.6); the commits between them change C0's routed-netlist bad
case (b689348: the fault swaps one input of each pair of C0's AND-OR-invert gain load enable, as
D0's does) and documents. A fresh clone of the commit, with an empty build folder and an empty
home folder, ran one command, whose whole sign-off runs are sign-16 (A0), b1-s11, c0-s13 and
d0-s14::

   make signoff SIGNOFF_FLAGS=--release B1_CPUS=4-14 BACKEND_CPUS=4-14

The run (rel17-1) started at 15:48 and ended at 19:21, after 213 minutes, with make exiting 0.
It ran every step of the ``signoff`` target in turn: the model tests, A0's layout, back-end and
floorplan checks and whole sign-off run, B1's ECO, base-layer comparison, whole sign-off run and
layout proof, the four-state reset simulations of A0 and B1, C0's layout, checks, whole sign-off
run and routed-netlist proof, D0's layout, checks, whole sign-off run, global route, path class
table and congestion trace, the hand-off views of all four revisions, and the transition,
constant-pin, census and scan-enable reports. Every check passed and every bad case failed as
it must. The verdicts::

   SIGNOFF PASS adccal: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS adccal_b1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS adccal_c0: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS adccal_d0: 30 passed; not applicable: frozen, rebuilt, levels, faults

B1's base-layer comparison against A0 found 0 differing shapes on each of its nine layers. The
layout proofs of B1, C0 and D0 against B1's RTL each ended EQUIVALENT, and each of their two
faulty copies NOT-EQUIVALENT. C0's proof took 25 minutes on eight threads.

Released layouts
----------------

Content stamps (``scripts/layout_stamp.py``), equal to release 1.6's, byte for byte::

   8f2861c0fd78eec6aee9cd498e2884561c16901e0c5489b7aceae1ca6ed4f55d  build/flow/final/adccal.def
   1e6909da990d27f493a7eb8913504d9e09e728bf0aa8b89bad3966cf7bbc0976  build/flow/final/adccal.gds
   6dc74badce38fd9367ff2b12441ebece048c254ef0176572f75307c947253911  build/b1/final/adccal.def
   4280afcf0933ad1113505792e3c17bbec755e0a481d28988c630b2d0980a6de1  build/b1/final/adccal.gds
   1ee12ca0b6ed2ad87425d60606b85db1714595bc9f3395898c25a55f30b7882a  build/c0/final/adccal.def
   ab00ee7bd833df502abbe38c41d6724fee8d142301d5467b3613fe4c5642ad0f  build/c0/final/adccal.gds
   8a20ca48f301985093f96f32f67baa7700df80ffeeffed4d2e22a12150e49d1c  build/d0/final/adccal.def
   e536f0f8b484a8d1d277e768e2fff8da96cc32b3003da62362353c04535f7024  build/d0/final/adccal.gds

Figures
-------

Sign-off's figures (runs sign-16, b1-s11, c0-s13, d0-s14) and the project's clock and spare checks:

======================================  ===========  ===========  ===========  ===========
Figure                                  A0           B1           C0           D0
======================================  ===========  ===========  ===========  ===========
func setup, slow / hold, fast, ns       0.461/0.085  0.461/0.085  0.328/0.063  0.135/0.072
shift setup, slow / hold, fast, ns      1.283/0.085  1.282/0.085  1.302/0.102  2.290/0.109
clock insertion / skew, clk_adc, ns     2.071/0.328  same tree    1.959/0.170  2.118/0.309
sign-off's mean clk_adc arrival / skew  1.897/0.198  1.898/0.198  1.788/0.167  1.892/0.182
port registers from the mean, ns        0.121        0.121        0.089        0.067
static IR drop, worst rail              0.15%,       0.15%,       0.15%,       0.26%,
                                        1.8 mV       1.8 mV       1.9 mV       3.1 mV
DRC / router markers / LVS              0 / 0 /      0 / 0 /      0 / 0 /      0 / 0 /
                                        pass         pass         pass         pass
lines / branches covered                100/100%     100/100%     100/100%     100/100%
mutants caught, all / control           96.7/80%     96.7/85%     96.7/85%     96.7/85%
cells / cell area after routing, um2    42,012 /     42,012 /     41,281 /     42,507 /
                                        671,909      671,909      666,894      677,602
typical power at the workload, mW       91.94        91.95        92.69        108.56
spare groups, share, farthest cell      63, 2.59%,   17 in use    56, 2.32%,   56, 2.28%,
                                        140.1 um                  138.5 um     138.1 um
======================================  ===========  ===========  ===========  ===========

D0's read clocks lead their read registers by 0.157 to 0.188 ns and its write clocks are within
-0.055 to +0.003 ns of the update registers (``make d0-check-clock``). D0's worst setup path is a
capture read from ``u_sram_f1_1``: the memory's clock arrives at 1.895 ns through tap 17 and its
read register's at 1.772 ns through tap 6 (sign-off's slow-corner setup report of d0-s14).

Transitions, constant pins and the scan enable
----------------------------------------------

Run xt-6: ``make transitions-all``, ``constants``, ``b1-``, ``c0-`` and ``d0-constants``, the
census of A0, C0 and D0 and the scan-enable check of C0 and D0 at the end of the run (slow
corner, sign-off's own databases and SPEF):

==================================  ========  ========  ========  ========
Figure                              A0        B1        C0        D0
==================================  ========  ========  ========  ========
worst data transition               2.243 ns  2.243 ns  0.816 ns  0.898 ns
worst clock transition              0.240 ns  0.240 ns  0.176 ns  0.179 ns
worst constant net (scan enable)    0.951 ns  0.951 ns  0.527 ns  0.786 ns
nets above 1.0 ns                   171       171       0         0
tie cells outside spare groups      2,201     2,201     2,145     2,149
buffers on tie-rooted nets          0         0         0         0
farthest tie cell from its load     36.4 um   36.4 um   39.5 um   39.7 um
scan-enable cells, levels           932       same      725, 6    723, 6
slowest scan-enable net             not run   not run   0.536 ns  0.790 ns
==================================  ========  ========  ========  ========

B1 counts 2,201 tie cells with 5,978 loads, six of them without a load (B1's six saturation
status inputs moved to spare gates). A0's and B1's scan enable is a buffer tree of the
placement's and the scan stitch's own (1,914 buffers with a constant only by case analysis,
chains up to 31 deep); the scan-enable check is run for C0 and D0 only, whose trees are held.

Region densities after global routing (``make d0-congestion-trace``): 56.2 to 61.9%, against the
floorplan check's 70% at placement. D0's first global route has 57 gcell edges over capacity, 86
after the stage's repairs, 79 of them in the placement blockage at x 432 to 447 um, y 645 to
1,266 um; detailed routing leaves no marker.

Hand-off views
--------------

``make handoff`` and ``handoff-cases`` in the same run wrote and read back the views of all four
revisions in ``build/handoff``; every check passed and each bad case failed. The reference
arrivals of the hand-off SDC, in ns, early and late (both modes resolve to the same registers):

========  =====================  =====================  =====================  =====================
Revision  ``clk_adc``, slow      ``clk_adc``, fast      ``pclk``, slow         ``pclk``, fast
========  =====================  =====================  =====================  =====================
A0        1.848941, 2.043567     0.812215, 0.897711     0.295067, 0.326127     0.126523, 0.139842
B1        1.849220, 2.043875     0.812323, 0.897830     0.295306, 0.326391     0.126595, 0.139920
C0        1.743376, 1.926889     0.732442, 0.809541     0.284793, 0.314772     0.123149, 0.136112
D0        1.842022, 2.035918     0.780771, 0.862957     0.287532, 0.317798     0.126951, 0.140314
========  =====================  =====================  =====================  =====================

Worst slacks of the views, timed with the hand-off netlist, SPEF (the router's extraction) and
SDC, in ns:

========  ================  ================  ================  ================
Revision  func setup slow   func hold fast    shift setup slow  shift hold fast
========  ================  ================  ================  ================
A0        +0.369            +0.093            +1.250            +0.093
B1        +0.369            +0.093            +1.248            +0.093
C0        +0.345            +0.072            +1.259            +0.105
D0        +0.145            +0.075            +2.228            +0.115
========  ================  ================  ================  ================

The Liberty views give ``clk_adc`` an insertion delay of 1.809 to 2.039 ns at the slow corner in
A0 and B1, 1.721 to 1.906 ns in C0 and 1.739 to 2.059 ns in D0.
