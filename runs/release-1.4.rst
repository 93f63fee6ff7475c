release-1.4: C0 and D0 to the 1.0 ns transition rule, A0 and B1 unchanged
==========================================================================

Release 1.4 is commit d8cadf9. C0 and D0 are rebuilt to the all-layer revisions' design rule
(every net at or under 1.0 ns) with constant pins driven by local tie cells (run record
rules-1). A0 and B1 are as released. A fresh clone of the commit, with an empty build folder,
ran one command, whose whole sign-off runs are sign-12 (A0), b1-s8, c0-s8 and d0-s9::

   make signoff SIGNOFF_FLAGS=--release B1_CPUS=8-14 BACKEND_CPUS=8-14

in 98 minutes (5,858 s), with make exiting 0. Every step of release 1.3's run was repeated,
and the run ended with the transition and constant-pin reports of all four revisions. Every
check passed and every bad case failed as it must.

::

   SIGNOFF PASS adccal: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS adccal_b1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS adccal_c0: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS adccal_d0: 30 passed; not applicable: frozen, rebuilt, levels, faults

Released layouts
----------------

Content stamps (``scripts/layout_stamp.py``). A0's and B1's equal release 1.3's, and C0's equal
run c0-4's::

   bf01da88053199f99e831ecc22e8455dcb601bcd9fcebecece2ce28e20e9494c  build/flow/final/adccal.def
   62a76204dc256f237323d3a1ebfbc491deb4bf98a54df874988194bdc92157be  build/flow/final/adccal.gds
   f00e40ce0b988d9975ea4ba9251251c1825d62199d08b74d10ba08b968b07c08  build/b1/final/adccal.def
   3c7fffa9f0499afb25ae9b31db17ff2506580d81859c2a61898785dee3c3282b  build/b1/final/adccal.gds
   8434b9e7c55deb1b5ba21937eb735ed6348ecc0cda674a000590480f52e12945  build/c0/final/adccal.def
   e3465eb22dd5f8e4ce7c39a1e24b27f673f283785fd2f0412cfe6cb6bf196576  build/c0/final/adccal.gds
   b7b235743c5e3d712a3d0d7c072ccd39c0a0e1308c47bfe9979d7ee0f0f82cd8  build/d0/final/adccal.def
   6f32e60fcd230ac0fb89fabd248231138893893e02b580926c336a1974801038  build/d0/final/adccal.gds

D0's stamps were not taken from run d0-r12 before the release; its sign-off figures equal
d0-s8's (the record check passed within 2%).

Transitions and constant pins
-----------------------------

Run xt-3: ``make transitions-all`` and ``make constants``, ``c0-constants`` and ``d0-constants`` at
the end of the run (slow corner, functional mode, sign-off's own database and SPEF):

=================================  ========  ========  ========  ========
Figure                             A0        B1        C0        D0
=================================  ========  ========  ========  ========
worst data transition              2.199 ns  2.199 ns  0.700 ns  0.749 ns
worst clock transition             0.230 ns  0.233 ns  0.194 ns  0.202 ns
worst constant net (scan enable)   1.241 ns  1.241 ns  0.627 ns  0.712 ns
nets above 1.0 ns                  229       234       0         0
tie cells outside spare groups     2,406     not run   2,095     2,068
buffers on tie-rooted nets         828       not run   0         0
=================================  ========  ========  ========  ========

A0 and B1 are held to the library's 2.507 ns, as released.
