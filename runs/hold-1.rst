h1 to h5: hold repair at the memory inputs of C0 and D0
=======================================================

Run ce-1 found the hold cells of release 1.4 mostly at the SRAM write-data pins and the scan
chains' SCD pins (1,329 cells and 15,176 um2 in C0, 1,522 and 17,914 um2 in D0). Runs h1 to h5
rebuilt C0 and D0 with delay chains placed at the memory inputs before the stock hold repair of
the tree stage (setting ``sram_hold_cells``), with the hold margins of the tree, route and route
ECO repairs made settings, and with a fix to the route ECO's trim of D0's read clocks.

These builds started from release 1.4's settings, before the parasitic correction (run rc-1)
and the scan-enable tree (runs se-1 and se-2), so they used the uncorrected parasitic model and
the 39% repair margin. Their totals of cells, area and slack are therefore not those of a
release that carries all three changes. Each run copied release 1.4's build and ran
``make c0-final`` or ``make d0-final``. Every stage from the floorplan reran, since the revision
settings had changed, and the stitch output was the same as release 1.4's. Each layout was
then checked with the slack, electrical and sdc items of sign-off.

Hold cells of release 1.4
-------------------------

Release 1.4's tree stage was rebuilt from its stitch database up to its repairs (tree, balance,
D0's read clocks, global route and its estimate), and it matched the release's log in delay-cell
counts, setup repair buffers and read clock leads. Every endpoint was timed there at the fast and
the slow corner, each corner with its own libraries, in both modes, with propagated clocks. An
endpoint counts when its hold slack is under 0.1 ns, the tree repair's margin, in either mode at
either corner. Worst and median are the worse of the two modes, over the endpoints that count.
The last column gives release 1.4's hold cells in the final layout, each cell classed by the
endpoints that it reaches through later buffers and delay cells.

=================  ===========  =====  ================  ================  ==============
C0                 under 0.1    under  worst / median    worst / median    hold cells,
                   ns           0      fast, ns          slow, ns          final, um2
=================  ===========  =====  ================  ================  ==============
SRAM address       113          100    -0.265 / -0.096   -0.557 / -0.179   229 / 2,662
SRAM write data    385          335    -0.287 / -0.147   -0.663 / -0.333   585 / 8,326
SRAM enables       6            2      -0.033 / +0.050   none              6 / 67
flop D             22           0      +0.073 / +0.090   none              26 / 198
scan input         310          1      -0.000 / +0.077   none              435 / 3,574
output port        22           0      +0.051 / +0.063   none              44 / 319
other              0            0                                          4 / 29
all                858          438                                        1,329 / 15,176
=================  ===========  =====  ================  ================  ==============

=================  ===========  =====  ================  ================  ==============
D0                 under 0.1    under  worst / median    worst / median    hold cells,
                   ns           0      fast, ns          slow, ns          final, um2
=================  ===========  =====  ================  ================  ==============
SRAM address       121          105    -0.193 / -0.071   -0.411 / -0.149   210 / 2,437
SRAM write data    329          268    -0.309 / -0.169   -0.725 / -0.453   711 / 9,195
SRAM enables       7            0      +0.058 / +0.085   none              4 / 29
flop D             21           0      +0.049 / +0.090   none              77 / 584
scan input         346          0      +0.010 / +0.033   none              496 / 5,450
output port        19           0      +0.033 / +0.038   none              12 / 87
other              0            0                                          12 / 131
all                843          373                                        1,522 / 17,914
=================  ===========  =====  ================  ================  ==============

The tree stage made 1,107 (C0) and 1,268 (D0) of these cells, routing 68 and 70, and the route
ECO 133 and 176. The stitch stage already held 23 and 8.

Causes, from the worst path to each endpoint that counts:

==========================================================  =====  =====
Cause                                                       C0     D0
==========================================================  =====  =====
memory pin, capture clock more than 0.15 ns after launch    343    228
memory pin, launching flop on another leaf                  151    221
memory pin, launching flop on the memory's own leaf         10     8
scan shift, Q to the next flop's SCD with no logic          306    340
input port at 0 ns minimum input delay (scan-in and data)   19     20
flop D, clock skew over 0.1 ns                              7      7
corrected-sample output, short path                         22     19
==========================================================  =====  =====

At a memory pin the macro's hold requirement meets a path of a clock-to-output and a short wire.
At the fast corner the required time is 1.10 to 1.38 ns (the capture clock at 0.81 to 0.99 ns,
then 0.24 to 0.40 ns of Liberty hold and uncertainty at the address and data pins), while the data
path takes 0.15 to 0.59 ns from the launching clock pin (median 0.29 ns for write data). The slow
corner is worse: the macro's hold is 0.85 to 0.91 ns there against a clock-to-output of about
0.3 ns, and the 5% derate is twice as large, so most memory chains are sized for the slow corner.
A typical case at the fast corner in C0::

   u_capture.u_sram_f0_3.u_mem/A_DIN[24] from u_input.cap_code1[8]
   launch clock 0.782 ns, data 0.935 ns, capture clock 0.869 ns, required 1.222 ns, slack -0.287 ns

The scan inputs and output ports miss nothing before repair (one scan input sits at -0.000 ns).
Their cells are bought by the margin alone.

Delay cells
~~~~~~~~~~~

Delay of the library's hold cells at 0.05 ns input slew and 5 fF load, mean of rise and fall:

========================  ========  =========  =========  ===============
Cell                      area um2  fast, ns   slow, ns   fast ps per um2
========================  ========  =========  =========  ===============
``sg13g2_dlygate4sd1_1``  14.52     0.103      0.230      6.6
``sg13g2_dlygate4sd2_1``  14.52     0.143      0.311      9.3
``sg13g2_dlygate4sd3_1``  16.33     0.266      0.594      16.1
``sg13g2_buf_1``          7.26      0.053      0.110      7.3
``sg13g2_buf_2``          9.07      0.057      0.114      6.2
``sg13g2_buf_4``          14.52     0.062      0.123      4.0
``sg13g2_inv_1``          5.44      0.029      0.057      5.2
========================  ========  =========  =========  ===============

The stock repair already builds most memory delay from ``sg13g2_dlygate4sd3_1``, the best delay
per area of the library, and tops it up with ``sg13g2_buf_1``. It also shares a chain between the
pins of one net. Of C0's 386 memory nets under 0.1 ns, 57 have two memory pins, 26 two memory
pins and a third load, and 6 four memory pins. A chain of least area per pin therefore has
little to win. More area lies in the margin (the 310 and 346 scan inputs that take 320 and 347
cells at the tree stage) and in the route ECO's cells, mostly ``sg13g2_buf_1`` on scan inputs.

The change
----------

``flow/sram_hold.tcl`` runs in the tree stage after setup repair, when ``sram_hold_cells`` is
set (C0, which D0 inherits). Every memory signal input under the stage's margin at either corner
is short by the margin less its slack. The short pins of one net share one chain beside their
centroid, the combination of ``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd2_1`` and
``sg13g2_buf_1`` of least area whose early delay covers the need at both corners and whose late
slow delay leaves 1.0 ns of setup at every pin. Pins without that room get a chain at the
register that starts their worst path. After a new global route, pins still short get a second
pin chain with 0.5 ns of room. The stock repair mends the rest. The hold margins became settings
(``cts_hold_margin``, ``route_hold_margin``, ``eco_hold_margin``) with A0's 0.1, 0.1 and 0.03 ns
as defaults.

Variants of the tree stage alone, rebuilt from release 1.4's stitch database, hold cells and
area at the end of the stage:

====================================================  ===============  ===============
Variant                                               C0               D0
====================================================  ===============  ===============
release 1.4                                           1,130 / 13,720   1,276 / 16,063
pin chains, margin 0.1 ns, 0.5 ns setup room (h1)     1,162 / 13,153   1,093 / 14,100
the same, chains aimed 0.02 ns above the margin       1,173 / 13,363   not run
the same, chains aimed 0.04 ns above the margin       1,143 / 13,515   not run
register chains first, then pins                      1,266 / 15,001   1,322 / 17,377
pins 1.0 ns, registers, pins 0.5 ns, margin 0.1 (h2)  1,175 / 13,251   1,241 / 15,241
the same at margin 0.05 ns (h4, h5)                   1,132 / 12,140   1,374 / 15,063
pin chains at margin 0.07 ns                          1,089 / 11,997   not run
====================================================  ===============  ===============

Register chains first cost area, because the register that feeds a write-data mux is only one of
several short starts: after it, 268 of D0's 442 short pins were still short. Aiming above the
margin to spare the repair's ``sg13g2_buf_1`` top-ups costs more than the top-ups.

The tree stage log of h4 shows the three passes in D0::

   memory hold chains at pins: 387 pins short on 333 nets, 323 chains of 6396 um2, 10 pins without setup room
   memory hold chains at registers: 10 starting registers, 10 chains of 287 um2
   memory hold chains at pins: 136 pins short on 125 nets, 125 chains of 1031 um2, 0 pins without setup room

C0 needs only the first pass (469 pins short on 374 nets, 374 chains of 6,583 um2).

D0's update loop
~~~~~~~~~~~~~~~~

The write data of each histogram memory (``B_DIN``) has two paths: a short one from
``store_data`` and the update loop's long one. Before repair the short path missed hold by about
0.63 ns at the slow corner, and at ``u_hist_s3_l0`` ``B_DIN[31]`` the loop kept 1.21 ns of setup.
The stock repair put its delay at the pin, in the loop. Release 1.4's worst setup path (run d0-s9,
slow corner, slack +0.145 ns) ends in six hold cells, 1.43 ns between the loop's last gate and
the memory::

   Startpoint: u_hist_s3_l0.hit_older_3$_DFF_PP0_
        1    5.2767    0.1422    0.1458    6.9632 ^ _30455_/Y (sg13g2_a22oi_1)
        2   14.3416    0.1041    0.1440    7.1073 v _30456_/Y (sg13g2_inv_1)
        1    2.4820    0.0320    0.1336    7.2409 v hold15155/X (sg13g2_buf_1)
        1    4.7160    0.0396    0.1048    7.3456 v hold15156/X (sg13g2_buf_1)
        1    2.7907    0.0312    0.1009    7.4465 v hold15910/X (sg13g2_buf_1)
        1    4.5285    0.0387    0.1038    7.5503 v hold16032/X (sg13g2_buf_1)
        1    5.1885    0.0493    0.3391    7.8894 v hold16535/X (sg13g2_dlygate4sd2_1)
        1    6.6443    0.0753    0.6491    8.5385 v hold16536/X (sg13g2_dlygate4sd3_1)
                       0.1005    0.0004    8.5389 v u_hist_s3_l0.u_sram.u_mem/B_DIN[31] (RM_IHPSG13_2P_256x32_c2_bm_bist)

This is the cause of D0's setup loss from +0.244 ns (run d0-s5, release 1.3) to +0.145 ns, which
run rules-1 left untraced. The first pin-only version (h1) still put two ``sg13g2_dlygate4sd3_1``
there. With the store register chained, the stock repair alone put 1.41 ns on the same pin for
the 0.40 ns left, from short paths that start at the loop's own registers (``older_data``,
``recent_data``, ``read_data_q``) and cannot be delayed there. The second pin pass gives that pin
one ``sg13g2_dlygate4sd3_1``. In h5's final layout the pin carries it and two ``sg13g2_buf_1``
that later repairs added, about 0.8 ns at the slow corner.

Hold margins
~~~~~~~~~~~~

Every endpoint of release 1.4's C0 and D0 layouts was timed at the fast corner in both modes by
the flow and compared with sign-off's own hold slack at that endpoint. Endpoints under 0.15 ns in
the flow's timing:

===  ===================================  ==========  =========  ===========================
Rev  Flow's timing                        worst,      endpoints  sign-off less flow: worst,
                                          flow, ns               1st percentile, median, ns
===  ===================================  ==========  =========  ===========================
C0   final, global-route estimate         +0.058      1,440      -0.031, -0.025, +0.021
C0   final, flow's extraction             +0.082      1,185      -0.040, -0.025, +0.021
C0   tree stage output, estimate          -0.046      1,623      -0.064, -0.022, +0.026
C0   route stage output, estimate         +0.067      1,573      -0.031, -0.022, +0.023
D0   final, global-route estimate         +0.074      1,612      -0.056, -0.009, +0.051
D0   final, flow's extraction             +0.013      994        -0.045, -0.017, +0.015
D0   tree stage output, estimate          -0.036      1,816      -0.062, -0.011, +0.052
D0   route stage output, estimate         +0.075      1,701      -0.053, -0.006, +0.052
===  ===================================  ==========  =========  ===========================

The route ECO's output is the final layout on the flow's extraction. On one layout both of the
flow's methods lie within 0.056 ns of sign-off at every endpoint and within 0.025 ns at the 1st
percentile, the worst at memory write-data pins. Between a stage and sign-off the largest loss was
0.064 ns, at a scan input of C0's tree stage that the route ECO later mended. Most of the tree
stage's 0.1 ns is gone before routing starts, since its last slew repair and legalization leave
-0.046 ns (C0) and -0.036 ns (D0) on a fresh global route.

C0 therefore sets 0.05 ns at the tree and route stages, twice the 1st-percentile difference, and
keeps the route ECO's 0.03 ns, since the ECO mends the few endpoints beyond. Note that 0.03 ns is
below the largest extraction-to-sign-off difference seen (0.045 ns). In h4 the ECO's endpoints
under 0.1 ns lost at most 0.025 ns to sign-off.

Runs
----

===  ==============  ========  ==================================================
Run  Commit          Revision  Change
===  ==============  ========  ==================================================
h1   50cdda3         C0, D0    pin chains, margins 0.1, 0.1 and 0.03 ns
h2   3d7c8db         D0        pins, registers, pins, margins 0.1, 0.1 and 0.03 ns
h3   before c75f133  C0        as h2, margins 0.05, 0.05 and 0.05 ns
h4   c75f133         C0, D0    as h2, margins 0.05, 0.05 and 0.03 ns
h5   f5c44d0         D0        h4 with the read clock trim fix
===  ==============  ========  ==================================================

h1 failed D0's setup: sign-off gave +0.013 ns against the +0.145 ns that D0 keeps, with the worst
path again in the update loop (``u_hist_s3_l1.hit_recent_3`` to ``recent_data[27]``). C0's hold
fell to +0.038 ns and its cell area grew by 125 um2.

h2 chained the store registers. D0's setup rose to +0.063 ns, still short. Its worst path
(``u_hist_s3_l1.read_data_q[2]`` to ``recent_data[22]``) has no chain on it but long wires driven
by ``sg13g2_buf_2`` (150 to 190 fF). D0's update-loop setup moves by 0.1 ns and more between
runs for reasons outside the hold step.

h3 raised the route ECO's margin to 0.05 ns. The ECO then added 406 hold cells in C0 (from 1,264
after routing to 1,670, against 180 in h4), and hold area ended 981 um2 above release 1.4's, for
sign-off hold of +0.077 ns against h4's +0.068 ns. It was not taken.

h4 gave C0's result. In D0 the project's clock check failed: ``u_sram_f1_1``'s read clock led its
read registers by 0.215 ns, outside 0.15 to 0.20 ns. The route ECO's trim had moved it to a choice
expected at 0.185 ns, found 0.215 ns, and could not go back, since the earlier choice was marked
as tried::

   trim: u_capture.u_sram_f1_1.u_mem/A_CLK leads by 0.155 ns from clock_tap_17_clock through {sg13g2_buf_4 sg13g2_buf_4}, moves to clock_tap_17_clock through {sg13g2_buf_8 sg13g2_buf_8}, 0.185 ns expected
   trim: u_capture.u_sram_f1_1.u_mem/A_CLK leads by 0.215 ns, no choice is expected nearer 0.175 ns

Fix (commit f5c44d0): the trim records the lead that each choice measured, and a move that
measures worse goes back to the nearest earlier choice. In h5 the second line reads
``moves to clock_tap_17_clock through {sg13g2_buf_4 sg13g2_buf_4}, 0.155 ns expected`` and the
read clock leads by 0.156 ns. h5's tree stage output was the same as h4's.

Results
-------

Hold cells in the final layouts by class, count / um2:

=================  ===============  ===============  ===============  ===============
Class              C0, release 1.4  C0, h4           D0, release 1.4  D0, h5
=================  ===============  ===============  ===============  ===============
SRAM address       229 / 2,662      227 / 2,488      210 / 2,437      192 / 2,157
SRAM write data    585 / 8,326      747 / 8,551      711 / 9,195      846 / 8,918
SRAM enables       6 / 67           11 / 87          4 / 29           11 / 80
flop D             26 / 198         26 / 189         77 / 584         65 / 472
scan input         435 / 3,574      384 / 2,841      496 / 5,450      494 / 5,022
output port        44 / 319         44 / 319         12 / 87          34 / 247
other              4 / 29           5 / 36           12 / 131         30 / 359
all, final         1,329 / 15,176   1,444 / 14,512   1,522 / 17,914   1,672 / 17,255
all, tree stage    1,130 / 13,720   1,132 / 12,140   1,276 / 16,063   1,374 / 15,063
all, route stage   1,196 / 14,210   1,264 / 13,203   1,346 / 16,622   1,468 / 15,773
=================  ===============  ===============  ===============  ===============

Of these, the chains of the new step number 465 cells and 7,062 um2 in C0 and 601 cells and
7,887 um2 in D0. D0's other class holds the chains on the ``store_data`` registers, whose loads
are mostly flip-flops.

Every run against release 1.4. Cells and area are after routing, without fill and memories.
Sign-off figures are functional setup at the slow corner and hold at the fast corner in both
modes, ns. The slack, electrical and sdc items passed in every run.

=======  ===  ==========  =============  ======  ========  ========  ========  ========  ========
Run      Rev  hold cells  hold area um2  cells   area um2  setup     hold      setup     hold
                                                           func      func      shift     shift
=======  ===  ==========  =============  ======  ========  ========  ========  ========  ========
c0-s8    C0   1,329       15,176         42,893  675,282   +0.589    +0.077    +1.214    +0.077
h1       C0   1,375       14,820         43,018  675,407   +0.614    +0.038    +1.303    +0.076
h3       C0   1,670       16,157         43,167  675,781   +0.451    +0.077    +1.224    +0.077
h4       C0   1,444       14,512         42,941  674,129   +0.454    +0.068    +1.222    +0.072
d0-s9    D0   1,522       17,914         43,345  679,525   +0.145    +0.070    +1.892    +0.070
h1       D0   1,304       15,705         43,119  675,817   +0.013    +0.051    +1.908    +0.069
h2       D0   1,483       17,039         43,363  678,528   +0.063    +0.074    +1.843    +0.074
h5       D0   1,672       17,255         43,476  677,267   +0.212    +0.070    +1.774    +0.078
=======  ===  ==========  =============  ======  ========  ========  ========  ========  ========

h4 in D0 gave the same sign-off figures as h5. Against release 1.4, C0 (h4) has 664 um2 less
hold area and about 1,150 um2 less cell area, D0 (h5) 659 um2 and about 2,260 um2. Sign-off's
functional hold equals the release's in D0 (+0.070 ns) and is 0.009 ns lower in C0. D0's worst setup endpoint is now
``u_hist_s3_l0`` ``recent_data[31]`` (+0.212 ns), and the worst write-data pin
``u_hist_s2_l0`` ``B_DIN[27]`` keeps +0.263 ns. C0's setup fell from +0.589 to +0.454 ns, now
on a capture memory's read data (``u_sram_f0_2`` ``A_DOUT[21]`` to ``pin_data[0][2][21]``).

The flow's functional setup and hold at each stage, ns. The tree stage and the first route
figures are on the stage's estimate before its repairs:

==============  ===============  ===============  ===============  ===============  =============
Run             tree stage       route, start     route, repaired  ECO, start       final
==============  ===============  ===============  ===============  ===============  =============
C0 release 1.4  +0.145 / +0.058  +0.284 / -0.050  +0.488 / +0.065  +0.469 / +0.041  +0.47 / +0.08
C0 h1           +0.286 / -0.104  +0.278 / -0.107  +0.434 / +0.004  +0.380 / +0.024  not kept
C0 h3, h4       +0.280 / -0.177  +0.275 / -0.119  +0.249 / +0.059  +0.423 / +0.021  +0.42 / +0.08
D0 release 1.4  +0.122 / +0.042  -0.013 / -0.018  +0.227 / +0.074  +0.033 / -0.000  +0.08 / +0.01
D0 h1           +0.062 / -0.051  +0.017 / -0.053  +0.001 / +0.072  -0.126 / +0.014  -0.00 / +0.04
D0 h2           +0.219 / -0.026  -0.136 / -0.030  +0.209 / +0.070  +0.096 / +0.016  +0.12 / +0.05
D0 h5           +0.097 / +0.032  +0.158 / +0.009  -0.075 / +0.060  +0.046 / +0.020  +0.12 / +0.05
==============  ===============  ===============  ===============  ===============  =============

Checks of the final layouts:

=====================================  =================================  =================================
Check                                  C0, h4                             D0, h5
=====================================  =================================  =================================
``make check-clock``                   PASS                               PASS, insertion 2.051 ns, skew
                                                                          0.427 ns, read clocks 0.156 to
                                                                          0.191 ns early, write clocks
                                                                          -0.066 to -0.021 ns
``make transitions``, sign-off's SPEF  PASS, worst data net 0.681 ns      PASS, worst data net 0.834 ns
                                                                          (release 1.4 0.749 ns)
``make constants``                     PASS, no buffer on a tie net       PASS, no buffer on a tie net
=====================================  =================================  =================================

D0's clock check also prints its note that ``clk_adc`` misses the plan's 0.4 ns skew, at
0.427 ns against the specification's 0.6 ns. The route stage of C0's h4 left 28 router
violations (release 1.4: 4), all cleared by the route ECO's reroute.

Not checked
-----------

- No whole sign-off run. DRC, LVS, antennas, the power grid and IR drop, equivalence of the routed
  netlists, the scan shift simulation through the chains on ``store_data``, the spare check and
  the floorplan check were not run on these layouts.
- A0 and B1 were not rebuilt. Every new setting defaults to A0's value or to off, so A0's
  commands are unchanged, but that their DEF and GDS stay the same was not shown. The make stamps
  of A0's tree, route and route ECO stages change with the edited scripts, so ``make final``
  will rerun them.
- C0 was rebuilt at commit f5c44d0 with the same tree stage output and the same instances,
  masters and places as h4. The later commit that changes only comments was not rebuilt.
- The three changes (parasitic correction, scan-enable tree and memory hold chains) were not
  built together. The scan-enable tree changes the stitch output that these runs started from.
- Run-to-run variance of D0's setup was measured only over the four D0 runs here, so h5's
  +0.212 ns is not a guaranteed margin.
- C0's setup loss of 0.135 ns against release 1.4 was not traced.
- The typical corner was timed only by sign-off.
- Most memory write-data registers sit on another clock tap than their memory, so the 5% derate
  applies to nearly both whole clock paths (about 0.09 ns of each miss at the fast corner and
  0.2 ns at the slow). Registers on the memory's own tap would recover that as reconvergence
  credit. This changes the tree's sink assignment and was not tried.
