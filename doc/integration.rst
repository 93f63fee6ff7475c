Integration notes
=================

``adccal`` is a hard block of 2041.92 x 1466.64 um in IHP SG13G2, and the
receiver carries two instances, one beside each ADC. Each instance has
separate clock and reset ports, and the two share nothing but the APB bus
and the supplies. The block holds 31,713 standard cells after synthesis and
fourteen SRAMs in one flat layout. Its signals use Metal1 to Metal5, its
power grid Metal5 and TopMetal1, and TopMetal2 is left to the chip.
Revision B1 has the outline, the pins and the base layers of A0, so both
revisions fit the same place in the chip. Revision C0 has B1's function in
a smaller outline of its own (Revision C0 below), and revision D0 has
C0's outline and pins with ``clk_adc`` at 6.25 ns (Revision D0 below).

Releases 1.6 and 1.7 have the same four layouts, byte for byte (run
record release-1.7), so a figure measured on either holds for both.

Placement at the top
--------------------

The ADC abuts the corner where the clock and raw-code pins lie, and the
down-converter takes the corrected samples from the east edge. The block
was built and checked in R0. A mirrored instance moves its pin sides with
it, so an instance in MY takes its ADC at the south-east corner and sends
its samples to the west.

The chip may route over the block on TopMetal2 only. The LEF abstract
blocks Metal1 to Metal5 over the whole outline and carries the TopMetal1
straps as pins, so the chip must also keep its own TopMetal1 off the
block.

Pins
----

Pins on the south and north edges are Metal2 shapes of 0.2 x 0.72 um, and
pins on the east and west edges Metal3 shapes of 0.72 x 0.2 um, at least
2 um apart. The floorplan gives each group an edge and a region, and the
pin placer chooses the order within it, so the bits of a bus are not in
index order along the edge. The chip must take the pin positions from the
block's LEF abstract. Every layout of A0 keeps the positions of release
1.0, which the pin stage reads from a list, and B1 keeps the pins of A0.
The positions below are those of release 1.0.

Distances are measured along the edge from the south-west corner of the
block, in um.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 16 16

   * - Ports
     - Dir
     - Edge
     - Layer
     - Region
     - Placed (A0)
   * - ``clk_adc``
     - in
     - south
     - Metal2
     - 0 to 300
     - 228.48
   * - ``rst_adc_n``, ``raw_valid``
     - in
     - south
     - Metal2
     - 0 to 300
     - 234.78, 232.68
   * - ``raw_code1[15:0]``
     - in
     - south
     - Metal2
     - 0 to 300
     - 230.58 to 266.28
   * - ``raw_code0[15:0]``
     - in
     - south
     - Metal2
     - 0 to 300
     - 268.38 to 299.88
   * - ``corr_sample1[13:0]``
     - out
     - east
     - Metal3
     - 40 to 260
     - 191.52 to 222.72
   * - ``corr_valid``, ``corr_sample0[13:0]``
     - out
     - east
     - Metal3
     - 40 to 260
     - 225.12 to 258.72
   * - ``pclk``
     - in
     - north
     - Metal2
     - 874 to 1314
     - 1186.08
   * - ``presetn``, ``psel``, ``penable``, ``pwrite``
     - in
     - north
     - Metal2
     - 874 to 1314
     - 1188.18 to 1259.58
   * - ``paddr[11:0]``, ``pwdata[31:0]``
     - in
     - north
     - Metal2
     - 874 to 1314
     - 875.28 to 1236.48
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - north
     - Metal2
     - 874 to 1314
     - 1238.58 to 1312.08
   * - ``scan_in[7:0]``
     - in
     - west
     - Metal3
     - 320 to 720
     - 321.12 to 337.92
   * - ``test_mode``, ``scan_en``
     - in
     - west
     - Metal3
     - 320 to 720
     - 652.32, 719.52
   * - ``scan_out[7:0]``
     - out
     - west
     - Metal3
     - 320 to 720
     - 700.32 to 717.12
   * - ``VDD``, ``VSS``
     - inout
     - core
     - TopMetal1
     - see Power
     - see Power

The north region is the corridor between the capture array and the
histogram column, 10 um inside each. ``paddr[1:0]`` are ignored by the
block and may be left unconnected or driven.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 24 16 12 36

   * - Clock
     - Function
     - Period
     - Shift
     - Tree in A0 (slow corner)
   * - ``clk_adc``
     - divided clock of the ADC
     - 7.2727 ns (137.5 MHz)
     - 40 ns
     - root at the south-west corner, 2.071 ns insertion and 0.328 ns
       skew over its 4,815 sinks
   * - ``pclk``
     - APB clock, asynchronous
     - 20 ns (50 MHz)
     - 40 ns
     - small tree from the north edge

``clk_adc`` must be the divided clock on which the ADC launches its raw
pairs, or its phase at the block's pin, because the raw codes are timed
against it at the boundary. The down-converter must capture the corrected
samples on the same clock. The block's limits are 3.0 ns of insertion delay
and 0.6 ns of skew, and its timing includes 0.22 ns of setup and 0.05 ns of
hold uncertainty on both clocks, which must cover the jitter of the clocks
that the chip delivers.

The tree figures of A0 come from the project's clock check (``make
check-clock``), which takes the latest arrival and the spread over every
register and SRAM clock pin of ``clk_adc``. It gave the figures above in
release 1.6's run and again in release 1.7's, on the same layout (run
records release-1.6 and release-1.7). Sign-off's own clock figures are
measured differently, as the mean arrival over the clock's registers and
the spread of their arrivals, and read 1.90 ns with 0.20 ns of skew on
the same layout (runs sign-15 and sign-16).

Port budgets count from the mean arrival of the clock at the block's
registers, not from the clock pin. The chip's tree must therefore balance
the ADC's launch and the down-converter's capture with the block's
registers, which means that ``clk_adc`` reaches the block's pin about one
insertion delay earlier than the ADC and the down-converter. The hand-off
Liberty views carry the insertion delay at each corner.

Port budgets
------------

The budgets are the delays outside the block, from the launching edge at
the registers to the pin for inputs and from the pin to the capturing edge
for outputs. The block uses the rest of the period, less the setup
uncertainty. Every minimum delay is 0, so an input must not change before
the edge of its clock at the block's registers, and the receiver of an
output can ask for no hold time beyond that edge.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 10 36

   * - Ports
     - Clock
     - Outside
     - Inside
     - Reason
   * - ``raw_valid``, ``raw_code0``, ``raw_code1``
     - ``clk_adc``
     - 2.6 ns
     - 4.45 ns
     - the ADC abuts the block, and the input registers sit at the corner
   * - ``corr_valid``, ``corr_sample0``, ``corr_sample1``
     - ``clk_adc``
     - 3.3 ns
     - 3.75 ns
     - the output registers sit at the east edge, and the down-converter
       takes the rest
   * - APB inputs and outputs
     - ``pclk``
     - 11.0 ns
     - 8.78 ns
     - the APB controller is across the die
   * - ``scan_in[6:0]``, ``scan_out[6:0]``, functional mode
     - ``clk_adc``
     - 2.6 and 3.3 ns
     - 4.45 and 3.75 ns
     - as the data ports of the same clock
   * - ``scan_in[7]``, ``scan_out[7]``, functional mode
     - ``pclk``
     - 2.6 and 3.3 ns
     - 17.18 and 16.48 ns
     - as the data ports of ``clk_adc``
   * - data and scan ports, shift mode
     - its clock
     - 10.0 ns
     - 29.78 ns
     - the tester drives and samples both clocks at 25 MHz

The inside figure is the period less the outside delay and 0.22 ns. The
live path from the raw-code pins to the corrected-sample pins takes
5 cycles of ``clk_adc`` (the interface document, Live path).

The budgets were met with these drivers and loads, and stronger loads or
weaker drivers must be timed at the top with the hand-off views:

.. list-table::
   :header-rows: 1

   * - Ports
     - Driver or load
   * - ``clk_adc``, ``pclk``
     - driven by ``sg13g2_buf_8``
   * - other inputs
     - driven by ``sg13g2_buf_4``
   * - corrected samples, ``scan_out``
     - 10 fF
   * - ``prdata``, ``pready``, ``pslverr``
     - 20 fF

``test_mode`` and ``scan_en`` are constant in each mode (0 in functional
mode and 1 in shift mode), so no path from them is timed. They must change
only while both clocks are stopped.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their domain. They may be asserted at any
time and independently, with both clocks running.

.. list-table::
   :header-rows: 1
   :widths: 12 12 30 46

   * - Reset
     - Domain
     - Timing at the pin
     - Minimum length
   * - ``rst_adc_n``
     - ``clk_adc``
     - 2.6 ns input delay, assertion wire within 7.2727 ns
     - 3 ``pclk`` periods (60 ns at 50 MHz)
   * - ``presetn``
     - ``pclk``
     - 2.6 ns input delay, assertion wire within 7.2727 ns
     - 3 ``pclk`` periods (60 ns at 50 MHz)

The minimum length covers the other domain's two-stage synchronizer,
which needs two edges and one period for the phase of the clocks, counted
in the slower clock. The release has no hold requirement, because the
synchronizers retime it. In shift mode the tester holds both resets
inactive.

After ``rst_adc_n`` is released, the block clears its six histogram banks
(256 cycles and at most 4 more, with ``STATUS.CLEAR_BUSY`` at 1), corrects
samples with the nominal gains and captures its first frame. The first
calibration step starts once 1,024 consecutive valid pairs have been
captured, and its result is loaded into the gain words at the frame start
that follows it. The ``pclk`` side answers APB transfers with
``pslverr`` until it sees the release, up to 3 ``pclk`` cycles after
``rst_adc_n`` rises. A ``presetn`` changes no register, gain or histogram.
The full rules are in the interface document (Resets, and Errors).

``test_mode`` must be 0 in the application. At 1 it bypasses both
synchronizers, so that the tester controls the resets.

Test
----

Every flip-flop is a scan flip-flop, the spare ones included. The chains
are stitched by placement and never mix the clocks. The lengths below are
those of A0 in the scan shift simulation of release 1.6's run. B1 keeps
them, because its ECO takes spare flip-flops that are already in the
chains and leaves the order of every chain as it is.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Length
   * - 0 to 6
     - ``clk_adc``
     - ``scan_in[6:0]`` to ``scan_out[6:0]``
     - 685 flip-flops each
   * - 7
     - ``pclk``
     - ``scan_in[7]`` to ``scan_out[7]``
     - 93 flip-flops

In shift mode ``test_mode`` and ``scan_en`` are 1, both clocks run at up to
25 MHz, the clock gates are open and the SRAMs are disabled. One load of
the longest chain takes 685 cycles (27.4 us at 25 MHz). The order of each
chain is in the hand-off netlist.

``scan_en`` must settle within the 10 ns that the shift constraints give
the tester after each clock edge. Inside the block it reaches about
4,900 pins through a buffer tree. In A0 and B1 the tree is the flow's
buffering after repair, 1,914 buffers and inverters with up to 31 in a
chain between the port and a pin (constant-pin report on the databases of
runs rec2-a0 and rec2-b1, on the layouts of release 1.6). In C0 and D0
the tree is built from the placement in six levels and held from repair
(specification, Area and power recovery), with 725 cells in C0 and 723 in
D0 (cell census of the release 1.6 layouts). On sign-off's extraction
(``make c0-check-scan-enable-signoff``, ``d0-``, run xt-6) the latest pin
sees ``scan_en`` 2.702 ns after the port in C0 and 2.931 ns in D0, and the
slowest net of the tree has a transition of 0.536 and 0.790 ns.

Power
-----

The block's supply pins are vertical TopMetal1 straps across the whole
core, with the SRAM arrays' ``VDDARRAY`` joined to ``VDD`` inside the
block. Metal1 rails and Metal5 straps over the SRAMs feed the cells and
memories from these straps.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - x of the strap centres (um)
     - Width
     - y span (um)
   * - ``VDD``
     - 26
     - 66.76 to 1956.76, at a 75.6 um pitch
     - 2.2 um
     - 14.9 to 1451.7
   * - ``VSS``
     - 27
     - 28.96 to 1994.56, at a 75.6 um pitch
     - 2.2 um
     - 14.5 to 1451.7, and to 1452.15 for the six straps at x = 936.16 to
       1314.16

The chip's grid joins the straps from TopMetal2, which the block leaves
free. A 2.2 um strap takes one column of TopVia2 (0.9 um vias with 0.5 um
of TopMetal1 enclosure). The block's drop figures assume horizontal
TopMetal2 straps of the chip crossing the block at a pitch of about
355 um, at y = 190, 545, 900 and 1,250 um, with a via stack onto each
``VDD`` strap and onto the 26 western ``VSS`` straps at each crossing
(104 feed points a net). A sparser chip grid, or one that leaves straps
without vias, raises the block's drop, which must then be checked again at
the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (run sign-15)
     - B1 (run b1-s10)
     - Limit
   * - power at the workload, typical corner (estimate)
     - 91.9 mW (77 mA at 1.2 V)
     - 91.9 mW
     - none
   * - static drop, ``VDD`` (estimate)
     - 1.64 mV, 0.14%
     - 1.64 mV, 0.14%
     - 3% per rail
   * - static drop, ``VSS`` (estimate)
     - 1.81 mV, 0.15%
     - 1.81 mV, 0.15%
     - 3% per rail

The 3% is the block's share of the chip's budget, and it is counted from
the feed points. The drop of the chip's grid, from its supplies down to
the TopVia2 feed points, adds to the block's, so the chip's grid must stay
within the chip's budget less the block's 3%.

Metal density
-------------

The block carries no metal fill and no fill-exclusion layer, so the chip's
fill must cover the block's area as well. The density rules are those of
the SG13G2 Layout Rules (Rev. 0.4), sections 5.6, 5.9, 5.16 to 5.18, 5.22,
5.23, 5.25 and 5.26, which the kit's KLayout density deck checks. The deck
was run on the A0 GDS of release 1.6 alone, as if the block were the
chip::

    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
        --path=build/flow/final/adccal.gds --topcell=adccal --density_only

.. list-table::
   :header-rows: 1
   :widths: 26 34 16 24

   * - Rule
     - Measure
     - Limits
     - A0 alone
   * - ``M1.j``, ``M1.k``
     - global Metal1 density
     - 35 to 60%
     - 26.6%
   * - ``Mn.j``, ``Mn.k``
     - global Metal2 to Metal5 density
     - 35 to 60%
     - 17.1, 20.7, 18.3 and 10.1%
   * - ``MFil.h``, ``MFil.k``
     - Metal(n) and its filler in any 800 x 800 um window
     - 25 to 75%
     - below 25% in windows of all five metals, down to 2.3% (Metal5)
   * - ``TM1.c``, ``TM1.d``
     - global TopMetal1 density
     - 25 to 70%
     - 5.6%
   * - ``TM2.c``, ``TM2.d``
     - global TopMetal2 density
     - 25 to 70%
     - 0% (the chip's layer)
   * - ``AFil.g``, ``AFil.g1``
     - global Activ density
     - 35 to 55%
     - 33.2%
   * - ``AFil.g2``, ``AFil.g3``, ``GFil.g``
     - Activ windows, global GatPoly
     - 25 to 65%, 15% at least
     - met

No maximum is exceeded. Windows inside the block's area fall below the
window minimum on all five metals, so the chip cannot make up for them
elsewhere and must place Metal1 to Metal5 and TopMetal1 filler over the
block wherever the filler spacing rules allow. The block's Activ density
counts toward the chip's global ``AFil.g`` figure. The block was timed
without fill, and fill adds capacitance to its wires, so the chip must
time the block again with its fill extracted.

B1 changes the block's metal, so the chip's metal fill over the block is
generated again for B1. Activ and GatPoly filler over the block belong to
the base layers, which B1 shares with A0, so that filler must be the same
in both revisions.

Signal transitions and crosstalk
--------------------------------

C0 and D0 must hold every net, clock, data and constant, at or under
1.0 ns in both modes and at both corners. Their constraints carry the rule
(``set_max_transition 1.0``, also in their hand-off SDC and Liberty
views), and sign-off judges it. A0 and B1 are as released: their
constraints set no maximum transition, and they are held to the Liberty
limits, 2.5074 ns on standard-cell pins at the slow corner and 0.5952 ns
on the SRAMs' address, data and enable inputs. How C0's and D0's flow
meets the rule is in the specification (Transition rule and constant
pins).

The figures below come from one session of the open timer on each layout,
with sign-off's own database and slow-corner SPEF, functional mode, clocks
propagated (``make transitions-all``). The sessions read the databases of
runs rec2-a0, rec2-b1, rec-c0 and rec-d0, whose layouts are those of
release 1.6. Nets that hold a constant in functional mode (tie cells, and
the test controls held low) are counted apart.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Slow corner, functional mode (release 1.6)
     - A0
     - B1
     - C0
     - D0
   * - limit
     - 2.507 ns
     - 2.507 ns
     - 1.0 ns
     - 1.0 ns
   * - worst data transition
     - 2.243 ns, ``_26117_`` (``sg13g2_a22oi_1``, 1,337 um, 169 fF)
     - 2.243 ns, ``_26117_``, as A0
     - 0.816 ns, ``net7910`` (``sg13g2_inv_8``, 2,345 um, 373 fF)
     - 0.898 ns, ``u_hist_s3_l1.read_data_q[25]`` (``sg13g2_sdfrbpq_2``,
       1,787 um, 258 fF)
   * - worst clock transition
     - 0.240 ns
     - 0.240 ns
     - 0.176 ns
     - 0.179 ns
   * - worst constant net (the scan enable)
     - 0.951 ns
     - 0.951 ns
     - 0.527 ns
     - 0.786 ns
   * - nets above 1.0 ns
     - 171 data, no constant
     - 171 data, no constant
     - none
     - none

A0's and B1's slowest data nets are weak gates of the read multiplexers:
95 ``sg13g2_a22oi_1`` in A0 (94 in B1) driving up to 1.34 mm, and 16
``sg13g2_nand3_1`` driving up to 0.64 mm. Every net above 1.0 ns has
0.78 ns of setup slack or more.

No buffer or inverter drives a tie cell's net in any revision, and no tie
cell drives more than eight pins. Every tied pin of the logic and the
SRAMs has its tie cell within 36.4 um in A0 and B1, 39.5 um in C0 and
39.7 um in D0. The spare cells' inputs have theirs in their own group,
within 49.9 um in A0 and B1, 54.2 um in C0 and 52.4 um in D0 (constant-pin
report on the databases of runs rec2-a0, rec2-b1, rec-c0 and rec-d0). B1
leaves nine tie cells without a load: the six that hold the ``D`` pins of
A0's ``sat_status`` flops, which B1 connects, and three of the spare
groups whose cells B1 takes. C0 leaves one tie cell without a load and D0
two.

No step of the flow or of sign-off analyses crosstalk: neither the delay
that coupling adds or takes away, nor glitches on quiet nets. Sign-off's
SPEF holds the coupling capacitance, and the timers count it as
capacitance to ground. The chip's signal-integrity analysis must
therefore include the block, with the chip's own wires over it on
TopMetal2, at both corners: coupling that speeds a path up takes from hold
margin, which is thinnest in C0 (+0.063 ns at the fast corner, run
rec-c0, against +0.085 ns in A0 and B1, runs sign-15 and b1-s10, and
+0.072 ns in D0, run rec-d0). The most
exposed nets for delay are:

- the long buffered nets with the most coupling capacitance: 148 to
  317 fF of coupling, 42 to 75% of their capacitance, on wires of 1.0 to
  2.6 mm (A0 ``net7610``, 194 fF on 1.42 mm; C0 ``net8291``, 317 fF on
  1.85 mm; D0 ``net8231``, 274 fF on 2.56 mm), with 1.07 ns of setup slack
  or more;
- the nets within 1.0 ns of the clock with the most coupling: 4,365 such
  nets in A0, 4,379 in B1, 2,892 in C0 and 11,546 in D0 at 6.25 ns. C0's
  worst setup path runs through ``net11709`` (``sg13g2_buf_16``, 2.09 mm),
  which carries 186 fF of coupling, 47% of its capacitance, at +0.328 ns.
  A0's ten worst carry 42 to 128 fF with 0.78 to 1.00 ns of setup slack
  (``_01812_``, ``_01597_``, ``_05417_``), and D0's ten worst 48 to
  113 fF with 0.38 to 0.99 ns (``_03793_``, ``net12433``, ``net12693``);
- the slow weak-gate nets of A0's and B1's read multiplexers above.

The summary of each revision lists ten nets of each kind.

Spare cells
-----------

The layout holds 63 spare groups, 2.59% of the cell area, and no cell is
farther than 140.1 um from one (spare check of release 1.6's run), so A0
and B1, which keeps A0's cells, meet the specification's 150 um. Most
groups lie on a lattice. Six sit beside the write-enable gates of the
histogram banks, which B1 uses, some fill the channels between memories,
and some follow the trunk of the ``clk_adc`` tree from its pin along the
south band and up the corridor, where the tree and the repairs place
cells after the spare groups are placed. A group holds two scan
flip-flops, two NAND2, two NOR2, an AND2, an OR2, two MUX2, two inverters
and an XOR2, with three tie-low cells and one tie-high cell driving the
unused inputs. The AND2 and OR2 of the six groups beside the banks have
drive 2. The flip-flops hang on the nearest clock leaf (``pclk`` for the
three groups beside the APB bridge, one of them the group beside
``u_hist_s1_l0``'s write-enable gate) and sit in the scan chains with
``RESET_B`` tied high, so a flop taken for an ECO that must be reset
needs a reset net of its domain. Where a group runs short of an OR2 or
AND2, a MUX2 can stand in.

The position, clock and free cells of each group are listed in the
Spare-cell map, which ``make spare-map`` writes from the routed layout. The
groups move whenever the layout is rebuilt, so the map must be regenerated
before an ECO is planned. The B1 layout uses 38 spare cells in 17 groups
(16 gates and 4 flip-flops for clip blocking in five groups, 18 gates for
the saturating counts in twelve), and ``make spare-map
SPARE_LAYOUT=build/b1/final/adccal`` lists what is left after it.

Revision B1
-----------

B1 adds clip blocking and saturating histogram counts (the interface
document, Revision B1) with spare cells and metal only. It changes no pin,
no port budget and no register address.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Register
     - A0
     - B1
   * - ``GAIN1`` to ``GAIN3``
     - a pending result is loaded at a frame start
     - the load is skipped at a frame start when either calibration lane
       clipped since the frame start before
   * - ``HIST_DATA``
     - a count wraps from 0xFFFFFFFF to 0
     - a count stops at 0xFFFFFFFF
   * - ``STATUS.HIST_SAT`` (bit 3)
     - reads 0
     - set when a valid update carries out of bit 31, cleared by the next
       clear

Clip blocking cannot tell a clipped input from clipping that the gain
error itself causes. When the gains are far enough off, or the input is
near full scale, the calibration lanes clip in each frame, no step loads,
and the calibration holds its gains. No status bit shows it. The gain
words then stay unchanged while ``FRAME_COUNT`` advances, which software
can watch. To leave that state, software clears ``CTRL.CAL_EN``, writes
gains close to the ADC's true gains (or the nominal ones), and sets
``CAL_EN`` again, or the input level is lowered.

A saturated bin that the snapshots read returns 0xFFFFFFFF in each later
snapshot, so each step drops its histogram term (``STATUS.HIST_DROPPED``)
until the next clear. A bin takes at most one update a cycle, so no bin
can fill through updates within 2^32 cycles (31.2 s) of a clear. Software
that issues ``COMMAND.HIST_CLEAR`` more often never sees ``HIST_SAT``.

B1 signs off in run b1-s10 and meets the timing of A0 (run sign-15)
within 3 ps at every corner in both modes:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow corner
     - Hold, fast corner
   * - functional, ``clk_adc`` at 7.2727 ns
     - +0.461 ns (A0 +0.461 ns)
     - +0.085 ns (A0 +0.085 ns)
   * - shift, 40 ns
     - +1.282 ns (A0 +1.283 ns)
     - +0.085 ns (A0 +0.085 ns)

The write and memory enables of the histogram memories, which wait for
the carry in B1, have 2.63 ns or more of setup slack at the slow corner
(transition session on the database and SPEF of run rec2-b1, Signal
transitions and crosstalk).

Revision C0
-----------

C0 has the function of B1 in a smaller outline, and is built from all
layers. Its ports, port budgets, resets, registers and scan chains are
those of B1, and so are the rules for the chip: signals on Metal1 to
Metal5, supply pins on TopMetal1 straps, and TopMetal2 left to the chip.
It needs a place and views of its own.

.. image:: layout_c0.png
   :alt: C0's routed layout

C0's routed layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 and B1
     - C0
   * - die
     - 2,041.92 x 1,466.64 um
     - 1,782.72 x 1,281.42 um
   * - core, from the die's south-west corner
     - 2,011.20 x 1,436.40 um at (15.36, 15.12)
     - 1,752.00 x 1,251.18 um at (15.36, 15.12)
   * - area of the die
     - 2.995 mm2
     - 2.284 mm2

The pins keep their edges, layers and shapes, and the ADC and the
down-converter stand at the same corner and edge as for A0. The spans
follow C0's smaller regions. These are the positions in the routed C0
layout, in um along the edge from the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 16 16

   * - Ports
     - Dir
     - Edge
     - Layer
     - Region
     - Placed (C0)
   * - ``clk_adc``
     - in
     - south
     - Metal2
     - 0 to 300
     - 230.58
   * - ``rst_adc_n``, ``raw_valid``
     - in
     - south
     - Metal2
     - 0 to 300
     - 175.98, 234.78
   * - ``raw_code1[15:0]``
     - in
     - south
     - Metal2
     - 0 to 300
     - 232.68 to 266.28
   * - ``raw_code0[15:0]``
     - in
     - south
     - Metal2
     - 0 to 300
     - 268.38 to 299.88
   * - ``corr_valid``, ``corr_sample1[13:0]``
     - out
     - east
     - Metal3
     - 30 to 125
     - 57.12, 59.52 to 90.72
   * - ``corr_sample0[13:0]``
     - out
     - east
     - Metal3
     - 30 to 125
     - 93.12 to 124.32
   * - ``pclk``, ``presetn``
     - in
     - north
     - Metal2
     - 873.6 to 1,054.6
     - 873.60, 875.70
   * - ``paddr[11:0]``
     - in
     - north
     - Metal2
     - 873.6 to 1,054.6
     - 878.22 to 902.16
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - north
     - Metal2
     - 873.6 to 1,054.6
     - 904.68, 906.78, 908.88
   * - ``pwdata[31:0]``
     - in
     - north
     - Metal2
     - 873.6 to 1,054.6
     - 910.98 to 979.44
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - north
     - Metal2
     - 873.6 to 1,054.6
     - 981.54 to 1,054.62
   * - ``scan_in[7:0]``
     - in
     - west
     - Metal3
     - 320 to 600
     - 321.12 to 539.52
   * - ``scan_out[7:0]``
     - out
     - west
     - Metal3
     - 320 to 600
     - 568.32 to 585.12
   * - ``test_mode``, ``scan_en``
     - in
     - west
     - Metal3
     - 320 to 600
     - 597.12, 599.52

The APB pins are spread evenly over the corridor in the order of the
table and by bit within each bus, 2.10 or 2.52 um apart on the Metal2
tracks, so unlike A0's the APB buses of C0 are in index order along the
edge.

The ``clk_adc`` tree has the same root and structure as A0's. The
project's clock check gives these figures in release 1.6's run:

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - C0
     - Source
   * - insertion delay and skew over the 4,807 ``clk_adc`` sinks
     - 1.959 ns, 0.170 ns
     - the project's clock check
   * - mean arrival over the ``clk_adc`` registers and skew
     - 1.788 ns, 0.167 ns
     - sign-off's clock check, run c0-s13
   * - ``pclk`` insertion delay and skew over its 91 sinks
     - 0.317 ns, 0.007 ns
     - the project's clock check

The port budgets are A0's, and count from C0's own mean arrival, not from
A0's (1.90 ns in run sign-15). The chip's tree must be balanced with C0's
hand-off views, not with A0's. C0 has these worst slacks (run rec-c0, on
the layout of release 1.6):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow corner
     - Hold, fast corner
   * - functional, ``clk_adc`` at 7.2727 ns
     - +0.328 ns
     - +0.063 ns
   * - shift, 40 ns
     - +1.302 ns
     - +0.102 ns

The scan chains hold 684 flip-flops each on ``clk_adc``, 683 in chain 3,
and 91 on ``pclk`` (scan shift simulation of release 1.6's run).

The supply pins are TopMetal1 straps of A0's width and pitch across
C0's core, as the power grid stage places them on C0's outline:

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - x of the strap centres (um)
     - Width
     - y span (um)
   * - ``VDD``
     - 23
     - 66.76 to 1,729.96, at a 75.6 um pitch
     - 2.2 um
     - 14.9 to 1,266.5, and to 1,266.9 for the three straps at x = 898.36,
       973.96 and 1,049.56
   * - ``VSS``
     - 23
     - 28.96 to 1,692.16, at a 75.6 um pitch
     - 2.2 um
     - 14.5 to 1,266.5

C0's drop figures assume the chip's horizontal TopMetal2 straps crossing
the block at y = 107, 462, 817 and 1,172 um, about every 355 um, with a
via stack onto every ``VDD`` and every ``VSS`` strap at each crossing
(92 feed points a net). The chip must place its straps and vias at
these points, or check the block's drop again at the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - C0
     - Limit
   * - power at the workload, typical corner (estimate), run rec-c0 on
       the layout of release 1.6
     - 92.7 mW
     - none
   * - static drop, ``VDD`` (estimate), run c0-s13
     - 0.13% (1.5 mV)
     - 3% per rail
   * - static drop, ``VSS`` (estimate), run c0-s13
     - 0.15% (1.9 mV)
     - 3% per rail

The density deck was not run on C0's GDS. C0 carries no fill either, so
the chip fills over it as over A0.

C0's layout holds 56 spare groups of the contents of A0's, 2.32% of the
cell area, with no cell farther than 138.5 um from a group (spare check
of release 1.6's run). They are listed with their positions and
clocks in the Spare-cell map of C0, which ``make c0-spare-map`` writes.
None sits beside a histogram bank, and every AND2 and OR2 has drive 1,
because C0's saturating counts are ordinary logic. The two groups beside
the APB bridge hang on ``pclk``.

Revision D0
-----------

D0 is the 160 MHz speed grade of C0. It has the function of B1 and the
outline, pins and supply straps of C0, with ``clk_adc`` at 6.25 ns, so the
receiver takes D0 in C0's place without a change to its floorplan. It
needs timing views of its own.

.. image:: layout_d0.png
   :alt: D0's routed layout

D0's routed layout.

The figures of this section come from run rec-d0 and from the project's
clock, spare and transition checks, all on the layout of release 1.6,
unless another run is named. D0 meets 6.25 ns with setup +0.135 ns and
hold +0.072 ns in functional mode, and +2.290 ns and +0.109 ns in shift
mode. Its power at the workload is 108.6 mW at the typical corner
(estimate). Its static IR drop is 0.18% (2.2 mV) on ``VDD`` and 0.26% (3.1 mV) on
``VSS`` (run d0-s14, the same layout, in
release 1.7's run).

What is the same as C0
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - D0
   * - outline
     - C0's die of 1,782.72 x 1,281.42 um and its core
   * - pins
     - all 167 pins with C0's names, directions, uses, layers, shapes and
       positions, as listed under Revision C0
   * - LEF abstract
     - equal to C0's, apart from the antenna figures of the signal pins,
       which come from D0's own routing
   * - supply pins
     - C0's 23 ``VDD`` and 23 ``VSS`` TopMetal1 straps, at the same
       positions in the two routed DEFs, fed at C0's 92 points a net
   * - capture SRAMs and the top histogram SRAM
     - at C0's positions
   * - ports, registers, resets and modes
     - those of B1 and C0, with the same budgets outside the block
   * - scan
     - eight chains on the same ports, seven on ``clk_adc`` and one on
       ``pclk``, with shift at 40 ns
   * - spare cells
     - 56 groups of the contents of C0's, 2.28% of the cell area, no cell
       farther than 138.1 um from a group
   * - metal fill
     - none, so the chip fills over D0 as over C0

The abstract check of ``make handoff-d0`` holds D0's hand-off abstract to
C0's in size, origin and symmetry and in every pin's name, direction,
use, layers and shapes. It passed in release 1.7's run (run record
release-1.7), where the two hand-off LEFs differ in 1,303 lines, every one
of them an antenna statement. The LEFs differ
in the antenna statements of the signal pins, which come from each
revision's own routing, so the chip's antenna check must read D0's own
LEF.

What differs from C0
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - C0
     - D0
   * - ``clk_adc`` period
     - 7.2727 ns (137.5 MHz)
     - 6.25 ns (160 MHz)
   * - bounds between the clocks and on the reset assertion wires,
       functional mode
     - 7.2727 ns
     - 6.25 ns
   * - inside budget, raw codes and ``scan_in[6:0]``
     - 4.45 ns
     - 3.43 ns
   * - inside budget, corrected samples and ``scan_out[6:0]``
     - 3.75 ns
     - 2.73 ns
   * - raw code to corrected sample
     - 5 cycles (36.4 ns)
     - 5 cycles (31.25 ns)
   * - SRAM clock pins
     - balanced with their registers
     - each read clock (``A_CLK``) early, see below
   * - lower left corner of the histogram SRAMs below ``u_hist_s1_l0``
       (x = 1,064.53 um), y in um
     - 902.53, 748.44, 524.53, 370.44, 146.53
     - 898.75, 744.66, 516.97, 362.88, 135.19
   * - Metal5 straps over the histogram SRAMs, their vias and the
       Metal1 rails beside them
     - C0's
     - moved with the SRAMs
   * - timing views and hand-off SDC
     - C0's
     - D0's own, at 6.25 ns

The budgets outside the block (2.6 ns in, 3.3 ns out) and the ``pclk``
budgets are those of C0, and so are the shift-mode constraints and the
minimum reset lengths. The inside figures are the period less the
outside delay and the 0.22 ns setup uncertainty.

The five histogram SRAMs ``u_hist_s1_l1`` to ``u_hist_s3_l1`` sit 3.78 to
11.34 um lower in D0 than in C0. The grid over them follows, so the two
routed DEFs differ in the Metal5 straps over the histogram column
(x = 1,070.7 to 1,761.2 um), their vias down to the SRAMs and up to the
TopMetal1 straps, and the Metal1 rail segments beside the SRAMs with
their via stacks: 2,474 of the 17,799 ``VDD`` shapes and 2,612 of the
18,105 ``VSS`` shapes. The TopMetal1 straps, the rest of the rails and the
grid over the capture SRAMs are identical, and so are the pins, which
both revisions read from one list.

Inside the block the read clock of each SRAM arrives early. Each
``A_CLK`` leads the mean arrival of its 32 read registers by 0.15 to
0.20 ns, and the write clock of each two-port SRAM (``B_CLK``) is within
0.1 ns of the registers of its update loop (the specification, Revision
D0). The lead is part of the routed clock tree, so the chip must time D0
with propagated clocks on the hand-off netlist and SPEF, or with its
Liberty views, and must not rebuild the block's tree. Timed with an
ideal clock, the SRAM read paths lose their lead of 0.15 to 0.20 ns.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, routed layout (release 1.6)
     - D0
     - C0
   * - ``clk_adc`` insertion delay and skew over its 4,807 sinks, the
       project's clock check
     - 2.118 ns, 0.309 ns
     - 1.959 ns, 0.170 ns
   * - ``pclk`` insertion delay and skew over its 91 sinks
     - 0.333 ns, 0.013 ns
     - 0.317 ns, 0.007 ns
   * - lead of each ``A_CLK`` on its read registers
     - 0.157 to 0.188 ns
     - none, balanced
   * - ``B_CLK`` against its update registers
     - 0.055 ns late to 0.003 ns early
     - balanced

The skew includes the leads of the read clocks.

Both port budgets count from the clock arrival at a reference register
near the mean, which differs between D0 and C0. The chip's tree must be
balanced with D0's own views:

.. list-table::
   :header-rows: 1

   * - Reference arrival of ``clk_adc``, hand-off SDC (release 1.7)
     - D0
     - C0
   * - slow corner, early and late
     - 1.842022, 2.035918 ns
     - 1.743376, 1.926889 ns
   * - fast corner, early and late
     - 0.780771, 0.862957 ns
     - 0.732442, 0.809541 ns

The Liberty views of D0 give ``clk_adc`` an insertion delay of 1.739 to
2.059 ns at the slow corner and 0.748 to 0.878 ns at the fast corner, over
the tables' input transitions. Timed with the hand-off SDC, netlist and
SPEF, the views of D0 have these worst slacks, with the router's
extraction (Hand-off views; release 1.7's run):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow corner
     - Hold, fast corner
   * - functional, ``clk_adc`` at 6.25 ns
     - +0.145 ns
     - +0.075 ns
   * - shift, 40 ns
     - +2.228 ns
     - +0.115 ns

Figures on SRAM models
----------------------

The kit gives Liberty for the SRAMs at the slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V, -55 C) corners, and abstract LEF, GDS and
behavioural Verilog. These figures rest on the abstract or typical-only
parts of those models:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - What it rests on
   * - power and static drop (estimates)
     - the typical corner only, with the SRAMs' internal power tables
       (37.6 mW of A0's 91.9 mW in run sign-15) and their current
       entering at the abstract's supply pins. The drop inside the SRAMs
       is not analysed
   * - hold at the fast corner
     - the SRAMs' fast Liberty at -55 C, while the cells are timed at
       -40 C
   * - DRC and LVS
     - the SRAMs checked as black boxes, their inside taken from the kit
   * - bench, reset and scan simulations
     - the kit's behavioural SRAM models, without timing, which decide the
       read result of a write and a read of one address in one cycle
   * - equivalence
     - the SRAMs compared at their pins

Setup at the slow corner uses the SRAMs' slow Liberty, the same corner as
the cells.

Hand-off views
--------------

``make handoff`` writes the views of A0, B1, C0 and D0 from their routed
layouts into ``build/handoff/a0``, ``build/handoff/b1``,
``build/handoff/c0`` and ``build/handoff/d0``, and collects the timing
and IR reports of the last whole sign-off run of each beside them
(``make handoff-c0`` writes C0's alone, ``make d0-handoff`` D0's). Each
revision has:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``adccal.gds``
     - the layout, with the kit's cells and memories
   * - ``adccal.lef``
     - outline, signal pins with their layers, the TopMetal1 straps as
       power and ground pins, and Metal1 to Metal5 blocked over the whole
       outline
   * - ``adccal_slow.lib``, ``adccal_fast.lib``
     - the functional mode at the slow (1.08 V, 125 C) and fast (1.32 V,
       -40 C, memories at -55 C) corners, with ``test_mode`` and
       ``scan_en`` at 0
   * - ``adccal.v``
     - the routed netlist
   * - ``adccal_slow.spef``, ``adccal_fast.spef``
     - the routed parasitics at both corners
   * - ``func_slow.sdc``, ``func_fast.sdc``
     - the functional mode's constraints at the slow and fast corners,
       readable without sign-off (Hand-off SDC below)
   * - ``shift_slow.sdc``, ``shift_fast.sdc``
     - the same for shift mode

Timing views are written one corner per session, from an SDC without
driving cells, so that the chip supplies them. Setup and hold values in
the Liberty include the block's 5% derate, while clock-to-output arcs are
nominal and expect the chip's own derate. ``rst_adc_n`` and ``presetn`` are
bounded by ``set_max_delay`` in the SDC, not by checks, so the chip must
carry those exceptions. ``paddr[1:0]``, ``scan_en`` and ``test_mode`` have
no arcs. The Liberty views are written from the project's functional SDC
without its driving cells, in a router session that reads sign-off's
procedure file.

Each view is read back by a tool other than the router that wrote it. The
LEF's pins and outline are compared with the DEF and the GDS, the Liberty
with static timing of the netlist and SPEF at every port within 10 ps
(a fifth of the 50 ps hold uncertainty), and the netlist with the SPEF and
each hand-off SDC is timed at its corner with no unannotated driver. The
views carry the router's extraction, not sign-off's, so their worst
slacks differ from sign-off's in either direction. In release 1.7's run
(run record release-1.7) functional setup at the slow corner reads:

.. list-table::
   :header-rows: 1

   * - Revision
     - Views
     - Sign-off
   * - A0
     - +0.369 ns
     - +0.461 ns (sign-16)
   * - B1
     - +0.369 ns
     - +0.461 ns (b1-s11)
   * - C0
     - +0.345 ns
     - +0.328 ns (c0-s13)
   * - D0
     - +0.145 ns
     - +0.135 ns (d0-s14)

Hold at the fast corner reads +0.093, +0.093, +0.072 and +0.075 ns in the
views, against +0.085, +0.085, +0.063 and +0.072 ns in sign-off.

Every session that reads the project's functional SDC for D0 sets the
``clk_adc`` period to 6.25 ns first: the router session that writes the
Liberty views, the flat timing that checks them and the session that
writes the hand-off SDC. The checks of D0's flat timing and of its
functional-mode read-back fail unless ``clk_adc`` has that period. D0's
abstract is also held to C0's (Revision D0).

The LEF declares ``SYMMETRY X Y``, so the chip may mirror the block about
either axis or turn it by 180 degrees. A quarter turn is not allowed,
because it would set the Metal2 and Metal3 pins and the TopMetal1 straps
against their layers' directions.

Hand-off SDC
~~~~~~~~~~~~

The project's constraints source sign-off's procedure file by its
installation path and take the clock reference of every port budget from
its ``at_mean_arrival`` procedure. Once the clock tree is built, the
procedure picks the register whose clock arrival is nearest the mean over
the clock's registers, and every port delay of that clock counts from the
arrival at that register's clock pin (``-reference_pin``). A timer without
sign-off's file cannot read these constraints, and a timer that sees the
block through its Liberty view has no such pin.

Each hand-off SDC gives the same budgets against the clock edge at the
clock's port. OpenSTA reads the routed netlist, the hand-off SPEF of one
corner and the cell and memory Liberty of that corner, then the project's
SDC after the tree as sign-off does, and writes the constraints with
``write_sdc``. The Liberty files are those of the timing views (the flow
platform's cell Liberty, not the kit's newer release), because sign-off
times with them. The SPEF is read because the arrival is the delay of the
tree with its wires. In the written file each reference pin is replaced by
the clock arrival at that register on the delay's own side, which is how
the timer applies a reference pin. The late arrival is used for ``-max``
and the early one for ``-min``, added to input delays and taken from output
delays. For example, A0's raw codes at the slow corner get an input delay
of 2.6 ns plus the late arrival for ``-max``, and the early arrival alone
for ``-min``, whose outside delay is 0. The first lines of each file name
the reference registers and their arrivals. Both modes resolve to the same
registers and arrivals. The arrivals in release 1.7's run (run record
release-1.7), slow corner first, then fast:

.. list-table::
   :header-rows: 1

   * - Revision
     - Corner
     - ``clk_adc`` early, late (ns)
     - ``pclk`` early, late (ns)
   * - A0
     - slow; fast
     - 1.849, 2.044; 0.812, 0.898
     - 0.295, 0.326; 0.127, 0.140
   * - B1
     - slow; fast
     - 1.849, 2.044; 0.812, 0.898
     - 0.295, 0.326; 0.127, 0.140
   * - C0
     - slow; fast
     - 1.743, 1.927; 0.732, 0.810
     - 0.285, 0.315; 0.123, 0.136
   * - D0
     - slow; fast
     - 1.842, 2.036; 0.781, 0.863
     - 0.288, 0.318; 0.127, 0.140

A file holds for its own corner only. The ``clk_adc`` arrival at the slow
corner is about 1.0 ns later than at the fast corner (mean arrivals of
1.90 and 0.85 ns in A0's run sign-15), so ``func_slow.sdc`` timed at the
fast corner would delay every ``clk_adc`` input by that much and hide hold
violations at the inputs.

The arrivals come from the router's extraction in the hand-off SPEF, which
the chip times with. Sign-off extracts its own parasitics with less
capacitance, so its arrivals at the slow corner are earlier. The
difference at the reference registers was not measured. ``write_sdc``
drops the comments, so the reasons for the exceptions are those given
under Port budgets and Resets above.

Each hand-off SDC is read back by OpenSTA in a mount namespace of its own
session, in which an empty, read-only file system is laid over sign-off's
installation folder. The session first confirms that the procedure file
cannot be read. It then reads the hand-off netlist, SPEF and corner Liberty
with the SDC, writes the timing tables of the views and writes back the
constraints that it holds. ``scripts/check_handoff_sdc.py`` then requires
that every command is an SDC command and that no port delay names a
reference pin. Every port other than the clocks and the constants
``test_mode`` and ``scan_en`` must have ``-min`` and ``-max`` delays (161
ports in each mode), and the timer must hold each of the 322 delays as
written. The project's own ``constraints/func.sdc`` must fail in the same
kind of session on the line that sources the procedure file (``make
handoff-sdc-case``).

The timing tables of the views read with the hand-off SDC were not
compared with those read with the project's SDC on the released
layouts.
