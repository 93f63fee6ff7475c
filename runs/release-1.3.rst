release-1.3: A0, B1, C0 and D0 from a clean checkout
====================================================

Release 1.3 is commit 02ce9a3. It adds revision D0, B1's RTL at ``clk_adc`` 6.25 ns in C0's die
and pins (runs/d0-route-1.rst), D0's hand-off views and the check that its abstract equals C0's.
It changes no RTL. A0's, B1's and C0's layout steps are unchanged in effect: the stage logs name
their figures by mode and global routing keeps its first congestion report, and the three final
layouts carry release 1.1's content stamps. A fresh clone of it, with an empty build folder, ran
one command::

   make signoff SIGNOFF_FLAGS=--release B1_CPUS=8-14 BACKEND_CPUS=8-14

in 106 minutes (6,344 s). It ran the model tests with their broken case, rebuilt A0 from synthesis to GDS,
B1 from A0's routed database, C0 and D0 from the synthesis of B1's RTL to GDS, ran the four whole
sign-off runs with the release bars (sign-11, b1-s7, c0-s5, d0-s5), every routed-layout check
with its bad case, the equivalence proofs with their faulty copies, the four-state reset
simulation of both RTLs with their broken copies (B1's also at D0's 6.25 ns), D0's class table
and congestion trace, and the hand-off views of the four revisions with their read-back. Make
exited with 0. Every step passed, and every bad case failed as it must.

The later commits change documents only (the README, the run records and this record).

Released layouts
----------------

Content stamps (``scripts/layout_stamp.py``, a GDS hashed with its header dates set to zero). A0's,
B1's and C0's equal release 1.1's; D0's equal those of run d0-r8, built from the same commit
before the release::

   bf01da88053199f99e831ecc22e8455dcb601bcd9fcebecece2ce28e20e9494c  build/flow/final/adccal.def
   62a76204dc256f237323d3a1ebfbc491deb4bf98a54df874988194bdc92157be  build/flow/final/adccal.gds
   f00e40ce0b988d9975ea4ba9251251c1825d62199d08b74d10ba08b968b07c08  build/b1/final/adccal.def
   3c7fffa9f0499afb25ae9b31db17ff2506580d81859c2a61898785dee3c3282b  build/b1/final/adccal.gds
   0c9a307a3df882fafd353a10ff3340d2251922f0f012bd78ac283133f547b639  build/c0/final/adccal.def
   b2b11d1002ce6b3924f54811f9ba651bfee5ce5e571c8440e57b8bd2f5d1bc05  build/c0/final/adccal.gds
   488f340ebc5b2579a81935c122b0ec0fbc1295a233e4921c316654b1443ebac6  build/d0/final/adccal.def
   64cf603d7aa08250411e3ae68521d2cc868288b6060b4892ed8ee2bd905e14da  build/d0/final/adccal.gds

Sign-off
--------

::

   SIGNOFF PASS adccal: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS adccal_b1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS adccal_c0: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS adccal_d0: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each ``record`` check passed 17 of 17 items against runs/signoff.csv. A0's, B1's and C0's figures
equal release 1.2's; D0's equal those of d0-s4.

==========================================  ============  ============  ============  ============
Figure                                      A0 (sign-11)  B1 (b1-s7)    C0 (c0-s5)    D0 (d0-s5)
==========================================  ============  ============  ============  ============
clk_adc period, ns                          7.2727        7.2727        7.2727        6.25
setup, func, slow, ns                       +0.320        +0.321        +0.648        +0.244
hold, func, fast, ns                        +0.108        +0.108        +0.090        +0.062
setup, shift, slow, ns                      +1.305        +1.305        +1.127        +1.787
hold, shift, fast, ns                       +0.108        +0.108        +0.090        +0.069
IR drop, worse rail                         0.14%         0.14%         0.20%         0.26%
clock arrival at the port registers, ns     1.97          1.97          1.78          2.00
spread of that arrival, ns                  0.20          0.20          0.19          0.17
cells after synthesis                       31,751        31,752        31,752        32,374
coverage, lines / branches                  100 / 100%    100 / 100%    100 / 100%    100 / 100%
mutants, all / control                      96.7 / 80%    96.7 / 85%    96.7 / 85%    96.7 / 85%
==========================================  ============  ============  ============  ============

Project checks
--------------

==========================================  ============================  ============================
Check                                       A0, B1 and C0                 D0
==========================================  ============================  ============================
clock insertion and skew, clk_adc sinks     A0 2.178 / 0.355 ns, C0       2.158 / 0.374 ns over 4,809
                                            1.936 / 0.250 ns over 4,807   sinks
read clocks ahead of read registers,        balanced (the early SRAM      0.151 to 0.193 ns; write
write clocks against update registers       clock case fails)             clocks -0.036 to -0.009 ns;
                                                                          three bad cases fail
spares                                      A0 60 groups, 2.46%, 140.3    57 groups, 2.31%, 139.2 um;
                                            um; C0 56, 2.31%, 140.8 um    three bad layouts fail
scan shift simulation                       8 chains; broken chain fails  8 chains; broken chain fails
equivalence of the final netlist            B1 layout netlist and C0      equivalent to B1's RTL; both
                                            routed netlist equivalent;    faulty copies fail
                                            faulty copies fail
floorplan, placed layout                    every rule passes; bad cases  every rule passes; bad cases
                                            fail                          fail
four-state reset                            A0 and B1 RTL pass; broken    B1's RTL at 6.25 ns passes;
                                            copies fail                   the three broken copies fail
congestion trace                            not run                       runs; the cut report stops it
==========================================  ============================  ============================

D0's class table and congestion trace are equal to those of runs/d0-route-1.rst.

Hand-off
--------

``make handoff`` built GDS, LEF abstract, Liberty (slow, fast), netlist, SPEF (slow, fast) and
the stand-alone SDC of each mode at each corner for the four revisions in build/handoff, and read
each back. No check of the hand-off printed a FAIL line:

==================================  ==============  ==============  ==============  ==============
Read-back                           A0              B1              C0              D0
==================================  ==============  ==============  ==============  ==============
LEF rules, with ``SYMMETRY X Y``    pass            pass            pass            pass
LEF against C0's                    n/a             n/a             n/a             pass, 167 pins
Liberty against flat timing         pass            pass            pass            pass
views' setup, func, slow            +0.235 ns       +0.235 ns       +0.508 ns       +0.167 ns
views' hold, func, fast             +0.109 ns       +0.109 ns       +0.096 ns       +0.069 ns
SDC read back without sign-off's    pass, 4 files   pass, 4 files   pass, 4 files   pass, 4 files
procedure file
report index                        PASS run        PASS run        PASS run        PASS run
==================================  ==============  ==============  ==============  ==============

D0's views and SDC take ``clk_adc`` at 6.25 ns. The bad cases of the hand-off failed on their
listed faults, the LEF match check's among them (one pin moved by one Metal2 track), and the
project's SDC failed to read without sign-off's procedure file, as it must. A0's, B1's and C0's
views' figures equal release 1.2's.

Not run
-------

D0's checks before routing run in CI on every landing, not in ``make signoff``: the outline
check against C0's placed layout and its bad case, the class summary's and the class table's bad
cases, and the early run of sign-off on the placed layout. CI on a clean clone of acbaf10, whose
code equals the release commit's, passed them (18 passed, 0 failed). Metal density, since no
revision carries metal fill. The floorplan check's chain rule on the routed layouts (the chains
rest on the scan shift simulation). The timing survey at 150 MHz (run c0-150).
