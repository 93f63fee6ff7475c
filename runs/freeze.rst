freeze: RTL and outline frozen
==============================

The RTL was frozen after the first whole sign-off runs on the layout
(sign-1 and sign-2). Those runs called for no RTL change: every failure
came from the constraints, the sign-off configuration or the flow. The
frozen RTL is that of commit c4c48b5, the last commit that touches
``rtl/``.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen value
   * - ``NUM_LAGS``
     - 16
   * - cells after synthesis
     - 31,544 (4,761 flip-flops)
   * - die
     - 2041.92 x 1466.64 um, 2.9948 mm2
   * - core
     - 2011.20 x 1436.40 um, 2.8889 mm2, 1.400:1
   * - starting utilization
     - 53.0% (556,964 um2 of cells after scan and 973,508 um2 of
       memories)

The die is held by two goals of the sign-off configuration, so a run on
any other outline fails. From here on an RTL change needs a reason from
a report, a review or a failing test, and coverage runs in CI.

The cell count is sign-off's ``synth_cells`` figure of run sign-2. The
synthesis log of the same netlist reports 31,558 cells, and the
difference of 14 was not traced.
