"""Write the testbench's vectors into tests/cases from the reference model."""

import argparse
import random
from dataclasses import dataclass
from pathlib import Path

from adc import PipelinedAdc, pairs_of, tone_inputs, uniform_inputs
from adccal_model import (
    LFSR_SEED, NOMINAL_GAINS, RESIDUE_SHIFT, GainRegisters, StepSettings, Histograms, correct,
    corr_words, pack, run_step, sat32, to14)

LAG_COUNTS = range(8, 17)
ENGINE_ERRORS = (0.02, -0.03, 0.03)
CONVERGE_ERRORS = (0.03, -0.02, 0.04)
CONVERGE_START = (1.10, 0.90, 1.10)
CONVERGE_HIST_STEP = 8
CONVERGE_SETTLE = 10
CONVERGE_HOLD = 6
CONVERGE_CALM = 0.8
CONVERGE_CLIPPING = 0.9
CLIP_FRAMES = 5
SCRIPT_WORDS = 16
EXPECT_WORDS = 80


def pair_word(pair):
    return (pair[1] << 16) | pair[0]


def write_words(path, words):
    path.write_text("".join(f"{word & 0xFFFFFFFF:08x}\n" for word in words))


def adc_pairs(adc, inputs):
    return pairs_of([adc.convert(v) for v in inputs])


# engine scenario

@dataclass
class ScriptStep:
    ctrl: int
    trial: int
    step: int
    hist_cfg: int
    gap: int
    lead: int
    last: bool = False
    reload: tuple = None
    clear_mid: bool = False
    poke: int = None

    def settings(self):
        return StepSettings(corr_en=(self.ctrl >> 1) & 1, hist_en=(self.ctrl >> 2) & 1,
                            trial_d=self.trial, corr_step=self.step & 0xFF,
                            hist_step=(self.step >> 8) & 0xFF, edge_bins=self.hist_cfg + 1,
                            clear_overlap=self.clear_mid)

    def words(self):
        reload = self.reload or (0, 0, 0)
        return [self.ctrl, self.trial, self.step, self.hist_cfg, int(self.reload is not None),
                *reload, self.gap, self.lead, int(self.clear_mid), int(self.poke is not None),
                self.poke or 0, int(not self.last), 0, 0]


# Each step's window holds a gap, so it never fills the capture frame. The next frame is fed
# after the step has ended, behind lead pairs and a gap that restarts the capture.
ENGINE_SCRIPT = [
    ScriptStep(ctrl=0x7, trial=0x04, step=0x0201, hist_cfg=3, gap=900, lead=0),
    ScriptStep(ctrl=0x7, trial=0x20, step=0x0810, hist_cfg=3, gap=600, lead=700, clear_mid=True),
    ScriptStep(ctrl=0x7, trial=0x00, step=0x0810, hist_cfg=1, gap=1000, lead=1023),
    ScriptStep(ctrl=0x7, trial=0x80, step=0xFFFF, hist_cfg=7, gap=512, lead=0,
               reload=(65500, 3, 40000), poke=(4 << 8) | 129),
    ScriptStep(ctrl=0x5, trial=0x04, step=0x0401, hist_cfg=0, gap=1, lead=5,
               reload=(16000, 4200, 1000)),
    ScriptStep(ctrl=0x3, trial=0x08, step=0x0102, hist_cfg=3, gap=512, lead=0, last=True),
]


def end_code_pairs(count, generator):
    """Pairs that update no histogram bank, placed where a frame start can meet them."""
    return [(pack((6, 6, 6), generator.randrange(64, 128)), pack((0, 0, 0), generator.randrange(0, 64)))
            for _ in range(count)]


def engine_streams(generator):
    adc = PipelinedAdc(ENGINE_ERRORS)

    def segment(count, cycles):
        inputs = tone_inputs(2 * count, 0.75, cycles=cycles, phase=generator.random() * 6.28)
        return adc_pairs(adc, [v + generator.gauss(0, 0.01) for v in inputs])

    initial = segment(1008, 41.0) + end_code_pairs(16, generator)
    windows, completions = [], []
    for index, step in enumerate(ENGINE_SCRIPT):
        windows.append(segment(1024, 29.0 + 7 * index))
        if step.last:
            completions.append([])
        else:
            lead = segment(step.lead, 61.0) if step.lead else []
            completions.append(lead + segment(1008, 53.0 - 3 * index) + end_code_pairs(16, generator))
    return initial, windows, completions


def engine_expect(num_lags, initial, windows, completions, revision="a0"):
    histograms = Histograms(revision)
    registers = GainRegisters(revision)
    lfsr = LFSR_SEED
    histograms.update_stream(initial, registers.gains)
    replay = initial
    words = []
    for index, step in enumerate(ENGINE_SCRIPT):
        gains = registers.frame_start()
        if step.poke is not None:
            histograms.write(step.poke >> 8, step.poke & 0xFF, 0xFFFFFFFF)
        result = run_step(replay, windows[index], gains, lfsr, step.settings(), num_lags, histograms)
        if step.clear_mid:
            histograms.clear()
        lfsr = result.lfsr
        registers.step_done(result)
        record = [*result.gains, result.lfsr, result.last_dir(step.settings()),
                  *[sat32(value) for value in result.imbalance], int(result.dropped),
                  *result.gains_new, result.dir & 3, int(registers.blocks_next_load()),
                  int(histograms.saturated)]
        record += [0] * (16 - len(record))
        for snapshot in (result.corr_plus, result.corr_minus):
            for lag in range(16):
                record += corr_words(snapshot[lag]) if lag < num_lags else (0, 0)
        assert len(record) == EXPECT_WORDS
        words += record

        # a reload clears CAL_EN, which discards the pending result, and writes the gains
        if index + 1 < len(ENGINE_SCRIPT):
            following = ENGINE_SCRIPT[index + 1]
            if following.reload:
                registers.write(following.reload)
            histograms.update_stream(completions[index], registers.gains)
            replay = completions[index][step.lead:]
            assert len(replay) == 1024
    return words


# convergence under B1

def converge_records(frames, start, revision):
    """Frame 0 opens the run. Frame n is fed during step n, as its histogram window, and is
    replayed by step n + 1."""
    settings = StepSettings(corr_en=0, hist_step=CONVERGE_HIST_STEP)
    histograms = Histograms(revision)
    registers = GainRegisters(revision, start)
    lfsr = LFSR_SEED
    histograms.update_stream(frames[0], registers.gains)
    words = []
    for n in range(1, len(frames)):
        gains = registers.frame_start()
        result = run_step(frames[n - 1], frames[n], gains, lfsr, settings, 8, histograms)
        lfsr = result.lfsr
        registers.step_done(result)
        # the correlation term is off, so the direction depends on NUM_LAGS and is left out
        record = [*result.gains, result.lfsr, result.last_dir(settings) & ~3,
                  *[sat32(value) for value in result.imbalance], int(result.dropped),
                  *result.gains_new, int(registers.blocks_next_load()), int(histograms.saturated)]
        words += record + [0] * (16 - len(record))
    words += [*registers.frame_start()] + [0] * 13
    return words


def converge_case(adc, start, frames, settle):
    true = adc.true_gains()
    tolerance = [3 << (shift + 1) for shift in RESIDUE_SHIFT]
    header = [*start, *(round(g) for g in true), *tolerance, CONVERGE_HIST_STEP, len(frames) - 1, settle]
    header += [0] * (16 - len(header))
    return header + converge_records(frames, start, "b1") + [pair_word(p) for frame in frames for p in frame]


def frames_of(pairs):
    return [pairs[i:i + 1024] for i in range(0, len(pairs), 1024)]


# The calm set stays clear of full scale under the trial gains from the starting error on, so
# every load is taken. The clipping set opens with frames at the amplitude of the A0 run, which
# clip at the starting gains, and goes on with calm frames.
def calm_frames(adc):
    count = CONVERGE_SETTLE + CONVERGE_HOLD
    return frames_of(adc_pairs(adc, uniform_inputs(2048 * count, CONVERGE_CALM)))


def clipping_frames(adc):
    clipping = uniform_inputs(2048 * CLIP_FRAMES, CONVERGE_CLIPPING)
    later = uniform_inputs(2048 * CLIP_FRAMES, CONVERGE_CALM, start=0.5)
    return frames_of(adc_pairs(adc, clipping + later))


# live path

def live_vectors(generator):
    sets = [NOMINAL_GAINS, (65535, 65535, 65535), (0, 0, 0), (17001, 3999, 1111),
            tuple(generator.randrange(1 << 16) for _ in range(3))]
    words = []
    for gains in sets:
        words += list(gains)
        for n in range(256):
            raws = []
            for _ in range(2):
                kind = generator.randrange(8)
                if kind == 0:
                    codes = [generator.randrange(8) for _ in range(3)]
                    codes[generator.randrange(3)] = 7
                    raw = pack(codes, generator.randrange(128))
                elif kind == 1:
                    raw = generator.choice((pack((6, 6, 6), 127), pack((0, 0, 0), 0),
                                            pack((6, 6, 6), 0), pack((0, 0, 0), 127)))
                else:
                    raw = generator.randrange(1 << 16)
                raws.append(raw)
            expected = [to14(correct(raw, gains)[0]) for raw in raws]
            words += [(raws[1] << 16) | raws[0], (expected[1] << 16) | expected[0]]
    return words


# histogram stream

HIST_GAINS = (15000, 4500, 900)


def hist_stream(generator):
    adc = PipelinedAdc(ENGINE_ERRORS)
    pool = adc_pairs(adc, uniform_inputs(1200, 0.7))
    stream = []
    for position in range(0, len(pool), 12):
        block = pool[position:position + 12]
        pattern = generator.randrange(5)
        if pattern == 0:
            stream += [block[0]] * 6
        elif pattern == 1:
            stream += [block[0], block[1]] * 4
        elif pattern == 2:
            stream += [block[0], block[1], block[1], block[0], block[2], block[0]]
        elif pattern == 3:
            seven = []
            for raw0, raw1 in block[:4]:
                stage = generator.randrange(3)
                raw0 |= 7 << (13 - 3 * stage)
                seven.append((raw0, raw1))
            stream += seven
        else:
            stream += block
    return stream


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    args = parser.parse_args()
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    generator = random.Random(20261222)

    write_words(out / "live_vectors.hex", live_vectors(generator))

    stream = hist_stream(generator)
    histograms = Histograms()
    histograms.update_stream(stream, HIST_GAINS)
    write_words(out / "hist_pairs.hex", [len(stream), *HIST_GAINS] + [pair_word(p) for p in stream])
    write_words(out / "hist_expect.hex", [count for bank in histograms.banks for count in bank])

    initial, windows, completions = engine_streams(generator)
    feed = initial + [pair for window, completion in zip(windows, completions)
                      for pair in window + completion]
    write_words(out / "engine_pairs.hex", [pair_word(p) for p in feed])
    write_words(out / "engine_script.hex", [len(ENGINE_SCRIPT)] +
                [word for step in ENGINE_SCRIPT for word in step.words()])
    for num_lags in LAG_COUNTS:
        write_words(out / f"engine_expect_{num_lags}.hex",
                    engine_expect(num_lags, initial, windows, completions))

    adc = PipelinedAdc(CONVERGE_ERRORS)
    true = adc.true_gains()
    start = [round(g * f) for g, f in zip(true, CONVERGE_START)]
    tolerance = [3 << (shift + 1) for shift in RESIDUE_SHIFT]
    pairs = adc_pairs(adc, uniform_inputs(4096, 0.9))
    write_words(out / "converge.hex", [*start, *(round(g) for g in true), *tolerance,
                                       CONVERGE_HIST_STEP, len(pairs)] + [pair_word(p) for p in pairs])

    adc = PipelinedAdc(ENGINE_ERRORS)
    inputs = [v + generator.gauss(0, 0.005) for v in tone_inputs(8192, 0.85, cycles=97.0, length=8192)]
    write_words(out / "workload_pairs.hex", [pair_word(p) for p in adc_pairs(adc, inputs)])

    # revision B1
    for num_lags in LAG_COUNTS:
        write_words(out / f"engine_expect_b1_{num_lags}.hex",
                    engine_expect(num_lags, initial, windows, completions, "b1"))

    adc = PipelinedAdc(CONVERGE_ERRORS)
    write_words(out / "converge_b1.hex", converge_case(adc, start, calm_frames(adc), CONVERGE_SETTLE))
    write_words(out / "converge_b1_clip.hex", converge_case(adc, start, clipping_frames(adc), 0))


if __name__ == "__main__":
    main()
