rc-1 and xt-4: the flow's parasitics against sign-off's, and the repair margin of C0 and D0
===========================================================================================

Run xt-2 found sign-off's transitions up to 1.634 times the flow's on its own extraction, and
release 1.4 built C0 and D0 with a repair margin of 39% to cover the difference. Run rc-1 looked
for its cause on release 1.4's final C0 layout. It compared four sets of parasitics of the same
database: sign-off's slow-corner SPEF from run c0-s8, the flow's extraction as the route ECO and
the finish stage make it, and the placement and global-route estimates. Each net's total
resistance and capacitance were fitted by least squares to its routed length on each metal layer
and its vias on each cut layer, taken from the final DEF (42,430 nets). Run xt-4 repeated run
xt-2's ratio on release 1.4's C0 and D0 layouts, before and after the fix (commit 1075c1a).

Cause
-----

The platform's ``setRC.tcl`` gives every via 2 ohm (``set_layer_rc -via Via1 -resistance
2.0E-3``, in kohm), a tenth of the technology LEF's cut resistance. ``set_layer_rc`` does more
than set the estimates: it writes the value into the database's technology. The flow's
extraction takes via resistance from the database's cut layers and metal resistance from the
rules file. The placement stage is the first to read ``setRC.tcl``, and every later database
keeps the value, so the route ECO and the finish stage extracted every via at a tenth of its
resistance. Sign-off's extraction sets each cut layer back to the LEF's value before it extracts
with the same rules file.

Via resistance in the databases of release 1.4's C0 build, ohm per cut:

===============================================  ============  =======  =======
Databases                                        Via1 to Via4  TopVia1  TopVia2
===============================================  ============  =======  =======
floorplan to power grid                          20.0          4.0      2.2
placement and every later stage, final included  2.0           0.4      0.22
===============================================  ============  =======  =======

Net ``_00100_`` (an SRAM's ``A_DOUT[26]`` to a flip-flop, one Metal3 and two Metal2 segments,
two Via2 and one Via1) shows the effect. It has 17.0 ohm in the flow's extraction, 71.4 ohm in
sign-off's and 71.0 ohm in the flow's extraction with the cut layers at the LEF's values. Vias
carry about 6.0 of the 7.2 Mohm that sign-off's SPEF holds summed over all nets, so at a tenth of
their value the flow saw about a quarter of sign-off's resistance. Wire capacitance agrees far
better.

Resistance and capacitance per um of routed wire (ohm/um, fF/um) and per via (ohm), fitted over
every routed net. The rows of the estimates give the values that they use.

=======================================  ======  =======  =======  =======  =======  =======  =======  ======  =====
Parasitics                               M1      M2       M3       M4       M5       Via1     Via2     Via3    Via4
=======================================  ======  =======  =======  =======  =======  =======  =======  ======  =====
routed length (um) or vias               58,086  572,936  981,630  459,431  401,173  144,295  125,825  22,516  9,032
sign-off, resistance                     0.688   0.444    0.442    0.440    0.440    20.1     20.1     20.1    20.1
flow's extraction, resistance            0.691   0.445    0.420    0.433    0.439    1.8      2.3      1.1     2.9
the same, cut layers at the LEF's value  0.692   0.445    0.420    0.433    0.438    19.8     20.3     19.1    20.9
sign-off, capacitance                    0.108   0.223    0.161    0.191    0.157
sign-off typical corner, capacitance     0.097   0.199    0.144    0.170    0.140
flow's extraction, capacitance           0.099   0.207    0.145    0.172    0.138
estimates of ``setRC.tcl``, resistance   8.546   2.535    1.543    0.631    0.684    2        2        2       2
estimates of ``setRC.tcl``, capacitance  0       0.169    0.183    0.166    0.086
=======================================  ======  =======  =======  =======  =======  =======  =======  ======  =====

Sign-off's slow SPEF is the typical extraction with its capacitance unit scaled by 1.12 (fast by
0.88), so its resistances are the same at every corner. The global-route estimate applies the per-
layer values above to the guides, which read Metal1 to Metal3 at 3.5 to 12 times sign-off's
resistance and every via at a tenth. The placement estimate uses one signal wire (2.073 ohm/um and
0.173 fF/um) along a Steiner tree with a Via1 at each pin. Sign-off's nets of 200 um or more of
Steiner length fit 1.066 ohm/um and 0.199 fF/um with 20 ohm at each pin, so the platform's value
reads long placed wires at about twice sign-off's resistance.

Per-net totals over the 38,360 nets that every file holds, as a fraction of sign-off's slow SPEF:

===============================================  ======  =========  ======  =========
Parasitics                                       R, sum  R, median  C, sum  C, median
===============================================  ======  =========  ======  =========
sign-off, typical corner                         1.000   1.000      0.893   0.893
flow's extraction                                0.237   0.165      0.916   0.954
flow's extraction, ``flow/rc.tcl``               0.993   0.993      0.916   0.954
placement estimate, ``setRC.tcl``                0.721   0.397      0.920   0.966
placement estimate, ``flow/rc.tcl``              0.750   0.681      1.053   1.107
global-route estimate, ``setRC.tcl``             0.535   0.402      0.865   0.958
global-route estimate, ``flow/rc.tcl``           1.195   1.166      1.074   1.083
===============================================  ======  =========  ======  =========

Ruled out: the units (both files give R_UNIT 1 OHM, and C_UNIT was applied), the rules file
(the PDK's copy is byte for byte the platform's), extraction for timing (the same totals with and
without ``-for_timing``), the corner (sign-off's three SPEF files have equal resistances) and
sign-off's merging of small resistors at 50 ohm (with the LEF's cut values the flow's total is
within 1% of sign-off's). The timer's reading of the extraction was ruled out too, because the
flow's slews move with the via values. An extraction of the final database without ``setRC.tcl``
gives the same SPEF as one with it, which shows that the value is carried in the database.

The comparison also found a fault in run xt-2's method. An estimate taken after an extraction in
the same session follows the extraction's rules file, not ``setRC.tcl`` (the placement estimate
then holds 0.25 of sign-off's resistance instead of 0.72). The slew ratio had extracted first, so
xt-2's placement and global-route columns did not show the estimates that the stages use. The
ratio now takes both estimates before the extraction (commit 81a8f03).

Fix
---

A new setting, ``rc_values``, names a file that the stages source after the platform's
``setRC.tcl``: placement, the spares, stitch, clock tree, global route, route, route ECO and
finish stages, the timing report, the clock check and the slew ratio. It is empty by default, so
A0 and B1 keep 2 ohm vias and build as released. C0 sets it to ``flow/rc.tcl`` and D0 inherits
it. The file is one of C0's and D0's settings files, so their stages rebuild when it changes.

``flow/rc.tcl`` sets every via to the LEF's resistance (20 ohm for Via1 to Via4, 4 ohm for
TopVia1, 2.2 ohm for TopVia2), which corrects the extraction of the route ECO and the finish
stage and the via part of both estimates. It then sets fitted wire values for the estimates
(clock wires keep ``setRC.tcl``'s). ``make c0-rc-fit`` writes them from sign-off's slow SPEF, the
routed DEF and the flow's placement estimate of the same layout (``scripts/rc_fit.py``), so they
include sign-off's slow-corner scaling of capacitance:

=============================  ========  =====
Layer                          ohm/um    fF/um
=============================  ========  =====
Metal1                         0.688     0.109
Metal2                         0.444     0.223
Metal3                         0.442     0.161
Metal4                         0.440     0.191
Metal5                         0.440     0.157
signal wire, placement         1.066     0.198
=============================  ========  =====

The per-layer fit takes the 40,107 routed nets of run c0-s8 that have a placement estimate (the
estimate leaves out 2,323 constant nets), the signal wire the 2,236 of them with 200 um or more of
Steiner length. The script, run again on the same files, prints exactly the values of
``flow/rc.tcl``. The same fit on D0's layout (run d0-s9) gives each layer within 3% and a signal
wire of 1.142 ohm/um and 0.205 fF/um.

xt-4: the ratio before and after
--------------------------------

Run xt-4 is run xt-2's ratio of sign-off's transition to the flow's, data nets only, on the final
layouts of release 1.4 against the per-net tables of runs c0-s8 and d0-s9 (``make c0-slew-ratio``,
``d0-slew-ratio``). Before is release 1.4's settings with the estimates taken ahead of the
extraction, as the stages take them. After is the same with ``flow/rc.tcl``. The columns give the
nets, the median, the 90th and 99th percentiles and the largest ratio.

========  ============  =========  =====  ================================  ================================
Revision  Parasitics    Sign-off   Nets   Before                            After
========  ============  =========  =====  ================================  ================================
C0        extraction    0.3 ns up  3,061  1.070  1.131  1.235  1.942        1.066  1.115  1.141  1.191
C0        extraction    0.6 ns up  39     1.124  1.148  1.171  1.171        1.111  1.133  1.139  1.139
C0        global route  0.3 ns up  3,061  1.151  1.512  1.836  2.785        0.967  1.109  1.255  2.501
C0        global route  0.6 ns up  39     1.425  1.896  2.050  2.050        1.074  1.246  1.461  1.461
C0        placement     0.3 ns up  3,061  1.051  1.314  1.901  4.192        0.972  1.201  1.833  3.875
C0        placement     0.6 ns up  39     1.340  1.999  2.495  2.495        1.199  1.821  2.247  2.247
D0        extraction    0.3 ns up  3,015  1.068  1.129  1.348  1.859        1.064  1.106  1.130  1.155
D0        extraction    0.6 ns up  56     1.108  1.147  1.859  1.859        1.102  1.116  1.137  1.137
D0        global route  0.3 ns up  3,015  1.134  1.512  1.868  3.122        0.945  1.099  1.271  2.575
D0        global route  0.6 ns up  56     1.370  1.777  2.221  2.221        1.016  1.214  1.405  1.405
D0        placement     0.3 ns up  3,015  1.061  1.356  2.211  4.355        0.981  1.241  2.057  4.810
D0        placement     0.6 ns up  56     1.393  2.214  3.517  3.517        1.251  2.031  3.458  3.458
========  ============  =========  =====  ================================  ================================

The vias alone give the after rows of the extraction and leave the estimate rows within 0.01 of
before, so the fitted wire values are what move the estimates. In xt-2's order, with the
extraction first, the estimate rows had read closer to sign-off (C0's global route at 1.612 and
its placement at 2.148 over nets of 0.6 ns or more).

Release 1.4's largest ratio, 1.859 on D0's ``net7726``, lies above xt-2's 1.634. That net (an
``sg13g2_inv_4`` driving one flip-flop of ``u_hist_s3_l0``) was 0.398 ns in the flow and
0.741 ns in sign-off, so a net repaired to 0.61 ns on the same wires could have passed 1.0 ns.
With ``flow/rc.tcl`` the flow reads it at 0.672 ns.

Margin
------

With R the largest ratio on the flow's extraction over data nets at 0.6 ns or more in C0 and D0,
the repair target is 1.0 / R. The slew ratio prints::

   stage                           nets       R  target ns  margin %  net
   the flow's extraction             39   1.139      0.878        13  net9353

for C0, and 1.137 (``net12695``) for D0. 1 - 1/1.139 is 12.2%, rounded up to 13%, a target of
0.87 ns (``slew_margin 13`` in C0's settings, down from 39%). Over nets at 0.3 ns or more the
largest ratio is 1.191 (C0), which would give 17%. What remains is mostly capacitance. The flow's
extraction holds 8.4% less in total than sign-off's slow SPEF, whose 1.12 scaling the flow does
not apply, and the two timers differ (sign-off's table comes from the open timer, the flow's from
the router's).

Not checked
-----------

- No layout was rebuilt. The ratio and the 13% margin come from layouts repaired to 0.61 ns, so
  only 39 (C0) and 56 (D0) data nets reach 0.6 ns in sign-off. A layout repaired to 0.87 ns will
  have many more nets near the limit, and its ratio must be measured again (``make
  c0-slew-ratio``, ``c0-transitions``) after the rebuild.
- The effect of the new values on placement, the clock tree, setup and hold repair and D0's read
  clock trims was not run. The clock check now extracts with 20 ohm vias, so ``make
  d0-check-clock`` will give other figures.
- The flow's extraction capacitance was not scaled to sign-off's slow corner. The estimates use
  slow-corner capacitance at both corners, as ``setRC.tcl``'s values did, so hold estimates at the
  fast corner see about 12% more wire capacitance than sign-off's fast SPEF.
- Clock wire values were left at ``setRC.tcl``'s, and clock nets were not compared after the
  change.
- The placement estimate's largest ratios (up to 3.5 over nets at 0.6 ns, D0's ``net7726``) were
  not diagnosed. They are probably nets routed round the SRAMs, which a Steiner tree cannot follow.
- The tie-cell trial and the trial timing still use ``setRC.tcl`` alone.
- ``scripts/rc_fit.py`` has no bad case. It refuses an unreadable file and a layout with fewer than
  80% of its routed nets estimated.
- A0 and B1 were not rebuilt. Their settings leave ``rc_values`` empty, and a session with A0's
  settings keeps 2 ohm vias.
