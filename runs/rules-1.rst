rules-1: C0 and D0 rebuilt to the 1.0 ns transition rule and local tie cells
=============================================================================

C0 and D0 were built again from their unchanged synthesis with the transition rule
(``constraints/transition.sdc``), the 39% repair margin of run xt-2 and the tie cells of
runs ct-1 and ct-2. Each run below changed one cause; the figures are the flow's at each
stage unless a sign-off run is named.

c0-3 and d0-r9: the first builds (commit 0976a19)
--------------------------------------------------

After placement C0 had six data nets above the 0.61 ns target (worst 0.948 ns,
``_04885_``, a ``sg13g2_nand3_1`` with one load 374 um away) and D0 four, two of them
above 1.0 ns (``sg13g2_inv_1`` driving 370 um). The placement log shows why: the slew
repair had met the target, then setup repair downsized 1,315 cells and legalizing moved
cells by up to 135 um (C0) and 131 um (D0). The gates are in the gradient engine, with
inputs from rows 300 um apart. C0 went on to a routed layout with setup +0.33 ns and hold
+0.06 ns and no net above the target on the flow's extraction. D0 stopped at global
routing, where the repairs and the incremental route left setup at -0.471 ns, 14 nets above
the target and 6 above 1.0 ns on the estimate.

Fix: the placement stage repairs slews again after legalizing (commit e34c35e), and the
global-route stage reports its worst setup paths.

c0-4 and d0-r10 (commit e34c35e)
--------------------------------

No data net above the target after placement in either revision. C0's sign-off run c0-s6
(slack, electrical, sdc) passed with setup +0.589 ns and hold +0.077 ns, and its whole run
c0-s7 gave SIGNOFF PASS. D0's partial sign-off d0-s6 passed with setup +0.276 ns and hold
+0.069 ns, but the project's clock check failed its routed layout::

   FAIL u_capture.u_sram_f0_1.u_mem/A_CLK leads its read registers by 0.203 ns, outside 0.15 to 0.20
   FAIL u_capture.u_sram_f0_2.u_mem/A_CLK leads its read registers by 0.214 ns, outside 0.15 to 0.20
   FAIL u_capture.u_sram_f0_3.u_mem/A_CLK leads its read registers by 0.210 ns, outside 0.15 to 0.20

The tree stage had measured those leads at 0.22 to 0.26 ns and found no choice nearer:
the chains of cells it chooses from jump from one buffer (0.155 ns) to two (0.32 ns), and
the route ECO's trim had none either.

d0-r11 and d0-r12: D0's read clock chains
-----------------------------------------

Run d0-r11 added a drive-1 inverter pair (taken at 0.18 ns) and chains of two and three weak
buffers. The pair measured like one buffer, so the four capture memories of the first
column still ended 0.208 to 0.221 ns early at the tree; the run was stopped there. Run
d0-r12 (commit ed3c70b) added a drive-1 inverter before one of drive 4 or 8 (0.19 and
0.27 ns, the cells' delay at the slow corner times the 1.3 of the measured pairs) and took
the drive-1 pair at its measured 0.15 ns. Every read clock then led by 0.155 to 0.191 ns on
the routed layout, with setup +0.08 ns and hold +0.01 ns in the flow. Its partial sign-off
d0-s7 passed with setup +0.145 ns and hold +0.070 ns, and the whole run d0-s8 gave SIGNOFF
PASS. ``make d0-routed-checks`` passed: 8 chains shift, ``clk_adc`` 2.061 ns of insertion
delay and 0.450 ns of skew over 4,807 sinks, write clocks -0.067 to -0.020 ns against their
update registers, 56 spare groups at 2.27% with the farthest cell 141.0 um away, the
routed netlist equivalent to D0's RTL and four-state reset passing at 6.25 ns.

Results
-------

Whole sign-off runs of release 1.3 (c0-s5, d0-s5) and of the rebuilt layouts (c0-s7 on
c0-4, d0-s8 on d0-r12), as ``scripts/figure_table.py`` prints them:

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

Transitions on sign-off's extraction at the slow corner (``make transitions`` on the partial
runs c0-s6 and d0-s7, which hold the same layouts as c0-s7 and d0-s8):

=================================  ===========================  ===========================
                                   C0 (c0-s6)                   D0 (d0-s7)
=================================  ===========================  ===========================
worst data transition              0.700 ns, ``net9353``        0.749 ns, ``net13742``
worst clock transition             0.194 ns                     0.202 ns
worst constant net (scan enable)   0.627 ns                     0.712 ns
nets above 1.0 ns                  0                            0
=================================  ===========================  ===========================

Constant pins (``make c0-constants``, ``d0-constants`` on the same runs): no buffer or
inverter on a tie-rooted net, 2,095 (C0) and 2,068 (D0) tie cells outside the spare groups,
at most eight loads each, the farthest pin 43.4 um (C0) and 46.3 um (D0) from its tie cell.

Congestion: the global route of every run had no overflow past the real capacity. After the
repairs, the incremental route of c0-4 left one gcell edge over the adjusted capacity and
d0-r12 88 edges by 131 tracks, each with free tracks (release 1.3's D0: 106 edges by 134
tracks). Placed utilization of the regions (floorplan check) fell in the channels, since the
tied SRAM pins now share tie cells, and rose in the south-west block:

==========================  ===========  ===========  ===========  ===========
Placed utilization          C0, rel 1.3  C0, c0-4     D0, rel 1.3  D0, d0-r12
==========================  ===========  ===========  ===========  ===========
south-west block            53.0%        56.0%        53.4%        56.0%
south band                  46.6%        51.5%        47.9%        51.0%
corridor                    52.8%        55.1%        52.5%        55.4%
histogram channels          58.3-59.8%   48.7-50.9%   58.5-59.7%   49.5-50.7%
capture channels            54.4-55.8%   48.2-48.8%   54.6-60.6%   49.4-51.5%
==========================  ===========  ===========  ===========  ===========

Router violations and DRC violations are 0 in every routed run.

What stayed open: D0's setup slack is +0.145 ns, against +0.244 ns in release 1.3. Its
worst path in d0-s8 is the histogram update loop of ``u_hist_s3_l0``, from
``hit_older_3`` through a ``sg13g2_a22oi_1`` to the memory's write data; the SRAM reads
follow at +0.279 ns. The cause of the loss was not traced. The buffers on the scan enable
(about 1,900) were not reduced; they meet the rule.
