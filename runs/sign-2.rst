sign-2: whole sign-off after port buffers and crossing entries
==============================================================

Route-6 is route-5 with a buffer at every port, placed by the stitching stage before design
repair. The configuration gained the ``[[allow]]`` entry for ``paddr[1:0]`` and the
``[[crossing]]`` entries for the APB handshake and both resets, and the shift-mode bound on the
raw resets now counts their 10 ns input budget. The run was made with ``--record``, which wrote
``runs/signoff.csv``.

::

   PASS  structure    7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst remap9207/A 2.541 ns (at most 2.507), _53441_/Y 2.531 ns (at most 2.507)
         fail slew/shift/slow_1p08V_125C: 2 pins over; worst remap9207/A 2.541 ns (at most 2.507), _53441_/Y 2.531 ns (at most 2.507)
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL adccal (not signed off): 28 passed; failed: electrical

================  ==============  =============  ==============  =============
Corner            func setup ns   func hold ns   shift setup ns  shift hold ns
================  ==============  =============  ==============  =============
slow              0.507           0.290          1.313           0.369
typical           2.511           0.194          3.776           0.194
fast              2.995           0.081          5.096           0.084
================  ==============  =============  ==============  =============

No endpoint misses, so the total negative slack is 0 in both modes. Sign-off read a clk_adc
latency of 2.05 ns, a skew of 0.16 ns and a clock slew of 78 ps at the slow corner, a port skew
of 63 ps, 91.6 mW and a static drop of 0.13% (1.5 mV). The project's clock check read an insertion
delay of 2.24 ns and a skew of 0.30 ns over all 4,815 clk_adc sinks, SRAM clock pins included.

The two slew misses are one net. Its driver, ``_53441_``, passed the slew limit on the router's
estimate but not on sign-off's extracted wires, which no repair of the flow had seen, since
design repair ran only before the clock tree. The route stage now repairs slew and load on the
global routes, and the route ECO repairs them again on the extracted wires, both with 10% of the
limit kept in hand.

=========================  ===========  ===========
Check                      sign-1       sign-2
=========================  ===========  ===========
failed checks              4            1
ports without a buffer     80           0
shift setup WNS, ns        -4.228       1.313
func setup WNS, ns         0.924        0.507
func hold WNS, ns          0.092        0.081
=========================  ===========  ===========

Not checked in this run: density, which sign-off leaves out without fill, and the inside of the
SRAMs. The slew repair has not yet been through a whole run.
