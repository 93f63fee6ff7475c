synth-lags: lag count against cell count
========================================

The lag count moves the size most, so the first full RTL was synthesized
at the planned ``NUM_LAGS`` = 12 and then at 14 and 16, with the
project's synthesis script at the slow corner (4 threads). The count
includes buffers and the fourteen memories, before scan.

.. list-table::
   :header-rows: 1

   * - ``NUM_LAGS``
     - Cells
     - Flip-flops
     - Area with memories (um2)
     - Standard cells (um2)
   * - 12
     - 27,712
     - 4,355
     - 1,407,823
     - 434,316
   * - 14
     - 29,806
     - 4,567
     - 1,435,651
     - 462,143
   * - 16
     - 31,502
     - 4,761
     - 1,459,864
     - 486,356

Each pair of lags adds about 900 cells, most of them in the two 8-bit
multipliers, the 36-bit sum and the 36-bit snapshot of each lag.
``NUM_LAGS`` = 16, the top of the accepted range, comes nearest the
planned 32,000 cells and was chosen. The outline is sized from the
synthesis at 16.

The 12-lag count comes from the flow's synthesis of the full RTL, the
other two from the same script with the parameter set on the command
line. At that time the capture unit was the revision before its commit.
