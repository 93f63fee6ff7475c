import random

import pytest

from adc import PipelinedAdc, pairs_of, uniform_inputs
from adccal_model import (
    MASK32, NOMINAL_GAINS, RESIDUE_SHIFT, Capture, GainRegisters, Histograms, RegisterFile,
    StepSettings, bin_index, correct, correlate, direction, evaluate, frame_clips, gain_result,
    high_pass, imbalance, lfsr_next, mask_pairs, pack, read_all_ones, reset_value, run_step,
    signed32, signs_of, snapshot_value, trial_gains, updates_bank)

CONVERGE_ERRORS = (0.03, -0.02, 0.04)


def bin_width(stage):
    return 1 << (RESIDUE_SHIFT[stage - 1] + 1)


def stage_histograms(adc, gains, count=4096, amplitude=0.9):
    raws = [adc.convert(v) for v in uniform_inputs(count, amplitude)]
    histograms = Histograms()
    histograms.update_stream(pairs_of(raws), gains)
    return histograms


# correction

def test_nominal_weights():
    assert correct(pack((4, 3, 3), 64), NOMINAL_GAINS) == (2048, False)
    assert correct(pack((3, 4, 3), 64), NOMINAL_GAINS) == (512, False)
    assert correct(pack((3, 3, 4), 64), NOMINAL_GAINS) == (128, False)
    assert correct(pack((3, 3, 3), 65), NOMINAL_GAINS) == (2, False)


def test_rounding_is_arithmetic():
    # S = -4 gives (0) >>> 3 = 0, S = -5 gives -1
    assert correct(pack((3, 3, 3), 64), (0, 0, 0))[0] == 0
    assert correct(pack((2, 3, 3), 64), (5, 0, 0))[0] == -1
    assert correct(pack((2, 3, 3), 64), (4, 0, 0))[0] == 0


def test_clip_at_both_ends():
    assert correct(pack((6, 6, 6), 127), (65535,) * 3) == (8191, True)
    assert correct(pack((0, 0, 0), 0), (65535,) * 3) == (-8192, True)
    assert correct(pack((6, 6, 6), 127), NOMINAL_GAINS) == (8190, False)


def test_code7_weighs_zero():
    assert correct(pack((7, 7, 7), 70), NOMINAL_GAINS) == correct(pack((3, 3, 3), 70), NOMINAL_GAINS)


def test_true_gains_linearize_the_adc():
    adc = PipelinedAdc((0.04, -0.03, 0.05))
    gains = [round(g) for g in adc.true_gains()]
    inputs = uniform_inputs(3000, 0.9)
    worst_true = max(abs(correct(adc.convert(v), gains)[0] - v * adc.scale()) for v in inputs)
    worst_nominal = max(abs(correct(adc.convert(v), NOMINAL_GAINS)[0] - v * 8192) for v in inputs)
    assert worst_true < 2.0
    assert worst_nominal > 20


# histograms

def test_decision_points_at_nominal():
    histograms = stage_histograms(PipelinedAdc(), NOMINAL_GAINS)
    for stage in (1, 2, 3):
        used = [i for i, count in enumerate(histograms.banks[2 * (stage - 1)]) if count]
        assert min(used) >= 64 - 1 and max(used) <= 192
        assert min(used) <= 66 and max(used) >= 190


def test_update_rules():
    assert updates_bank(pack((1, 3, 3), 64), 1)
    assert not updates_bank(pack((0, 3, 3), 64), 1)
    assert not updates_bank(pack((6, 3, 3), 64), 1)
    assert not updates_bank(pack((3, 3, 7), 64), 1)
    assert not updates_bank(pack((3, 3, 7), 64), 2)
    assert not updates_bank(pack((3, 3, 7), 64), 3)
    assert updates_bank(pack((3, 7, 3), 64), 3)
    assert not updates_bank(pack((3, 7, 3), 64), 1)


def test_index_clamps():
    assert bin_index(pack((3, 6, 6), 127), (0, 65535, 65535), 1) == 255
    assert bin_index(pack((3, 0, 0), 0), (0, 65535, 65535), 1) == 0
    assert bin_index(pack((3, 3, 3), 64), NOMINAL_GAINS, 3) == 128


def test_same_bin_every_cycle_and_wrap():
    histograms = Histograms()
    raw = pack((3, 3, 3), 64)
    for _ in range(5):
        histograms.update_pair(raw, raw, NOMINAL_GAINS)
    assert histograms.read(0, 128) == 5
    histograms.write(0, 128, MASK32)
    histograms.update_pair(raw, raw, NOMINAL_GAINS)
    assert histograms.read(0, 128) == 0
    histograms.update_pair(raw, raw, NOMINAL_GAINS, taken=(0,))
    assert histograms.read(0, 128) == 0 and histograms.read(1, 128) == 7


# capture

def test_capture_restarts_after_gap_and_holds():
    capture = Capture()
    for i in range(700):
        capture.clock(True, (i, i))
    capture.clock(False, None)
    for i in range(1100):
        capture.clock(True, (5000 + i, 0))
    assert capture.full
    replay = capture.frame_start()
    assert replay[0] == (5000, 0) and replay[1023] == (6023, 0)
    assert not capture.full and capture.word == 0


# trial signs and gains

def test_lfsr_is_maximal_and_starts_from_seed():
    state, seen = 0xACE1, 0
    for seen in range(1, 70000):
        state = lfsr_next(state)
        if state == 0xACE1:
            break
    assert seen == 65535
    assert lfsr_next(0xACE1) == 0x59C3


def test_trial_gains_saturate():
    plus, minus = trial_gains((65530, 10, 1000), (1, -1, 1), 0x80)
    assert plus == (65535, 0, 1128)
    assert minus == (65530 - 0x800, 10 + 0x200, 872)


# filter and correlator

def test_masking_covers_filter_history():
    for num_lags in range(8, 17):
        first = mask_pairs(num_lags)
        assert 2 * first - (num_lags - 1) >= 6


def test_equal_trials_give_equal_costs():
    # second review case 2: d = 0, both passes see the same frame
    adc = PipelinedAdc((0.02, -0.01, 0.03))
    frame = pairs_of([adc.convert(v) for v in uniform_inputs(2048, 0.8)])
    plus = evaluate(frame, NOMINAL_GAINS, 12)
    minus = evaluate(frame, NOMINAL_GAINS, 12)
    assert plus == minus and direction(plus, minus) == 0


def test_direction_by_cross_multiplication():
    assert direction([100, 10, 0], [100, 20, 0]) == 1
    assert direction([100, 20, 0], [100, 10, 0]) == -1
    assert direction([200, 20, 0], [100, -10, 0]) == 0


def test_filter_saturates():
    x = [8191, -8192] * 20
    h = high_pass(x)
    assert h[6:] == [127, -128] * 17
    assert correlate(h, 8)[0] == (20 - mask_pairs(8)) * (127 * 127 + 128 * 128)


# imbalance, second review case 1

@pytest.mark.parametrize("stage", [1, 2, 3])
def test_imbalance_sign_follows_gain_error(stage):
    adc = PipelinedAdc(CONVERGE_ERRORS)
    true = [round(g) for g in adc.true_gains()]
    for offset, expected in ((-3, 1), (3, -1)):
        gains = list(true)
        gains[stage - 1] += offset * bin_width(stage)
        histograms = stage_histograms(adc, gains)
        imb = imbalance([[0] * 256] * 6, histograms.banks, gains, 4)
        assert (imb[stage - 1] > 0) - (imb[stage - 1] < 0) == expected


def test_imbalance_zero_at_right_gain_for_flat_residue():
    # stage 1 residue is flat for inputs that fill codes 1 to 5 evenly
    adc = PipelinedAdc((0.05, 0.0, 0.0))
    true = [round(g) for g in adc.true_gains()]
    for word in range(true[0] - 128, true[0] + 128, 16):
        gains = (word, true[1], true[2])
        histograms = stage_histograms(adc, gains, amplitude=0.625)
        imb = imbalance([[0] * 256] * 6, histograms.banks, gains, 4)[0]
        edge = (true[0] / bin_width(1)) - (word >> 8)
        assert abs(imb) <= 16 or (imb > 0) == (edge > 0)


def test_snapshot_difference_wraps():
    bins = [0] * 256
    bins[128 + 64] = 5
    before = snapshot_value(bins, 64, 4)
    bins[128] = MASK32
    after = snapshot_value(bins, 64, 4)
    assert signed32(after - before) == 1
    assert snapshot_value([1] * 256, 255, 4) == -8 & MASK32


def test_all_ones_drops_the_term():
    histograms = Histograms()
    assert not read_all_ones(histograms.banks, NOMINAL_GAINS, 4)
    histograms.write(4, 128 + 64 + 3, MASK32)
    assert read_all_ones(histograms.banks, NOMINAL_GAINS, 4)
    histograms.write(4, 128 + 64 + 4, 0)
    histograms.write(4, 128 + 64 + 3, 0)
    histograms.write(4, 128 + 64 + 4, MASK32)
    assert not read_all_ones(histograms.banks, NOMINAL_GAINS, 4)


# gain result and steps

def test_gain_result_saturates_and_weights():
    assert gain_result((100, 100, 100), 1, (1, -1, 1), (0, 0, 0), 1, 1, 1, 2) == (116, 96, 101)
    assert gain_result((65530, 5, 0), -1, (-1, 1, 1), (1, -1, -1), 1, 1, 0xFF, 0xFF) == (65535, 0, 0)


def test_step_with_zero_trial_leaves_only_histogram_term():
    adc = PipelinedAdc(CONVERGE_ERRORS)
    frame = pairs_of([adc.convert(v) for v in uniform_inputs(2048, 0.9)])
    result = run_step(frame, frame, NOMINAL_GAINS, 0xACE1, StepSettings(trial_d=0), 12, Histograms())
    assert result.corr_plus == result.corr_minus and result.dir == 0
    assert all(abs(w - n) in (0, 2 << (2 * (3 - k))) for k, (w, n) in
               enumerate(zip(result.gains_new, NOMINAL_GAINS), start=1))


def test_histogram_term_converges():
    # DR-3: correlation term off, a known error on every stage, start 10% away
    adc = PipelinedAdc(CONVERGE_ERRORS)
    true = adc.true_gains()
    pairs = pairs_of([adc.convert(v) for v in uniform_inputs(4096, 0.9)])
    gains = tuple(round(g * f) for g, f in zip(true, (1.10, 0.90, 1.10)))
    settings = StepSettings(corr_en=0, hist_step=8)
    history = []
    for n in range(24):
        window = [pairs[(n * 2100 + i) % len(pairs)] for i in range(2048)]
        result = run_step(window, window, gains, 0xACE1, settings, 8, Histograms())
        gains = result.gains_new
        history.append(gains)
    for gains in history[12:]:
        for k in (1, 2, 3):
            assert abs(gains[k - 1] - true[k - 1]) <= 3 * bin_width(k)


# registers

def test_register_reset_values_and_access():
    registers = RegisterFile(num_lags=12)
    assert registers.read(0x000) == (0xADCC010C, False)
    assert registers.read(0x004) == (0x7, False)
    assert registers.read(0x024) == (0x0201, False)
    assert registers.read(0x01C) == (0, True)
    assert registers.write(0x010, 1) is True
    registers.write(0x004, 0)
    assert registers.write(0x010, 0x12345) is False
    assert registers.read(0x010) == (0x2345, False)
    registers.write(0x040, 6 << 8)
    assert registers.read(0x044) == (0, True)
    registers.write(0x048, 12)
    assert registers.read(0x04C) == (0, True)
    registers.write(0x000, 0)
    assert registers.read(0x000)[0] == reset_value("ID", 12)
    assert registers.read(0x008) == (0, False)


def test_random_raw_codes_stay_in_range():
    generator = random.Random(3)
    for _ in range(2000):
        raw = generator.randrange(1 << 16)
        gains = tuple(generator.randrange(1 << 16) for _ in range(3))
        value, clip = correct(raw, gains)
        assert -8192 <= value <= 8191
        for stage in (1, 2, 3):
            assert 0 <= bin_index(raw, gains, stage) <= 255
    assert signs_of(0b101) == (1, -1, 1)


# revision B1

def one_sided_frame(gains, lfsr_state, trial_d, minus):
    """A calm frame with one end code that clips under T+ alone, or under T- alone."""
    adc = PipelinedAdc(CONVERGE_ERRORS)
    frame = pairs_of([adc.convert(v) for v in uniform_inputs(2048, 0.5)])
    plus_gains, minus_gains = trial_gains(gains, signs_of(lfsr_next(lfsr_state)), trial_d)
    for top in ((6, 6, 6), (0, 0, 0)):
        for backend in range(128):
            raw = pack(top, backend)
            in_plus = correct(raw, plus_gains)[1]
            in_minus = correct(raw, minus_gains)[1]
            if (in_minus and not in_plus) if minus else (in_plus and not in_minus):
                frame[700] = (frame[700][0], raw)
                return frame
    raise AssertionError("no end code clips under one trial alone")


def state_before(stage1_sign):
    """An LFSR state whose next state gives stage 1 the given sign."""
    state = 0xACE1
    while signs_of(lfsr_next(state))[0] != stage1_sign:
        state = lfsr_next(state)
    return state


def run_steps(revision, frames, gains=NOMINAL_GAINS):
    """Steps on the given frames with the correlation term only; the gains W of each step."""
    registers = GainRegisters(revision, gains)
    lfsr_state = 0xACE1
    used = []
    for frame in frames:
        w = registers.frame_start()
        used.append(w)
        result = run_step(frame, [], w, lfsr_state, StepSettings(hist_en=0, corr_step=4), 8,
                          Histograms(revision))
        lfsr_state = result.lfsr
        registers.step_done(result)
    used.append(registers.frame_start())
    return used


def test_b1_frame_clips_under_either_trial():
    adc = PipelinedAdc(CONVERGE_ERRORS)
    calm = pairs_of([adc.convert(v) for v in uniform_inputs(2048, 0.5)])
    assert not frame_clips(calm, NOMINAL_GAINS)
    # a clip falls under one trial alone only where the stage-1 sign favours it
    for minus in (False, True):
        state = state_before(-1 if minus else 1)
        frame = one_sided_frame(NOMINAL_GAINS, state, 4, minus)
        result = run_step(frame, [], NOMINAL_GAINS, state, StepSettings(hist_en=0), 8, Histograms())
        assert result.clipped
        assert frame_clips(frame, result.trial_minus if minus else result.trial_plus)
        assert not frame_clips(frame, result.trial_plus if minus else result.trial_minus)


def test_b1_clip_blocks_the_next_load(b1):
    adc = PipelinedAdc(CONVERGE_ERRORS)
    calm = pairs_of([adc.convert(v) for v in uniform_inputs(2048, 0.5)])
    clipping = one_sided_frame(NOMINAL_GAINS, 0xACE1, 4, minus=False)
    used = run_steps(b1, [clipping, calm])
    assert used[1] == NOMINAL_GAINS, "B1 load taken after a clipped frame"
    assert used[2] != used[1], "B1 load blocked after a frame that did not clip"


def test_b1_flag_is_cleared_at_frame_start(b1):
    adc = PipelinedAdc(CONVERGE_ERRORS)
    calm = pairs_of([adc.convert(v) for v in uniform_inputs(2048, 0.5)])
    registers = GainRegisters(b1)
    state = state_before(-1)
    result = run_step(one_sided_frame(NOMINAL_GAINS, state, 4, minus=True), [], NOMINAL_GAINS,
                      state, StepSettings(hist_en=0, corr_step=4), 8, Histograms(b1))
    registers.step_done(result)
    assert registers.blocks_next_load()
    assert registers.frame_start() == NOMINAL_GAINS
    assert not registers.clip_seen and registers.pending is None
    result = run_step(calm, [], NOMINAL_GAINS, result.lfsr, StepSettings(hist_en=0, corr_step=4), 8,
                      Histograms(b1))
    registers.step_done(result)
    assert not registers.blocks_next_load()
    assert registers.frame_start() == result.gains_new != NOMINAL_GAINS


def test_a0_loads_after_a_clipped_frame():
    clipping = one_sided_frame(NOMINAL_GAINS, 0xACE1, 4, minus=False)
    used = run_steps("a0", [clipping])
    assert used[1] != NOMINAL_GAINS


def test_b1_discard_and_gain_write_leave_nothing_to_block(b1):
    registers = GainRegisters(b1)
    clipping = one_sided_frame(NOMINAL_GAINS, 0xACE1, 4, minus=False)
    result = run_step(clipping, [], NOMINAL_GAINS, 0xACE1, StepSettings(hist_en=0), 8, Histograms(b1))
    registers.step_done(result)
    registers.write((17000, 4000, 1000))
    assert not registers.blocks_next_load()
    assert registers.frame_start() == (17000, 4000, 1000)


def test_b1_counts_saturate_and_set_hist_sat(b1):
    histograms = Histograms(b1)
    raw = pack((3, 3, 3), 64)
    histograms.write(0, 128, MASK32 - 1)
    assert not histograms.saturated
    histograms.update_pair(raw, raw, NOMINAL_GAINS)
    assert histograms.read(0, 128) == MASK32 and not histograms.saturated
    for _ in range(3):
        histograms.update_pair(raw, raw, NOMINAL_GAINS)
    assert histograms.read(0, 128) == MASK32, "B1 count wrapped past full scale"
    assert histograms.saturated and histograms.read(1, 128) == 4
    histograms.write(1, 128, MASK32)
    histograms.write(0, 128, 7)
    assert histograms.read(0, 128) == 7
    histograms.clear()
    assert not histograms.saturated and histograms.read(1, 128) == 0


def test_b1_host_slot_sets_no_saturation(b1):
    histograms = Histograms(b1)
    raw = pack((3, 3, 3), 64)
    histograms.write(0, 128, MASK32)
    histograms.update_pair(raw, raw, NOMINAL_GAINS, taken=(0,))
    assert not histograms.saturated and histograms.read(0, 128) == MASK32


def test_b1_status_shows_hist_sat(b1):
    registers = RegisterFile(num_lags=12, revision=b1)
    assert registers.read(0x00C) == (0, False)
    registers.histograms.write(2, 128, MASK32)
    registers.histograms.update_pair(pack((3, 3, 3), 64), 0, NOMINAL_GAINS)
    assert registers.read(0x00C) == (0x8, False)
    registers.write(0x00C, 0xFF)
    assert registers.read(0x00C) == (0x8, False)
    registers.histograms.clear()
    assert registers.read(0x00C) == (0, False)


def test_b1_saturated_bin_drops_the_histogram_term(b1):
    adc = PipelinedAdc(CONVERGE_ERRORS)
    frame = pairs_of([adc.convert(v) for v in uniform_inputs(2048, 0.5)])
    histograms = Histograms(b1)
    raw = pack((3, 1, 3), 64)
    index = bin_index(raw, NOMINAL_GAINS, 1)
    histograms.write(0, index, MASK32 - 1)
    window = [(raw, pack((0, 0, 0), 0))] * 3
    result = run_step(frame, window, NOMINAL_GAINS, 0xACE1, StepSettings(corr_en=0), 8, histograms)
    assert histograms.saturated and result.dropped and result.imbalance == (0, 0, 0)


def test_b1_converge_sets_as_written():
    import make_cases
    adc = PipelinedAdc(make_cases.CONVERGE_ERRORS)
    true = adc.true_gains()
    start = [round(g * f) for g, f in zip(true, make_cases.CONVERGE_START)]

    # calm frames: every load taken, within tolerance after the settling steps
    words = make_cases.converge_records(make_cases.calm_frames(adc), start, "b1")
    records = [words[i:i + 16] for i in range(0, len(words), 16)]
    assert not any(record[12] for record in records)
    for record in records[make_cases.CONVERGE_SETTLE:]:
        for k in (1, 2, 3):
            assert abs(record[k - 1] - true[k - 1]) <= 3 * bin_width(k)

    # clipping frames: gains held until the calm frames are replayed, then loaded every step
    words = make_cases.converge_records(make_cases.clipping_frames(adc), start, "b1")
    gains = [words[i:i + 3] for i in range(0, len(words), 16)]
    opening = make_cases.CLIP_FRAMES + 1
    assert all(word == start for word in gains[:opening])
    assert all(later != earlier for earlier, later in zip(gains[opening - 1:], gains[opening:]))
