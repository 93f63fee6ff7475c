xt-1: transitions and crosstalk exposure of the release 1.3 layouts
===================================================================

Run xt-1 timed each layout of release 1.3 (commit 02ce9a3) once more, to give the integration
notes their statement on signal transitions and crosstalk (Integration notes, Signal transitions
and crosstalk). It changed no layout and no sign-off result.

What was run
------------

``make transitions-all SIGNOFF_ROOT=D`` at commit 740481e, where D held the build folder of the
release run of release 1.3 (record release-1.3, Sign-off), so that each session read the
whole sign-off run of its revision: sign-11 (A0), b1-s7 (B1), c0-s5 (C0) and d0-s5 (D0). For
each revision one session of the open timer (``scripts/transitions.tcl``) read sign-off's own
database (``layout/final.odb``) and slow-corner SPEF (``parasitics/slow_1p08V_125C.spef``, with
sign-off's capacitance scale of 1.12), the Liberty views that sign-off reads, and the project's
functional-mode constraints with the clocks propagated, and wrote each net's slowest pin
transition, its driver, its worst setup slack and whether it holds a constant in the mode. The
layout's detailed routes gave each net's wire length. ``scripts/transition_summary.py`` added
each net's total and coupling capacitance from the same SPEF and wrote the summary. The four
sessions took about two and a half minutes on four cores.

Sign-off's own reports were read first. They hold the pin nearest its transition limit, not the
worst transition, so they could not give the figures; they served as a cross-check. Each
session's worst setup slack equals its sign-off run's (+0.320, +0.321, +0.648 and +0.244 ns),
and C0's pin nearest its limit in sign-off's report, ``_53912_/D`` at 2.461631 ns, is the
session's worst data transition (2.462 ns). A0's, B1's and D0's nearest pins are SRAM inputs
with their own 0.5952 ns limit (0.300, 0.300 and 0.341 ns).

Every driver with loads had parasitics in each session. The drivers without parasitics
(1,307 to 1,591) have no loads: spare cells and unused memory outputs.

What was not run: crosstalk analysis of any kind (no step of the flow or of sign-off has one),
and the fast and typical corners.

Results
-------

=================================  ==========  ==========  ==========  ==========
Slow corner, functional mode       A0          B1          C0          D0
=================================  ==========  ==========  ==========  ==========
worst data transition, ns          2.199       2.199       2.462       1.245
worst clock transition, ns         0.230       0.233       0.222       0.236
data nets above 1.0 ns             227         232         245         13
clock nets above 1.0 ns            0           0           0           0
constant nets above 1.0 ns         2           2           25          23
nets past the library's limit      0           0           0           0
nets within 1.0 ns of the clock    2,521       2,547       2,013       16,242
=================================  ==========  ==========  ==========  ==========

The constant nets above 1.0 ns were traced from the layout netlists through buffers and
inverters to their sources. A0's and B1's two are branches of ``scan_en``; C0's 25 are 21
tie-high nets and four branches of ``scan_en``; D0's 23 are 21 tie-high nets, one tie-low net,
and one that lies behind more than 30 buffers and inverters and was not followed to its end. The
tie nets reach the reset pins of flip-flops that have no reset.

D0's route ECO repairs transitions to 1.0 ns before its setup and hold repair. A probe session
of the flow's own timing (both corners, the flow's extraction) on D0's final database, whose
content stamp equals the release's, gave these nets::

   net12999  1.114 ns   (sign-off's extraction, this run: 1.245 ns)
   net3222   0.847 ns   (1.119 ns)
   _03295_   0.901 ns   (1.035 ns)
   net901    0.103 ns   (1.829 ns, constant)
   net1025   0.098 ns   (1.801 ns, constant)
   net682    0.085 ns   (1.742 ns, constant)

So one data net is above 1.0 ns in the flow's own timing of the finished layout, sign-off's
extraction makes these data nets 12 to 32% slower than the flow's, and the flow's timer gives
the constant nets no transition of their own. The probe was a session outside the make targets:
read the final database, read constraints/func.sdc with the clocks propagated, extract with the
platform's rules for timing, and read ``slew_max`` on every pin of these nets.

Summaries
---------

Paths shortened to the build folder. Only D0's nets above 1.0 ns are listed here; the others'
are in each summary (``build/*/reports/transitions/summary.txt``).

A0::

   Transitions and crosstalk exposure, A0, build/signoff-full
   session: functional mode, build/signoff-full/parasitics/slow_1p08V_125C.spef with build/signoff-full/layout/final.odb
   clocks: clk_adc 7.2727 ns, pclk 20.0000 ns; worst setup slack +0.320 ns
   nets: 42763 (1070 clock, 36343 data, 5350 constant in the mode, 0 without a timed pin), 2 supply nets left out; 1591 drivers without loads have no parasitics, 0 partially annotated
   library limit: default_max_transition 2.5074 ns (sg13g2_stdcell_slow_1p08V_125C)
   worst data transition: 2.199 ns  _26156_  driver _53114_/Y (sg13g2_nand4_1), 1 loads, wire 881.0 um, 113.9 fF, setup slack +0.320 ns, at u_capture.replay_code0[14]$_DFF_P_/D
   worst clock transition: 0.230 ns  clock_trunk_west_0_clock  driver clock_trunk_west_0/X (sg13g2_buf_16), at clock_trunk_west_1/A
   worst transition of a constant net: 1.241 ns  net14142  driver fanout14225/X (sg13g2_buf_1), 2 loads, wire 886.9 um, 191.3 fF, setup slack untimed, at scan_en_0_399_buffer/A
   nets above the library limit: 0
   nets above 1.0 ns: 227 data, 0 clock, 2 constant

   signal nets with the most coupling capacitance (of 36135 with parasitics)
     coupling fF  share   wire um  slew ns       slack  net (driver cell)
           255.6    66%    1672.9    0.922   +4.609 ns  net10297 (sg13g2_buf_4)
           246.0    60%    2031.7    0.858   +4.808 ns  net8683 (sg13g2_buf_4)
           229.4    64%    1612.1    1.267   +4.544 ns  net8523 (sg13g2_buf_2)
           213.4    57%    1781.8    1.030   +5.081 ns  net8517 (sg13g2_buf_4)
           211.0    43%    2923.0    1.064   +1.296 ns  _05000_ (sg13g2_inv_4)
           207.4    58%    1694.6    0.846   +5.179 ns  net8512 (sg13g2_buf_4)
           194.5    63%    1362.0    1.091   +3.561 ns  net8527 (sg13g2_buf_2)
           192.3    48%    2202.1    0.832   +1.710 ns  _04133_ (sg13g2_inv_4)
           190.4    56%    1618.9    0.880   +5.172 ns  net8537 (sg13g2_buf_4)
           183.1    43%    2400.8    0.740   +2.072 ns  clear_start (sg13g2_inv_4)

   nets within 1.0 ns of the clock (setup) with the most coupling capacitance (of 2521)
     coupling fF  share   wire um  slew ns       slack  net (driver cell)
            71.4    45%     881.8    1.128   +0.928 ns  net2441 (sg13g2_inv_1)
            69.3    52%     675.4    0.487   +0.958 ns  net8166 (sg13g2_buf_2)
            64.5    54%     534.0    1.201   +0.994 ns  _03961_ (sg13g2_nand2_1)
            64.1    43%     818.0    0.554   +0.936 ns  net8174 (sg13g2_buf_2)
            62.3    47%     645.3    0.716   +0.936 ns  _04989_ (sg13g2_nand2_2)
            31.5    48%     325.5    0.276   +0.731 ns  _01868_ (sg13g2_and3_2)
            30.0    31%     524.2    0.686   +0.870 ns  _02486_ (sg13g2_inv_1)
            29.3    36%     488.3    0.613   +0.970 ns  u_corr.snapshot[0][21] (sg13g2_sdfrbpq_1)
            26.8    53%     226.2    0.189   +0.986 ns  _00141_ (RM_IHPSG13_2P_256x32_c2_bm_bist)
            25.8    27%     535.4    1.016   +0.954 ns  _03936_ (sg13g2_nand2_1)


B1::

   Transitions and crosstalk exposure, B1, build/signoff-b1-full
   session: functional mode, build/signoff-b1-full/parasitics/slow_1p08V_125C.spef with build/signoff-b1-full/layout/final.odb
   clocks: clk_adc 7.2727 ns, pclk 20.0000 ns; worst setup slack +0.321 ns
   nets: 42797 (1070 clock, 36377 data, 5350 constant in the mode, 0 without a timed pin), 2 supply nets left out; 1550 drivers without loads have no parasitics, 0 partially annotated
   library limit: default_max_transition 2.5074 ns (sg13g2_stdcell_slow_1p08V_125C)
   worst data transition: 2.199 ns  _26156_  driver _53114_/Y (sg13g2_nand4_1), 1 loads, wire 881.0 um, 113.9 fF, setup slack +0.321 ns, at u_capture.replay_code0[14]$_DFF_P_/D
   worst clock transition: 0.233 ns  clock_trunk_west_0_clock  driver clock_trunk_west_0/X (sg13g2_buf_16), at clock_trunk_west_1/A
   worst transition of a constant net: 1.241 ns  net14142  driver fanout14225/X (sg13g2_buf_1), 2 loads, wire 886.9 um, 191.3 fF, setup slack untimed, at scan_en_0_399_buffer/A
   nets above the library limit: 0
   nets above 1.0 ns: 232 data, 0 clock, 2 constant

   signal nets with the most coupling capacitance (of 36181 with parasitics)
     coupling fF  share   wire um  slew ns       slack  net (driver cell)
           252.6    66%    1672.9    0.918   +4.602 ns  net10297 (sg13g2_buf_4)
           246.0    60%    2031.7    0.859   +4.803 ns  net8683 (sg13g2_buf_4)
           229.5    63%    1612.1    1.295   +4.520 ns  net8523 (sg13g2_buf_2)
           208.8    42%    2923.0    1.062   +1.301 ns  _05000_ (sg13g2_inv_4)
           203.8    57%    1694.6    0.840   +5.183 ns  net8512 (sg13g2_buf_4)
           202.8    55%    1781.8    1.012   +5.091 ns  net8517 (sg13g2_buf_4)
           191.2    48%    2202.1    0.830   +1.712 ns  _04133_ (sg13g2_inv_4)
           190.7    56%    1618.9    0.880   +5.172 ns  net8537 (sg13g2_buf_4)
           180.6    64%    1162.2    0.953   +4.817 ns  net10326 (sg13g2_buf_2)
           177.8    57%    1545.3    1.033   +1.238 ns  net10845 (sg13g2_buf_2)

   nets within 1.0 ns of the clock (setup) with the most coupling capacitance (of 2547)
     coupling fF  share   wire um  slew ns       slack  net (driver cell)
            71.4    45%     881.8    1.128   +0.928 ns  net2441 (sg13g2_inv_1)
            69.5    57%     534.0    1.226   +0.964 ns  _03961_ (sg13g2_nand2_1)
            69.3    52%     675.4    0.487   +0.958 ns  net8166 (sg13g2_buf_2)
            64.1    43%     818.0    0.554   +0.936 ns  net8174 (sg13g2_buf_2)
            62.3    47%     645.3    0.716   +0.935 ns  _04989_ (sg13g2_nand2_2)
            62.1    52%     544.9    1.257   +0.973 ns  _03954_ (sg13g2_nand2_1)
            55.1    50%     524.2    0.781   +0.774 ns  _02486_ (sg13g2_inv_1)
            31.5    48%     325.5    0.276   +0.724 ns  _01868_ (sg13g2_and3_2)
            29.3    36%     488.3    0.614   +0.966 ns  u_corr.snapshot[0][21] (sg13g2_sdfrbpq_1)
            28.4    29%     535.4    1.030   +0.931 ns  _03936_ (sg13g2_nand2_1)


C0::

   Transitions and crosstalk exposure, C0, build/signoff-c0-full
   session: functional mode, build/signoff-c0-full/parasitics/slow_1p08V_125C.spef with build/signoff-c0-full/layout/final.odb
   clocks: clk_adc 7.2727 ns, pclk 20.0000 ns; worst setup slack +0.648 ns
   nets: 42424 (1041 clock, 36311 data, 5072 constant in the mode, 0 without a timed pin), 2 supply nets left out; 1307 drivers without loads have no parasitics, 0 partially annotated
   library limit: default_max_transition 2.5074 ns (sg13g2_stdcell_slow_1p08V_125C)
   worst data transition: 2.462 ns  _26934_  driver _53911_/Y (sg13g2_a22oi_1), 1 loads, wire 1053.1 um, 186.4 fF, setup slack +1.659 ns, at _53912_/D
   worst clock transition: 0.222 ns  clock_trunk_west_0_clock  driver clock_trunk_west_0/X (sg13g2_buf_16), at clock_trunk_west_1/A
   worst transition of a constant net: 1.689 ns  net866  driver rebuffer866/X (sg13g2_buf_1), 8 loads, wire 1292.2 um, 225.9 fF, setup slack untimed, at u_lane_live1.sum_sample[5]$_DFF_P_/RESET_B
   nets above the library limit: 0
   nets above 1.0 ns: 245 data, 0 clock, 25 constant

   signal nets with the most coupling capacitance (of 36103 with parasitics)
     coupling fF  share   wire um  slew ns       slack  net (driver cell)
           201.1    62%    1483.9    0.621   +4.278 ns  net6343 (sg13g2_buf_4)
           200.5    50%    1956.9    0.950   +4.636 ns  net3114 (sg13g2_inv_4)
           189.2    47%    2282.8    0.751   +4.368 ns  net5914 (sg13g2_buf_4)
           182.3    38%    2793.9    1.160   +4.104 ns  net3070 (sg13g2_inv_4)
           180.7    59%    1506.1    0.577   +4.420 ns  net6341 (sg13g2_buf_4)
           180.5    64%    1208.2    1.000   +3.804 ns  net3338 (sg13g2_buf_2)
           172.4    56%    1534.8    1.080   +4.008 ns  net6340 (sg13g2_buf_2)
           171.5    65%    1095.4    0.906   +4.008 ns  u_regs.data_q[27] (sg13g2_sdfrbpq_2)
           170.5    43%    2277.2    0.810   +2.103 ns  u_regs.clear_start (sg13g2_inv_4)
           169.7    57%    1412.7    1.027   +4.122 ns  net6338 (sg13g2_buf_2)

   nets within 1.0 ns of the clock (setup) with the most coupling capacitance (of 2013)
     coupling fF  share   wire um  slew ns       slack  net (driver cell)
           112.4    58%     885.2    1.275   +0.793 ns  u_hist_s1_l1.sat_status (sg13g2_sdfrbpq_1)
            71.4    44%     849.6    0.555   +0.793 ns  net2926 (sg13g2_buf_2)
            67.2    64%     466.7    0.381   +0.981 ns  net9342 (sg13g2_inv_2)
            58.0    46%     616.6    1.769   +0.883 ns  _04941_ (sg13g2_nand3_1)
            45.8    50%     489.8    0.678   +0.902 ns  _23644_ (sg13g2_nor2_2)
            36.8    49%     361.0    0.320   +0.883 ns  net9373 (sg13g2_inv_2)
            36.7    48%     385.1    1.095   +0.793 ns  _00964_ (sg13g2_nor4_2)
            32.6    38%     479.1    0.185   +0.796 ns  _23052_ (sg13g2_inv_4)
            31.7    32%     639.3    0.357   +0.886 ns  net10296 (sg13g2_a21o_2)
            31.6    37%     567.8    0.165   +0.788 ns  net8835 (sg13g2_buf_4)


D0::

   Transitions and crosstalk exposure, D0, build/signoff-d0-full
   session: functional mode, build/signoff-d0-full/parasitics/slow_1p08V_125C.spef with build/signoff-d0-full/layout/final.odb
   clocks: clk_adc 6.2500 ns, pclk 20.0000 ns; worst setup slack +0.244 ns
   nets: 43828 (1125 clock, 37627 data, 5076 constant in the mode, 0 without a timed pin), 2 supply nets left out; 1317 drivers without loads have no parasitics, 0 partially annotated
   library limit: default_max_transition 2.5074 ns (sg13g2_stdcell_slow_1p08V_125C)
   worst data transition: 1.245 ns  net12999  driver load_slew13346/X (sg13g2_buf_1), 1 loads, wire 1136.7 um, 191.3 fF, setup slack +1.668 ns, at _54502_/D
   worst clock transition: 0.236 ns  clock_tap_20_clock  driver clock_tap_20/X (sg13g2_buf_8), at clkbuf_1_2_0_clock_tap_20_clock/A
   worst transition of a constant net: 1.829 ns  net901  driver rebuffer901/X (sg13g2_buf_1), 4 loads, wire 1243.4 um, 265.2 fF, setup slack untimed, at max_cap11087/A
   nets above the library limit: 0
   nets above 1.0 ns: 13 data, 0 clock, 23 constant
     data      1.245 ns  net12999  driver load_slew13346/X (sg13g2_buf_1), 1 loads, wire 1136.7 um, 191.3 fF, setup slack +1.668 ns
     data      1.119 ns  net3222  driver rebuffer3222/Y (sg13g2_inv_4), 4 loads, wire 2609.2 um, 463.7 fF, setup slack +3.889 ns
     data      1.071 ns  net3278  driver rebuffer3278/Y (sg13g2_inv_4), 4 loads, wire 2139.7 um, 450.3 fF, setup slack +4.042 ns
     data      1.066 ns  net6537  driver rebuffer6537/X (sg13g2_buf_2), 1 loads, wire 1394.0 um, 304.8 fF, setup slack +4.023 ns
     data      1.061 ns  net6540  driver rebuffer6540/X (sg13g2_buf_2), 1 loads, wire 1325.5 um, 283.1 fF, setup slack +4.074 ns
     data      1.035 ns  _03295_  driver _30877_/X (sg13g2_a21o_2), 5 loads, wire 1455.6 um, 298.4 fF, setup slack +1.115 ns
     data      1.013 ns  u_hist_s3_l1.older_data[18]  driver u_hist_s3_l1.older_data[18]$_DFF_P_/Q (sg13g2_sdfrbpq_1), 3 loads, wire 685.2 um, 151.5 fF, setup slack +1.623 ns
     data      1.012 ns  net4200  driver rebuffer4200/X (sg13g2_buf_1), 1 loads, wire 773.1 um, 156.2 fF, setup slack +1.575 ns
     data      1.012 ns  scan_in_7_buffered  driver scan_in_7_buffer/X (sg13g2_buf_2), 1 loads, wire 1873.3 um, 284.2 fF, setup slack +15.712 ns
     data      1.006 ns  _04092_  driver _31686_/Y (sg13g2_inv_1), 3 loads, wire 643.5 um, 148.7 fF, setup slack +1.522 ns
     data      1.006 ns  net3253  driver rebuffer3253/Y (sg13g2_inv_1), 2 loads, wire 590.2 um, 145.4 fF, setup slack +4.133 ns
     data      1.004 ns  net4900  driver rebuffer4900/X (sg13g2_buf_2), 5 loads, wire 1307.2 um, 289.0 fF, setup slack +1.192 ns
     data      1.001 ns  net7030  driver rebuffer7030/Y (sg13g2_inv_1), 2 loads, wire 613.7 um, 153.7 fF, setup slack +1.955 ns
     constant  1.829 ns  net901  driver rebuffer901/X (sg13g2_buf_1), 4 loads, wire 1243.4 um, 265.2 fF, setup slack untimed
     constant  1.801 ns  net1025  driver rebuffer1025/X (sg13g2_buf_1), 7 loads, wire 1076.6 um, 244.9 fF, setup slack untimed
     constant  1.742 ns  net682  driver rebuffer682/X (sg13g2_buf_1), 4 loads, wire 1117.6 um, 253.2 fF, setup slack untimed
     constant  1.700 ns  net1323  driver rebuffer1323/X (sg13g2_buf_1), 6 loads, wire 1128.1 um, 237.8 fF, setup slack untimed
     constant  1.583 ns  net1263  driver rebuffer1263/Y (sg13g2_inv_1), 4 loads, wire 1002.6 um, 231.1 fF, setup slack untimed
     constant  1.489 ns  net681  driver rebuffer681/X (sg13g2_buf_1), 6 loads, wire 1116.6 um, 209.4 fF, setup slack untimed
     constant  1.410 ns  net1217  driver rebuffer1217/X (sg13g2_buf_1), 6 loads, wire 890.1 um, 192.0 fF, setup slack untimed
     constant  1.387 ns  net10869  driver max_cap11096/X (sg13g2_buf_1), 2 loads, wire 857.0 um, 207.0 fF, setup slack untimed
     constant  1.295 ns  net10868  driver fanout11095/X (sg13g2_buf_1), 6 loads, wire 712.4 um, 175.5 fF, setup slack untimed
     constant  1.245 ns  net10854  driver max_cap11081/X (sg13g2_buf_1), 2 loads, wire 742.9 um, 184.4 fF, setup slack untimed
     constant  1.226 ns  net1109  driver rebuffer1109/X (sg13g2_buf_1), 8 loads, wire 615.5 um, 154.7 fF, setup slack untimed
     constant  1.225 ns  net1115  driver rebuffer1115/X (sg13g2_buf_1), 8 loads, wire 637.3 um, 157.6 fF, setup slack untimed
     constant  1.213 ns  net1349  driver rebuffer1349/X (sg13g2_buf_1), 8 loads, wire 763.8 um, 153.2 fF, setup slack untimed
     constant  1.130 ns  net12  driver rebuffer12/Y (sg13g2_inv_1), 1 loads, wire 1257.4 um, 176.4 fF, setup slack untimed
     constant  1.128 ns  net1149  driver rebuffer1149/Y (sg13g2_inv_1), 3 loads, wire 700.2 um, 163.4 fF, setup slack untimed
     constant  1.123 ns  net10853  driver fanout11080/X (sg13g2_buf_1), 3 loads, wire 805.0 um, 162.3 fF, setup slack untimed
     constant  1.118 ns  net1319  driver rebuffer1319/X (sg13g2_buf_1), 5 loads, wire 698.2 um, 154.5 fF, setup slack untimed
     constant  1.105 ns  net10867  driver max_cap11094/X (sg13g2_buf_1), 1 loads, wire 689.4 um, 167.6 fF, setup slack untimed
     constant  1.091 ns  net1409  driver rebuffer1409/Y (sg13g2_inv_1), 5 loads, wire 754.8 um, 142.5 fF, setup slack untimed
     constant  1.074 ns  net1339  driver rebuffer1339/X (sg13g2_buf_1), 8 loads, wire 771.5 um, 132.1 fF, setup slack untimed
     constant  1.068 ns  net554  driver rebuffer554/Y (sg13g2_inv_2), 6 loads, wire 1467.5 um, 291.2 fF, setup slack untimed
     constant  1.066 ns  net680  driver rebuffer680/X (sg13g2_buf_1), 3 loads, wire 689.4 um, 156.7 fF, setup slack untimed
     constant  1.052 ns  net1122  driver rebuffer1122/X (sg13g2_buf_1), 5 loads, wire 707.6 um, 141.5 fF, setup slack untimed

   signal nets with the most coupling capacitance (of 37428 with parasitics)
     coupling fF  share   wire um  slew ns       slack  net (driver cell)
           236.1    56%    1935.2    0.762   +3.392 ns  net3419 (sg13g2_buf_4)
           226.8    67%    1428.3    0.753   +1.756 ns  _04169_ (sg13g2_inv_4)
           226.7    50%    2139.7    1.071   +4.042 ns  net3278 (sg13g2_inv_4)
           220.2    48%    2316.8    0.897   +2.892 ns  net5968 (sg13g2_buf_4)
           215.1    55%    1852.3    0.686   +2.964 ns  net3481 (sg13g2_buf_4)
           214.6    57%    1904.7    0.828   +1.324 ns  net4897 (sg13g2_buf_4)
           212.1    56%    1718.8    0.682   +3.255 ns  net3421 (sg13g2_buf_4)
           211.2    61%    1557.5    0.618   +3.546 ns  net5962 (sg13g2_buf_4)
           209.0    55%    1792.1    0.784   +4.458 ns  net3135 (sg13g2_inv_4)
           203.3    57%    1594.2    0.678   +3.136 ns  net3469 (sg13g2_buf_4)

   nets within 1.0 ns of the clock (setup) with the most coupling capacitance (of 16242)
     coupling fF  share   wire um  slew ns       slack  net (driver cell)
           196.6    52%    1865.3    0.803   +0.717 ns  net6113 (sg13g2_buf_4)
           191.4    74%    1022.2    0.863   +0.951 ns  _04008_ (sg13g2_inv_2)
           183.0    73%     990.3    0.849   +0.893 ns  net9969 (sg13g2_buf_2)
           181.5    70%    1112.9    0.873   +0.738 ns  net12729 (sg13g2_buf_2)
           172.7    73%     936.5    0.817   +0.829 ns  _03962_ (sg13g2_inv_2)
           167.8    74%     888.4    0.757   +0.915 ns  net13062 (sg13g2_buf_2)
           167.7    69%    1002.5    0.816   +0.709 ns  net13060 (sg13g2_buf_2)
           165.4    48%    1932.8    0.713   +0.784 ns  net10327 (sg13g2_buf_4)
           165.3    75%     863.7    0.745   +0.879 ns  net13063 (sg13g2_buf_2)
           159.1    69%     971.2    0.773   +0.765 ns  net13061 (sg13g2_buf_2)

   nets named
     _05100_: slew 0.119 ns, wire 7.8 um, 1.5 fF of which 0.4 fF coupling, setup slack +0.817 ns, driver _32697_/Y (sg13g2_nand3_1)
     net13078: slew 0.392 ns, wire 728.6 um, 113.2 fF of which 23.1 fF coupling, setup slack +0.817 ns, driver load_slew13425/X (sg13g2_buf_2)


