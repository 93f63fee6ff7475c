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
two changes made from spare cells.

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
     - 7.2727 ns (137.5 MHz)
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
the gain result. A step takes 2,048 cycles of evaluation and a fixed
number of cycles for the pipeline, the closing snapshot and the cost
comparison. The result is loaded at the next frame start, which also
requires a full capture frame of 1,024 consecutive valid pairs.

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
with the 5% derate. With the macro's clock balanced to its pin
registers, the read path has::

    7.273 - 0.22 (uncertainty) - 5.60 (read) - 0.10 (setup)
          - 0.30 (wire) - 0.02 (skew) = +1.03 ns

Clocking the SRAM early would buy nothing here and cost skew, so every
SRAM clock pin is balanced with its registers. Data and address pins
need about 1.15 ns of hold at the slow corner at realistic slews, which
hold repair must provide.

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
corner, SRAM clock pins included and balanced with the registers,
against the limits of 3.0 ns and 0.6 ns. ``pclk`` has a small tree from
the north edge, and ``scan_en`` gets a buffer tree.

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
and they take about 2% of the cell area. A group holds two scan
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

Sizing
------

The lag count moves the size most. ``NUM_LAGS`` is planned at 12 and may
be set from 8 to 16 once trial synthesis gives the area. The frame time
does not depend on it. The counts of each value tried are kept in the
run records.
