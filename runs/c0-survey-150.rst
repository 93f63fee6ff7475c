c0-150: C0 at 150 MHz
=====================

Run c0-150 times C0's routed database of release 1.1 (commit 46df89d) with ``clk_adc`` at
6.6667 ns, the clock of a 300 MS/s ADC, in place of 7.2727 ns. Every other constraint, derate and
uncertainty is the one signed off in run c0-s3. The timer reads the routed DEF with the LEF and
Liberty views that sign-off reads, the SPEF that c0-s3 extracted at each corner and the functional
SDC, and times it with propagated clocks, on-chip variation and recovery, removal and gating
checks. The period is changed in a copy of the SDC in build/survey, and the summary refuses a copy
that differs from constraints/func.sdc in any other line. One session runs at each corner with the
signed-off period and one with the new period. ``make survey-c0`` rebuilds all four, given the
database (``SURVEY_DB``) and the sign-off run (``SURVEY_SIGNOFF``), in about a minute.

The survey changes no design file and no constraint.

Reproduction
------------

The sessions at 7.2727 ns give c0-s3's figures to the last digit of its report, with the same
23,348 endpoint rows:

::

   PASS reference setup: build/survey/signed_slow.tsv: 0.648071 ns, sign-off 0.648071 ns
   PASS reference hold: build/survey/signed_fast.tsv: 0.090203 ns, sign-off 0.090203 ns
   PASS survey SDC: build/survey/func_survey.sdc changes the period of clk_adc alone
   PASS survey endpoints: build/survey/survey_slow.tsv: 23348 endpoints, 23348 signed off

Results
-------

No endpoint fails at either corner. C0 meets 150 MHz at the slow corner by 42 ps.

======  =====  =================  ==========  ==========  ==================
Corner  Check  7.2727 ns (c0-s3)  6.6667 ns   TNS ns      Failing endpoints
======  =====  =================  ==========  ==========  ==================
slow    setup  +0.648             +0.042      0.000       0
slow    hold   +0.316             +0.316      0.000       0
fast    setup  +3.056             +2.450      0.000       0
fast    hold   +0.090             +0.090      0.000       0
======  =====  =================  ==========  ==========  ==================

The setup slack of every path from ``clk_adc`` to ``clk_adc`` falls by exactly the 0.606 ns
difference in period (10,021 setup, 1,155 recovery and 36 output endpoints at the slow corner).
The ``pclk`` paths and the paths under the SDC's fixed path delays keep their slack (181 setup,
42 recovery and 35 output endpoints). At 95 endpoints the worst path was a fixed path delay before
and a ``clk_adc`` check after, so their slack falls by 0.148 to 0.605 ns. Hold checks compare
edges of one clock and do not move.

Setup at the slow corner, by the unit of the endpoint:

==============  =========  =======  ============  ========  ========================================
Unit            Endpoints  Failing  Under 0.1 ns  Worst ns  Worst path
==============  =========  =======  ============  ========  ========================================
``u_hpf``       278        0        3             +0.042    ``u_hpf.past`` to ``u_hpf.scaled1``
``u_engine``    1,755      0        2             +0.047    ``u_engine.lag_q`` to ``u_engine.a_plus_q``
``u_corr``      3,849      0        1             +0.089    ``u_corr.load_sums`` to ``u_corr.snapshot``
``u_capture``   1,031      0        0             +0.129    SRAM ``u_sram_f0_3`` to ``pin_data``
``u_regs``      240        0        0             +0.187    ``sat_status`` of a bank to ``data_q``
``u_hist_*``    2,664      0        0             +0.215    ``recent_wen`` to the SRAM's write data
lanes           966        0        0             +0.337    ``term`` to ``sum_clip``
ports           71         0        0             +1.281    ``index_1`` of a bank to ``scan_out``
others          711        0        0             +1.328    ``u_apb.acc_req_q`` to ``u_gains.gain3``
==============  =========  =======  ============  ========  ========================================

Setup at the slow corner, by path class. The shortest period is the ``clk_adc`` period at which the
class's worst path that moves with the period would reach zero slack.

======================  =========  =======  ========  ===============  ============================================
Class                   Endpoints  Failing  Worst ns  Shortest period  Worst path
======================  =========  =======  ========  ===============  ============================================
filter                  274        0        +0.042    6.625 ns         ``u_hpf.past`` to ``u_hpf.scaled1``
gradient engine         1,522      0        +0.047    6.619 ns         ``u_engine.lag_q`` to ``u_engine.a_plus_q``
correlator              3,251      0        +0.089    6.577 ns         ``u_corr.load_sums`` to ``u_corr.snapshot``
SRAM read               448        0        +0.129    6.538 ns         capture SRAM to ``u_capture.pin_data``
histogram update loop   1,160      0        +0.215    6.452 ns         ``recent_wen`` to the SRAM's write data
correction lanes        932        0        +0.337    6.330 ns         ``u_lane_cal1.term`` to ``sum_clip``
capture read mux        45         0        +0.704    5.963 ns         ``pin_bank`` to ``replay_code0``
port paths              158        0        +1.281    5.386 ns         ``index_1`` of a bank to ``scan_out``
clock gating            2          0        +1.732    4.934 ns         ``u_apb.acc_req_q`` to the gain clock gate
reset release           1,197      0        +1.862    2.358 ns         ``rst_adc_n`` to its synchronizer
clock crossings         42         0        +2.083    fixed bound      ``u_apb.addr_q`` to ``u_regs.done_q``
other                   2,534      0        +0.187    6.480 ns         ``sat_status`` of a bank to ``u_regs.data_q``
======================  =========  =======  ========  ===============  ============================================

The endpoint's own unit and the two ends of its worst path decide the class. A path that starts on
an SRAM is an SRAM read. The histogram update loop runs inside one bank to its SRAM or to the
registers of the writes in flight. The capture read mux runs from the pin registers of
``u_capture`` to its replay registers. Ports, crossings between the clocks, reset release and the
clock gates' enables take precedence over the units. The worst reset path is under the SDC's fixed
bound, and the shortest period is that of the worst recovery check against ``clk_adc``.

At the fast corner the hold slack is that of c0-s3 at every endpoint. The worst is +0.090 ns into
the scan input of ``u_corr.snapshot[14][20]``, and six endpoints in ``u_corr``, ``u_engine`` and
the lanes are under 0.1 ns. Setup at the fast corner is +2.450 ns at ``scan_out[5]``.

Ten worst paths
---------------

Setup at the slow corner with ``clk_adc`` at 6.6667 ns. Depth counts the cells on the data path
after the launching register or SRAM, with the buffers and inverters among them in parentheses.

=====  ===============================  ===================================  ========  ==========  ==================
Rank   Start                            End                                  Slack ns  Depth       Class
=====  ===============================  ===================================  ========  ==========  ==================
1      ``u_hpf.past[2][0]``             ``u_hpf.scaled1[14]``                +0.042    29 (3)      filter
2      ``u_hpf.past[2][0]``             ``u_hpf.scaled1[13]``                +0.042    29 (3)      filter
3      ``u_engine.lag_q[2]``            ``u_engine.a_plus_q[35]``            +0.047    24 (2)      gradient engine
4      ``u_hpf.past[2][0]``             ``u_hpf.scaled1[12]``                +0.066    30 (5)      filter
5      ``u_corr.load_sums[1]``          ``u_corr.snapshot[4][35]``           +0.089    30 (2)      correlator
6      ``u_engine.lag_q[2]``            ``u_engine.a_sum_q[35]``             +0.098    24 (3)      gradient engine
7      ``u_hpf.past[2][0]``             ``u_hpf.scaled1[11]``                +0.127    29 (4)      filter
8      ``u_sram_f0_3`` ``A_DOUT[12]``   ``u_capture.pin_data[0][3][12]``     +0.129    1 (1)       SRAM read
9      ``u_corr.load_sums[1]``          ``u_corr.sum[4][35]``                +0.158    30 (2)      correlator
10     ``u_sram_f0_2`` ``A_DOUT[13]``   ``u_capture.pin_data[0][2][13]``     +0.168    1 (1)       SRAM read
=====  ===============================  ===================================  ========  ==========  ==================

What the classes would need
---------------------------

No class fails at 6.6667 ns, so none needs a change. The block's shortest period is 6.625 ns
(150.9 MHz), set by the filter, and four classes stay within 0.13 ns of failing. Should C0 need
margin at 150 MHz, these are the changes that their paths point to.

Filter
  The path runs through the whole seven-tap sum of ``filtered1``, the pair sums and their 21-bit
  weighted total, in one cycle ahead of ``scaled1``. Two cells on it switch slowly, an ``xnor2_1``
  with a fanout of three (0.43 ns, 0.45 ns slew) and an ``a21o_1`` driving 85 fF (0.50 ns, 0.54 ns
  slew), so sizing them is the first step. A pipeline stage would register the three pair sums and the centre tap
  in the filter stage and form the weighted total in the next one. That adds a cycle of latency to
  the calibration path, which its tag pipeline carries, and does not touch the live lanes.

Gradient engine
  ``lag_q`` is decoded to select one of the sixteen snapshots, whose magnitude is added to the
  running sum ``a_sum_q``, and ``a_plus_q`` takes the result at the last lag. The decode drives the
  select lines through a ``nand2b_1`` with a fanout of five (0.52 ns, 0.49 ns slew), and the adder
  has a ``nor3_1`` with a 0.63 ns slew, so sizing comes first. A stage would register the selected
  snapshot a cycle ahead of the add, with the lag count one step earlier. The cost sum then takes
  one cycle more within the step's fixed cycles after the evaluations, and the frame time stays
  as it is.

Correlator
  The path is the load select of ``load_sums`` and the 36-bit accumulate into ``sum`` and
  ``snapshot``, a carry chain of 30 cells with ordinary slews, so no single cell is worth sizing.
  A stage would split each accumulator into two 18-bit halves with a registered carry, and the
  snapshot of the upper half would then be taken a cycle later.

SRAM read
  The capture macro's clock-to-output takes 5.445 ns of the 6.667 ns, and one buffer follows it.
  The slack is smaller than the read-path budget of the specification gives at this period
  (+0.43 ns) for two reasons. In this check the macro's clock pin is reached 0.254 ns after its
  read register's, and the scan flop's setup time at this slew is 0.366 ns against the budget's
  0.10 ns. Logic cannot help here. A move of the read registers against the macro pins would remove the buffer,
  and a tree that reaches the macro clock pins no later than their read registers would recover the
  skew.

The other paths keep +0.187 ns (a bank's saturation status into the read data of ``u_regs``), the
histogram update loop +0.215 ns, the correction lanes +0.337 ns and the remaining classes more, so
none of them would need a change at 150 MHz.

Not run
-------

Shift mode was not surveyed, because its clocks run at 40 ns from the tester whatever the ADC rate.
The typical corner was not run. The electrical checks (slew, capacitance and fanout) were not run
again, since they do not depend on the period.

The SDC's path delays between the clocks and from the resets are one ``clk_adc`` period and were
kept at 7.2727 ns as signed off. If they followed the period, the worst crossing (``pclk`` to
``clk_adc``, +1.127 ns) would keep +0.521 ns and the reset wire to its synchronizer +1.256 ns.
The port budgets (2.6 ns in, 3.3 ns out) are absolute and were kept. The down-converter's budget
at 150 MHz is not known.

Pulse widths were not timed, because the timer's own report is empty for a clock that an exception
starts from. The SRAM Liberty gives no minimum period and a minimum pulse width of 0.4 ns on each
macro clock, against a high phase of 3.33 ns at 150 MHz.

The parasitics are those that c0-s3 extracted. A layout closed for 150 MHz would differ after
repair, so these figures describe release 1.1's database and not a 150 MHz implementation.
