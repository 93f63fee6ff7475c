sign-1: first whole sign-off on the layout
==========================================

The layout of route-5 went through one whole sign-off run, both modes at the slow, typical and
fast corners, with DRC and LVS on the merged GDS. A run on route-4 had stopped at once, because
the netlist reader refused 49 clock buffers whose output nets carried the buffer's own name; the
clock stage now names those nets apart.

::

   FAIL  structure    5 of 6 items passed
         fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": paddr[0], paddr[1]
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 2372 crossings with no [[crossing]] entry
   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 80 ports meet logic with no buffer or pad between: paddr[10], paddr[11], ...
   FAIL  slack        33 of 39 items passed
         fail recovery/shift/slow_1p08V_125C: -4.2282 ns (at least 0), rst_adc_n to u_corr.snapshot[12][30]$_DFF_PP0_/RESET_B
         fail setup/shift/slow_1p08V_125C: -3.9185 ns (at least 0), rst_adc_n to u_gains.u_cg.u_cell/GATE
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for adccal: run once with --record, and commit it
   SIGNOFF FAIL adccal (not signed off): 25 passed; failed: structure, crossings, slack, electrical, record

The functional mode met setup and hold at every corner. Its figures:

================  =========  =========
Corner            Setup ns   Hold ns
================  =========  =========
slow              0.924      0.303
typical           2.584      0.187
fast              3.038      0.092
================  =========  =========

Sign-off measured a clk_adc latency of 2.03 ns and a skew of 0.18 ns at the slow corner, a clock
slew of 77 ps, a port skew of 59 ps and a static drop of 0.13% (1.5 mV) with the TopMetal1 feed
points of the configuration. The router's checker and DRC found no marker, and LVS matched.

The shift-mode failures came from the constraints: the raw resets had 10 ns of input budget and
a bound of 10 ns from the port, so no reset tree could meet both. The bound now counts the budget
plus 10 ns for the trees. The unread ``paddr[1:0]`` follow the interface specification, which
ignores the two lowest address bits, and are listed under ``[[allow]]``. The flow had no buffer
at the ports, so the stitching stage now runs ``buffer_ports`` on inputs and outputs before
design repair. The crossings need ``[[crossing]]`` entries for the two resets and the APB
handshake, which the constraints' owner writes. The record check needs one run with ``--record``.

Not checked in this run: density, which sign-off leaves out without fill, and the inside of the
SRAMs, which are the kit's black boxes.
