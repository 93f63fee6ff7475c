ce-1: cells, area and power of the release 1.4 layouts by class
===============================================================

Run ce-1 put every cell of the release 1.4 layouts of A0, C0 and D0 in one class and summed each
class's area and typical power. One router session writes a table of each stage's database
(``scripts/cell_census.tcl``), and ``scripts/cell_census.py`` classifies the final layout's cells
by the stage that made them, the repairs that the stage's log lists, and the pins that each
buffer's output reaches (``make census``, ``c0-census``, ``d0-census``, commit 3b9fd9e). The
inputs were release 1.4's build folders (commit d8cadf9), read with ``CENSUS_BUILD`` set to
them, and the power tables of sign-off runs sign-12, c0-s8 and d0-s9 (typical corner, 1.20 V,
25 C, activity of the bench's workload). The same census ran on C0's and D0's stitch, clock tree
and route databases (``CENSUS_STAGE=stitch``, ``cts``, ``route``), for cells and area only.

Every cell found a class. The sum of each power table equals its sign-off total, and no cell of
the three layouts is missing from its table. The classes add up to the layout's own count and
area (142,490 cells and 2,769,397 um2 for A0, 95,430 and 2,089,552 um2 for C0, 95,772 and
2,089,552 um2 for D0).

Classes
-------

Memories and physical-only cells (fillers) are counted apart from the logic totals. Synthesis
logic holds the flip-flops and clock gates with the gates. Repair buffers that stitching, the
clock tree or the repairs placed on the scan-enable or clock nets count in those classes, by the
pins that they reach.

Cells:

=================  =======  =======  =======
Class              A0       C0       D0
=================  =======  =======  =======
synthesis logic    30,144   29,850   30,907
clock tree         1,066    1,039    1,091
read clock chains  none     none     25
scan enable        846      1,244    1,045
tie cells          2,406    2,095    2,068
spare groups       1,020    969      952
hold repair        1,350    1,329    1,522
setup repair       4,240    4,714    4,058
transition repair  469      690      745
port buffers       167      159      167
other              988      804      765
logic total        42,696   42,893   43,345
memories           14       14       14
physical-only      99,780   52,523   52,413
layout total       142,490  95,430   95,772
=================  =======  =======  =======

Area, um2:

=================  =========  =========  =========
Class              A0         C0         D0
=================  =========  =========  =========
synthesis logic    546,902    544,774    555,865
clock tree         22,856     22,415     22,457
read clock chains  none       none       434
scan enable        7,461      9,400      8,334
tie cells          17,462     15,205     15,009
spare groups       16,569     15,720     15,444
hold repair        16,262     15,176     17,914
setup repair       32,494     39,634     30,816
transition repair  3,986      6,189      6,526
port buffers       1,500      1,207      1,410
other              6,960      5,563      5,318
logic total        672,453    675,282    679,526
memories           973,508    973,508    973,508
physical-only      1,123,437  440,763    436,519
layout total       2,769,397  2,089,552  2,089,552
=================  =========  =========  =========

Typical power at the workload, mW, with the share of the logic total (logic classes) or of the
layout total (the last three rows):

=================  ==============  ==============  ===============
Class              A0              C0              D0
=================  ==============  ==============  ===============
synthesis logic    35.473 (65.5%)  35.095 (64.6%)  41.184 (64.6%)
clock tree         14.681 (27.1%)  14.577 (26.8%)  16.926 (26.6%)
read clock chains  none            none            0.201 (0.3%)
scan enable        0.000           0.000           0.000
tie cells          0.000           0.000           0.000
spare groups       0.711 (1.3%)    0.692 (1.3%)    0.791 (1.2%)
hold repair        0.527 (1.0%)    0.608 (1.1%)    0.688 (1.1%)
setup repair       2.336 (4.3%)    2.652 (4.9%)    2.885 (4.5%)
transition repair  0.388 (0.7%)    0.639 (1.2%)    0.851 (1.3%)
port buffers       0.073 (0.1%)    0.082 (0.2%)    0.193 (0.3%)
other              0.000           0.001           0.000
logic total        54.189          54.347          63.720
memories           37.617 (41.0%)  37.620 (40.9%)  43.825 (40.8%)
physical-only      0.000           0.000           0.000
layout total       91.806          91.967          107.545
=================  ==============  ==============  ===============

The scan-enable tree and the tie cells draw no power because ``scan_en`` is held low through the
workload. The spare groups' power is that of their flip-flops (0.692 mW in C0), which sit on clock leaves.

Other is two kinds of cell. The antenna diodes number 7 (A0), 11 (C0) and 9 (D0). The rest, 981
cells (6,921 um2) in A0, 793 (5,503 um2) in C0 and 756 (5,269 um2) in D0, are buffers and
inverters whose outputs reach no pin. Nearly all of them (787 in C0, of which 783 reached SCE
pins in the placed database) are the buffer tree that timing-driven placement built on the
scan-enable net, whose SCE loads the stitch stage moves onto ``scan_en``. The tree's top input stays a load of ``scan_en``, so the stitch stage's own tree
takes it in, and it hangs there with no pin at its ends (in C0, ``rebuffer5989`` sits seven
buffers below the ``scan_en`` port, through ``scan_en_4_0_buffer`` and ``scan_en_1_32_buffer``).

Of the setup repair cells, 3,694 (A0), 3,170 (C0) and 3,481 (D0) were made by timing-driven
global placement, ahead of the place stage's first design repair. A0's transition repair includes
the six buffers of the kept net ``u_engine.frame_start``'s fanout tree.

Growth by stage
---------------

Cells and area (um2) after each stage:

=================  =================  =================  =================  =================
C0                 stitch             clock tree         route              final
=================  =================  =================  =================  =================
synthesis logic    29,885 / 547,071   29,860 / 544,748   29,850 / 544,768   29,850 / 544,774
clock tree         none               1,039 / 22,415     1,039 / 22,415     1,039 / 22,415
scan enable        970 / 7,943        1,244 / 9,400      1,244 / 9,400      1,244 / 9,400
tie cells          2,095 / 15,205     2,095 / 15,205     2,095 / 15,205     2,095 / 15,205
spare groups       969 / 15,720       969 / 15,720       969 / 15,720       969 / 15,720
hold repair        23 / 181           1,130 / 13,720     1,196 / 14,210     1,329 / 15,176
setup repair       4,211 / 32,982     4,868 / 38,585     4,714 / 39,634     4,714 / 39,634
transition repair  555 / 4,705        674 / 5,835        686 / 6,124        690 / 6,189
port buffers       159 / 1,216        159 / 1,218        159 / 1,216        159 / 1,207
other              791 / 5,472        793 / 5,494        794 / 5,508        804 / 5,563
logic total        39,658 / 630,495   42,831 / 672,340   42,746 / 674,200   42,893 / 675,282
=================  =================  =================  =================  =================

=================  =================  =================  =================  =================
D0                 stitch             clock tree         route              final
=================  =================  =================  =================  =================
synthesis logic    30,927 / 555,230   30,907 / 555,098   30,907 / 555,872   30,907 / 555,865
clock tree         none               1,091 / 22,457     1,091 / 22,457     1,091 / 22,457
read clock chains  none               25 / 434           25 / 434           25 / 434
scan enable        970 / 7,936        1,038 / 8,295      1,045 / 8,334      1,045 / 8,334
tie cells          2,068 / 15,009     2,068 / 15,009     2,068 / 15,009     2,068 / 15,009
spare groups       952 / 15,444       952 / 15,444       952 / 15,444       952 / 15,444
hold repair        8 / 58             1,276 / 16,063     1,346 / 16,622     1,522 / 17,914
setup repair       3,723 / 27,748     4,001 / 29,887     4,058 / 30,783     4,058 / 30,816
transition repair  635 / 5,338        711 / 6,113        736 / 6,407        745 / 6,526
port buffers       167 / 1,305        167 / 1,412        167 / 1,412        167 / 1,410
other              755 / 5,251        756 / 5,264        756 / 5,269        765 / 5,318
logic total        40,205 / 633,318   42,992 / 675,474   43,151 / 678,041   43,345 / 679,526
=================  =================  =================  =================  =================

Setup repair is nearly all in place by stitching, most of it from timing-driven placement. The
clock tree stage adds the tree (1,039 and 1,116 cells with D0's read clocks, about 22,500 um2),
1,107 (C0) and 1,268 (D0) hold cells, and the repair of the scan-enable tree in C0 (274 cells).
Routing adds 66 and 70 hold cells, and the route ECO 133 and 176 more. The route stage's setup
repair in C0 removed more buffers than it added, which is why C0's setup class shrinks there.

Hold cells by endpoint
----------------------

Each hold cell's output was followed through buffers, inverters and delay cells to the pins it
reaches. A pin behind a chain of hold cells counts once for each cell in the second column, and
once in the third (pins of cells that reach more than four pins are not named).

================================  ==========  ==============  ==============
C0                                hold cells  pins, by cell   distinct pins
================================  ==========  ==============  ==============
SRAM write data                   575         941             341, and 30 cells of over four
scan data (SCD)                   435         435             403
SRAM address                      229         271             130
output ports                      44          44              22
flop D                            24          24              22
SRAM write data and flop D        8           16              8
SRAM enables                      6           10              8
other mixes                       8           32              14, and 2 cells of over four
================================  ==========  ==============  ==============

================================  ==========  ==============  ==============
D0                                hold cells  pins, by cell   distinct pins
================================  ==========  ==============  ==============
SRAM write data                   707         1,012           350, and 21 cells of over four
scan data (SCD)                   494         494             453
SRAM address                      209         263             135
flop D                            74          75              68
output ports                      12          12              7
logic inputs                      6           6               4
SRAM enables                      4           5               3
other mixes                       16          53              21, and 4 cells of over four
================================  ==========  ==============  ==============

No hold cell serves a scan-enable pin. In the run's own tables, most of the named SRAM write-data
pins are the histogram memories' port B inputs (424 of 719 pin counts in C0, 561 of 864 in D0);
the rest are the capture memories' port A inputs.

Largest classes and the order of work
-------------------------------------

The clock tree is 3.3% of the logic area and 27% of the logic power in every revision, and the
memories take 41% of the total, so power work starts with the clock tree, not with repair cells.
Setup repair is the largest repair class (4.5 to 5.9% of the logic area, up to 2.9 mW), and
two thirds (C0) to seven eighths (A0, D0) of it comes from timing-driven placement, so that is
where repair area can be won.
Hold repair follows (2.2 to 2.6% of the logic area), mostly on the SRAM write-data pins (1.7
to 2 cells a pin) and on the scan chains' SCD pins, so the SRAM clocks against their write registers
and the scan-chain order are the places to look.

The order of work that follows is:

1. Remove the placement's scan-enable buffer tree after stitching. It has no function and costs
   5,269 um2 (D0) to 5,503 um2 (C0), so it breaks the rule that every cell serves the function.
   A0 and B1 keep theirs, since their layouts are frozen.
2. Reduce the hold cells at the SRAM write-data pins (575 in C0, 707 in D0) and the SCD pins
   (435 and 494).
3. Review the timing-driven placement's buffering (3,170 and 3,481 cells) against the setup slack
   that it buys.
4. Clock tree power, the largest share of logic power, for any later power target.

Not checked
-----------

- B1 was not run. Its layout is A0's with spare cells rewired.
- Power was taken only for the final layouts. The stage runs give cells and area.
- Setup repair's own buffers are told from the design repair's by the order of the repairs in each
  stage's log. A repair buffer that a later repair of the same stage removed shifts that split by
  up to the number removed (at most 163, in D0's clock tree stage).
- The timing-driven placement's buffers are counted as setup repair because they carry the
  rebuffering names and come before the stage's first design repair. The placement's own log
  calls the step a design repair, so they could be read as transition repair instead.
- The classes were not checked against a second, independent walk of the netlists.
