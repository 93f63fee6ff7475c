Ponteland-ADCCAL specification
==============================

Ponteland-ADCCAL is the background gain calibrator for one 275 MS/s
pipelined ADC of the dual-channel IF receiver, which carries two
instances. Every clock of ``clk_adc`` brings two raw 16-bit samples from
the ADC. Two live correction lanes weight the three 2.5-bit front-stage
codes by the current stage-gain words and send 14-bit samples to the
down-converter. In the background, frames of raw samples are captured,
replayed through calibration lanes with trial gains, filtered into the
band that the receiver leaves empty and correlated, and residue
histograms are kept for every stage. A gradient engine steps the three
gain words from both measures.

The block is built in IHP SG13G2 as one flat block, top module
``adccal``, with about 32,000 cells and fourteen SRAMs. It is released
twice: A0 is the base design, and B1 is a metal-only respin of A0 with
two changes made from spare cells. Revision C0 has B1's function in a
smaller outline and is built from all layers. Revision D0 is C0's
faster speed grade, with ``clk_adc`` at 6.25 ns in C0's outline and pins
(section Revision D0).

What is seen at the ports and registers, with every rule needed for
verification, is given in the interface document (Interface and
behaviour). This document gives the architecture, the floorplan and the
clocking.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Contents
   * - ``clk_adc``
     - 7.2727 ns (137.5 MHz), in D0 6.25 ns (160 MHz)
     - every datapath unit, all SRAMs, the register file, the
       ``clk_adc`` half of the APB bridge
   * - ``pclk``
     - 20 ns (50 MHz), asynchronous
     - the ``pclk`` half of the APB bridge

``clk_adc`` comes from the ADC's divider outside the block, so the raw
codes are timed against it at the boundary. Each domain has its own
active-low reset, asserted asynchronously and released through a
two-stage reset synchronizer (``reset_sync``). ``test_mode`` bypasses the
synchronizers so that scan controls the resets. Each half of the bridge
sees the other domain's reset only through a two-stage synchronizer and
uses it as a synchronous clear.

There are two modes. In ``func`` ``test_mode`` and ``scan_en`` are 0. In
``shift`` both clock ports run at 40 ns (25 MHz), ``scan_en`` and
``test_mode`` are 1, every clock gate is open and the SRAMs are
disabled.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Instance
     - Module
     - Function
   * - ``u_input``
     - ``raw_input``
     - input registers at the corner, one registered copy for the live
       lanes and one for capture
   * - ``u_lane_live0``, ``u_lane_live1``
     - ``corr_lane``
     - correction with the current gains, histogram indexes
   * - ``u_gains``
     - ``gain_regs``
     - the three gain words behind one clock gate
   * - ``u_capture``
     - ``capture``
     - ping-pong frame capture in eight single-port SRAMs, and replay
   * - ``u_lane_cal0``, ``u_lane_cal1``
     - ``corr_lane``
     - correction of the replayed frame with the trial gains
   * - ``u_hpf``
     - ``hpf``
     - fixed 7-tap high-pass filter, two samples a cycle
   * - ``u_corr``
     - ``lag_corr``
     - ``NUM_LAGS`` lags, two 8-bit products a lag a cycle, 36-bit sums
       and snapshots
   * - ``u_hist_s1_l0`` to ``u_hist_s3_l1``
     - ``hist_bank``
     - one residue histogram per stage and lane in a two-port SRAM
   * - ``u_engine``
     - ``grad_engine``
     - step sequencing, cost comparison, imbalance, gain result
   * - ``u_regs``
     - ``reg_file``
     - configuration and status in ``clk_adc``
   * - ``u_apb``
     - ``apb_bridge``
     - APB slave on ``pclk`` and the handshake into ``clk_adc``

SRAMs, clock gates and synchronizers are reached only through the
wrappers ``sram_1p_256x32``, ``sram_2p_256x32``, ``clock_gate``
(``sg13g2_slgcp_1``), ``sync_2ff`` and ``reset_sync``.

Live path
~~~~~~~~~

The live path has five register stages: the input registers at the
pins, a registered copy in the south band, the products, the sum with
rounding and saturation, and the output registers at the east edge. A
raw code sampled at edge n is on the output pins after edge n+4 and is
sampled downstream at edge n+5, which meets the AGC loop's limit of 5
cycles exactly. The copy stage is the one allowed for transport across
the die, about 1.8 mm from the south-west corner to the east edge.

The products G_k*d_k need no multiplier, since d_k is -3 to +3: a
product is a selection of G_k or 2G_k, plus G_k for 3, and a negation.

Histogram update
~~~~~~~~~~~~~~~~

The index of each stage comes from partial sums of the live lane's
adder (R3, then R2, then R1) and is registered in the lane. Each bank
then runs a three-cycle pipeline around its two-port SRAM:

1. the index is registered, port A reads;
2. the read data is registered at the macro's pins;
3. the newest of the registered read data and the two port-B writes
   still in flight is selected by address matches computed a cycle
   earlier, qualified by those writes' registered write enables,
   incremented and written through port B.

A write at one edge and a read of the same address at the same edge
return the old word, so the write two cycles ahead must be forwarded as
well as the one just ahead. The path from the read-data registers
through the select and the 32-bit increment to the SRAM's data pins is
the bank's critical path. The clear sweep's write enable is ORed in
after the update's own enable, so a gate on the update alone (the B1
carry gate) never blocks a clear.

Calibration path
~~~~~~~~~~~~~~~~

A step evaluates one frame twice, back to back, with ``W + D*S`` and
``W - D*S``, where W is latched in the cycle after the frame start. The
trial gains are selected per word by the pass tag that travels with the
replayed data, so the switch between the two evaluations is exact. The
filter's taps and the lag history still hold samples from before a pass
when it starts, so the correlator takes the products of the first
(``NUM_LAGS`` + 6)/2 pairs of each pass as zero. The first pair of a
pass loads the sums instead of adding, and the last copies them into
the snapshots, so passes run without gaps and each evaluation lasts
exactly 1,024 cycles.

The newest filtered pair is registered again near each group of four
lags, so no net fans out to all 2 x ``NUM_LAGS`` multipliers.

The engine takes the histogram snapshots just after the frame start
and after the second evaluation, at positions latched from W, compares
the costs by cross-multiplication in a sequential multiplier, and forms
the gain result. Each snapshot reads 6E bins of each of the six banks,
one a cycle, with E = ``HIST_CFG.EDGE_BINS_M1`` + 1, and the closing one
reads its first bin 2,061 cycles after the frame start F. The step ends,
with its last cycle of ``STATUS.STEP_BUSY``, L cycles after F::

    L = max(2,068 + 36E, 2,097 + NUM_LAGS + ceil(log2 NUM_LAGS))

The first term is set by the closing snapshot and the second by the cost
comparison, which for ``NUM_LAGS`` from 8 to 16 ends later only at
E = 1. With ``NUM_LAGS`` = 16 a step takes 2,117, 2,140, 2,212 and 2,356
cycles at E = 1, 2, 4 and 8. A clear that runs while the closing
snapshot reads holds its reads, which lengthens the step by up to the
length of the clear. The result is loaded at the next frame start, which
can fall L + 1 cycles after F at the earliest and also requires a full
capture frame of 1,024 consecutive valid pairs.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Count
     - Macro
     - Size (um)
   * - capture frames
     - 8
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
   * - residue histograms
     - 6
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97

The macros cover 0.974 mm2 (8 x 0.04949 + 6 x 0.09627) and block Metal1
to Metal4. Their pins lie on Metal2 along the bottom edge. ``A_DLY`` and
``B_DLY`` are tied to 1, BIST is off and every bit-mask pin is tied to 1.

Read-path budget
~~~~~~~~~~~~~~~~

At the slow corner the clock-to-read-data delay is 5.3 ns, or 5.6 ns
with the 5% derate. The read registers are scan flops, with 0.30 to
0.35 ns of setup at these slews. With the macro's clock balanced to its
pin registers, the read path at 7.2727 ns has::

    7.273 - 0.22 (uncertainty) - 5.60 (read) - 0.35 (setup)
          - 0.30 (wire) - 0.02 (skew) = +0.78 ns

At this period clocking the SRAM early would buy nothing and cost skew,
so in A0, B1 and C0 every SRAM clock pin is balanced with its registers.
D0's shorter period leaves too little for that, and its read clocks
arrive early (section Revision D0). Data and address pins need about
1.15 ns of hold at the slow corner at realistic slews, which hold repair
must provide.

Floorplan
---------

The outline is a rectangle 1.4 times as wide as it is high. The starting
utilization, standard cells after scan insertion plus macros over the
core area, is 53%. With about 0.62 mm2 of cells after scan::

    core area = (0.62 + 0.974) / 0.53 = 3.0 mm2
    height = sqrt(3.0 / 1.4) = 1.46 mm,  width = 1.4 x 1.46 = 2.05 mm

The first synthesis gives the cell area, and the outline is fixed at RTL
freeze. The flow computes the die from the recorded cell area, so the
figures in the README come from that run.

Histogram column
  The six histogram SRAMs stand in one column against the east and
  north edges. They form three pairs. The upper macro of each pair is
  in R0 with its pins facing down, the lower one in MX with its pins
  facing up, across a shared 100 um channel that holds both macros'
  update logic. The column is 6 x 136.97 + 3 x 100 + 2 x 15 = 1,152 um
  high.

South band
  The band below the column is as high as the column leaves (about
  310 um for a 1,460 um core). It carries the live lanes from the corner
  to the east edge, the capture write path and the histogram index
  logic. The corrected samples leave on the east edge between 40 and
  260 um above the south edge.

Capture array
  The eight capture SRAMs form a 2 x 4 array against the west and north
  edges, two pairs in each column, with 90 um channels running across
  both columns: 2 x 416.64 + 15 = 848 um wide and
  4 x 118.78 + 2 x 90 + 15 = 670 um high.

Logic region
  The logic region is an L: the south-west block under the capture array
  (about 850 x 790 um), the band, and a corridor about 450 um wide
  between the two arrays. The correlator takes the south-west block, the
  calibration lanes and the filter sit where the capture channels open
  onto the corridor, the engine lies in the corridor beside the
  histogram channels, and the register file and the APB bridge at the
  corridor's top.

Pins
  Clock and raw codes enter on the south edge within 300 um of the
  south-west corner, where the input registers sit. The APB pins are on
  the north edge over the corridor, and the test ports on the west
  edge.

Macro spacing is never under 15 um. Every channel opens onto the
corridor, which carries the clock trunk and all traffic between the
arrays.

Power grid
~~~~~~~~~~

The grid has Metal1 rails, TopMetal1 straps across the whole core as the
block's supply pins, and Metal5 straps over the macros that cross their
Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``, with
``VDDARRAY`` on ``VDD``). Signals stay on Metal1 to Metal5, and over a
macro only Metal5 is free. TopMetal2 belongs to the chip and carries no
shape of the block. Static IR drop is at most 3% on each rail, which is
the block's share of the chip's budget.

Clock tree
----------

The ``clk_adc`` root is at the south-west corner, so the farthest sinks,
at the east end of the top histogram channel, are about 3.3 mm away by
Manhattan distance. A buffered trunk on Metal3 and Metal4 with double
width and spacing runs east along the south band and north up the
corridor, with taps in the band, in the corridor and at the mouth of
each channel. The tree builder makes the leaves below the taps. The
plan holds insertion delay to 2.5 ns and skew to 0.4 ns at the slow
corner, SRAM clock pins included and balanced with the registers
(in D0 the read clocks arrive early, section Revision D0), against the
limits of 3.0 ns and 0.6 ns. ``pclk`` has a small tree from
the north edge, and ``scan_en`` gets a buffer tree (in C0 and D0 one
built from the placement and held, section Area and power recovery).

Test
----

Every flip-flop is a scan flip-flop. There are eight chains, seven on
``clk_adc`` and one on ``pclk``, so no chain mixes clocks, and none ends
on a synchronizer's first stage. Chains are stitched by placement after
global placement. Clock gates pass the clock while ``scan_en`` is 1.

Spare cells and revision B1
---------------------------

Spare groups are placed after global placement on a grid in the
standard-cell area, so that no cell is farther than 150 um from a group,
and they take about 2% of the cell area. The ports, the memories' signal
pins and the path of the clock trunk count as cells, since port and hold
buffers, the trunk and the repairs of long nets beside it come later. A group holds two scan
flip-flops, two NAND2, two NOR2, an AND2, an OR2, two MUX2, two
inverters and an XOR2, with every input tied. Its flip-flops hang on the
nearest ``clk_adc`` leaf (``pclk`` near the bridge) and in the local scan
chain.

B1 adds the clip blocking and the saturating counts given in the
interface document (Revision B1). So that B1 needs only spare cells and
metal, A0 keeps these nets by name through synthesis and layout:

.. list-table::
   :header-rows: 1

   * - Net
     - Where
   * - ``clip_q``
     - ``u_lane_cal0``, ``u_lane_cal1``
   * - ``frame_start``
     - ``u_engine``
   * - ``gain_load_en``
     - ``u_gains``
   * - ``upd_wen``, ``upd_valid``, ``inc_carry``, ``clear_start``,
       ``sat_status``
     - each ``u_hist_s*_l*``

B1 keeps the active, poly, implant and contact layers, filler cells
included, equal to A0's, is proved equivalent to the patched RTL and is
signed off again.

Revision C0
-----------

C0 is an all-layer derivative for a receiver die with less room for the
block. It has the function of B1 and is held to every target of A0 in a
smaller outline. Its RTL is the frozen RTL with the B1 patch applied,
synthesized with A0's settings and laid out by the same stage scripts,
which read C0's own settings (``flow/c0/config.tcl`` and
``flow/c0/die.tcl``) and build into ``build/c0``. C0 signs off under its
own configuration, ``adccal_c0``, with A0's limits and a limit on the die
area of 2,300,000 um2.

In C0 the clip blocking and the saturating counts are ordinary logic.
C0's settings therefore skip the three steps that prepare A0 for its
metal-only change: the kept nets, the placement of each carry beside its
write-enable gate, and the spare group beside each bank. Every value in
which C0 differs stands in C0's settings files.

The data flow, the units, the clocks and modes, the memories and the
test structure are those of A0, and so is the topology of the floorplan.
What changes is the room that each region gets.

Outline
~~~~~~~

C0's outline comes from its own synthesis, at 70% starting utilization
by A0's definition (standard cells after scan insertion plus macros over
the core area), and is fixed before the first placement, because its RTL
is already frozen::

    core area = (558,411 + 973,508) / 0.70 = 2.188 mm2
    height = sqrt(2.188 / 1.4) = 1,250.3 um, rounded up to 331 rows = 1,251.18 um
    width = 1.4 x 1,251.18 = 1,751.65 um, rounded up to 3,650 sites = 1,752.00 um

The die adds A0's margins of 15.36 and 15.12 um. The rounding leaves
the starting utilization at 69.9%.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - C0
   * - cells after synthesis
     - 487,581 um2, 4,761 flip-flops
     - 488,984 um2, 4,765 flip-flops
   * - cells after scan insertion
     - 556,964 um2
     - 558,411 um2
   * - macros
     - 973,508 um2
     - 973,508 um2
   * - starting utilization
     - 53%
     - 70%
   * - core
     - 380 rows x 4,190 sites, 2,011.20 x 1,436.40 um
     - 331 rows x 3,650 sites, 1,752.00 x 1,251.18 um
   * - die
     - 2,041.92 x 1,466.64 um, 2.995 mm2
     - 1,782.72 x 1,281.42 um, 2.284 mm2

The die is 23.7% smaller than A0's. The limit of 2,300,000 um2 admits a
core of 332 rows (a die of 1,788.00 x 1,285.20 um, 2.298 mm2) but not
333, so C0's cells after scan insertion must stay under about
569,900 um2. The synthesis is 2.1% below that.

Channels
~~~~~~~~

Every channel face lies on a row boundary, so a channel holds whole rows
and loses no partial row at either face. A channel is sized from the cell
area that A0's placed layout has in it before the clock tree, which
includes the read registers under the memory pins. These cells may fill
no more than 65% of the rows left free by a keep-out of one row
(3.78 um) at each macro face.

.. list-table::
   :header-rows: 1

   * - Channel
     - A0 cells, largest
     - Row length
     - Rows
     - Free rows
     - Fill
   * - histogram
     - 35,443 um2
     - 702.83 um
     - 23 (86.94 um)
     - 21
     - 63.5%
   * - capture
     - 28,106 um2
     - 833.28 um
     - 17 (64.26 um)
     - 15
     - 59.5%

Twenty free rows would put a histogram channel at 66.7%. The capture
channels keep one row more than the rule needs, since 14 free rows would
give 63.7%. The hold buffers at the memory pins come after the clock
tree and are not in these figures.

The macro heights are not whole rows (136.97 um is 36.2 rows and
118.78 um is 31.4 rows). The gap below each pair takes up the fraction,
so that the faces of the next channel land on rows again::

    histogram pair: 2 x 136.97 + 86.94 + 17.12 = 378.00 um = 100 rows
    capture pair:   2 x 118.78 + 64.26 + 15.70 = 317.52 um =  84 rows

The gaps are closed to placement in any case, so a wider gap costs no
usable row, and both stay above the 15 um minimum spacing. The top
macro of each column lies less than a row under the north edge of the
core (2.89 um for the histogram column, 2.18 um for the capture array).

Regions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - A0
     - C0
   * - histogram column
     - 1,152.00 um high, x from 1,323.73 um
     - 1,116.88 um high, x from 1,064.53 um
   * - capture array
     - 848.28 x 670.12 um
     - 848.28 x 619.34 um
   * - south band
     - 284.58 um high
     - 131.41 um high
   * - corridor
     - 460.09 um wide
     - 200.89 um wide
   * - south-west block
     - 848.28 x 766.28 um
     - 848.28 x 629.66 um

Positions are measured from the south-west corner of the die. The
corridor still carries the clock trunk, the engine beside the histogram
channels, and the register file and APB bridge at its top. Cells are not
fenced into regions. The logic region is about 1.17 mm2, and A0's final
cell area of 0.672 mm2 would fill it to 57%. The placer fills each
channel up to its density target, because the registers at the memory
pins pull logic in, and hold repair then adds 10 to 12 points (run
c0-1). C0 therefore places at a density of 0.55, like A0. The floorplan
check holds each region, channels included, to 70% of its rows at
placement, and the channels are meant to end near 70% after hold repair.

Pins
~~~~

The pins keep their edges. Their spans follow the smaller regions.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span in C0 (um)
     - Span in A0 (um)
   * - clock, reset and raw codes of ``clk_adc``
     - south, Metal2
     - 0 to 300
     - 0 to 300
   * - corrected samples
     - east, Metal3
     - 30 to 125, within the band
     - 40 to 260
   * - APB
     - north, Metal2
     - over the corridor, evenly spread
     - over the corridor, 10 um inside each array
   * - test ports
     - west, Metal3
     - 320 to 600, below the capture array
     - 320 to 720

The 83 APB pins are spread evenly over the corridor from 873.64 to
1,054.53 um, 10 um inside the capture array and the histogram column.
They are placed in the order ``pclk``, ``presetn``, ``paddr``, ``psel``,
``penable``, ``pwrite``, ``pwdata``, ``prdata``, ``pready``,
``pslverr``, each bus by bit, at a mean pitch of 2.21 um, and each pin
moves to the nearest Metal2 track. Adjacent pins are therefore 2.10 or
2.52 um apart. Packed at the pin
placer's minimum spacing instead, they would crowd the bridge's nets.

The pin placer orders each group by the netlist, so a change of the
RTL would move the pins within their spans. The pin stage of A0 and of
C0 therefore reads the positions of the first layout of each from a
list (``flow/pins.tcl``, ``flow/c0/pins.tcl``, written by ``make
pin-places``), and D0 reads C0's.

Clock
~~~~~

The root stays at the south-west corner, and the trunk runs east along
the band and north up the corridor, with taps at the mouth of each
channel, as in A0. The farthest sinks, at the east end of the top
histogram channel, are about 2.9 mm from the root along the trunk,
against 3.3 mm in A0. The plan is unchanged, with 2.5 ns of insertion
delay and 0.4 ns of skew at the slow corner, SRAM clock pins included
and balanced with their read registers.

Power
~~~~~

The grid has A0's Metal1 rails, Metal5 straps over the macros and
TopMetal1 straps at a 75.6 um pitch, which leaves 23 ``VDD`` and 23
``VSS`` straps across C0's core. The straps keep 2.0 um from the macros,
not the one-row keep-out of the cells, because the rails at the edge of
the keep-out lie 3.56 um from a macro and would otherwise get no via up
to the straps.

The chip's grid is assumed to cross the block on TopMetal2 about every
355 um, at 107, 462, 817 and 1,172 um above the south edge of the die,
with a via stack onto every strap at each crossing. That gives 92 feed
points on each net, against 104 in A0. The static drop is counted from
these feed points.

Spare cells
~~~~~~~~~~~

Spare groups keep A0's contents, share and reach. A cell in the middle
of a histogram channel is about 350 um from the corridor, and farther
still from the next channel, so only a group inside the channel can
reach it. Groups are therefore placed by region first, and a lattice
takes the rest.

.. list-table::
   :header-rows: 1

   * - Where
     - Groups
     - Placement
   * - histogram channels
     - 3 in each, 9
     - evenly along the middle of each channel
   * - capture channels
     - 3 in each, 6
     - evenly along the middle of each channel, across both columns
   * - corridor
     - 4
     - down the middle, about 280 um apart
   * - south band
     - 3
     - along the middle, about 280 um apart
   * - south-west block
     - 6
     - a grid of about 280 um
   * - lattice
     - 10
     - a triangular lattice of 173.5 um pitch, each point clear of the
       macros and not replaced by a region group
   * - cells out of reach
     - 18
     - at cells that no other group reaches within 140 um

Two of the 56 groups lie near the APB bridge and hang on ``pclk``. The
spare check measures every placed cell to its nearest group.

Differences from A0
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - Item
     - A0
     - C0
     - Reason
   * - RTL
     - frozen RTL
     - frozen RTL with the B1 patch
     - C0 carries B1's function
   * - kept nets, carry placement, bank spare groups
     - run
     - skipped
     - clip blocking and saturation are ordinary logic
   * - starting utilization
     - 53%
     - 70%
     - the smaller die
   * - channels
     - 100 and 90 um
     - 23 and 17 rows
     - whole rows sized from A0's cell area
   * - gaps between pairs
     - 15 um
     - 17.12 and 15.70 um
     - they take the fractions of the macro heights
   * - macro keep-out
     - 5.0 um
     - one row, 3.78 um
     - a channel loses one row at each face
   * - grid distance from the macros
     - 5.0 um
     - 2.0 um
     - the rails beside the keep-out get their vias
   * - corrected-sample and test-port spans
     - 40 to 260, 320 to 720 um
     - 30 to 125, 320 to 600 um
     - the lower band and capture array
   * - APB pins
     - placed by the pin placer
     - evenly spread on Metal2
     - the narrow corridor
   * - spare groups
     - lattice, one group beside each bank
     - by region, then lattice
     - reach inside the channels
   * - chip feed points
     - 190, 545, 900 and 1,250 um
     - 107, 462, 817 and 1,172 um
     - the smaller outline

Figures of the C0 layout
~~~~~~~~~~~~~~~~~~~~~~~~

The layout of the second floorplan (run c0-2) passed every check of its
whole sign-off run c0-s1 except the record of figures, which a later run
adds.

.. list-table::
   :header-rows: 1
   :widths: 32 26 26 16

   * - Figure
     - Limit or plan
     - C0
     - Run
   * - die area
     - at most 2,300,000 um2
     - 2,284,413 um2
     - c0-s1
   * - starting utilization
     - 70%
     - 69.9%
     - c0-2
   * - utilization of each region, placed
     - at most 70%
     - 46.6 to 59.8%
     - c0-2
   * - utilization of the histogram channels after hold repair
     - near 70%
     - 69.0, 70.2 and 71.2%
     - c0-2
   * - utilization of the other regions after hold repair
     - none
     - 51.8 to 67.5%
     - c0-2
   * - setup, functional mode, slow corner
     - slack at least 0
     - +0.648 ns
     - c0-s1
   * - hold, functional mode, fast corner
     - slack at least 0
     - +0.090 ns
     - c0-s1
   * - ``clk_adc`` insertion delay and skew, slow corner
     - plan 2.5 and 0.4 ns, limits 3.0 and 0.6 ns
     - 1.936 and 0.250 ns
     - c0-2
   * - static drop of each rail
     - at most 3%
     - 0.20%
     - c0-s1
   * - spare groups
     - about 2% of cell area, every cell within 150 um
     - 56 groups, 2.31%, farthest cell 140.8 um
     - c0-2
   * - gaps between APB pins
     - even, about 2.2 um
     - 2.10 to 2.52 um
     - c0-2

Revision D0
-----------

D0 is the faster speed grade of C0, for a receiver that samples the ADC
at 320 MS/s. Each ``clk_adc`` cycle carries two samples, so ``clk_adc``
runs at 6.25 ns (160 MHz). D0 has the function of B1 and the outline and
pins of C0, so the receiver takes it in place of C0 without a change to
its floorplan. It signs off under the configuration ``adccal_d0``,
builds into ``build/d0`` and is reached by make as ``d0-TARGET``, in the
same way as C0.

Like C0, D0 starts from the RTL of B1, the frozen RTL with the B1 patch
applied. It changes that RTL only in the calibration path, the histogram
banks and the register read path, and only where the trial of the
unchanged RTL at 6.25 ns shows the need. The live lanes keep their five
register stages.

Clock and targets
~~~~~~~~~~~~~~~~~

The period of ``clk_adc`` and the bounds of one ``clk_adc`` period are
the only targets that differ from A0. The port budgets are times at the
boundary, set by the ADC and the down-converter, so they stay in ns and
do not scale with the period.

.. list-table::
   :header-rows: 1

   * - Target
     - D0
     - A0, B1 and C0
   * - ``clk_adc``
     - 6.25 ns (160 MHz)
     - 7.2727 ns (137.5 MHz)
   * - bounds between the clocks and from the resets
     - 6.25 ns
     - 7.2727 ns
   * - setup and hold uncertainty
     - 0.22 and 0.05 ns, with 5% OCV
     - the same
   * - raw codes in, corrected samples out
     - 2.6 ns and 3.3 ns at the boundary
     - the same
   * - ``pclk``, APB in and out
     - 20 ns, 11 ns
     - the same
   * - scan shift
     - 40 ns on both clock ports
     - the same
   * - raw code to corrected sample
     - at most 5 cycles
     - the same
   * - frame evaluation
     - 1,024 cycles
     - the same
   * - ``clk_adc`` insertion delay and skew
     - at most 3.0 ns and 0.6 ns
     - the same
   * - static IR drop
     - at most 3% on each rail
     - the same
   * - spare cells
     - about 2% of cell area, every cell within 150 um of a group
     - the same
   * - signal layers
     - Metal1 to Metal5
     - the same

The functional constraints take the period of ``clk_adc``, and every
bound of one ``clk_adc`` period, from one variable. The flow settings,
the synthesis and the sign-off configuration of D0 set it to 6.25 ns.
Where it is not set, the period is 7.2727 ns, and A0, B1 and C0 are
constrained as released.

What stays as released
~~~~~~~~~~~~~~~~~~~~~~

The interface document (Interface and behaviour) holds for D0 as
written, its cycle windows included. Every window there is counted in
``clk_adc`` cycles, and the changes below keep within them.

The B1 patch is not edited for D0, and the values of D0 stand in
settings files that only the D0 build reads. The transition rule stands
in C0's settings, which D0 takes as well, and the tie cells beside their
pins in A0's, which every revision takes (section Transition rule and
constant pins).

Budgets at 6.25 ns
~~~~~~~~~~~~~~~~~~

At the slow corner a path between two ``clk_adc`` registers has 6.25 -
0.22 = 6.03 ns, less the setup of the capturing scan flop and the skew.

Run c0-150 timed the routed C0 layout at 6.6667 ns and gives the
shortest period of each path class, at which the worst path of the class
would reach zero slack. The slack of these paths moves one for one with
the period, so the slack of the C0 layout at 6.25 ns is the difference.
The class that the run lists as other is the register read mux.

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 44

   * - Class
     - Shortest period in c0-150
     - Slack at 6.25 ns
     - Worst path in c0-150
   * - filter
     - 6.625 ns
     - -0.375 ns
     - ``u_hpf.past`` to ``u_hpf.scaled1``
   * - gradient engine
     - 6.619 ns
     - -0.369 ns
     - ``u_engine.lag_q`` to ``u_engine.a_plus_q``
   * - correlator
     - 6.577 ns
     - -0.327 ns
     - ``u_corr.load_sums`` to ``u_corr.snapshot``
   * - SRAM read
     - 6.538 ns
     - -0.288 ns
     - capture SRAM to ``u_capture.pin_data``
   * - register read mux
     - 6.480 ns
     - -0.230 ns
     - ``sat_status`` of a bank to ``u_regs.data_q``
   * - histogram update loop
     - 6.452 ns
     - -0.202 ns
     - ``recent_wen`` to the write data of the SRAM
   * - correction lanes
     - 6.330 ns
     - -0.080 ns
     - ``u_lane_cal1.term`` to ``sum_clip``
   * - capture read mux
     - 5.963 ns
     - +0.287 ns
     - ``pin_bank`` to ``replay_code0``
   * - port paths
     - 5.386 ns
     - +0.864 ns
     - ``index_1`` of a bank to ``scan_out``
   * - clock gating
     - 4.934 ns
     - +1.316 ns
     - ``u_apb.acc_req_q`` to the gain clock gate
   * - reset release
     - 2.358 ns
     - +3.892 ns
     - ``rst_adc_n`` to its synchronizer

The capture read mux, the ports, the clock gates and the reset release
meet at 6.25 ns and keep their RTL. Each class that misses has one
planned change:

Filter
  The three pair sums and the centre tap are registered, and the
  weighted total is formed in the next cycle. The tag pipeline carries
  the extra cycle, and the snapshot becomes readable one cycle later,
  still within the 16 cycles after the last pair that the interface
  document allows.

Gradient engine
  The magnitude of the selected snapshot is registered one cycle ahead
  of the add into ``a_sum_q``, with the lag count one step earlier. The
  cost comparison takes one cycle more, which lengthens a step only at
  E = 1 (section Calibration path), and the frame time does not change.

Correlator
  Each 36-bit accumulate is split into two 18-bit halves with a
  registered carry, and the snapshot of the upper half is taken one
  cycle later. The load select, of which C0 has one copy for each group
  of four lags, is copied for each lag and each half.

SRAM read
  No RTL change. The read clocks arrive early, as given in the next
  section.

Register read mux
  A read stage is placed between the bank and status sources and
  ``u_regs.data_q``. The cycle that it adds falls within the wait of the
  handshake, since ``pready`` has no wait-state limit.

Histogram update loop
  The forwarding selects, each an address match qualified by its write
  enable, are registered one cycle ahead, and the all-ones flags of the
  two forwarded counts are formed in the cycle that writes them. The
  update cycle then holds a three-way select, the 32-bit increment with
  the all-ones detect of the read word beside it, and the enable gate of
  B1, and the update still takes one cycle. The flag of the read word
  cannot be formed earlier, because the registered read data first
  exists at the edge that starts the update cycle.

Correction lanes
  Sizing and rebalancing within the five stages. The latency stays at
  5 cycles.

SRAM reads
~~~~~~~~~~

At the slow corner, with the load of one register and a clock slew under
0.2 ns, the clock-to-read-data delay of the 2P macro is 5.25 to 5.30 ns,
or 5.51 to 5.57 ns with the 5% derate. The 1P macro is about 0.13 ns
faster. The read registers are scan flops, whose setup at these slews is
0.30 to 0.35 ns. The read path of a 2P macro at 6.25 ns then leaves:

.. list-table::
   :header-rows: 1

   * - Item
     - Balanced clocks
     - Read clock early
   * - period less setup uncertainty
     - 6.03 ns
     - 6.03 ns
   * - clock to read data, derated
     - -5.57 ns
     - -5.57 ns
   * - setup of the read register
     - -0.35 ns
     - -0.35 ns
   * - lead of the read clock
     - 0 ns
     - +0.15 to +0.20 ns
   * - left for the read-data wire and skew
     - 0.11 ns
     - 0.26 to 0.31 ns

Balanced clocks cannot hold 0.11 ns. Within the fanout limit a macro
clock pin shares a leaf with at most 7 of its 32 read registers, and in
the C0 layout the macro clock pin arrived 0.254 ns after its read
register (run c0-150). The read clock of each macro (``A_CLK``) is
therefore built to arrive 0.15 to 0.20 ns ahead of its read registers.
For D0 this replaces the balanced SRAM clocks of A0, B1 and C0 (section
Read-path budget). Each read register still sits within a few tracks of
its pin, with no cell in between.

The address and enable pins of port A, and the write data of the 1P
macro, take the early clock as well. Their setup is at most 0.97 ns, on
the falling edge of ``A_MEN`` and ``A_WEN``, and with hold buffers for
about 1.15 ns they keep more than 3 ns::

    6.03 - 0.20 (lead) - 1.15 (hold buffers) - 0.97 (setup) = 3.71 ns

before the pin register's clock-to-output and the wire. In run d0-t1
the port A inputs kept 1.59 to 2.91 ns at the capture memories, less than
this, because their enables run through buffer chains. The write clock
of the 2P macro (``B_CLK``) stays balanced with the registers of the
update loop, because the loop ends at port B.

Insertion delay and skew are taken over every ``clk_adc`` sink, the
macro clock pins included, so the lead counts in the skew. On the C0
tree (0.250 ns) it would give at most about 0.45 ns, within the limit of
0.6 ns. The clock check reports the offset of each macro clock pin
against its read registers, and of each ``B_CLK`` against the update
loop's registers.

No pipeline stage shortens this path, so it sets the grade. With nothing
left for wire and skew, the shortest period is::

    early read clock:  0.22 + 5.57 + 0.35 - 0.20 = 5.94 ns (168 MHz)
    balanced clocks:   0.22 + 5.57 + 0.35        = 6.14 ns (163 MHz)

Clock crossings and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bounds between the clocks and from the reset ports to their
synchronizers are one ``clk_adc`` period and follow it to 6.25 ns. Their
slack does not depend on the clock period, only on the bound. Run c0-150
gives +1.127 ns for the worst crossing (``pclk`` to ``clk_adc``) and
+1.862 ns for the reset wire under the bound of 7.2727 ns. At 6.25 ns::

    crossing:  1.127 - (7.2727 - 6.25) = +0.10 ns
    reset:     1.862 - (7.2727 - 6.25) = +0.84 ns

The crossing leaves little, so the crossing registers of the bridge sit
together at the top of the corridor, as in C0.

Outline and pins
~~~~~~~~~~~~~~~~

The die is that of C0, 1,782.72 x 1,281.42 um, with a core of 331 rows
by 3,650 sites (1,752.00 x 1,251.18 um, 2.192 mm2). Every pin keeps the
edge, layer and position that it has in C0, so the hand-off LEF of D0
equals that of C0 in size and in each pin shape. A check compares the
die and pins of D0 with those of C0.

The starting utilization follows from the outline and is not a target.
The added stages take about 400 to 600 flops (about 120 in the filter,
40 in the engine, 19 for each lag in the correlator with the delayed
half snapshots, and a few in each bank). With sizing for the shorter
period they add 0.03 to 0.06 mm2 to the 0.558 mm2 of C0 after scan,
about 0.60 mm2 in all, or about 33,000 cells::

    starting utilization = (0.60 + 0.974) / 2.192 = 72%

Inside the outline the floorplan is free. The channels, band and regions
of C0 are the start, and the D0 settings change them where the trial
shows the need. The channels carry the read registers and the hold
buffers of about 96 SRAM pins each, as in C0.

Clock, power and spares
~~~~~~~~~~~~~~~~~~~~~~~

The tree keeps the trunk of C0 and the plan of 2.5 ns of insertion delay
and 0.4 ns of skew, with the SRAM clock pins as given above. The dynamic
current rises with the clock by 160 / 137.5 = 1.16, so the static drop
of 0.20% in C0 becomes about 0.23%, against 3% on each rail. Spare
groups follow the plan of C0 by region, with their flops on clock leaves
and in scan chains.

Order of work
~~~~~~~~~~~~~

B1's RTL is first synthesized unchanged at 6.25 ns and laid out in the
D0 outline through placement, scan, spares, the clock tree with the
early read clocks, hold repair and global routing (run d0-t1). Its
netlist is proved equivalent to B1's RTL. A class that this trial still
misses at the slow corner gets its change from the list above, and a
class that it meets with margin keeps its RTL. The changes are made
before the first D0 placement.

In run d0-t1 every class met at the slow corner after placement, after
the clock tree and hold repair, and at global routing, with the
histogram update loop thinnest after the tree (+0.145 ns), then the
filter (+0.212 ns) and the correlator (+0.249 ns). The classes of
run c0-150 missed because C0 was synthesized and repaired for
7.2727 ns. Each read clock led its read registers by 0.158 to 0.197 ns.

The D0 floorplan is judged as the C0 floorplan was, after the clock tree
and hold repair, by the density of each region and the global-route
overflow. Placed timing at the slow corner, with scan, clock gates, OCV
and uncertainty, must come within 5% of the period (0.31 ns) before the
first detailed routing. D0 signs off as ``adccal_d0``, with its netlists
proved equivalent to D0's RTL. If three well-founded attempts miss
160 MHz, the best routed database is kept on the pending list with its
slack, its limiting class and the shortest period that it meets.

Routed result
~~~~~~~~~~~~~

D0 took no RTL change. Its histogram channels have 24 rows instead of
C0's 23, which cleared the west mouth of the third channel, where d0-t1's
global route overflowed. The column moves down into the south band and
stays above the corrected-sample pins. The die, the rows and every pin
are C0's.

Detailed routing and extraction shorten each read clock's lead by 0.008
to 0.019 ns against the global-route estimate with which the tree stage
sets it, so the tree stage aims 0.012 ns above the window's middle
(``sram_read_routing_loss``). The route ECO moves a read clock that has
come within 0.005 ns of an end of its window to another tree net or
chain. The route ECO also repairs setup to a margin of 0.1 ns, because
sign-off takes 12% more wire capacitance at the slow corner than the
flow's extraction. The runs are recorded in run record d0-route-1.

Worst setup slack at the slow corner by path class, in ns, from the
class table of the final layout (run d0-r8) and its sign-off run d0-s4:

=====================  =========  ========  ============  =========
Class                  placement  tree      global route  sign-off
=====================  =========  ========  ============  =========
filter                 +0.320     +0.185    +0.276        +0.508
gradient engine        +0.190     +0.277    +0.304        +0.247
correlator             +0.233     +0.246    +0.262        +0.338
SRAM read              +0.165     +0.274    +0.262        +0.277
register read mux      +0.368     +0.506    +0.461        +0.503
histogram update loop  +0.498     +0.005    +0.337        +0.244
correction lanes       +0.304     +0.281    +0.276        +0.342
all endpoints          +0.165     +0.005    +0.262        +0.244
=====================  =========  ========  ============  =========

In release 1.3 D0 signed off at 6.25 ns with setup +0.244 ns and hold
+0.062 ns in functional mode, +1.787 ns and +0.069 ns in shift mode,
static IR drop 0.26%, and 32,374 cells. On that routed layout the
``clk_adc`` tree had an insertion delay of 2.158 ns and a skew of
0.374 ns, each read clock led its read registers by 0.151 to 0.193 ns,
and each write clock was within 0.036 ns of its update registers. The
layout of release 1.4, rebuilt to the transition rule, has its figures
in section Transition rule and constant pins.

Transition rule and constant pins
---------------------------------

C0 and D0 carry a design rule that A0 and B1 do not: every net, clock
and data, constants included, switches in 1.0 ns or less, in both modes
and at both corners, on sign-off's extraction. The rule stands in its own
constraints file, ``constraints/transition.sdc``
(``set_max_transition 1.0``), which the sign-off configurations of C0 and
D0 and every layout stage of their builds read after the mode's own
constraints. A0 and B1 read the functional and shift constraints as
released, so their nets stay held to the library's 2.507 ns. The rule
changes no function,
outline, pin, grid or spare plan.

Repair target
~~~~~~~~~~~~~

The flow repairs transitions on its own estimates and extraction, which
read faster than sign-off's. Run xt-2 compared both, net by net, on the
release 1.3 layouts (record xt-2). For data nets that reach 0.6 ns in
sign-off, sign-off's transition is 1.10 times the flow's extracted one at
the median, and at most 1.634 times (D0; 1.542 in C0). The largest
ratios belong to strong drivers on long wires, whose transition follows
the wire's resistance, on which the two extractions differ most. The
flow's repairs therefore keep 1 - 1/1.634, rounded up to 39%, of the
1.0 ns in hand, a target of 0.61 ns (``slew_margin`` in C0's settings,
which D0 inherits). Release 1.5 found the cause of the difference in the
flow's via resistance and corrected it, and the margin is now 13%, a
target of 0.87 ns (section Area and power recovery). The figures below
are release 1.4's.

The target holds at every repair of C0 and D0: at placement, after
setup repair and again after legalizing, since the legalizer moved setup
repair's cells by up to 135 um; after the clock tree, before and after
its setup and hold repair; at global routing, likewise; and in the route
ECO before setup repair, after hold repair, and once more on the
extracted wires of the nets that the ECO rerouted. The placement and
global-route stages each report their slowest data nets
(``reports/slowest_nets_place.rpt`` and ``slowest_nets.rpt`` of the
route stage), and so does the final extraction.

Read after placement in run c0-3, the nets still above the target were
six single-load outputs of weak gates in the gradient engine
(``sg13g2_nand3_1``, ``sg13g2_nand4_1``, ``sg13g2_nor4_2``) whose inputs
come from rows 300 um apart, so one of their wires is long wherever they
stand. The repair had sized or buffered them; legalizing then moved
their cells. The repair after legalizing clears them, and from run c0-4
on no data net is above the target after placement. At global routing
up to 19 nets remain above it on the estimate, weak buffers and gates
whose pins span 250 to 650 um. The route ECO repairs them on the
extracted wires, and in the
final layouts no net is above 0.61 ns on the flow's extraction.

Tie cells
~~~~~~~~~

Every revision drives every constant pin from a tie cell beside it
(``flow/ties.tcl``): the resets of the flip-flops without reset, the
data inputs of the reset synchronizers' first stages and of the flops
that load 1 after reset, and the tied SRAM pins. Synthesis leaves one
tie cell of each value behind a tree of buffers, and repairs rebuild
such a tree as long chains, which the flow's timer gives no transition
and so never weighs. Before global placement every buffer, inverter or
delay cell behind a tie cell is removed, and each constant pin gets a
tie cell of its own. After global placement (A0's second one), pins of
one value within 20 um of a first pin share its tie cell, up to eight,
the library's and the constraints' fanout limit. The tie cells and their
nets are then held, so that no repair buffers, sizes or moves them, and
after the tree stage's legalizing a pin more than 40 um from its tie cell
gets a new one. Run ct-2 chose the reach on C0's floorplan:

=============  =========  ==========
Reach          Tie cells  Area
=============  =========  ==========
one each       5,985      43,437 um2
10 um          4,324      31,382 um2
20 um          2,096      15,212 um2
40 um          993        7,207 um2
=============  =========  ==========

A tie cell for each pin would cost 7.8% of C0's cell area, most of it
in the channels beside the tied SRAM pins. At 20 um each tie net stays
within a few rows; at 40 um most carry eight pins across 80 um.
Legalizing moves some pins and their tie cells apart, so the project's
check (``make constants``, ``b1-constants``, ``c0-constants``,
``d0-constants``) allows 50 um from a tie cell to each of its pins. The
spare groups keep their own tie cells. B1's metal-only change moves the
pins of six tie cells to its new gates and leaves those tie cells in
place without a load. The scan enable switches in shift mode and keeps
its buffer tree; in C0 and D0 that tree is held to the transition rule
(section Area and power recovery).

No buffer or inverter drives a constant net in any revision. The figures
are from the constant-pin reports of release 1.7's run, run xt-6 (run
record release-1.7), on release 1.6's layouts:

===========================================  =======  =======  =======  =======
Constant pins                                A0       B1       C0       D0
===========================================  =======  =======  =======  =======
tie cells outside the spare groups           2,201    2,201    2,145    2,149
pins they hold                               5,984    5,978    5,978    5,978
flip-flop resets among them                  3,569    3,569    3,569    3,569
tie cells without a load                     0        6        1        2
buffers and inverters behind them            0        0        0        0
farthest pin from its tie cell               36.4 um  36.4 um  39.5 um  39.7 um
===========================================  =======  =======  =======  =======

The tie cells without a load in C0 and D0 are left by the tree stage's
repair of the reach, which gives far pins a new tie cell.

D0's read clocks
~~~~~~~~~~~~~~~~

The tree stage feeds each SRAM read clock from a tree net through a
chain of cells chosen by its delay. After the repairs at the new target
moved the capture memories' read registers, four of D0's read clocks
found no chain between one buffer (about 0.155 ns) and two (0.32 ns) and
ended 0.203 to 0.214 ns early (run d0-r10). The chains now include an
inverter of drive 1 before one of drive 1, 4 or 8 and two or three weak
buffers, and every read clock leads by 0.155 to 0.191 ns on the routed
layout (run d0-r12).

Figures
~~~~~~~

Whole sign-off runs of release 1.3 (c0-s5, d0-s5) and of the rebuilt
layouts (c0-s7, d0-s8). Utilization of a region is the placed layout's,
from the floorplan check.

=================================  ===============  ===============  ===============  ===============
Figure                             C0 c0-s5 (PASS)  C0 c0-s7 (PASS)  D0 d0-s5 (PASS)  D0 d0-s8 (PASS)
=================================  ===============  ===============  ===============  ===============
placed cells                       42,313           42,893           43,756           43,345
cell area, um2                     669,196          675,282          682,142          679,525
utilization, %                     74.9             75.2             75.5             75.4
setup, func, slow, ns              +0.648           +0.589           +0.244           +0.145
hold, func, fast, ns               +0.090           +0.077           +0.062           +0.070
setup, shift, slow, ns             +1.127           +1.214           +1.787           +1.892
hold, shift, fast, ns              +0.090           +0.077           +0.069           +0.070
clk_adc insertion delay, slow, ns  1.784            1.739            2.000            1.859
clk_adc skew, slow, ns             0.190            0.182            0.165            0.195
clock pin slew, typical, ps        62               56               58               54
IR drop, worse rail, %             0.20             0.17             0.26             0.23
power, typical, mW                 91.5             92.0             107.8            107.5
wire length, um                    2,490,336        2,473,255        2,547,990        2,545,083
router violations                  0                0                0                0
DRC violations                     0                0                0                0
=================================  ===============  ===============  ===============  ===============

Area and power recovery
-----------------------

Release 1.4's C0 and D0 held 42,893 and 43,345 cells after routing against about 31,800 and
32,400 at synthesis. Run ce-1 put every cell of those layouts in one class (``make census``,
``c0-census``, ``d0-census``): the stage that made it, the repair that the stage's log lists and
the pins that its output reaches decide the class. Besides synthesis logic, the largest classes
were setup repair (4,714 and 4,058 cells, most of them the timing-driven placer's own buffering),
hold repair (1,329 and 1,522), the scan enable (1,244 and 1,045) and 804 and 765 buffers and
inverters that reached no pin. Nearly all of the last were the buffers that placement had built
on ``scan_en``, left without loads when stitching moved the scan-enable pins to the port's net.
The clock tree is 3% of the logic area and 27% of its typical power at the workload.

C0 and D0 were rebuilt with two changes, the flow's parasitic model and a scan-enable tree of its
own, with C0's setup repair in functional mode and two fixes that the rebuilt layouts needed
(tie cells within reach, hold after D0's read clock trim), after trying two more that were not
taken: delay chains and lower hold margins at the memory
inputs, and taking back the placer's own buffering (run record recovery-1). Each was judged by the
census of the routed layout, and the kept layouts by a partial sign-off before the whole one.

Parasitic model
~~~~~~~~~~~~~~~

The flow sizes, buffers and repairs on its own parasitics: a Steiner estimate at placement, an
estimate on the guides at global routing, and its own extraction in the route ECO and the finish
stage. Sign-off judges the layout on its own extraction. In C0 and D0 the flow reads
``flow/rc.tcl`` after the platform's values at every stage that estimates or extracts (setting
``rc_values``, empty by default), so that both sides see the same resistance.

``flow/rc.tcl`` first sets every via to the technology LEF's cut resistance, as sign-off's
extraction does:

==============  ===============
Cut layer       ohm per cut
==============  ===============
Via1 to Via4    20.0
TopVia1         4.0
TopVia2         2.2
==============  ===============

The platform's values give each via a tenth of this, and ``set_layer_rc`` writes the value into
the database's technology, where the flow's extraction takes it. Vias carry most of a routed net's
resistance, so the route ECO and the finish stage saw about a quarter of sign-off's resistance,
and the largest ratio of sign-off's transition to the flow's was 1.171 on release 1.4's C0 layout
and 1.859 on D0's (runs rc-1 and xt-4).

The file then sets the wire values of both estimates, per layer for the global-route estimate and
one signal wire for the placement estimate. They are fitted by least squares to sign-off's
slow-corner SPEF of release 1.4's C0 layout (``make c0-rc-fit``), the layers over every routed net
and the signal wire over nets of 200 um or more with 20 ohm at each pin, so they include sign-off's
slow-corner capacitance. The platform's signal wire read long placed nets at about twice sign-off's
resistance. Clock wires keep the platform's values. A0 and B1 leave ``rc_values`` empty and keep
the platform's values.

The repair target follows from the ratio that is left. Over data nets that reach 0.6 ns in
sign-off, the largest ratio of sign-off's transition to the flow's extracted one is R = 1.139 (C0,
``net9353``; 1.137 in D0, run xt-4). The flow's repairs aim at 1.0 ns / R = 0.878 ns, which is a
margin of 12.2%, taken as 13% (``slew_margin 13``, a target of 0.87 ns) in place of the 39% of
run xt-2. Most of what remains is capacitance, since the flow's extraction holds 8.4% less than
sign-off's slow-corner SPEF, whose 1.12 scaling it does not apply. The ratio was measured on
layouts repaired to 0.61 ns, on 39 (C0) and 56 (D0) nets at 0.6 ns or more, so it must be measured
again (``make c0-slew-ratio``, ``d0-slew-ratio``) on every layout built to the new target, and the
margin raised if R grows.

Scan-enable tree
~~~~~~~~~~~~~~~~

Sign-off holds ``scan_en`` at 0 in functional mode and at 1 in shift mode, so neither of its
modes times the scan-enable tree. The flow's repairs run with the test controls free and treat the
tree as any other net. Left to them, release 1.4's tree held 2,094 buffers and inverters in C0 and
1,857 in D0, with pins up to 20 and 24 cells from the port, and a part of it drove no load.

C0 and D0 build the tree once, in the stitch stage after the chains are stitched (setting
``scan_enable_tree``). Every buffer and inverter reached from the port is removed. Leaf buffers
drive clusters of up to eight scan-enable pins, formed by halving the pins across the longer side
of their spread. The next level drives eight leaves and the levels above drive four each. A pin of
the other polarity (an input of an SRAM access gate) gets an inverter of its own, which joins at
the second level. Each upper driver is placed between its parent and its loads, so that the way
out from the port is shared between the levels, and every driver then moves to the nearest row so
that legalizing leaves it where it was sized. The 4,898 pins of one polarity in C0 need 613
leaves and 77, 20, 5, 2 and 1 drivers above them, 718 buffers, and the three pins of the other
polarity add an inverter each. Every pin is exactly six cells from the port.

Drivers are sized from the leaves up, each the smallest buffer or inverter that keeps its net at
0.45 ns on the placement estimate with twice its wire resistance. With the fitted signal wire this
is about twice sign-off's resistance per um of routed wire, which covers the long upper nets that
the estimate reads as straight lines. The tree's cells and nets are then held, so no later repair
changes them.

The tester drives ``scan_en`` as it drives the other test inputs, 10 ns after the clock edge in
the 40 ns shift period. Every scan-enable pin must therefore settle by

   t_arrival + 10 ns <= 40 ns - 0.22 ns - t_setup

where t_arrival is the delay from the port to the pin on the slow corner, 0.22 ns is the
specification's setup uncertainty and t_setup is the pin's own setup time (about 0.45 ns at a
scan flip-flop's SCE pin). The budget leaves about 29 ns, far more than a tree of six levels
uses, so the tree's limits are set by its size and by the transition rule:

==================================================  ===========================
Scan-enable limit                                   Value
==================================================  ===========================
buffers and inverters under the port                850
cells from the port to any pin                      6
transition of any tree net                          1.0 ns
arrival at any pin, with the 10 ns input budget     40 ns - 0.22 ns - t_setup
tree cells held                                     every one
==================================================  ===========================

``make c0-check-scan-enable`` (``d0-``) holds a routed layout to these limits on the flow's
extraction or on sign-off's SPEF, with ``scan_en`` left free in shift mode. The release's figures are in the table at the end of this section.

Hold at the memory inputs
~~~~~~~~~~~~~~~~~~~~~~~~~

Every address, enable and write-data pin of a memory is driven by a register whose output reaches
the pin through a short wire, while the macro asks for more hold than any flip-flop: 0.85 to
0.91 ns at the slow corner against a clock-to-output of about 0.3 ns. Nearly every launching
register sits on another leaf than its memory, so the 5% derate applies to almost all of both
clock paths. The stock repair already builds most of that delay from ``sg13g2_dlygate4sd3_1``,
the cell with the most delay per area in the library, tops it up with ``sg13g2_buf_1`` and shares
one chain between the pins of a net (run h1 and the record of runs h1 to h5).

Two changes were tried: delay chains of least area placed at the memory pins before the stock
repair, where setup leaves room and otherwise at the register that starts the short path
(``flow/sram_hold.tcl``, setting ``sram_hold_cells``), and hold margins of 0.05 ns in place of
0.1 ns at the tree and route stages. On release 1.4's settings they saved about 660 um2 of hold
area in each revision (runs h4, h5). Built with the corrected parasitics and the scan-enable tree,
they left 195 (C0) and 511 (D0) more hold cells after routing than the stock repair at A0's
margins, since the route ECO then pads the pins that the earlier stages left narrow (runs c0-a3
and d0-a3). C0 and D0 therefore keep A0's margins (0.1, 0.1 and 0.03 ns) and the stock repair,
and the setting stays empty.

D0's update loop
~~~~~~~~~~~~~~~~

The write data of each histogram memory (``B_DIN``) is reached by two paths. The short one runs
from the store register (``store_data``) and misses hold before repair. The long one is the update
loop, through the three-way select and the increment. Delay placed beside the pin delays both. In
release 1.4 the stock repair put 1.43 ns of delay at ``u_hist_s3_l0`` ``B_DIN[31]``, after the
loop's last gate (``hit_older_3`` through a ``sg13g2_a22oi_1``), and that path set D0's setup
slack of +0.145 ns (run d0-s9). In the rebuilt layout (run d0-s10) the worst path into ``u_hist_s3_l0`` ``B_DIN[31]`` has +0.436 ns, and D0's worst setup
path is a histogram memory's read, ``u_hist_s3_l1`` ``A_DOUT[22]`` to its read register, at
+0.268 ns. The memory delay chains of ``flow/sram_hold.tcl`` place the delay where setup leaves
room and would keep the loop clear if a later layout brought the problem back (runs h4, h5).

Placement's own buffering
~~~~~~~~~~~~~~~~~~~~~~~~~

The timing-driven placer buffers and sizes at overflows of 0.3 and 0.18 and keeps the result,
about 3,600 buffers in C0 (run ce-1). Taking it back (``-keep_resize_below_overflow 0``) left the
design repair after placement to buffer the same nets on the final places (3,280 buffers, run
c0-pk1), and the routed layouts came out 197 (C0) and 23 (D0) cells larger, with D0's setup
0.45 ns worse after detailed routing (runs c0-a4, d0-a4). The placer keeps its buffering.

Setup repair with the test controls held low
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stages time the test controls free so that hold repair sees the shift paths. Timed at
clk_adc's period, that view also holds the test-mode reset bypass and the shift paths, which run
only at the 40 ns shift clock, and their false misses drive setup repair. D0 has held test_mode
and scan_en low for its setup repairs since its first layout. C0 now does the same: in run c0-a11
the global-route stage's setup repair, after a false miss of -0.128 ns at a reset synchronizer
with the functional slack at +0.013 ns, rebuilt 13 cones of logic and added 423 cells; with the
controls held low (run c0-f1) that stage added none, and C0 came to 41,166 cells. Hold repair
still times the controls free, and sign-off times the shift mode at 40 ns on its own.

Tie cells and D0's read clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Legalizing after the clock tree moved some tie cells away from their loads (up to 186 um in
c0-s9's layout, against the constant-pin check's 50 um), so the tree stage now gives loads beyond
40 um of their tie cell a new held tie cell at their centroid before its last legalization
(``repair_tie_reach``). D0's route ECO trims the read clocks after its hold repair, and a trimmed
clock arrives later than that repair saw it; the ECO now repairs hold once more after the trim
(7 hold buffers in run d0-a11) and the trim takes up to eight rounds, one move per clock tap in
each, the last only back to the choice that measured nearest the window's middle.

Result
~~~~~~

The whole sign-off runs c0-s10 and d0-s11 passed on the rebuilt layouts (runs c0-f1 and d0-a11),
and release 1.5 rebuilt and signed off the same layouts. Cells, area and typical power at the
workload by class, from the census of those layouts and release 1.4's (run ce-1):

==================  ================  ================  ================  ================
Class               C0, release 1.4   C0, release 1.5   D0, release 1.4   D0, release 1.5
==================  ================  ================  ================  ================
synthesis logic     29,850            30,297            30,907            30,422
clock tree          1,039             1,047             1,091             1,087
read clock chains   none              none              25                23
scan enable         1,244             721               1,045             720
tie cells           2,095             2,089             2,068             2,060
spare groups        969               969               952               969
hold repair         1,329             1,334             1,522             1,356
setup repair        4,714             4,074             4,058             4,830
transition repair   690               451               745               391
port buffers        159               167               167               167
other               804               17                765               15
cells               42,893            41,166            43,345            42,040
cell area, um2      675,282           663,782           679,526           671,700
power, mW           91.97             93.03             107.54            107.79
clock tree, mW      14.58             15.23             16.93             17.14
setup repair, mW    2.65              2.74              2.89              3.52
==================  ================  ================  ================  ================

Against the targets of release 1.5:

=============================================  ================  ================
Target                                         C0                D0
=============================================  ================  ================
cells after routing, at least 1,500 fewer      41,166, met       42,040, missed by 195
cell area lower                                -11,500 um2, met  -7,826 um2, met
typical power at the workload no higher        +1.06 mW, missed  +0.25 mW, missed
scan enable, at most 850 cells, six levels     721, 6, met       720, 6, met
=============================================  ================  ================

D0's count and both powers stay above their targets after five different attempts: the
corrected model with its margin, the scan-enable tree, hold chains and margins at the memory
inputs, the placer's buffering taken back, and power recovery on C0 (runs c0-a1 to d0-a4 and
c0-a7, which at the tree stage's 0.057 ns of functional slack resized 4 cells). What limits
them is the corrected model itself. With vias at the LEF's resistance the flow sees the wires as
sign-off does, so C0's tree builder chose stronger clock buffers (0.65 mW more clock power than
release 1.4) and D0's setup repair at 6.25 ns added 772 cells and 0.63 mW over release 1.4's,
whose repairs had been sized on a quarter of the wires' resistance. D0's tree stage starts its
setup repair at -1.869 ns over 137 endpoints (the histogram update loop's ``recent_data``
registers and the correlator's products) and leaves 752 setup cells. The classes that release
1.5 removed (the scan enable's repairs and the buffers that reached no pin) switch only in shift
mode or not at all, so they save area and cells but no power at the workload. A small change
moved C0's count by about 400 cells (runs c0-a5 and c0-a9), and two C0 layouts 11 cells apart
differ by 0.37 mW (c0-s9 and c0-s10), the scale of the power misses. Setup (+0.448 and +0.271 ns), hold
(+0.094 and +0.084 ns), the transition rule (0.884 and 0.900 ns at worst), the constant pins
(ties within 40.7 um) and the clock windows hold.

Sizing
------

The lag count moves the size most. ``NUM_LAGS`` is planned at 12 and may
be set from 8 to 16 once trial synthesis gives the area. The frame time
does not depend on it. The counts of each value tried are kept in the
run records.
