d0-t1: trial of B1's RTL at 6.25 ns in C0's outline
===================================================

Run d0-t1 at commit a50a95c synthesized B1's RTL unchanged with ``clk_adc`` at 6.25 ns and laid
it out in D0's outline, which is C0's die with C0's pins, through placement, scan, spares, the
clock tree with the early SRAM read clocks, hold repair and global routing (``make d0-groute``).
It was not routed in detail. The question was which path classes of run c0-150 still miss at
6.25 ns, since each of them takes its RTL change in D0 (the specification, Revision D0).

Every class meets at the slow corner after placement, after the clock tree and hold repair, and
at global routing. The trial names no class that misses.

Synthesis and outline
---------------------

=====================================  ===========================================
Item                                   d0-t1
=====================================  ===========================================
cells after synthesis                  32,388 with the 14 memories, 4,765 flops
                                       (C0 at 7.2727 ns: 31,766)
cells placed, with scan and repair     38,235
cells at global routing                43,049 (tree, 1,478 hold buffers, 56 spare
                                       groups, 36 read-clock cells)
starting utilization                   70.2% (565,001 um2 after scan)
utilization at global routing          75.2% (674,973 um2)
die and pins                           as C0's: ``make d0-check-outline`` passes,
                                       167 pins, 331 rows of 3,650 sites
equivalence with B1's RTL              synthesized netlist and placed netlist
                                       proved (``make d0-synth-equivalence``,
                                       ``make d0-equivalence``)
=====================================  ===========================================

C0's pins were first left to the pin placer, which put 63 of them in other slots on the same
edges because D0's netlist differs from C0's. The pin stage now reads C0's pin places, written
from C0's placed layout (``make pin-places``, flow/d0/pins.tcl).

Slack by path class
-------------------

Setup at the slow corner in functional mode, from ``make d0-trial-classes``: after placement with
the placement estimate and ideal clocks, after the clock tree and hold repair and at global
routing with the global-route estimate and propagated clocks. c0-150 gives the worst slack of C0's
routed layout at 6.25 ns by its shortest period.

=====================  =========  ============  ==============  ==============
Class                  c0-150     placed        tree and hold   global route
=====================  =========  ============  ==============  ==============
filter                 -0.375     +0.250        +0.212          +0.285
gradient engine        -0.369     +0.266        +0.325          +0.310
correlator             -0.327     +0.250        +0.249          +0.269
SRAM read              -0.288     +0.168        +0.263          +0.264
register read mux      -0.230     +0.588        +0.663          +0.472
histogram update loop  -0.202     +0.458        +0.145          +0.328
correction lanes       -0.080     +0.342        +0.297          +0.297
clock crossings        +0.10      +0.442        +0.759          +0.627
capture read mux       +0.287     +1.379        +0.884          +0.794
port paths             +0.864     +1.201        +1.084          +1.127
clock gating           +1.316     +2.281        +1.493          +1.533
reset release          +3.892     +1.422        +0.810          +0.808
WNS / TNS              n/a        +0.168 / 0    +0.145 / 0      +0.264 / 0
=====================  =========  ============  ==============  ==============

C0's classes missed because C0 was synthesized and repaired for 7.2727 ns. The same RTL
synthesized and repaired for 6.25 ns meets in every class, at 1.9% more cells. Placed timing
(+0.168 ns) is within the 5% of the period that the specification asks for before routing.

The ten worst endpoints after the tree and hold repair (depth counts the cells after the launch,
with buffers and inverters in brackets)::

   1  u_hist_s3_l1.hit_older_3     u_hist_s3_l1.u_mem/B_DIN[31]  update loop  +0.145  22 (6)
   2  u_hpf.past[5][0]             u_hpf.scaled0[13]             filter       +0.212  32 (0)
   3  u_hpf.past[5][0]             u_hpf.scaled0[14]             filter       +0.214  32 (0)
   4  u_hist_s2_l1.older_wen       u_hist_s2_l1.u_mem/B_DIN[21]  update loop  +0.247  20 (6)
   5  u_corr.near_h1[3][1]         u_corr.product[15][14]        correlator   +0.249  27 (2)
   6  u_hist_s3_l1.u_mem/A_DOUT[28] u_hist_s3_l1.read_data_q[28] SRAM read    +0.263  0 (0)
   7  u_hist_s3_l1.u_mem/A_DOUT[26] u_hist_s3_l1.read_data_q[26] SRAM read    +0.265  0 (0)
   8  u_hist_s3_l1.u_mem/A_DOUT[25] u_hist_s3_l1.read_data_q[25] SRAM read    +0.265  0 (0)
   9  u_hist_s3_l1.u_mem/A_DOUT[27] u_hist_s3_l1.read_data_q[27] SRAM read    +0.266  0 (0)
  10  u_hist_s3_l1.u_mem/A_DOUT[30] u_hist_s3_l1.read_data_q[30] SRAM read    +0.267  0 (0)

At global routing the worst ten are SRAM reads of ``u_hist_s3_l1`` (+0.264 to +0.274 ns) and one
correlator product (+0.269 ns).

Clock tree and read clocks
--------------------------

The read clock of each memory was moved up its tree and fed from a tree net directly or through
one or two buffers or an inverter pair, chosen by measured lead (flow/read_clock.tcl). The clock
check on the tree after hold repair (``make d0-check-clock-trial``, global-route estimate):

======================================  =====================================
Item                                    d0-t1
======================================  =====================================
A_CLK lead on its read registers' mean  0.158 to 0.197 ns, all 14 inside
                                        0.15 to 0.20 ns
B_CLK against its update registers      -0.049 to -0.027 ns, within 0.1 ns
read path slack, worst memory           +0.263 ns (``u_hist_s3_l1``)
insertion delay, all clk_adc sinks      2.339 ns
skew, all clk_adc sinks                 0.324 ns
======================================  =====================================

A first attempt with one buffer per pin left four capture memories at 0.12 to 0.15 ns, because
the tree's levels and a buffer's delay are both about 0.15 ns apart. Ranking every tree net and
cell chain by estimated lead, and correcting each step by the measured error, brought all
fourteen inside.

The first trial also showed that setup repair after the tree stopped short. The flow times the
test controls free so that hold repair sees the shift paths, and at 6.25 ns the test-mode reset
bypass then puts ``rst_adc_n`` onto every flop's reset within one ``clk_adc`` period. That path
exists only in shift mode at 40 ns, but its false miss of about 1.8 ns held the repair, which
left the functional paths at -0.78 ns. D0 now repairs setup with the test controls held low and
hold with them free. The flow's logs report the test-free figure (-3.07 ns at global routing);
the global-route stage also writes a functional report, +0.26 ns setup and +0.10 ns hold over
both corners (build/d0/groute/global_route_timing_func.rpt). Every figure here is functional.

Density and congestion
----------------------

Region utilization by the floorplan check's rules, placed and at global routing:

====================  ==========  ================
Region                Placed      Global route
====================  ==========  ================
south-west block      53.4%       58.2%
south band            48.5%       53.6%
corridor              52.1%       56.8%
histogram channel 1   59.1%       70.6%
histogram channel 2   59.0%       71.2%
histogram channel 3   59.4%       71.0%
capture channel 1     54.1%       61.5%
capture channel 2     61.1%       69.7%
====================  ==========  ================

The three histogram channels end 0.6 to 1.2 points above the 70% that the floorplan check holds
at placement, as C0's did after hold repair. The global route leaves 10 tracks of overflow on 10
gcell edges (5 on Metal2, 5 on Metal3) and none above::

   Total          1905579        419830           22.03%             1 /  1 / 10
   [INFO GRT-9011] Tightest area (1108.8, 340.2) (1134.0, 365.4) um: 118% of what detailed routing can fill; 2.1% of the die is above 100%.

The tightest spot, at (1108.8, 340.2) um, was not traced to its nets here.

Conclusion
----------

No class misses at 6.25 ns in the trial, so none of the planned RTL changes is required by the
order of work. The thinnest classes after the tree are the histogram update loop (+0.145 ns,
``hit_older_3`` to ``B_DIN``, 22 cells), the filter (+0.212 ns, ``past`` to ``scaled0``, 32
cells) and the correlator (+0.249 ns, ``near_h1`` to ``product``, 27 cells). Whether they take
their changes for margin is for D0's RTL step to decide with this record.

Not run or not judged here: detailed routing, extraction and sign-off timing; hold at the fast
corner, which the flow repaired (+0.10 ns in its own multi-corner session) but this record does
not tabulate; shift mode; the 10 tracks of overflow, which a floorplan for detailed routing must
clear first. The write side of the capture memories keeps 1.59 to 2.91 ns at their A-port inputs,
less than the plan's 3 ns, because the enable nets run through buffer chains.

.. image:: d0-trial-1.png
