Integration notes
=================

The receiver carries two instances of ``adccal``, one beside each ADC.
Each instance is a hard block with its own clock and reset ports, and
the two share nothing but the APB bus and the supplies.

Placement at the top
--------------------

The block expects the ADC to abut its south-west corner, where the
clock and raw codes enter within 300 um of the corner on the south
edge. The corrected samples leave on the east edge between 40 and
260 um above the south edge, toward the down-converter. The APB pins
lie on the north edge over the logic corridor, and the test ports on
the west edge. A mirrored copy for the second ADC must keep these
sides, so the second instance is placed in R0 or MY with the ADC moved
to match.

Clocks
------

``clk_adc`` is the ADC's divided clock at 137.5 MHz, taken straight at
the port. The raw codes are timed against it with 2.6 ns of input delay
and the corrected samples with 3.3 ns of output delay, both counted
from the mean clock arrival at the block's port registers. The block's
insertion delay is at most 3.0 ns, which the top must allow for when it
balances ``clk_adc`` against the ADC's launch and the down-converter's
capture. ``pclk`` is asynchronous and may run at any rate up to 50 MHz.
In shift mode both clock ports run at up to 25 MHz.

Resets
------

``rst_adc_n`` and ``presetn`` may be asserted at any time and
independently. Each must be held for at least 60 ns while both clocks
run. After ``rst_adc_n`` the block clears its histograms by itself and
starts calibrating once a full frame has been captured, about 1,050
cycles after the raw stream starts.

Test
----

``test_mode`` is 0 in the application. The scan chains are
``scan_in[6:0]`` to ``scan_out[6:0]`` on ``clk_adc`` and ``scan_in[7]``
to ``scan_out[7]`` on ``pclk``. The chains' lengths and order are in the
hand-off netlist.

Supplies
--------

The block's supply pins are TopMetal1 straps across the whole core,
``VDD`` and ``VSS``, with the SRAM arrays' ``VDDARRAY`` on ``VDD``. The
chip's grid joins them from TopMetal2, which the block leaves free. The
block's own static drop is at most 3% of the supply on each rail, and
the chip's grid down to the straps must hold its share of the total
budget. The block's drop figures take the chip's TopMetal2 straps as
crossing the block about every 355 um, with a feed point on each
TopMetal1 strap under every crossing. A sparser chip grid raises the
block's drop and must be checked at the top.

Hand-off views
--------------

``make views`` writes the GDS, the LEF abstract, Liberty for the slow,
typical and fast corners, the netlist, the SPEF and the SDC of each
revision. Timing views are written one corner per session, from an SDC
without driving cells, so that the fast view does not carry the slow
corner's clock-to-output.
