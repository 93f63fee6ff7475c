release-1.2: A0, B1 and C0 from a clean checkout
================================================

Release 1.2 is commit eb0f3b7. It changes no RTL, constraint or layout script. It adds B1's
function to the reference model, the bench runs ``b1_steps``, ``b1_status`` and ``meet``, the
longer four-state reset simulation with B1's broken copies, and the stand-alone hand-off SDC. A
fresh clone of it, with an empty build folder, ran one command::

   make signoff SIGNOFF_FLAGS=--release B1_CPUS=8-14 BACKEND_CPUS=8-14

in 61 minutes (3,651 s). It ran the model tests with their broken case, rebuilt A0 from
synthesis to GDS, B1 from A0's routed database and C0 from the synthesis of B1's RTL to GDS, ran
the three whole sign-off runs with the release bars (sign-10, b1-s6, c0-s4), every project check
with its bad case, the equivalence proofs with their faulty copies, the four-state reset
simulation of both RTLs with their broken copies, and the hand-off views of the three revisions
with their read-back. Make exited with 0. Every step passed, and every bad case failed as it
must.

The later commits 4983d0b and 249a01d change only the interface document (Revision B1 and Gain
result). They state what the RTL of this release does and change no built file.

Released layouts
----------------

The final layouts carry the content stamps of release 1.1 (``scripts/layout_stamp.py``, which
hashes a GDS with its header dates set to zero):

::

   bf01da88053199f99e831ecc22e8455dcb601bcd9fcebecece2ce28e20e9494c  build/flow/final/adccal.def
   62a76204dc256f237323d3a1ebfbc491deb4bf98a54df874988194bdc92157be  build/flow/final/adccal.gds
   f00e40ce0b988d9975ea4ba9251251c1825d62199d08b74d10ba08b968b07c08  build/b1/final/adccal.def
   3c7fffa9f0499afb25ae9b31db17ff2506580d81859c2a61898785dee3c3282b  build/b1/final/adccal.gds
   0c9a307a3df882fafd353a10ff3340d2251922f0f012bd78ac283133f547b639  build/c0/final/adccal.def
   b2b11d1002ce6b3924f54811f9ba651bfee5ce5e571c8440e57b8bd2f5d1bc05  build/c0/final/adccal.gds

Sign-off
--------

::

   SIGNOFF PASS adccal: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS adccal_b1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS adccal_c0: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each ``record`` check passed 17 of 17 items against runs/signoff.csv. The layout figures equal
those of release 1.1. The bench figures moved with the new runs:

==========================================  ============  ============  ============
Figure                                      A0 (sign-10)  B1 (b1-s6)    C0 (c0-s4)
==========================================  ============  ============  ============
setup, func, slow, ns                       +0.320        +0.321        +0.648
hold, func, fast, ns                        +0.108        +0.108        +0.090
setup, shift, slow, ns                      +1.305        +1.305        +1.127
IR drop, worse rail                         0.14%         0.14%         0.20%
clock arrival at the port registers, ns     1.97          1.97          1.78
spread of that arrival, ns                  0.20          0.20          0.19
cells after synthesis                       31,751        31,752        31,752
coverage, lines / branches                  100 / 100%    100 / 100%    100 / 100%
mutants, all / control                      96.7 / 80%    96.7 / 85%    96.7 / 85%
release 1.1 coverage, lines / branches      100 / 100%    100 / 99.5%   100 / 99.5%
release 1.1 mutants, all / control          96.7 / 80%    93.3 / 75%    93.3 / 75%
==========================================  ============  ============  ============

B1 and C0 now catch 29 of 30 mutants of all logic and 17 of 20 of control logic, against 28 and
15 in release 1.1. ``b1_steps`` catches the changes of ``u_engine.a_plus_q`` and
``seq_offset_q``, and ``meet`` that of ``u_engine.discard_seen_q``. The two branches that were
left in B1 and C0, the new gain word saturating at 0 and at 0xFFFF, are reached by ``engine``
under B1. The bench check took 112 s for A0 and the mutant check 576 s; for B1 they took 583 s
and 782 s with the A0 and C0 steps running beside them.

Project checks
--------------

==========================================  ==========================================  =========================================
Check                                       A0 (and B1 where named)                     C0
==========================================  ==========================================  =========================================
model tests                                 37 passed; the model with B1 off fails      (one model)
                                            the clip case
scan shift simulation                       8 chains shift; broken chain fails          8 chains shift; broken chain fails
clock insertion and skew,                   2.178 ns, 0.355 ns; the early SRAM clock    1.936 ns, 0.250 ns; the early SRAM clock
all 4,807 clk_adc sinks                     fails                                       fails
spares                                      60 groups, 2.46%, farthest 140.3 um;        56 groups, 2.31%, farthest 140.8 um;
                                            three bad layouts fail                      three bad layouts fail
carry arrival, routed                       within 3.0 ns; the late carry fails         not run (C0 skips the carry steps)
floorplan                                   every rule passes                           every rule passes
floorplan bad cases                         A0's case fails its four rules, C0's case   (one target for both)
                                            its three
base layers, A0 against B1                  9 layers equal; the moved cell fails        n/a
equivalence                                 B1 layout netlist equivalent; both faulty   routed netlist equivalent to B1's RTL;
                                            copies fail with a difference               both faulty copies fail
four-state reset                            A0 and B1 RTL pass; the copies without      (B1's RTL)
                                            the CODE7 reset fail (both), without the
                                            clip flag reset (1 error) and without the
                                            saturation status reset (6 errors, B1)
==========================================  ==========================================  =========================================

Hand-off
--------

``make handoff`` built GDS, LEF abstract, Liberty (slow, fast), netlist, SPEF (slow, fast) and
the stand-alone SDC of each mode at each corner for every revision in build/handoff, and read
each back:

==================================  ==============  ==============  ==============
Read-back                           A0              B1              C0
==================================  ==============  ==============  ==============
LEF rules, with ``SYMMETRY X Y``    pass            pass            pass
Liberty against flat timing         pass            pass            pass
views' setup, func, slow            +0.235 ns       +0.235 ns       +0.508 ns
views' hold, func, fast             +0.109 ns       +0.109 ns       +0.096 ns
SDC read back without sign-off's    pass, 4 files   pass, 4 files   pass, 4 files
procedure file
report index                        PASS run        PASS run        PASS run
==================================  ==============  ==============  ==============

Each SDC read back in a session where ``/opt/signoff/sdc.tcl`` could not be read, with 322 port
delays as written and none against a reference pin. The project's ``constraints/func.sdc``
failed to read there, as it must::

   the project's SDC fails to read without sign-off's procedure file, as it must

The SDC bad case failed on its two faults (``FAIL resolved`` and ``FAIL budgets``), and the other
bad cases of the hand-off failed on their listed faults. The views' figures equal release 1.1's.

Not run
-------

Metal density, since no revision carries metal fill. The floorplan check's chain rule on the
routed layouts (it is meant for the placed layout, and the chains rest on the scan shift
simulation). The timing survey at 150 MHz (run c0-150) is not part of ``make signoff``.
