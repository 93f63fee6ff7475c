d0-route-1: D0 routed and signed off
====================================

D0 is B1's RTL at ``clk_adc`` 6.25 ns in C0's die and pins. Trial d0-t1 met every path class at
global routing, so D0 took no RTL change (the specification, Revision D0, order of work). This
record covers the floorplan change that cleared the trial's congestion (run d0-t2), the first
routed layout and its sign-off (d0-r1, d0-s1), the read clocks that the first layout left under
their window (d0-r2 to d0-r6) and the sign-off of the final layout (d0-s2).

Global routing of the trial
---------------------------

``make d0-congestion-trace`` places each gcell edge of the global router's reports in the
floorplan check's regions, traces one box to its nets and cells, and gives each region's density
after the repairs (scripts/congestion_trace.py). The global route stage now keeps its first
report (``congestion_initial.rpt``) beside the one after the repairs. On d0-t1's layout, rebuilt
at f5772d1 to the trial's figures (10 tracks, tightest box 118%)::

   congestion_initial.rpt: 10 gcell edges over the router's adjusted capacity
     histogram channel 3: 5 edges (5 horizontal), (1077.3, 289.8) to (1127.7, 365.4) um
     placement blockage 432-447 x 645-1266 um: 3 edges (3 vertical), (441.0, 825.3) to (447.3, 1077.3) um
     over u_hist_s3_l1 memory: 1 edges (1 vertical), (1764.0, 277.2) to (1770.3, 283.5) um
     core margin: 1 edges (1 vertical), (1770.3, 277.2) to (1782.7, 283.5) um

   box (1108.8, 340.2) to (1134.0, 365.4) um in histogram channel 3
     48 nets through it: 31 of flattened logic only, 11 of u_hist_s3_l0, 2 of u_engine and
     u_hist_s3_l0, 1 each of u_regs, u_engine, u_hist_s3_l1 and u_hist_s2_l1 with u_hist_s3_l0
     cells in it: 479 um2 of 635 um2 (197 u_hist_s3_l0, 186 flattened logic, 70 hold buffers,
     26 repair buffers)

The tightest spot is the west mouth of the third histogram channel, where the bank logic of
``u_hist_s3_l0`` and its read data (``read_data_q``, ``store_data``, ``index_1``) leave the
channel for the engine in the corridor, in a box filled to 75% by cells. The other edges lie in
the 15 um gap between the two capture columns (vertical wires of the correction lanes crossing
the capture array) and in the east core margin beside ``u_hist_s3_l1``, where wires of that
bank run round the memory's end.

The histogram channels fill from 59% at placement to 70.6 to 71.2% after the tree and hold repair.
The cells that the repairs add there are mostly hold buffers on the write data of the 2P memories
(``B_DIN``, about four delay cells per bit, 3,400 um2 per channel), the tree and read clock cells
(1,600 um2), the spare groups (830 um2) and the scan enable tree (420 um2).

Three changes were tried at global routing:

=========================================  ==================  =====================================
Change                                     Overflow            Outcome
=========================================  ==================  =====================================
none (d0-t1)                               10 edges            +0.264 ns at global routing
channels of 25 rows                        2 edges             the column's bottom falls to 123.85 um,
                                                               under the corrected-sample pins
                                                               (pin rule fails); setup +0.114 ns
channels capped at 50% density at          not reached         the placer kept every cell out of the
placement (partial blockages)                                  channels (0%), the corridor reached
                                                               76.7% and the clock tree's global
                                                               route failed; dropped
channels of 24 rows (d0-t2, kept)          7 edges, 2 after    +0.182 ns at global routing
                                           the repairs
=========================================  ==================  =====================================

Channels of 24 rows (flow/d0/config.tcl, ``histogram_channel`` 90.72 um) give each mouth another
row of tracks and keep the column's bottom at 135.19 um, above the corrected-sample pins. C0's die,
rows and pins are unchanged. The channels still end near 70% after the repairs, because the placer
fills each to its density target whatever its width.

Region densities of the final layout after the repairs (``make d0-congestion-trace`` on the
global-route stage of d0-r8), beside the floorplan check's limit of 70%, which the check holds at
placement, where every region passes:

====================  ======  ====================  ======
Region                After   Region                After
====================  ======  ====================  ======
south-west block      58.1%   histogram channel 1   70.4%
south band            53.8%   histogram channel 2   69.7%
corridor              57.2%   histogram channel 3   71.7%
capture channel 1     62.9%   capture channel 2     71.0%
====================  ======  ====================  ======

Histogram channels 1 and 3 and capture channel 2 stand above 70%, by the hold buffers on the
memories' write data and the read clock cells that come after placement. They route: the final
layout's first global route has one edge over the router's adjusted capacity, at the third
channel's mouth, the edges over it after the repairs all have free tracks, and the 35 markers that
detailed routing leaves are cleared by the route ECO, with none left.

Detailed routing and the first sign-off
---------------------------------------

d0-r1 routed d0-t2's layout. Detailed routing left 51 markers and 106 antenna violations, which the
route ECO stage cleared (0 and 0). The whole sign-off run d0-s1 passed every check but ``record``,
which had no row for ``adccal_d0`` yet: setup +0.185 ns and hold +0.101 ns in functional mode,
shift mode +1.819 / +0.104 ns, IR drop 0.28%.

The project's clock check failed on two read clocks::

   FAIL u_capture.u_sram_f0_3.u_mem/A_CLK leads its read registers by 0.148 ns, outside 0.15 to 0.20
   FAIL u_hist_s1_l1.u_sram.u_mem/A_CLK leads its read registers by 0.150 ns, outside 0.15 to 0.20

Every lead was 0.008 to 0.019 ns shorter on extracted wires than the global-route estimate with
which the tree stage had set it, so the tree stage's margin of 0.015 ns at each end of the window
was spent at the lower end only.

Read clocks
-----------

=====  ================================================  =============================================
Run    Change                                            Leads on extracted wires
=====  ================================================  =============================================
d0-r1  tree stage aims at 0.165 to 0.185 ns              0.148 to 0.181 ns, two under 0.15 ns
d0-r2  aim raised by 0.012 ns for the routing loss       stopped after the tree: two pins at 0.157 and
                                                         0.160 ns by estimate, no choice nearer; the
                                                         tree stage then got the inverter pair of
                                                         drive 16 and searches again for pins that a
                                                         neighbour pulls out of the window
d0-r3  the route ECO sizes the chain's first cell        0.141 to 0.193 ns; ``u_sram_f1_3`` at 0.141 ns
                                                         with no larger size
d0-r4  the route ECO moves a pin to another tree net     0.149 to 0.208 ns; pins under one tap moved
       or chain                                          together and pulled each other out
d0-r5  one pin per clock tap and round, the last round   ``u_sram_f1_2`` at 0.108 ns: its chain and
       only measures                                     ``u_sram_f1_3``'s shared ``clock_tap_20``
d0-r6  chain delays taken from d0-r5, and the ECO never  0.151 to 0.192 ns, all 14 inside (kept)
       moves a pin onto a net that feeds another read
       clock
=====  ================================================  =============================================

The chain delays measured on d0-r5 from the tree net's driver to the read clock pin (ns): an
inverter pair of drive 16 0.098 to 0.103, a single buffer 0.120 (drive 1) to 0.156 (drive 8), two
buffers of drive 4 or 8 0.307 to 0.385. They replace the nominal figures in flow/read_clock.tcl,
which had ranked single buffers from 0.13 to 0.22 ns, so that sizing a buffer hardly moved a
lead. In d0-r6 the route ECO (flow/eco_route.tcl) found one pin within
0.005 ns of the window's end and no choice expected nearer the middle, and left it::

   trim: u_capture.u_sram_f1_2.u_mem/A_CLK leads by 0.151 ns, no choice is expected nearer 0.175 ns

``make d0-routed-checks`` on d0-r6 (3 min 29 s, every check passes and every bad case fails):

==========================================  ===========================================
Check                                       d0-r6
==========================================  ===========================================
read clock leads (``A_CLK``)                0.151 to 0.192 ns
write clocks (``B_CLK``) against update     -0.034 to -0.009 ns (mean), within 0.1 ns
registers
clk_adc insertion delay and skew            2.156 ns and 0.372 ns over 4,809 sinks
scan shift simulation                       8 chains, 4,879 flops, no wrong or unknown bit
spare cells                                 57 groups, 2.31%, farthest cell 139.2 um
routed netlist against B1's RTL             equivalent; both faulty copies differ
four-state reset at 6.25 ns                 RESET PASS; the three broken copies fail
floorplan check, placed layout              every rule passes
==========================================  ===========================================

On the final layout d0-r8 the same target passes with leads of 0.151 to 0.193 ns, ``B_CLK`` at
-0.036 to -0.009 ns, insertion delay 2.158 ns and skew 0.374 ns; the other figures are those
above.

Closure at sign-off
-------------------

=====  =======  =========================================  ========================================
Run    Layout   Sign-off, functional mode                  Cause and fix
=====  =======  =========================================  ========================================
d0-s1  d0-r1    setup +0.185 ns, hold +0.101 ns; only      (read clocks, above)
                ``record`` failed, for want of D0's row
d0-s2  d0-r6    setup -0.084 ns at one endpoint            a ``sg13g2_nand3_1`` drives 122 fF from
                                                           the histogram column to the register
                                                           file (1.66 ns slew, 1.42 ns); the route
                                                           ECO had repaired setup to 0.00 ns on the
                                                           flow's extraction. d0-r7: the ECO
                                                           repairs setup to 0.1 ns
d0-s3  d0-r7    setup -0.046 ns at the same endpoint,      the flow's extraction gives the same net
                hold +0.070 ns                             109 fF and the path +0.103 ns, so the
                                                           margin did not reach it. d0-r8: the ECO
                                                           buffers every net slower than 1 ns (286
                                                           nets); the path meets by 0.88 ns in the
                                                           flow
d0-s4  d0-r8    SIGNOFF PASS, setup +0.244 ns, hold        the register read path meets by
                +0.062 ns; shift +1.787 / +0.069 ns        +0.503 ns (class table below)
=====  =======  =========================================  ========================================

The route ECO's 1.0 ns transition repair runs before its setup and hold repair. Run xt-1 later
found 13 data nets of the released layout between 1.001 and 1.245 ns on sign-off's extraction,
and 23 constant nets above 1.0 ns (record xt-1, Results).

The path of d0-s2, as sign-off timed it (slow corner)::

     3  128.7212    0.6759    0.7406    5.1623 v _29888_/Y (sg13g2_inv_1)
     1    3.2626    0.2620    0.3022    5.4645 ^ _32694_/Y (sg13g2_a22oi_1)
     1  122.4412    1.6614    1.4249    6.8894 v _32697_/Y (sg13g2_nand3_1)
     1    4.5412    0.3306    0.4524    7.3418 ^ _32698_/Y (sg13g2_a22oi_1)
     ...
                                        7.6712   data required time
                                       -7.7557   data arrival time
                                       -0.0844   slack (VIOLATED)

Sign-off extracts the slow corner with 12% more capacitance than the nominal rules, which the
flow's extraction uses. On cell-bound paths sign-off reads better than the flow (d0-s1: +0.185 ns
against the flow's +0.01 ns), and on a weak gate driving a long wire it reads worse. Both runs
that missed did so at one endpoint of 10,299.

Slack by stage
--------------

The flow's stage logs now print functional-mode figures and the timing with the test controls
free, each under its name (flow/corners.tcl, ``report_modes``). The test-free figure of d0-r6
(-3.30 ns at global routing) comes from the test-mode reset bypass and belongs to no mode.

``make d0-class-table`` on the final layout d0-r8 and its sign-off run d0-s4 (detailed route and
ECO with the flow's extraction, sign-off with sign-off's own database and SPEF)::

   functional mode, setup at the slow corner, by path class
   class                  placement  tree    global route  detailed route  ECO     sign-off
   filter                 +0.320     +0.185  +0.276        +0.300          +0.296  +0.508
   gradient engine        +0.190     +0.277  +0.304        +0.211          +0.209  +0.247
   correlator             +0.233     +0.246  +0.262        -0.011          +0.108  +0.338
   SRAM read              +0.165     +0.274  +0.262        +0.260          +0.260  +0.277
   register read mux      +0.368     +0.506  +0.461        +0.051          +0.605  +0.503
   histogram update loop  +0.498     +0.005  +0.337        +0.186          +0.181  +0.244
   correction lanes       +0.304     +0.281  +0.276        +0.230          +0.143  +0.342
   clock crossings        +0.458     +0.294  +0.643        +0.860          +0.826  +0.765
   capture read mux       +0.856     +1.332  +0.928        +1.343          +1.842  +1.575
   port paths             +0.943     +0.917  +0.873        +0.781          +0.785  +0.779
   clock gating           +2.083     +1.455  +1.251        +1.588          +1.485  +1.273
   reset release          +1.283     +0.902  +0.887        +1.144          +1.141  +1.053
   other                  +1.194     +0.957  +0.770        +0.791          +1.002  +1.063
   all endpoints          +0.165     +0.005  +0.262        -0.011          +0.108  +0.244

   functional mode, hold at the fast corner, by path class
   class                  tree      global route  detailed route  ECO       sign-off
   filter                 +0.134    +0.134        +0.102          +0.123    +0.146
   gradient engine        +0.101    +0.102        +0.028          +0.108    +0.110
   correlator             +0.102    +0.100        +0.036          +0.109    +0.116
   SRAM read              +1.678    +1.658        +1.692          +1.692    +1.685
   register read mux      +0.156    +0.152        +0.157          +0.157    +0.158
   histogram update loop  +0.096    +0.112        +0.104          +0.106    +0.110
   correction lanes       +0.103    +0.109        +0.059          +0.118    +0.126
   clock crossings        no paths  no paths      no paths        no paths  no paths
   capture read mux       +0.156    +0.155        +0.160          +0.160    +0.164
   port paths             +0.098    +0.101        +0.038          +0.031    +0.069
   clock gating           +0.615    +0.622        +0.571          +0.572    +0.586
   reset release          +0.308    +0.308        +0.266          +0.266    +0.329
   other                  +0.099    +0.100        -0.003          +0.051    +0.062
   all endpoints          +0.096    +0.100        -0.003          +0.031    +0.062

   setup at the slow corner and hold at the fast corner, by mode
   figure                      placement  tree    global route  detailed route  ECO     sign-off
   func setup WNS (slow)       +0.165     +0.005  +0.262        -0.011          +0.108  +0.244
   func setup TNS (slow)       0.000      0.000   0.000         -0.011          0.000   0.000
   func setup failing (slow)   0          0       0             1               0       0
   func hold WNS (fast)        not timed  +0.096  +0.100        -0.003          +0.031  +0.062
   func hold TNS (fast)        not timed  0.000   0.000         -0.003          0.000   0.000
   func hold failing (fast)    not timed  0       0             1               0       0
   shift setup WNS (slow)      +1.481     +1.317  +1.665        +1.882          +1.848  +1.787
   shift setup TNS (slow)      0.000      0.000   0.000         0.000           0.000   0.000
   shift setup failing (slow)  0          0       0             0               0       0
   shift hold WNS (fast)       not timed  +0.098  +0.100        +0.028          +0.031  +0.069
   shift hold TNS (fast)       not timed  0.000   0.000         0.000           0.000   0.000
   shift hold failing (fast)   not timed  0       0             0               0       0

   Hold is not timed at placement, where the clocks are ideal.

Detailed routing costs the correlator 0.27 ns and the register read mux 0.41 ns against the global
route's estimate, and the route ECO wins them back. Sign-off's extraction reads better than the
flow's on every class but the gradient engine and the clock gates.

Sign-off
--------

Run d0-s4, ``make d0-signoff-full SIGNOFF_FLAGS=--record`` on d0-r8 at 4728860, in 20.5 minutes
(the slowest check, DRC, ended at 1,228 s)::

   PASS  slack        39 of 39 items passed, 231 s
   PASS  bench        16 of 16 items passed, 298 s
   PASS  lvs          11 of 11 items passed, 470 s
   PASS  routing      6 of 6 items passed, 523 s
   PASS  ir           2 of 2 items passed, 629 s
   PASS  gatesim      24 of 24 items passed, 652 s
   PASS  mutants      2 of 2 items passed, 994 s
   PASS  drc          3 of 3 items passed, 1228 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS adccal_d0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================================  ============
Figure                                      d0-s4
==========================================  ============
setup, func, slow (6.25 ns)                 +0.244 ns
hold, func, fast                            +0.062 ns
setup / hold, shift (40 ns)                 +1.787 / +0.069 ns
static IR drop, worse rail                  0.26% (3.1 mV)
clock arrival at the port registers         2.00 ns, spread 0.17 ns
cells after synthesis                       32,374 (4,765 flops)
cell area, utilization                      682,142 um2, 75.5%
power                                       107.8 mW
coverage, lines / branches                  100 / 100%
mutants, all / control                      96.7 / 85%
==========================================  ============

The run wrote D0's row of runs/signoff.csv (committed at 02ce9a3).

Not checked here
----------------

Hold at the typical corner is sign-off's own figure only. The region densities are measured on
the global-route trial stage (``make d0-groute``), which repeats the route stage's repairs but is
not the routed database itself.
