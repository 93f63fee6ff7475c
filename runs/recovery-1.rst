c0-a1 to d0-a11: rebuilding C0 and D0 for area and power
========================================================

These runs rebuilt C0 and D0 from placement with the changes of release 1.5 added one at a time,
and judged each on the census of the routed layout (``make c0-census CENSUS_STAGE=eco_route``,
``d0-``; the final stage adds only fill) and the flow's slack at each stage. Runs c0-a2 and d0-a2
also had a partial sign-off (slack, electrical, constraints and parasitics). Two scratch sessions
on C0 tried the placer's buffering and power recovery before a build. All ran with the committed
eight threads.

=========  ================================================================================  ==============
Run        Change against the run before                                                     Commit
=========  ================================================================================  ==============
c0-a1      release 1.4 with flow/rc.tcl and the 13% slew margin (records rc-1, xt-4)         57cdea2
d0-a1      the same for D0                                                                   57cdea2
c0-a2      the scan-enable tree held from the stitch stage (record of se-1 and se-2)         5d04dea
d0-a2      the same for D0                                                                   5d04dea
c0-a3      memory delay chains and hold margins of 0.05 ns (record of runs h1 to h5)         before a21773e
d0-a3      the same for D0                                                                   before a21773e
d0-a3b     hold margins of 0.05 ns alone, no delay chains                                    before a21773e
c0-pk1     scratch: C0's placement with the placer's buffering taken back                    before a21773e
c0-rp1     scratch: power recovery on C0's clock tree stage, on global routes                before a21773e
c0-a4      the placer's buffering taken back (``-keep_resize_below_overflow 0``)             before a21773e
d0-a4      the same for D0                                                                   before a21773e
c0-a5      c0-a2's settings again, the hold code present and off                             a21773e
d0-a5      the same for D0, with the read clock trim's fix of run h4                         a21773e
d0-a6      d0-a5 with the read clock trim's last round going back to its best choice         a28c685
c0-a7      C0 with power recovery after the tree stage's setup repair, 0.15 ns kept          not committed
c0-a8      c0-a5's settings again, after c0-a7                                               00019fc
c0-a9      tie cells kept within 40 um of their loads after the tree stage                   4b143a8
d0-a9      the same for D0                                                                   4b143a8
d0-a10     hold repaired again after the read clock trim, trim of up to six rounds           before 25e21cb
d0-a11     d0-a10 with up to eight trim rounds                                               25e21cb
c0-a11     c0-a9 rebuilt at d0-a11's commit (the route ECO's change is D0's alone)           25e21cb
c0-f1      C0's setup repaired with the test controls held low, as D0's                      62cd1be
=========  ================================================================================  ==============

Cells by class
--------------

After the route ECO. Release 1.4 (run ce-1) had 42,893 cells and 675,282 um2 in C0, 43,345 and
679,525 um2 in D0.

==================  =======  =======  =======  =======  =======  =======  =======  =======  =======
Class               c0-a1    c0-a2    c0-a3    c0-a4    d0-a1    d0-a2    d0-a3b   d0-a3    d0-a4
==================  =======  =======  =======  =======  =======  =======  =======  =======  =======
synthesis logic     30,139   30,252   30,257   31,077   30,448   30,426   30,423   30,420   31,588
clock tree          1,039    1,047    1,047    1,087    1,076    1,087    1,087    1,087    1,065
read clock chains   none     none     none     none     24       23       23       23       21
scan enable         968      721      721      720      983      720      720      720      719
tie cells           2,083    2,083    2,083    2,082    2,050    2,050    2,050    2,050    2,103
spare groups        969      969      969      952      969      969      969      969      918
hold repair         1,438    1,365    1,560    1,390    1,416    1,317    1,631    1,828    1,515
setup repair        4,363    4,096    4,080    1,817    4,566    4,780    4,762    4,826    1,601
transition repair   437      440      452      2,050    419      390      397      403      2,259
port buffers        167      167      167      166      167      167      167      167      167
other               797      15       12       11       785      16       10       11       12
logic total         42,400   41,155   41,348   41,352   42,903   41,945   42,239   42,504   41,968
cell area, um2      674,966  665,752  664,811  669,325  677,357  671,388  670,907  672,587  672,420
==================  =======  =======  =======  =======  =======  =======  =======  =======  =======

Flow's functional-mode setup and hold after detailed routing, ns (before the route ECO):

======  =============  =============  =============  =============
Run     c0             d0             sign-off c0    sign-off d0
======  =============  =============  =============  =============
r1      +0.572/+0.013  +0.211/-0.045  not run        not run
r2      +0.274/-0.000  +0.260/-0.104  +0.496/+0.090  +0.268/+0.074
r4      +0.192/+0.086  -0.251/+0.035  not run        not run
======  =============  =============  =============  =============

What each run showed
--------------------

c0-a1 and d0-a1. The corrected model and the 13% margin alone took 493 (C0) and 442 (D0) cells
off. In C0 setup repair fell by 351, transition repair by 253 and the scan enable's repairs by
276, while hold repair grew by 109. In D0 transition repair fell by 326, hold repair by 106 and the
scan enable's repairs by 62, while setup repair grew by 508. The 791 (C0) and 785 (D0) buffers and inverters
that reached no pin stayed: they are the placer's buffering of ``scan_en``, which stitching
leaves without loads.

c0-a2 and d0-a2. The scan-enable tree removes those and holds its own 721 and 720 cells, six
levels deep. C0 came to 41,155 cells and 665,752 um2, D0 to 41,945 and 671,388 um2. The partial
sign-off passed all four groups, D0's parasitics included (run se-2 had failed them on one spare
tie net), with setup +0.496/+0.268 ns and hold +0.090/+0.074 ns. No net was above 1.0 ns on
sign-off's extraction (``make c0-transitions``, ``d0-``), and the scan-enable check passed with
the slowest tree net at 0.494 and 0.493 ns on the flow's extraction and 26.9 and 26.7 ns of the
shift budget left.

c0-a3, d0-a3 and d0-a3b. On these layouts the memory delay chains and the 0.05 ns margins added
hold cells instead of removing them: 195 more in C0 and 511 more in D0, and 314 more with the
margins alone. The tree stage ended at -0.044 ns of hold in D0 after its repair to 0.05 ns, and
the route ECO padded the scan inputs and memory pins that the earlier stages had left narrow.
C0's cell area fell by 941 um2; D0's rose by 1,199 um2 (d0-a3) or fell by 481 um2 (d0-a3b).
Neither is worth the cells, so the hold settings went back to A0's.

c0-pk1. With ``-keep_resize_below_overflow 0`` the placer kept none of its buffering. The
placement stage then had 37,306 cells against 37,687, because the design repair after placement
inserted 3,280 buffers in 1,967 nets on its own, mostly for the fanout limit of 8.

c0-rp1. ``repair_timing -recover_power 100`` on the clock tree stage's layout, on global routes,
resized 2,579 cells (2,232 down) for 5,729 um2 less area and 2% less estimated power, and took
the functional setup slack from +0.566 to +0.099 ns. Cells did not change, and D0 has no such
slack, so it was not taken into the flow.

c0-a4 and d0-a4. Built through routing, taking back the placer's buffering left 197 (C0) and 23
(D0) more cells than r2, 1,032 to 3,573 um2 more area, and D0 at -0.251 ns after detailed
routing. The placer keeps its buffering.

c0-a5 and d0-a5 rebuilt r2's settings with the hold code present and off. C0 came out as c0-a2,
cell for cell. D0's clock check then failed: the route ECO's trim had moved ``u_sram_f1_1``'s read
clock three times, from 0.198 ns (inside its window) to 0.201, 0.106 and 0.142 ns, and the last
move stood. The trim's last round now only goes back to the choice that measured nearest the
window's middle (d0-a6, 0.190 ns, 41,946 cells). The whole sign-off runs c0-s9 and d0-s10 passed
on c0-a5 and d0-a6, with 92.66 mW (C0) and 107.79 mW (D0) at the workload, 0.69 and 0.25 mW above
release 1.4.

c0-a7. To bring C0's power back under release 1.4's, ``repair_timing -recover_power 100`` with
0.15 ns of setup kept ran after the tree stage's setup repair. There the functional slack on the
global routes was only 0.057 ns, so it resized 4 cells, and the layout was rebuilt as c0-a8,
equal to c0-a5 (its census matched sign-off's power table of c0-s9 cell by cell).

c0-a9 and d0-a9: tie cells out of reach
---------------------------------------

Before the release, the constant-pin check (``make c0-constants``, ``d0-constants``) was run on
c0-s9's and d0-s10's databases and failed both: legalizing after the clock tree had left tie
cells 52.7 to 186.4 um from some of their loads (C0, for example ``u_engine.read_data_q[18]``
``RESET_B``, 186.4 um) and 163.5 um in D0, against the check's 50 um. The release run that had
started at commit aa69ff2 was stopped. The tree stage now moves the loads beyond 40 um of their
tie cell to a new tie cell at their centroid before its last legalization (``repair_tie_reach``;
10 loads to 6 new tie cells in C0, 15 to 10 in D0). On the rebuilt layouts, read through the
open timer from the final DEF:

==========================================  =================  =================
Figure                                      c0-a9              d0-a9
==========================================  =================  =================
constant-pin check                          passes             passes
farthest tied SRAM pin / reset              not read           39.7 / 36.9 um
cells after the route ECO                   41,559             42,034
cell area, um2                              666,667            671,691
flow's final setup / hold, ns               +0.23 / +0.09      +0.26 / -0.03
clock check                                 passes             fails
==========================================  =================  =================

D0's clock check fails on ``u_sram_f1_0``'s read clock, 0.201 ns early against 0.20 ns, and the
flow's hold of -0.03 ns is read after the route ECO's read clock trim, which moves clock cells
after the ECO's hold repair. The cell counts moved by 404 (C0) and 88 (D0) against c0-a5 and
d0-a6 with the second legalization, which shows how far a build's count can move for a small
change. Neither layout has had a sign-off run.

d0-a10, d0-a11, c0-a11 and c0-f1: D0's trim and C0's setup repair
-----------------------------------------------------------------

d0-a10 and d0-a11. The route ECO repaired hold before the read clock trim, so the trim's later
clocks were never repaired for. The ECO now repairs hold again on the extracted wires after the
trim when the fast corner's worst hold is under the ECO's margin, and routes what that adds; the
read clocks' cells are held, so their leads stay. In d0-a10 (six trim rounds) this added 7 hold
buffers and took hold to +0.085 ns, but ``u_sram_f1_0`` ended at a lead of 0.200 ns, at the
window's edge: the trim had moved ``u_sram_f1_1`` four times on the same clock tap and came back
to its first choice, which moved its neighbour from inside the window to 0.201 ns, and the last
round only goes back. With up to eight rounds (d0-a11) the trim then moved ``u_sram_f1_0`` three
times (inverter pair 0.207 ns, ``sg13g2_buf_2`` 0.144 ns, ``sg13g2_buf_1`` 0.152 ns) and kept the
last. The leads end at 0.152 to 0.193 ns and the clock check passes (insertion 2.006 ns, skew
0.333 ns over 4,809 sinks). The tap offers no measured choice between 0.146 and 0.197 ns, so
``u_sram_f1_0`` keeps 2 ps to the window's lower edge on the flow's extraction.

c0-a11 is c0-a9 rebuilt at commit 25e21cb: the ECO's new step is D0's alone, and C0 came out with
c0-a9's figures.

c0-f1. C0's stages repaired setup with the test controls free, which times the test-mode reset
bypass and the shift paths at clk_adc's 7.27 ns, though they exist only at the 40 ns shift clock.
In c0-a11 the global-route stage's repair, after a false miss of -0.128 ns at
``u_apb.u_presetn_sync.stage1_q`` ``RESET_B`` with the functional slack at +0.013 ns, rebuilt 13
cones of logic and added 423 cells (41,016 after the tree stage, 41,439 after global routing).
D0 holds test_mode and scan_en low for its setup repairs for the same reason (its settings), and
C0 now does too; hold repair still sees the shift paths. The route stage's setup repair then
added no cells, and the functional slack after the tree stage rose from +0.057 to +0.291 ns.

==========================================  =================  =================  =================
Figure                                      c0-a11             c0-f1              d0-a11
==========================================  =================  =================  =================
cells after the route ECO                   41,559             41,166             42,040
cell area, um2                              666,667            663,782            671,700
setup repair / hold repair cells            4,493 / 1,379      4,074 / 1,334      4,830 / 1,356
flow's final setup / hold, ns               +0.23 / +0.09      +0.41 / +0.09      +0.26 / +0.08
clock insertion / skew, clk_adc, ns         not read           2.004 / 0.197      2.006 / 0.333
read clock leads, ns                        n/a                n/a                0.152 to 0.193
clock check                                 not run            passes             passes
==========================================  =================  =================  =================

c0-f1 is the first C0 under its cell target (41,393) since the tie cells were kept within reach.
D0 stays 195 cells over its target of 41,845. Its setup repairs are real at 6.25 ns: the tree
stage's repair starts at -1.869 ns over 137 endpoints on the first global routes (the histogram
update loop's ``recent_data`` registers and the correlator's products) and leaves 752 setup cells,
and the global-route stage's worst path is the update loop through two hold delay cells at
``u_hist_s3_l1`` ``B_DIN[28]`` (-0.325 ns on the global routes, +0.263 ns on the routed wires).

c0-s10 and d0-s11: whole sign-off of the kept layouts
----------------------------------------------------

``make c0-signoff-full SIGNOFF_FLAGS=--record`` on c0-f1's layout and the same for D0 on d0-a11's,
one after the other at commit 62cd1be: SIGNOFF PASS adccal_c0 and SIGNOFF PASS adccal_d0, 29
checks passed each, and runs/signoff.csv renewed from them. Then, on their databases and SPEF,
the census with sign-off's power table, the constant-pin check, the transition report and the
scan-enable check on sign-off's extraction, all passing:

==============================================  =================  =================
Figure                                          c0-s10             d0-s11
==============================================  =================  =================
cells / cell area, um2                          41,166 / 663,782   42,040 / 671,700
utilization, %                                  74.7               75.1
func setup, slow / hold, fast, ns               +0.448 / +0.094    +0.271 / +0.084
shift setup, slow / hold, fast, ns              +0.998 / +0.094    +2.084 / +0.098
sign-off's clock latency / skew, ns             1.805 / 0.191      1.795 / 0.192
static IR drop                                  0.172% (2.06 mV)   0.190% (2.28 mV)
typical power at the workload, mW               93.03              107.79
clock tree power (census), mW                   15.23              17.14
setup repair power (census), mW                 2.74               3.52
worst transition, sign-off's SPEF, ns           0.884              0.900
farthest tie from an SRAM pin or reset, um      40.7               39.7
scan-enable tree: cells, levels, slowest net    721, 6, 0.542 ns   720, 6, 0.575 ns
DRC / router markers                            0 / 0              0 / 0
==============================================  =================  =================

C0 has 393 fewer cells and 1,970 um2 less cell area than c0-s9, and 0.37 mW more power at the
workload, most of it in the synthesis logic (35.55 against 35.33 mW) and the setup repairs
(2.74 against 2.65 mW). D0's power is d0-s10's to 0.01 mW.

Not checked
-----------

The r1, r3 and r4 layouts had no sign-off run, so their transitions, power and IR drop on
sign-off's extraction are unknown. Only one build of each setting was made, so the spread of the
counts between builds of one setting was not measured; D0's setup moved by 0.1 ns and more
between builds in runs h2 and h5. Power recovery (c0-rp1) was tried on one stage's estimates
only.

A0 and B1
---------

Run id-2 rebuilt A0 and B1 twice in this build folder, after the parasitic and scan-enable changes
were merged (commit 5d04dea with the census fix) and again at commit a21773e. Both times the
content stamps of A0's and B1's final DEF and GDS (``scripts/layout_stamp.py``) equalled release
1.4's: ``bf01da88...`` and ``62a76204...`` for A0, ``f00e40ce...`` and ``3c7fffa9...`` for B1.
