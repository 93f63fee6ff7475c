xt-2: sign-off's transitions against the flow's, and the repair target of C0 and D0
===================================================================================

Release 1.4 holds every net of C0 and D0 at or under 1.0 ns on sign-off's extraction, while the
flow repairs on its own estimates and extraction. Run xt-2 compared the two net by net on the
release 1.3 layouts: the flow's timer on each final database, extracted as the route ECO extracts
(and with the placement and global-route estimates of the same database), against run xt-1's
table of sign-off's own database and slow-corner SPEF (``make slew-ratio``, ``c0-slew-ratio``,
``d0-slew-ratio`` with ``SLEW_DB`` and ``SLEW_TRANSITIONS`` naming the release 1.3 database and
xt-1's table; commit 02ec41c). Every net matched by name, with the same clock and constant flags.

Ratio of sign-off's transition to the flow's, data nets
-------------------------------------------------------

========  ============  ======================  =====  ======  =====  =====  =====
Revision  Estimate      Sign-off transition     Nets   Median  90th   99th   Max
========  ============  ======================  =====  ======  =====  =====  =====
C0        extraction    0.3 ns or more          3,430  1.062   1.118  1.156  1.542
C0        extraction    0.6 ns or more          939    1.104   1.138  1.260  1.542
D0        extraction    0.3 ns or more          3,279  1.070   1.131  1.224  1.634
D0        extraction    0.6 ns or more          815    1.112   1.159  1.421  1.634
A0        extraction    0.6 ns or more          877    1.102   1.142  1.327  1.661
D0        global route  0.6 ns or more          815    1.111   1.332  1.585  2.196
D0        placement     0.6 ns or more          815    1.166   1.576  2.121  3.175
========  ============  ======================  =====  ======  =====  =====  =====

The largest ratios on the flow's extraction belong to strong drivers on long wires. Over nets at
0.6 ns or more the largest ratio is 1.17 for drive 1, 1.21 to 1.28 for drive 2, and 1.54 to 1.66
for drive 4 and 8 (D0: ``net6535``, ``sg13g2_buf_4``, 0.450 ns in the flow and 0.735 ns in
sign-off). A weak driver's transition follows the load capacitance, on which the two extractions
differ by about 9% (median over 8,957 of D0's nets). A strong driver's follows the wire's
resistance, which sign-off's extraction gives about four times higher in total per net (an
indicative comparison of the two SPEF files, since the extractors split nets differently). Two of
D0's 13 nets above 1.0 ns in run xt-1 are of this class (``net3278``, 0.717 ns in the flow and
1.071 ns in sign-off), so no net was left out as an outlier.

Target
------

With R the largest ratio on the flow's extraction over data nets at 0.6 ns or more in C0 and D0
(1.634, D0), the flow's repairs aim at 1.0 / 1.634 = 0.612 ns, a margin of 39% of the 1.0 ns
limit. C0 alone would give 36%. The flow applies it at every repair from placement to the route
ECO (``slew_margin`` in C0's settings). The placement and global-route estimates read slower
nets far faster still (up to 3.2 and 2.2 times), so those stages cannot hold the target on their
own; the route ECO, on extracted wires, is where it is met.

Not tried: a target by driver class, which would need 15% for drive 1 and 2 alone, and a
correction of the flow's extracted resistance. Crosstalk was not analysed. The placement and
global-route columns estimate the final netlist, not the netlists those stages repaired.
