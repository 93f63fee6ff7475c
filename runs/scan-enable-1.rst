se-1 and se-2: the scan-enable tree of C0 and D0 built from the placement
=========================================================================

In release 1.4 ``scan_en`` reached its 4,901 pins in C0 (4,899 in D0) through 2,094 buffers and
inverters (1,857 in D0), 358 (351) of them driving no load. The pins sat 6 to 20 cells from the
port (6 to 24 in D0). Run ce-1 traced them to the buffer tree of timing-driven placement, left
without loads once stitching moves its pins onto ``scan_en``, and to the stitch stage's buffer
tree, which the repairs grew. Runs se-1 and se-2 built C0 and D0 with a tree of the flow's
own in place of both (setting ``scan_enable_tree``, off by default and ``{2.0 0.45}`` in C0's
settings, which D0 inherits).

Both runs started from release 1.4's settings, so they used the uncorrected parasitic model, with
vias at 2 ohm and the placement estimate's wire at 2.07 ohm/um, and the 39% repair margin (a target
of 0.61 ns). Their totals of cells, area and slack are therefore not those of a release built with
``flow/rc.tcl`` and the 13% margin (record rc-1). Run se-1 copied release 1.4's build and rebuilt
C0 and D0 from the floorplan without synthesis, since the revision settings had changed. Run se-2
reran both from the stitch stage.

The tree
--------

After the chains are stitched, the stitch stage removes every buffer and inverter reached from the
port, 849 in C0 and 813 in D0 at that point, and reconnects their pins. Leaf buffers drive
clusters of up to eight pins, made by halving the pins across the longer side of their spread.
The next level drives eight leaves and the levels above drive four each. The pins of the other
polarity (inputs of SRAM access gates, three in C0) get an inverter each, which joins at the
second level. The 4,898 plain pins of C0 thus need 613 leaves, 77, 20, 5 and 2 drivers above them
and the root at the port, 718 buffers and 3 inverters, and every pin is exactly six cells from the
port. A tree of five levels, tried first, left its slowest net at 0.57 to 0.64 ns on the
placement estimate whatever the sizing. Each upper driver is placed between its parent and its loads, and every driver is then
moved to the nearest point of a row.

Drivers are sized from the leaves up, the smallest buffer or inverter that keeps its net at
0.45 ns on the placement estimate with twice its wire resistance. With the platform's wire
(2.07 ohm/um) that is about 4.5 times the 0.91 ohm/um median of sign-off's routed resistance over
the 496 nets of release 1.4's C0 longer than 600 um (1.30 ohm/um at the 90th percentile). Four
times the resistance gave 1.1 to 2.4 ns at the top nets with every topology tried. The tree's
cells and nets, and the port's net, are then held, so no later repair changes them.

``make c0-check-scan-enable`` (``d0-``) times the tree of a routed layout in shift mode with
``scan_en`` left free, on the flow's extraction or on a given SPEF, and fails on more than 850
buffers and inverters, a pin more than six cells from the port, a net above 1.0 ns, a cell that
is not held, or a pin whose arrival plus the tester's 10 ns passes the 40 ns period less 0.22 ns
and the pin's setup time.

se-1: the first build (commit f26f08a)
--------------------------------------

Both revisions routed to the end. C0 finished with setup +0.19 ns and hold +0.07 ns in the flow
(the worst paths were correlator products, not the scan enable), and its partial sign-off passed
the parasitics and electrical items. The constant-pin check failed. The reset of
``u_apb.wdata_q[14]`` stood 77.0 um from its tie cell, against the check's 50 um. The tree had its
own legalization before the port buffers were placed, so the APB input buffers then filled the
top row and the stage's second legalization pushed the flop 44 um east. The tree's own
legalization had also moved its drivers by up to about 150 um from where they were sized.

Fix (commit 40a75c0): the drivers go to the nearest row before they are sized, and the stage's
one legalization places them with the port buffers. Legalizing then moved them by at most 14.6 um
(C0) and 11.6 um (D0), and the farthest tie pin was 43.4 um from its tie cell, as in release 1.4.

se-2: results (commit 40a75c0)
------------------------------

The check ran on the final layouts and on release 1.4's, on the flow's extraction and on the slow
SPEF of each layout's sign-off run. On C0's se-2 layout and sign-off's SPEF it prints::

   buffers and inverters: 721, 721 held, 0 driving nothing
   slowest net: scan_enable_1_67 0.507 ns (level 5, 8 loads)
   latest arrival: u_capture.pin_data\[1\]\[2\]\[15\]$_DFF_P_/SCE 2.625 ns from the port; least margin 26.707 ns at u_capture.pin_data\[1\]\[2\]\[15\]$_DFF_P_/SCE (2.625 + 10.0 against 39.332 ns)

===============================================  ===============  ================  ===============  ================
Scan enable                                      C0, release 1.4  C0, se-2          D0, release 1.4  D0, se-2
===============================================  ===============  ================  ===============  ================
buffers and inverters                            2,094            721               1,857            720
of which driving no load                         358              0                 351              0
cells from the port to a pin                     6 to 20          6                 6 to 24          6
pins more than six cells from the port           4,504            0                 4,657            0
slowest tree net, flow's extraction              0.553 ns         0.470 ns          0.537 ns         0.463 ns
slowest tree net, sign-off's extraction          0.629 ns         0.507 ns          0.714 ns         0.557 ns
slowest tree net, stitch stage estimate          not taken        0.444 ns          not taken        0.449 ns
the same at twice the wire resistance            not taken        0.597 ns          not taken        0.629 ns
latest arrival, flow's extraction                6.155 ns         2.437 ns          7.484 ns         2.639 ns
latest arrival, sign-off's extraction            6.585 ns         2.625 ns          7.912 ns         2.889 ns
least margin to the shift budget, flow's         23.625 ns        26.908 ns         22.296 ns        26.684 ns
least margin to the shift budget, sign-off's     23.195 ns        26.707 ns         21.868 ns        26.427 ns
check                                            FAIL             PASS              FAIL             PASS
===============================================  ===============  ================  ===============  ================

C0's tree is 640 ``sg13g2_buf_1``, 44 ``buf_2``, 21 ``buf_4``, 7 ``buf_8``, 6 ``buf_16`` and 3
``sg13g2_inv_1``. D0's is 633, 53, 21, 3 and 8 buffers and 2 inverters. The slowest nets lie one
level above the leaves, where each driver reaches eight leaf buffers. Release 1.4 fails on cell count and levels.
A listing of every tree cell (master, nets, load count, held flag) is the same at the stitch stage
and in the final layout of both revisions, and no antenna diode was put on the tree.

Cells and area of the final layouts, memories and physical-only cells aside:

====  =====================  =====================  ==============================
      release 1.4            se-1                   se-2
====  =====================  =====================  ==============================
C0    42,893, 675,282 um2    41,455, 663,377 um2    41,082, 661,764 um2
D0    43,345, 679,525 um2    41,972, 668,234 um2    41,926, 667,382 um2
====  =====================  =====================  ==============================

Against release 1.4, se-2 has 1,811 cells and 13,518 um2 fewer in C0 and 1,419 cells and
12,143 um2 fewer in D0. The tree accounts for a part of this. The repairs of a rebuilt layout
place and remove their own cells, so the rest is not all the scan enable's.

Setup and hold in the flow, functional mode at the slow corner (setup) and the fast corner
(hold), ns:

===================================  ===============  ===============  ===============  ===============
Stage                                C0, release 1.4  C0, se-2         D0, release 1.4  D0, se-2
===================================  ===============  ===============  ===============  ===============
clock tree                           +0.145 / +0.058  +0.471 / +0.052  +0.122 / +0.042  +0.222 / +0.045
global route                         +0.284 / -0.050  +0.293 / -0.065  -0.013 / -0.018  +0.129 / +0.046
global route, after repair           +0.488 / +0.065  +0.488 / +0.075  +0.227 / +0.074  +0.072 / +0.052
detailed route, before the ECO       +0.469 / +0.041  +0.441 / +0.010  +0.033 / -0.000  +0.146 / +0.020
final, extracted                     +0.47 / +0.08    +0.44 / +0.07    +0.08 / +0.01    +0.15 / +0.05
===================================  ===============  ===============  ===============  ===============

With the test controls free, C0's figures equal the functional ones and D0's setup is -2.96 to
-2.58 ns, as in release 1.4, from the test-mode reset bypass at 6.25 ns. C0's functional setup on
sign-off's extraction, as the transition session of its partial sign-off times it, is
+0.694 ns.

Other checks of se-2:

=====================================  ====================================  ====================================
Check                                  C0                                    D0
=====================================  ====================================  ====================================
``make check-clock``                   PASS, 4,809 sinks, insertion          PASS, 4,807 sinks, 1.978 ns, skew
                                       1.903 ns, skew 0.256 ns               0.408 ns, read clocks 0.157 to
                                                                             0.195 ns early, write clocks
                                                                             -0.028 to +0.040 ns
``make constants``                     PASS, no buffer on a tie net,         PASS, no buffer on a tie net,
                                       2,095 tie cells, farthest pin         2,068 tie cells
                                       43.4 um
``make transitions``                   PASS, none above 1.0 ns, worst data   refused (below)
                                       0.675 ns, clock 0.205 ns, scan
                                       enable 0.500 ns
sign-off, electrical                   PASS                                  PASS, worst transition 0.697 ns
sign-off, parasitics                   PASS                                  FAIL (below)
``make check-scan-enable-case``        PASS                                  PASS
=====================================  ====================================  ====================================

What stayed open
----------------

D0's partial sign-off fails the parasitics item on a spare group's tie-low net::

   fail slow_1p08V_125C: 1 of 41834 loaded nets have no or partial parasitics (unrouted or open?): spare_42_low_2

Pin ``spare_42_mux2_1_1/A1`` is not joined to its driver in sign-off's network, although the DEF
has a Metal1 wire ending at (730.45, 800.16), on the lower edge of the pin's shape (730.35 to
731.655 by 800.16 to 800.33). The flow's extraction reports no partial net and the router no
violation. ``make d0-transitions`` then refuses the SPEF, since two drivers with loads have no
parasitics. The net is not on the tree, but the tree moved the placement around it. A whole
sign-off of this layout would most likely fail parasitics, and maybe routing, on this net.

D0's route logs carry a warning that release 1.4 did not have, DRT-9970 (metal too near the die
edge for an abutting block), in 16 places, the first on ``net13742`` in Metal3 at x 1782.672 um.
It was not studied.

D0's clock tree log names the held tree net of ``scan_enable_1_55_buffer`` twice in warning
RSZ-9430, which counts the nets above the 0.61 ns target on the global-route estimate (one here).
The warning names a single example, so a held tree net could stand in the place of another net
that fails.

Not checked
-----------

- No whole sign-off and no slack or constraint items of a partial run, so sign-off's setup and
  hold in either mode were not measured (only C0's functional setup in the transition session).
- D0's se-1 layout was not checked beyond its cells and area.
- A0 and B1 were not rebuilt to the end. A0's stitch stage, run from release 1.4's spares
  database, gave the same database byte for byte and the same netlist. A0's make stamps change
  with the settings and stitch inputs, so make will rebuild it, and its content stamps were not
  compared.
- The testbench, equivalence, scan shift simulation, spare check and floorplan check were not run
  on the new layouts. The tree changes no logic, but synthesis's buffers on ``scan_en`` are gone
  from the netlist, so the equivalence proof and the scan shift simulation must run again.
- The sizing factor of 2.0 rests on one comparison of resistance per um on C0's layout. With the
  fitted wire of ``flow/rc.tcl`` (1.07 ohm/um) it stands for about twice sign-off's routed wire,
  not 4.5 times, so a tree built with the corrected model will be sized on half the resistance
  of se-2's and must be measured again.
