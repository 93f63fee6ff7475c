release-1.6: the bridge's reset cases mended and all four revisions laid out again
==================================================================================

Release 1.6 is commit 7beb19b. Every revision takes the APB bridge and register file that end
both reset cases of the interface document's Errors rules with ``pslverr``, and A0, and so B1,
drive their constant pins from tie cells beside them (run record apb-resets-1). A0 keeps the pins
of release 1.0, C0 and D0 those of release 1.5, and A0's carries are sized and buffered for B1's
load. A fresh clone of the commit, with an empty build folder, ran one command, whose whole
sign-off runs are sign-15 (A0), b1-s10, c0-s12 and d0-s13::

   make signoff SIGNOFF_FLAGS=--release B1_CPUS=8-14 BACKEND_CPUS=8-14

The run started at 13:32 and was stopped at 15:03, after 91 minutes, with make's exit code 143.

The run passed A0's and B1's whole sign-off runs, B1's base-layer comparison and layout proofs
with their bad cases, the four-state reset simulations of A0 and B1, and C0's layout, back-end
and floorplan checks, and was stopped by hand as C0's sign-off run started, since it could no
longer end within the session: B1's run took 44 minutes on its seven cores. C0's and D0's whole
sign-off runs c0-s12 and d0-s13 were started beside it, from the work tree, on layouts built
from the same commit; C0's DEF equals the release run's and D0's that of run d0-a14, byte for byte. D0's
back-end, clock, outline, floorplan, congestion and class checks, and the transition, constant-pin
and census reports of C0 and D0, ran on those layouts in the work tree (runs of record
apb-resets-1), and D0's reset simulation at 6.25 ns in CI on the same RTL. When this record was
written c0-s12 and d0-s13 had passed every check that they had reached (lock, design, size, structure, equivalence,
crossings, placement, grid, antenna, routing, LVS, parasitics, electrical rules, corners and slack
in both; coverage in C0 and the bench in D0) and had not ended: DRC, mutants, gate-level
simulation, the RTL proof, power, IR drop and the record check were still open. The hand-off
views were not built: the hand-off's report collection refused the work tree's A0 sign-off folder,
which held an earlier layout's run. The verdicts of the two runs that ended::

   SIGNOFF PASS adccal: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS adccal_b1: 31 passed; not applicable: rebuilt, levels, faults

C0's and D0's routed netlists prove equal to B1's RTL in the work tree (``make c0-final-equivalence``,
``d0-``), and both faulty copies of each fail the proof; C0's fault needed commit b689348, since
C0's gain load enable is now an AND-OR-invert of two pairs, so the stopped run would have failed
that case.

Earlier attempts
----------------

Four attempts of the same command stopped before this one (run record apb-resets-1): rel16-1 at
commit ede0d8b once CI had found C0's pins moved; rel16-2 at de0ddb2 on A0's slew at the capture
read multiplexer; rel16-3 at 3921353 on the sign-off record, whose figures had moved with the new
layouts; and rel16-4 at 5562b13 on A0's spare reach. Each was stopped by hand.

Released layouts
----------------

Content stamps (``scripts/layout_stamp.py``). A0's and B1's DEFs equal those of route-16 and b1-12,
and C0's and D0's those of c0-a14 and d0-a14::

   8f2861c0fd78eec6aee9cd498e2884561c16901e0c5489b7aceae1ca6ed4f55d  build/flow/final/adccal.def
   1e6909da990d27f493a7eb8913504d9e09e728bf0aa8b89bad3966cf7bbc0976  build/flow/final/adccal.gds
   6dc74badce38fd9367ff2b12441ebece048c254ef0176572f75307c947253911  build/b1/final/adccal.def
   4280afcf0933ad1113505792e3c17bbec755e0a481d28988c630b2d0980a6de1  build/b1/final/adccal.gds
   1ee12ca0b6ed2ad87425d60606b85db1714595bc9f3395898c25a55f30b7882a  build/c0/final/adccal.def
   ab00ee7bd833df502abbe38c41d6724fee8d142301d5467b3613fe4c5642ad0f  build/c0/final/adccal.gds
   8a20ca48f301985093f96f32f67baa7700df80ffeeffed4d2e22a12150e49d1c  build/d0/final/adccal.def
   e536f0f8b484a8d1d277e768e2fff8da96cc32b3003da62362353c04535f7024  build/d0/final/adccal.gds

D0's stamps are those of the work tree's build of the same commit, since the release run stopped
before building D0.

Figures
-------

======================================  ===========  ===========  ===========  ===========
Figure                                  A0           B1           C0           D0
======================================  ===========  ===========  ===========  ===========
func setup, slow / hold, fast, ns       0.461/0.085  0.461/0.085  0.328/0.063  0.135/0.072
shift setup, slow / hold, fast, ns      1.284/0.085  1.282/0.085  1.302/0.102  2.290/0.109
clock insertion / skew, clk_adc, ns     2.071/0.328  same tree    1.959/0.170  2.118/0.309
static IR drop                          0.15%        0.15%        not run      not run
cells / cell area after routing, um2    42,012 /     not counted  41,281 /     42,507 /
                                        671,909                   666,894      677,602
typical power at the workload, mW       91.94        91.95        92.69        108.56
spare groups, share, farthest cell      63, 2.59%,   17 in use    56, 2.32%,   56, 2.28%,
                                        140.1 um                  138.5 um     138.1 um
======================================  ===========  ===========  ===========  ===========

D0's read clocks lead their read registers by 0.157 to 0.188 ns and its write clocks are within
-0.055 to +0.003 ns of the update registers.

C0's and D0's slacks come from the record runs rec-c0 and rec-d0 of the same layouts, and C0's and
D0's cells, area and power from their census. A0's and B1's routed netlist, transitions, constant
pins and census are those of runs rec2-a0 and rec2-b1 (record apb-resets-1), whose layouts these
are.

========================================  ========  ========  ========  ========
Transitions and constant pins             A0        B1        C0        D0
========================================  ========  ========  ========  ========
worst data transition                     2.243 ns  2.243 ns  0.816 ns  0.898 ns
nets above 1.0 ns                         171       171       0         0
tie cells outside spare groups            2,201     2,201     2,145     2,149
buffers on tie-rooted nets                0         0         0         0
farthest tie cell from its pin            36.4 um   36.4 um   39.5 um   39.7 um
========================================  ========  ========  ========  ========

Still to run at this commit: one release run through all four revisions, which also builds the
hand-off views. c0-s12 and d0-s13 were stopped with the session before they ended. The run of
record release-1.7, at commit d6cc5ba, signed off the same eight layout stamps at every level.
