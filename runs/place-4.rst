place-4: the platform's technology LEF
======================================

The first early sign-off run (``make early`` at 246e0c9) could not read the placed DEF:

::

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

The flow had read the kit's technology LEF, whose generated via rule from Metal5 to TopMetal1 is
``viaTop1Array``. Sign-off reads the flow platform's technology LEF, which names that rule
``viagen56`` and also differs in the TopMetal1 pitch (2.28 um against 3.28 um). The grid's vias
in the DEF named a rule that sign-off's session did not have.

Synthesis and every layout stage now read the platform's technology and cell LEF, and the kit's
LEF only for the two memories. The timing did not move.

=======  ================================================  ======  ======
Run      Early sign-off                                    WNS ns  TNS ns
=======  ================================================  ======  ======
place-3  error in placement, sdc, constrained, exceptions  0.00    0.00
place-4  partial: lock, sdc, constrained, exceptions pass  0.00    0.00
=======  ================================================  ======  ======

The early run notes that ``presetn`` and ``rst_adc_n`` are timed by their maximum delay alone.
