sign-5: A0 signed off
=====================

Run sign-4, a clean rebuild, met every check but failed on two rows of
the pending list under which nothing failed any more. With those rows
removed, ``make signoff`` ran in the working tree at de53082, rebuilding
only the stages whose inputs had changed, and ran the project's own
checks and one whole sign-off run on six threads. The layout is that of
sign-4.

::

   SCAN SHIFT PASS
   scan_shift_sim: 8 chains shift correctly
   the scan simulation failed the broken chain, as it must
   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS adccal: 30 passed; not applicable: frozen, rebuilt, levels, faults

==================================  ==========
Figure                              sign-5
==================================  ==========
func setup WNS, slow, ns            0.521
func hold WNS, fast, ns             0.087
shift setup WNS, slow, ns           1.429
shift hold WNS, fast, ns            0.087
clk_adc latency, slow, ns           2.04
clk_adc skew, slow, ns              0.18
clock slew, typical, ps             77
static drop, %                      0.13 (1.5 mV)
power, workload, mW                 91.6
router and DRC markers              0
lines and branches covered, %       100 and 100
mutants caught, all and control, %  96.7 and 80
==================================  ==========

Not checked in this run: metal density, since the block has no metal
fill and the kit's density rules apply to the chip, and the hand-off
views, which were built but not read back by another tool.
