route-3: fanout of the trunk and of kept nets
=============================================

Run route-2 met timing and the clock targets, but the final electrical report showed three nets
over the library's fanout limit of 8:

::

   Pin                     Limit Fanout  Slack
   _27547_/Y                   8     38    -30 (VIOLATED)
   clock_trunk_north_0/X       8     11     -3 (VIOLATED)
   clock_trunk_west_1/X        8      9     -1 (VIOLATED)

``_27547_`` is the ``sg13g2_inv_16`` that drives ``u_engine.frame_start``. That net is kept by
name for the B1 change and held from the floorplan on, so no repair may buffer it. The stitching
stage, which already builds the ``scan_en`` tree, now gives every kept net of more than eight
loads a buffer tree of its own. The net keeps its driver and its name, and drives only the top of
the tree. ``u_engine.frame_start`` now drives six buffers in two levels.

The two trunk nets drove their next trunk buffers, several taps and the feeds to far taps. The
clock stage now moves the taps and feeds beyond eight loads to split buffers beside the trunk
buffer. The tap balance takes up the extra stage.

==============================  ===========  ===========
Figure                          route-2      route-3
==============================  ===========  ===========
nets over fanout 8              3            0
clk_adc insertion delay, ns     2.26         2.09
clk_adc skew, ns                0.39         0.38
setup WNS, ns (extracted)       0.20         0.15
hold WNS, ns (extracted)        0.07         0.07
router markers after the ECO    0            0
==============================  ===========  ===========

Synthesis changed after this run, so route-4 repeated the stages on the new placement.
