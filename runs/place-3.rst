place-3: setup repair at placement
==================================

Run place-2 placed the first full synthesis (27,712 cells) with timing-driven global placement
and design repair only. It missed the functional clock by 0.71 ns at the slow corner, with six
failing endpoints, all register file read data:

::

   u_regs.data_q[21]$_DFFE_PP_/D    required 6.69   arrival 7.40   slack -0.71
   u_regs.data_q[17]$_DFFE_PP_/D    required 6.69   arrival 7.38   slack -0.69
   u_corr.product[10][15]$_DFF_P_/D required 6.69   arrival 6.79   slack -0.10

The worst path reads a histogram count into the register file. It leaves ``u_regs`` at the top of
the corridor, passes a chain of six ``rebuffer`` cells left by the placer's own repair, and then
one ``sg13g2_a22oi_1`` drives 0.152 pF at 1.97 ns of slew and takes 1.53 ns, followed by a
``nand3`` at 2.21 ns. The net runs about 800 um to the histogram column. Its slew and load are
within the Liberty limits, so design repair leaves it alone, and only a timing repair buffers it.

The placement stage now runs ``repair_timing -setup`` after ``repair_design`` and legalizes
afterwards. The repair removed 588 buffers, inserted 452 and resized 3,098 cells.

=============  ========  ========  =================
Run            WNS ns    TNS ns    Endpoints failing
=============  ========  ========  =================
place-2        -0.71     -3.58     9
place-3        0.00      0.00      0
=============  ========  ========  =================

The worst endpoint of each unit in place-3 and place-4 is ``u_regs`` (0.25 ns), then
``u_lane_live0`` (0.79), ``u_corr`` (0.80), ``u_hist_s1_l0`` (0.81), ``u_engine`` (0.90) and
``u_hpf`` (0.92). The first run, place-1, met -0.13 ns on a synthesis with no input budget on the
resets, which gave a different netlist, so it does not compare with these.

Not checked in this run: hold (-0.45 ns at the histogram memories' ``B_DIN`` pins with ideal
clocks, to be repaired after the clock tree), the shift mode, routing and congestion.
