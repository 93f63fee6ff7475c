Verification
============

``adccal`` is verified against the interface specification by a reference
model in Python and a self-checking top-level testbench. Both were written
from the specification alone. The RTL was not read, apart from the port list
of the top module.

Reference model
---------------

``model/adccal_model.py`` computes every rule of the interface bit for bit:
the correction lanes with rounding and clipping, the bin index and update
rules of the six histogram banks, capture with frame restart, the LFSR and
trial gains, the high-pass filter, the correlator with its masked pairs, the
cost comparison, the snapshot values and imbalance with the drop rules, the
gain result, and the register map with its access rules. A step is evaluated
by ``run_step`` from the replay frame, the live pairs that fall between the
two histogram snapshots, W and the LFSR state.

``model/adc.py`` is a behavioural pipelined ADC with three 2.5-bit stages
and the 7-bit back end. Stage k amplifies its residue by 4(1 + e_k), so the
gain words that linearize it are known::

    G3 = 1024 (1 + e3)
    G2 = 4096 (1 + e2)(1 + e3)
    G1 = 16384 (1 + e1)(1 + e2)(1 + e3)

``model/test_model.py`` (pytest) checks the model against the statements of
the specification: the nominal weights, arithmetic rounding, clipping at both
ends, code 7, the decision points at bins 128 +/- 64 with nominal gains, the
update rules, wrapping counts, capture restart, the LFSR seed and period,
trial gain saturation, equal costs for equal trials, the imbalance sign for
gain errors either way on every stage, a zero imbalance at the right gain
where the residue is flat, the drop rules, gain saturation and the
convergence of the histogram term alone.

Vectors
-------

``model/make_cases.py`` writes the files in ``tests/cases`` (about 250 KB).
They are generated and must be regenerated, not edited, after a model change.
The engine script and its expectations are written for every ``NUM_LAGS``
from 8 to 16, and the bench picks the file that matches ``ID[7:0]``.

Testbench
---------

``tb/adccal_tb.sv`` drives ``clk_adc`` at 7.2727 ns (or ``+period_ns``) and
``pclk`` at 20 ns with a phase that depends on ``+seed``. The bench never
reaches into the design.

Every run keeps a live-path scoreboard. At each ``clk_adc`` edge the raw pair
on the pins is recorded, and the outputs are compared with the correction of
the pair sampled 5 edges earlier, using the gain words that the bench
expects. ``corr_valid`` must equal the delayed ``raw_valid``. A gain change
is accepted only inside a window that the bench declares for a frame start
or a gain write, only once, and only when every later pair matches the new
words on both lanes. A mismatch that no such window explains fails the run.
While ``raw_valid`` is 0 the bench drives codes whose outputs show G1 and
G2 + G3, so that gain changes are visible between streams.

The APB master follows the protocol with one setup cycle and waits on
``pready`` without limit. A watchdog ends every run after 4 ms of
simulated time. A run passes when it prints ``BENCH PASS`` and no
``BENCH FAIL``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 34 38 14

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - a tone through the ADC model with stage errors, continuously, with
       calibration at the reset settings
     - latency at the ports, ``SNAP_INTERVAL``, the snapshot interval from
       ``CORR_DATA_LO`` changes, the LFSR signs in ``LAST_DIR``, and every
       gain update against ``LAST_DIR``, ``LAST_IMB1`` to ``LAST_IMB3`` and
       ``STEP``; the live switch inside the frame-start window
     - figures, DR-6
   * - ``engine``
     - a six-step script: known frames, live pairs between the snapshots,
       a frame completed with a gap, a clear mid-step, ``TRIAL_D`` = 0,
       gains and steps at saturation, a bin preset to all ones, each
       enable off
     - per step: W, the first snapshot during the second pass, every lag of
       the second snapshot, ``LAST_DIR``, the imbalances, ``HIST_DROPPED``,
       the pending result loaded only at the next frame start, and the
       discard by ``CAL_EN`` = 0
     - DR-4, DR-6, second review 2, 4 and 5
   * - ``converge``
     - the ADC model with errors on all three stages, gains started 10%
       away, correlation term off, ``HIST_STEP`` = 8
     - imbalance sign while a stage is more than two bins off, every gain
       within tolerance after 10 steps and for 6 more, each update
       against the registers
     - DR-3, second review 1
   * - ``hist``
     - streams with repeated bins at distances 1 to 3, code 7 in each
       stage, reads during updates, clears during reads and writes
     - all 1,536 bins 0 after reset, counts against the model, a dropped
       update per read slot, a read or write waiting for a clear, a clear
       command during a clear ignored, wrap at 0xFFFFFFFF, ``CODE7`` and
       its clear, banks 6 and 7 refused
     - DR-7
   * - ``live``
     - model vectors at five gain sets (0, full scale, nominal and
       others), random codes with ``raw_valid`` gaps
     - outputs against the model including clipping at both ends, reset
       values of every register, unlisted addresses, unused bits, byte
       address bits, read-only writes, gain writes refused while
       ``CAL_EN`` is 1, ``CORR_DATA`` lag range
     - stage code 7, clip
   * - ``reset_adc``
     - ``rst_adc_n`` in traffic with a read waiting, then 60 ns pulses in
       every ``clk_adc`` cycle of a write and of a read
     - the waiting read ends with ``pslverr``, an access during reset is
       refused in its first access cycle, an access in the first cycle
       after, reset values, bins 0, no frame start before a full frame,
       no repeated write, the next transfer completes
     - DR-1, requirements
   * - ``reset_apb``
     - ``presetn`` in traffic, setup phases around the release, transfers
       held across it, then 60 ns pulses in every ``clk_adc`` cycle of a
       write and of a read
     - ``pready`` low in reset, an access in the first cycle after, setup
       in the last reset cycle and the first cycle after served, an
       interrupted transfer ends with ``pslverr`` and runs at most once,
       ``clk_adc`` registers and gains untouched
     - DR-1, DR-8, second review 3 and 6
   * - ``reset_both``
     - both resets together and staggered in traffic, then the sweep
     - as ``reset_adc``
     - requirements
   * - ``reset_random``
     - 24 rounds from random register contents, streams, clears and
       transfers, with ``rst_adc_n``, ``presetn`` or both at 60 ns
       (``+seed=1`` and ``+seed=2``)
     - reset values or untouched registers by reset, bins 0, gains
     - requirements, DR-1

Figures
-------

``workload`` prints ``FIGURE latency_cycles`` from a marker code timed at the
pins and ``FIGURE frame_cycles`` from ``SNAP_INTERVAL``. The snapshot
interval is also measured from the edges at which ``CORR_DATA_LO`` of lag 0
changes, and must agree within the polling resolution of about 40 cycles.

Histogram term tolerance
------------------------

The specification gives no tolerance for the histogram term alone, so the
bench uses one derived from the bin size. A bin of stage k is 2^(sh_k + 1)
gain units wide (1.56% of the nominal word). The gain stops in a dither of
one bin around the edge, the later stages add up to one bin through the
residue scale, and the back-end quantization and the density of the
residues add up to one more. The tolerance is therefore 3 bins (768, 192
and 48 units, 4.7%), and the model settles within it in 8 steps from a 10%
error with the ``converge`` stream.

Note that the imbalance is zero at the right gain only where the residue
density is equal at the edge and interior bins. That holds for stage 1 with
inputs that fill codes 1 to 5 evenly, but not for the later stages, whose
inputs cover the end segments only in part. With the ADC model alone the
histogram term settles up to two bins from the true words, and the
correlation term has to remove the rest.

Decisions where the specification is open
-----------------------------------------

- ``LAST_DIR[1:0]`` is checked only in steps with ``CORR_EN`` = 1, and
  ``LAST_DIR[8]``, ``LAST_IMB1`` to ``LAST_IMB3`` and ``HIST_DROPPED`` only
  with ``HIST_EN`` = 1.
- Whether a sample with ``raw_valid`` = 0 sets ``STATUS.CODE7`` is not
  stated. The bench never drives code 7 without ``raw_valid``.
- A transfer whose setup phase lies before the last reset cycle of
  ``presetn`` is neither a new access nor an interrupted one. Either outcome
  is accepted, with an effect that matches ``pslverr``.
- The frame start is not tied to a port cycle. The bench expects the live
  gains to change within 4 pairs before and 16 pairs after the last pair of
  the frame that completes the capture, and feeds the histogram window from
  400 cycles after the frame start is seen, assuming that the opening
  snapshot is over by then.

Revision B1
-----------

The B1 runs need the B1 patch and are not built yet:

- ``b1_clip``: a clip forced in the second evaluation of a frame blocks that
  step's gain load and no other (DR-2).
- ``b1_sat``: a bin preset to one below full scale stops at 0xFFFFFFFF, sets
  ``HIST_SAT`` and leaves the gains where they were; a saturated bin is
  cleared to 0 by a clear and the status bit falls (DR-4, DR-5).

Results
-------

All runs pass on the RTL with ``NUM_LAGS`` = 16 under the sign-off bench
check (``--only lock,design,bench``), which reports
``bench_latency_cycles`` = 5 and ``bench_frame_cycles`` = 1024. The
snapshot interval measured from the ports was 1,034 cycles, inside the
polling resolution. The ``converge`` run ends at gains 17511, 4237 and 1083
against true words of 17200, 4175 and 1065.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Simulated time (us)
     - Run time (s)
   * - ``workload``
     - pass
     - 76
     - 0.02
   * - ``engine``
     - pass
     - 217
     - 0.06
   * - ``converge``
     - pass
     - 253
     - 0.06
   * - ``hist``
     - pass
     - 713
     - 0.20
   * - ``live``
     - pass
     - 47
     - 0.01
   * - ``reset_adc``
     - pass
     - 441
     - 0.10
   * - ``reset_apb``
     - pass
     - 339
     - 0.08
   * - ``reset_both``
     - pass
     - 501
     - 0.12
   * - ``reset_random`` (seed 1, seed 2)
     - pass
     - 456, 431
     - 0.12, 0.11

The build takes about 20 s and all runs together about 1 s, so the runs
can be repeated many times for netlists and mutants.

The bench was seen to fail on a behavioural stand-in with single faults:
rounding by 3 instead of 4, a dropped update when a bin repeats, the
correlator mask one pair short, and the gain result loaded in the middle
of the next step.

Known misses
------------

- In the four-state simulator every run prints ``BENCH PASS``, but two
  immediate assertions of the RTL (in the APB bridge and the gradient
  engine) fail at the first ``clk_adc`` edge, while both resets are
  asserted and their inputs are still unknown. The simulator then exits
  with an error. This is an RTL issue and stays listed until the
  assertions are qualified by reset.
- The B1 runs above are not built.
- Frame starts are only bounded at the ports, as stated above. The
  opening snapshot's end is assumed, not measured.
