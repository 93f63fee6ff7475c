Interface and behaviour
=======================

This document gives what is seen at the ports and in the registers of
``adccal``, with every rule that verification needs. Numbers that the
reference model and the testbench depend on are given here once. The
architecture, floorplan and clocking are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_adc``
     - in
     -
     - ADC clock from the ADC's divider, 137.5 MHz
   * - ``rst_adc_n``
     - in
     - async
     - active-low reset of the ``clk_adc`` domain
   * - ``pclk``
     - in
     -
     - APB clock, 50 MHz, asynchronous to ``clk_adc``
   * - ``presetn``
     - in
     - async
     - active-low reset of the ``pclk`` domain
   * - ``raw_valid``
     - in
     - ``clk_adc``
     - the raw pair on ``raw_code0`` and ``raw_code1`` is valid
   * - ``raw_code0[15:0]``
     - in
     - ``clk_adc``
     - earlier raw sample of the pair
   * - ``raw_code1[15:0]``
     - in
     - ``clk_adc``
     - later raw sample of the pair
   * - ``corr_valid``
     - out
     - ``clk_adc``
     - ``raw_valid`` of the pair on ``corr_sample0`` and ``corr_sample1``
   * - ``corr_sample0[13:0]``
     - out
     - ``clk_adc``
     - corrected earlier sample, two's complement
   * - ``corr_sample1[13:0]``
     - out
     - ``clk_adc``
     - corrected later sample, two's complement
   * - ``paddr[11:0]``
     - in
     - ``pclk``
     - APB byte address, bits 1:0 are ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - ``pclk``
     - APB controls
   * - ``pwdata[31:0]``
     - in
     - ``pclk``
     - APB write data
   * - ``prdata[31:0]``
     - out
     - ``pclk``
     - APB read data, 0 for writes and for errors
   * - ``pready``
     - out
     - ``pclk``
     - APB transfer done
   * - ``pslverr``
     - out
     - ``pclk``
     - APB transfer failed and had no effect (see Errors)
   * - ``test_mode``
     - in
     - static
     - 1 bypasses the reset synchronizers, 0 in functional use
   * - ``scan_en``
     - in
     - shift clocks
     - 1 shifts the scan chains, opens every clock gate and disables
       the SRAMs
   * - ``scan_in[7:0]``
     - in
     - shift clocks
     - scan chain inputs, chain 7 on ``pclk``
   * - ``scan_out[7:0]``
     - out
     - shift clocks
     - scan chain outputs

Raw sample format
-----------------

A raw sample holds three stage codes and the back end's code.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:13
     - ``c1``
     - stage-1 code, 0 to 6 stands for d1 = -3 to +3
   * - 12:10
     - ``c2``
     - stage-2 code, likewise d2
   * - 9:7
     - ``c3``
     - stage-3 code, likewise d3
   * - 6:0
     - ``b``
     - back-end code, 0 to 127

A stage code of 7 is never sent by a working ADC. The lanes then use
d = 0 for that stage, the sample is left out of the histograms as given
below, and ``STATUS.CODE7`` is set when ``raw_valid`` is 1. For a pair
sampled at edge n it is set at edge n+5, the edge at which the receiver
samples the corrected pair.

Correction
----------

All four correction lanes (two live, two calibration) compute the same
function of one raw sample and three gain words ``G1``, ``G2``, ``G3``
(16-bit unsigned, in units of 1/16 back-end LSB)::

    S = G1*d1 + G2*d2 + G3*d3 + 16*(b - 64)        (signed, exact)
    y = (S + 4) >>> 3                               (arithmetic shift)
    corr = y saturated to -8192 .. 8191
    clip = 1 when y was outside -8192 .. 8191

The nominal gains are ``G1`` = 16384, ``G2`` = 4096 and ``G3`` = 1024,
which give one output LSB per half back-end LSB. Samples are corrected
whether or not ``raw_valid`` is set.

Live path
~~~~~~~~~

``corr_sample0`` and ``corr_sample1`` are the correction of the raw pair
that was on the input pins exactly 5 rising edges of ``clk_adc`` earlier:
a pair sampled at edge n appears on the outputs after edge n+4 and is
sampled by the receiver at edge n+5. ``corr_valid`` carries ``raw_valid``
along with the same delay. Both live lanes use the same gain words in
every cycle. A gain load changes both outputs from the same pair on.

Histograms
----------

There is one bank of 256 bins, 32 bits each, for every stage k = 1, 2, 3
and lane l = 0, 1 (lane 0 takes ``raw_code0``). Bank number
2(k-1)+l addresses it in ``HIST_ADDR``.

Bin index
~~~~~~~~~

The residue of stage k is formed by the live lane from the later stages
with the current gains::

    R1 = G2*d2 + G3*d3 + 16*(b - 64)
    R2 = G3*d3 + 16*(b - 64)
    R3 = 16*(b - 64)
    index_k = clamp((R_k >>> sh_k) + 128, 0, 255)    sh_1 = 7, sh_2 = 5, sh_3 = 3

With nominal gains the decision points of stage k fall at bins
128 +/- 64. The gain words used are those with which the live lanes
correct the same sample, which for a pair sampled at edge n are the gain
registers' content in the cycle from edge n+1 to edge n+2.

Update rule
~~~~~~~~~~~

A valid raw sample updates bank (k, l) when its code ``c_k`` is 1 to 5
and no later stage code ``c_j`` (j > k) is 7. End codes 0 and 6 are left
out because their residues run past the decision points. Each bank
takes one operation a cycle, called a slot. The bin's new count is the
count including every operation of an earlier slot, plus one. Counts
wrap from 0xFFFFFFFF to 0 in A0 (in B1 they saturate, see Revision B1).

Slots
~~~~~

In each cycle and bank exactly one of these holds, in this order of
priority:

1. The bank is clearing. No slot is issued. The update of the cycle is
   dropped and host operations wait.
2. A host operation (a read or write of one bin by the engine or by the
   APB) takes the slot. The update of that cycle is dropped. The engine
   goes before the APB.
3. The update takes the slot.

The updates of a valid pair sampled at edge n fall in the cycle from
edge n+3 to edge n+4, and each is counted only when it takes that
cycle's slot of its bank. A read returns the count including every
operation of an earlier slot. A write sets the bin to the written value, and later slots see it. The
sample of the lane in a slot taken by a host operation is never counted.

Clear
~~~~~

A clear sets all 256 bins of all six banks to 0. It starts by itself
after ``rst_adc_n`` is released, and on a write of 1 to
``COMMAND.HIST_CLEAR``; a command during a clear is ignored. It takes
256 write cycles plus at most 4 cycles to drain and restart the update
pipeline, during which ``STATUS.CLEAR_BUSY`` reads 1. A slot issued
after the clear sees every bin at 0. Nothing read from a bank before it
was first cleared reaches an output.

Capture and frames
------------------

The block keeps two frames of 1,024 raw pairs. A word holds
``{raw_code1, raw_code0}`` of one pair, and pair i of a frame is word i.

Capture fills one frame with consecutive valid pairs, from word 0 in
order. When ``raw_valid`` is 0 before the frame is full, the capture of
that frame restarts from word 0 with the next valid pair. A full frame
is held until the next frame start.

A frame start happens in the first cycle in which ``CTRL.CAL_EN`` is 1,
the capture frame is full and the engine is idle. At a frame start the
two frames swap: the full frame becomes the replay frame, and capture
starts again from word 0 in the other one. After ``rst_adc_n`` no frame
start happens before a full frame has been captured after the reset.

Calibration step
----------------

One step runs from a frame start F to the engine's return to idle. In
the cycle of F a pending gain result is loaded into the gain registers
(see Gain words). The step then uses these values:

- W, the gain registers' content in the cycle after F;
- S, three signs from bits 2:0 of a 16-bit LFSR (bit k-1 for stage k,
  1 for +1 and 0 for -1). The LFSR has taps at bits 15, 13, 12 and 10
  (polynomial x^16 + x^14 + x^13 + x^11 + 1), shifts left with the XOR of
  those bits into bit 0, starts at 0xACE1 after reset and shifts once at
  every frame start, before S is taken;
- the trial gains ``T+_k = sat16(W_k + D_k*S_k)`` and
  ``T-_k = sat16(W_k - D_k*S_k)``, where ``D_k = TRIAL_D << 2*(3-k)``
  with ``TRIAL_D`` as it is in the cycle after F, and sat16 limits to
  0 .. 65535.

Evaluation
~~~~~~~~~~

Replay reads the replay frame twice, words 0 to 1023, one a cycle, back
to back. The first pass is corrected by the calibration lanes with
``T+``, the second with ``T-``. Each evaluation lasts exactly 1,024
cycles, and the register ``SNAP_INTERVAL`` shows the cycles between the
two correlator snapshots of the latest step (1024).

The corrected stream x (14 bits, sample 0 of a pair first) passes the
high-pass filter::

    v[m] = x[m] - 6x[m-1] + 15x[m-2] - 20x[m-3] + 15x[m-4] - 6x[m-5] + x[m-6]
    h[m] = (v[m] >>> 6) saturated to -128 .. 127

The correlator holds, for every lag k = 0 .. NUM_LAGS-1, the sum over
the pairs j of one pass of::

    P_k(j) = h[2j]*h[2j-k] + h[2j+1]*h[2j+1-k]

where m counts samples from the start of the pass. Products of the first
M = (NUM_LAGS + 6) / 2 pairs of each pass (integer division) are taken
as 0, so that no sample from before the pass enters the sum. The sums
are 36-bit two's complement and cannot overflow. At the end of each pass
every sum is copied into its snapshot, ``C+_k`` after the first pass and
``C-_k`` after the second. ``CORR_DATA`` reads the latest snapshot. The
cycle in which a new snapshot becomes readable is free within the
16 cycles after the last pair of the pass.

Correlation term
~~~~~~~~~~~~~~~~

For each pass, ``A = sum(|C_k|, k = 1 .. NUM_LAGS-1)`` and ``B = C_0``.
The trial with the lower cost A/B wins, compared without division::

    dir = +1 when A+ * B- < A- * B+
    dir = -1 when A+ * B- > A- * B+
    dir =  0 when they are equal

Histogram term
~~~~~~~~~~~~~~

The engine reads the edge and interior bins of every bank twice, in
the opening and in the closing snapshot. Both use positions taken from
W, and E = ``HIST_CFG.EDGE_BINS_M1`` + 1 as it was at the frame start.
A snapshot reads bank 0 to bank 5 in turn, and in each bank the lower
edge bins, the upper edge bins and the centre bins, each range from its
lowest bin up. It reads one bin a cycle, 36E bins in all, and each read
takes the bank's slot of its cycle (see Slots). While the banks clear,
the read that is due waits. The opening snapshot reads its first bin
two cycles after F, and the closing one two cycles after the second
correlator snapshot becomes readable. With ``p_k = W_k >> (sh_k + 1)``,
the snapshot value of bank (k, l) is, modulo 2^32::

    V = sum(bins 128-p_k-E .. 128-p_k+E-1) + sum(bins 128+p_k-E .. 128+p_k+E-1)
        - sum(bins 128-E .. 128+E-1)

A bin index outside 0 to 255 counts as 0 and takes its cycle without a
read. The imbalance of stage k is::

    I_k = sum over l of signed32((V_close - V_open) mod 2^32)

It is positive when the stage's true decision points lie outside the
positions that ``W_k`` sets, negative when they lie inside, and zero
when they match. The term is dropped for the step (I_k taken as 0 for
all k, ``STATUS.HIST_DROPPED`` set) when a clear was running at any
time from the start of the opening snapshot to the end of the closing
one, or when any bin read of either snapshot returned 0xFFFFFFFF.

The imbalance is exactly zero at the right gain only where the residue
density is the same in the edge and the centre bins. That holds for
stage 1 with a busy input, while the residues of stages 2 and 3 are not
flat, so their term settles up to two bins away. With the correlation
term off, the histogram term holds every gain word within 3 bins of the
word that linearizes its stage, that is within 768, 192 and 48 units for
stages 1, 2 and 3. The correlation term removes the rest.

Gain result
~~~~~~~~~~~

With ``Q_k = 2*(3-k)``::

    delta_k = CORR_EN * dir * S_k * (CORR_STEP << Q_k)
            + HIST_EN * sign(I_k) * (HIST_STEP << Q_k)
    Wnew_k  = sat16(W_k + delta_k)

Wnew is the pending gain result. It is loaded at the next frame start
unless a discard falls between the frame start F of its step and that
next frame start. A discard is an APB write to a gain register or any
cycle with ``CTRL.CAL_EN`` at 0.

A discard acts also while the step is still running, before Wnew
exists. A discard that starts and ends inside the step therefore removes
the step's result, and the next frame start leaves the gains as they
are. This keeps a result that was computed from an older W from
overwriting gains that the host wrote during the step. The step runs to
its end as usual, and ``LAST_DIR``, ``LAST_IMB1`` to ``LAST_IMB3``,
``STATUS.HIST_DROPPED`` and the snapshots show its outcome. A discard
cannot fall in the cycle of F itself, because a frame start needs
``CTRL.CAL_EN`` at 1 and gain writes are refused then.

``CTRL.CORR_EN``, ``CTRL.HIST_EN``, ``CORR_STEP`` and ``HIST_STEP`` are
read when Wnew is formed at the end of the step, so a write of them while
the step runs, which keeps ``CAL_EN`` at 1, applies to that step's result
and discards nothing. For a write in the last two cycles of the step the
order is free, and the result and ``LAST_DIR[8]`` may take either value.

Gain words
----------

The gain registers change only in these cases:

- in the cycle of a frame start, when a gain result is pending;
- on an APB write to ``GAIN1`` to ``GAIN3`` while ``CTRL.CAL_EN`` is 0;
- at ``rst_adc_n``, to the nominal values.

While ``CTRL.CAL_EN`` is 1 a gain write is refused with ``pslverr``.
The three words change together, through one clock gate.

Registers
---------

All registers are 32 bits and in the ``clk_adc`` domain. Unused bits
read 0 and are ignored on writes. A write to a read-only register is
ignored without error. An address that is not listed answers
``pslverr`` with ``prdata`` = 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0xADCC01xx
     - [31:8] 0xADCC01, [7:0] NUM_LAGS
   * - 0x004
     - ``CTRL``
     - RW
     - 0x7
     - [0] CAL_EN, [1] CORR_EN, [2] HIST_EN
   * - 0x008
     - ``COMMAND``
     - WO
     - 0
     - [0] HIST_CLEAR, write 1 to start a clear; reads 0
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] CLEAR_BUSY, [1] STEP_BUSY, [2] CODE7 (W1C), [3] HIST_SAT
       (0 in A0), [4] HIST_DROPPED (latest step)
   * - 0x010
     - ``GAIN1``
     - RW
     - 16384
     - [15:0] stage-1 gain word
   * - 0x014
     - ``GAIN2``
     - RW
     - 4096
     - [15:0] stage-2 gain word
   * - 0x018
     - ``GAIN3``
     - RW
     - 1024
     - [15:0] stage-3 gain word
   * - 0x020
     - ``TRIAL``
     - RW
     - 0x04
     - [7:0] TRIAL_D
   * - 0x024
     - ``STEP``
     - RW
     - 0x0201
     - [7:0] CORR_STEP, [15:8] HIST_STEP
   * - 0x028
     - ``HIST_CFG``
     - RW
     - 0x3
     - [2:0] EDGE_BINS_M1
   * - 0x030
     - ``FRAME_COUNT``
     - RO
     - 0
     - [15:0] frame starts since reset, wrapping
   * - 0x034
     - ``SNAP_INTERVAL``
     - RO
     - 0
     - [15:0] cycles between the two correlator snapshots of the latest
       step
   * - 0x038
     - ``LAST_DIR``
     - RO
     - 0
     - [1:0] dir (00 = 0, 01 = +1, 11 = -1), [6:4] S of stages 3..1
       (1 = +1), [8] histogram term used, 1 when ``CTRL.HIST_EN`` was 1
       at the end of the step and the term was not dropped, whatever
       ``HIST_STEP`` is
   * - 0x040
     - ``HIST_ADDR``
     - RW
     - 0
     - [7:0] BIN, [10:8] BANK
   * - 0x044
     - ``HIST_DATA``
     - RW
     - n/a
     - read: the count of bin BIN of bank BANK; write: sets that bin.
       Each access takes one slot. BANK 6 or 7 answers ``pslverr``
   * - 0x048
     - ``CORR_ADDR``
     - RW
     - 0
     - [3:0] LAG
   * - 0x04C
     - ``CORR_DATA_LO``
     - RO
     - 0
     - [31:0] latest snapshot of lag LAG; the read also latches bits
       35:32 into ``CORR_DATA_HI``. A read while LAG >= NUM_LAGS answers
       ``pslverr``, and a write is ignored without error
   * - 0x050
     - ``CORR_DATA_HI``
     - RO
     - 0
     - [3:0] bits 35:32 latched by the last read of ``CORR_DATA_LO``
   * - 0x060
     - ``LAST_IMB1``
     - RO
     - 0
     - I_1 of the latest step, saturated to 32 bits (0 when dropped)
   * - 0x064
     - ``LAST_IMB2``
     - RO
     - 0
     - I_2 likewise
   * - 0x068
     - ``LAST_IMB3``
     - RO
     - 0
     - I_3 likewise

``STATUS.STEP_BUSY`` is 1 from a frame start until the engine is idle.

APB access
----------

The block is an APB slave without wait-state limit. A transfer starts
on ``psel`` alone. A transfer that ``presetn`` interrupts before the
fourth ``pclk`` edge after the previous release of ``presetn`` has
sampled it is served after the release, as is one whose setup phase
begins while ``presetn`` is asserted. The count holds with
``test_mode`` at 0, where the release passes through the synchronizer;
where ``presetn`` rises close to a ``pclk`` edge, the synchronizer may
take one edge more, and the fifth edge is then the first that counts. A
transfer that the master drives from power-up and holds through the
first release of ``presetn`` may instead end with ``pslverr``, without
effect. ``pready`` is 0 while ``presetn`` is
asserted and until the ``clk_adc`` side has acknowledged the transfer.
Transfers are served one at a time, in order. Register writes take
effect in the ``clk_adc`` domain before ``pready`` rises.

Errors
~~~~~~

A transfer ends with ``pslverr`` = 1 and has no effect when:

- the address is not listed, or the access is refused as stated above.
  A refused access ends with ``pslverr`` in every case, also when
  ``rst_adc_n`` falls while it is answered;
- the ``clk_adc`` domain is in reset, or is not yet seen out of reset by
  the ``pclk`` side (up to 3 ``pclk`` cycles after ``rst_adc_n`` rises).
  Such a transfer completes in its first access cycle;
- it was interrupted by ``rst_adc_n``: a write that had already taken
  effect is not repeated. The ``pclk`` side sees the fall of
  ``rst_adc_n`` up to 3 ``pclk`` cycles late, so a transfer that the
  ``clk_adc`` side acknowledged before ``rst_adc_n`` fell still ends as
  served, with its data and without ``pslverr``, when the ``pclk`` side
  sees the acknowledge first. Otherwise it ends with ``pslverr``;
- it was interrupted by ``presetn`` after a ``pclk`` edge, from the
  fourth after the previous release of ``presetn`` on, had sampled it in
  its setup or access phase: when the master still holds ``psel`` after
  the release, the transfer ends with ``pslverr`` and is not executed
  again. A write interrupted so may or may not have taken effect once,
  never twice and never at another address. A transfer that the master
  drives from power-up and holds through the first release of
  ``presetn`` may also end with ``pslverr``; it then has no effect.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. ``test_mode`` = 1 bypasses both
synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect in its own domain
     - Effect in the other domain
   * - ``rst_adc_n``
     - gains to nominal, registers to their reset values, capture and
       replay empty, engine idle, pending gain result discarded, a clear
       of all banks starts after the release
     - the ``pclk`` side sees the reset through a two-stage synchronizer,
       ends a waiting transfer with ``pslverr`` unless it sees the
       transfer's acknowledge first (see Errors), and answers new ones with
       ``pslverr`` at once until it sees the release
   * - ``presetn``
     - ``pready`` and ``pslverr`` to 0, handshake request cleared; the
       held address, data and direction keep their values
     - the ``clk_adc`` side sees the reset through a two-stage
       synchronizer and clears its handshake state synchronously; no
       register, gain or histogram changes

Neither reset acts asynchronously on the other domain's logic. Each
reset must be held for at least 60 ns (3 ``pclk`` periods): the other
domain's two-stage synchronizer needs 2 edges plus one period for the
phase of the clocks, and 3 ``pclk`` periods cover the slower clock.
Both clocks run during reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - update and update of the same bin in consecutive cycles
     - both counted, each sees the other
   * - bin read or write against updates
     - the host operation takes the slot; the read returns the count
       including every earlier slot; the update of that slot is dropped
   * - engine and APB operation on one bank in one cycle
     - the engine goes first, the APB operation waits
   * - bin read or write against a clear
     - it waits until the clear has ended, then sees the bin at 0 (read)
       or sets it (write)
   * - clear command during a clear
     - ignored
   * - gain write against a frame start
     - cannot meet: gain writes are refused while ``CAL_EN`` is 1, and
       frame starts need ``CAL_EN`` = 1
   * - ``CTRL`` write clearing ``CAL_EN`` against a due frame start
     - the order is free: the frame start and its gain load happen
       before the write, or not at all
   * - stage code 7
     - d = 0 in the lanes, no histogram update of that stage and of
       every earlier stage, ``STATUS.CODE7`` set
   * - ``raw_valid`` gap during capture
     - the capture frame restarts from word 0
   * - lane output beyond 14 bits
     - saturated to -8192 or 8191, clip flag set in that lane
   * - any reset against an APB transfer
     - see Errors

Revision B1
-----------

B1 adds two changes. Everything else is as in A0.

Clip blocking
  A flag is cleared at every frame start and set when either
  calibration lane clips. When it is set at a frame start, the pending
  gain result is not loaded, and the step that starts uses the unchanged
  gains. A result that is not loaded is dropped, and the step that starts
  makes the next one.

  The flag takes the lanes' outputs from the seventh cycle after a frame
  start up to the next frame start. In that span the lanes carry every
  sample of the replayed frame under T+ and under T-, and outside the two
  evaluations they hold a sample of the frame under T-, which adds no
  clip of its own.

Saturating counts
  An update whose increment carries out of bit 31 is not written, so a
  count stops at 0xFFFFFFFF. Such a carry on a valid update sets
  ``STATUS.HIST_SAT``, which the next clear clears. Host writes and the
  clear are not blocked. ``HIST_SAT`` is read-only. While a clear runs it
  reads 0, also when an update that was in flight as the clear started
  saturates. After the clear it reads 0 until an update of a later slot
  carries out of bit 31.

Note that under B1 a step is blocked whenever a calibration lane clips,
also when the clip comes from the gain error itself or from the trial
step on a near-full-scale frame. Calibration then holds its gains until
the input or an APB gain write (with ``CTRL.CAL_EN`` at 0) changes the
case.
