release-1.5: C0 and D0 rebuilt for area and power, A0 and B1 unchanged
=======================================================================

Release 1.5 is commit e8e3f39. C0 and D0 are rebuilt with the flow's parasitic model corrected
against sign-off's extraction, a scan-enable tree of their own, tie cells kept within reach after
the clock tree, hold repaired after D0's read clock trim, and C0's setup repairs in functional
mode (run record recovery-1; specification, Area and power recovery). A0 and B1 are as released.
A fresh clone of the commit, with an empty build folder, ran one command, whose whole sign-off
runs are sign-13 (A0), b1-s9, c0-s11 and d0-s12::

   make signoff SIGNOFF_FLAGS=--release B1_CPUS=8-14 BACKEND_CPUS=8-14

in 122 minutes (7,341 s), with make exiting 0. Every step of release 1.4's run was repeated, with the census
and the scan-enable check on sign-off's extraction added, and every check passed and every bad
case failed as it must::

   SIGNOFF PASS adccal: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS adccal_b1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS adccal_c0: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS adccal_d0: 30 passed; not applicable: frozen, rebuilt, levels, faults

First attempt
-------------

Run rel15-1, the same command at commit 62cd1be (B1's sign-off on four cores), passed all four
whole sign-off runs but ended with make exiting 2 after 108 minutes: D0's congestion trace
stopped on a net of global routing's first congestion report that the stage's setup repair had
since removed::

   box (1152.9, 283.5) to (1159.2, 289.8) um in histogram channel 3
   ERROR net net14247 of the report is not in build/d0/groute/adccal.def

The trace now counts such nets apart and stops only on a net of the last report that the layout
lacks, with a bad case of its own (commit e8e3f39). Every other step of rel15-1 passed, and its
layouts have the content stamps below.

Released layouts
----------------

Content stamps (``scripts/layout_stamp.py``). A0's and B1's equal release 1.4's, and C0's and D0's
DEFs equal those of runs c0-f1 and d0-a11::

   bf01da88053199f99e831ecc22e8455dcb601bcd9fcebecece2ce28e20e9494c  build/flow/final/adccal.def
   62a76204dc256f237323d3a1ebfbc491deb4bf98a54df874988194bdc92157be  build/flow/final/adccal.gds
   f00e40ce0b988d9975ea4ba9251251c1825d62199d08b74d10ba08b968b07c08  build/b1/final/adccal.def
   3c7fffa9f0499afb25ae9b31db17ff2506580d81859c2a61898785dee3c3282b  build/b1/final/adccal.gds
   d2524a8030422cf8adc4fa20f7048b8a366ca0f274a07d323fbc6f07d5723c09  build/c0/final/adccal.def
   41ef0bec1ae6ea43dc6736de3a0196b9c12060b309627adcb73a8451851aa639  build/c0/final/adccal.gds
   d4be74aac1f9fc8c4db93a1b1f750a2c80785322e756a38696132dcc3afa5e87  build/d0/final/adccal.def
   6fae206331c90da4e45411b11c51bc647d4dc3a69e896266606d9b6903ed3795  build/d0/final/adccal.gds

Figures
-------

======================================  ===========  ===========  ===========  ===========
Figure                                  A0           B1           C0           D0
======================================  ===========  ===========  ===========  ===========
func setup, slow / hold, fast, ns       0.320/0.108  0.321/0.108  0.448/0.094  0.271/0.084
shift setup, slow / hold, fast, ns      1.305/0.108  1.305/0.108  0.998/0.094  2.084/0.098
clock insertion / skew, clk_adc, ns     2.178/0.355  same tree    2.004/0.197  2.006/0.333
static IR drop                          0.14%        0.14%        0.17%        0.19%
cells / cell area after routing, um2    42,696 /     not counted  41,166 /     42,040 /
                                        672,453                   663,782      671,700
typical power at the workload, mW       91.81        91.82        93.03        107.79
spare groups, share, farthest cell      60, 2.46%,   19 in use    57, 2.37%,   57, 2.34%,
                                        140.3 um                  136.9 um     140.1 um
======================================  ===========  ===========  ===========  ===========

D0's read clocks lead their read registers by 0.152 to 0.193 ns and its write clocks lag the
update registers by 0.019 to 0.037 ns.

Transitions, constant pins and the scan enable
----------------------------------------------

Run xt-5: ``make transitions-all`` and ``make constants``, ``c0-constants`` and ``d0-constants`` at
the end of the run (slow corner, functional mode, sign-off's own database and SPEF), with the
scan-enable check on sign-off's SPEF:

=================================  ========  ========  ========  ========
Figure                             A0        B1        C0        D0
=================================  ========  ========  ========  ========
worst data transition              2.199 ns  2.199 ns  0.884 ns  0.900 ns
worst clock transition             0.230 ns  0.233 ns  0.179 ns  0.167 ns
worst constant net (scan enable)   1.241 ns  1.241 ns  0.535 ns  0.570 ns
nets above 1.0 ns                  229       234       0         0
tie cells outside spare groups     2,406     not run   2,089     2,060
buffers on tie-rooted nets         828       not run   0         0
farthest tie cell from its load    2,090 um  not run   40.7 um   39.7 um
scan-enable tree cells, levels     846       not run   721, 6    720, 6
=================================  ========  ========  ========  ========

A0 and B1 are held to the library's 2.507 ns, as released. Three of C0's tie cells and one of
D0's drive no load: the tree stage moved all their loads to a new tie cell within reach and left
them placed.

Region densities after global routing (``make d0-congestion-trace``): D0's histogram channels
60.0, 60.5 and 61.3%, capture channels 55.6 and 59.6%, the others 55.9 to 60.3%, against the
floorplan check's 70% at placement. D0's first global route has 152 gcell edges over capacity by
232 tracks, 74 after the stage's repairs, 50 of them in the west of histogram channel 3 and 22 in
the east core margin; detailed routing leaves no marker.

The hand-off views' reference arrivals and view slacks, the transition, constant-pin, census and
scan-enable reports of C0 and D0 are byte for byte those of rel15-1, whose layouts are the same;
the integration notes take their figures from both.
