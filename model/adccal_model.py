"""Bit-accurate reference model of adccal as seen at its ports and registers."""

from dataclasses import dataclass, field

NOMINAL_GAINS = (16384, 4096, 1024)
RESIDUE_SHIFT = (7, 5, 3)
FRAME_PAIRS = 1024
BANK_BINS = 256
CORR_BITS = 36
LFSR_SEED = 0xACE1
HPF_TAPS = (1, -6, 15, -20, 15, -6, 1)
LATENCY_CYCLES = 5
CLEAR_CYCLES = 256
MASK32 = 0xFFFFFFFF
REVISIONS = ("a0", "b1")


def sat16(value):
    return min(max(value, 0), 0xFFFF)


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def sat32(value):
    return min(max(value, -(1 << 31)), (1 << 31) - 1)


def sign(value):
    return (value > 0) - (value < 0)


# raw sample fields

def split(raw):
    return (raw >> 13) & 7, (raw >> 10) & 7, (raw >> 7) & 7, raw & 0x7F


def digit(code):
    return 0 if code == 7 else code - 3


def pack(codes, backend):
    c1, c2, c3 = codes
    return (c1 << 13) | (c2 << 10) | (c3 << 7) | (backend & 0x7F)


# correction lanes

def correct(raw, gains):
    """Return (corrected sample, clip) for one raw sample."""
    c1, c2, c3, b = split(raw)
    total = gains[0] * digit(c1) + gains[1] * digit(c2) + gains[2] * digit(c3) + 16 * (b - 64)
    y = (total + 4) >> 3
    clipped = min(max(y, -8192), 8191)
    return clipped, clipped != y


def to14(value):
    return value & 0x3FFF


def from14(value):
    value &= 0x3FFF
    return value - 0x4000 if value & 0x2000 else value


# histogram index and update rules

def residue(raw, gains, stage):
    c1, c2, c3, b = split(raw)
    total = 16 * (b - 64)
    if stage <= 2:
        total += gains[2] * digit(c3)
    if stage == 1:
        total += gains[1] * digit(c2)
    return total


def bin_index(raw, gains, stage):
    index = (residue(raw, gains, stage) >> RESIDUE_SHIFT[stage - 1]) + 128
    return min(max(index, 0), BANK_BINS - 1)


def updates_bank(raw, stage):
    codes = split(raw)[:3]
    if not 1 <= codes[stage - 1] <= 5:
        return False
    return all(codes[j] != 7 for j in range(stage, 3))


def bank_number(stage, lane):
    return 2 * (stage - 1) + lane


def check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision!r}")
    return revision


class Histograms:
    """Six banks of 256 bins, one slot a cycle each. B1 counts saturate and set HIST_SAT."""

    def __init__(self, revision="a0"):
        self.revision = check_revision(revision)
        self.banks = [[0] * BANK_BINS for _ in range(6)]
        self.saturated = False

    def clear(self):
        for bank in self.banks:
            bank[:] = [0] * BANK_BINS
        self.saturated = False

    def count(self, bank, index):
        if self.banks[bank][index] == MASK32 and self.revision == "b1":
            self.saturated = True
            return
        self.banks[bank][index] = (self.banks[bank][index] + 1) & MASK32

    def update_pair(self, raw0, raw1, gains, valid=True, taken=()):
        """One cycle of live updates. Banks in taken had their slot used by a host operation."""
        if not valid:
            return
        for lane, raw in enumerate((raw0, raw1)):
            for stage in (1, 2, 3):
                bank = bank_number(stage, lane)
                if bank in taken or not updates_bank(raw, stage):
                    continue
                self.count(bank, bin_index(raw, gains, stage))

    def update_stream(self, pairs, gains):
        for raw0, raw1 in pairs:
            self.update_pair(raw0, raw1, gains)

    def read(self, bank, index):
        return self.banks[bank][index]

    def write(self, bank, index, value):
        self.banks[bank][index] = value & MASK32


# capture and frame restart

class Capture:
    """Ping-pong capture of consecutive valid pairs; a gap restarts the capture frame."""

    def __init__(self):
        self.frames = [[None] * FRAME_PAIRS, [None] * FRAME_PAIRS]
        self.capture_index = 0
        self.word = 0
        self.full = False

    def clock(self, valid, pair):
        if self.full:
            return
        if not valid:
            self.word = 0
            return
        self.frames[self.capture_index][self.word] = pair
        self.word += 1
        self.full = self.word == FRAME_PAIRS

    def frame_start(self):
        """Swap the frames and return the replay frame."""
        assert self.full
        replay = list(self.frames[self.capture_index])
        self.capture_index ^= 1
        self.word = 0
        self.full = False
        return replay


def captured_frame(stream):
    """The frame that capture holds after a stream of (valid, pair) entries, or None."""
    capture = Capture()
    for valid, pair in stream:
        capture.clock(valid, pair)
    return list(capture.frames[0]) if capture.full else None


# trial signs, trial gains and the LFSR

def lfsr_next(state):
    feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) | feedback) & 0xFFFF


def signs_of(state):
    return tuple(1 if (state >> (k - 1)) & 1 else -1 for k in (1, 2, 3))


def trial_gains(gains, signs, trial_d):
    plus, minus = [], []
    for k in (1, 2, 3):
        d = trial_d << (2 * (3 - k))
        plus.append(sat16(gains[k - 1] + d * signs[k - 1]))
        minus.append(sat16(gains[k - 1] - d * signs[k - 1]))
    return tuple(plus), tuple(minus)


# replay, filter and correlator

def samples_of(frame, gains):
    stream = []
    for raw0, raw1 in frame:
        stream.append(correct(raw0, gains)[0])
        stream.append(correct(raw1, gains)[0])
    return stream


def high_pass(x):
    """Filtered samples of one pass; the first six depend on samples before the pass and are None."""
    h = [None] * len(x)
    for m in range(6, len(x)):
        v = sum(tap * x[m - i] for i, tap in enumerate(HPF_TAPS))
        h[m] = min(max(v >> 6, -128), 127)
    return h


def mask_pairs(num_lags):
    return (num_lags + 6) // 2


def correlate(h, num_lags):
    first = mask_pairs(num_lags)
    sums = []
    for k in range(num_lags):
        total = 0
        for j in range(first, len(h) // 2):
            total += h[2 * j] * h[2 * j - k] + h[2 * j + 1] * h[2 * j + 1 - k]
        assert -(1 << (CORR_BITS - 1)) <= total < (1 << (CORR_BITS - 1))
        sums.append(total)
    return sums


def evaluate(frame, gains, num_lags):
    return correlate(high_pass(samples_of(frame, gains)), num_lags)


def frame_clips(frame, gains):
    """True when a calibration lane clips on some sample of the frame."""
    return any(correct(raw, gains)[1] for pair in frame for raw in pair)


def corr_words(value):
    """CORR_DATA_LO and CORR_DATA_HI of one 36-bit snapshot."""
    value &= (1 << CORR_BITS) - 1
    return value & MASK32, value >> 32


def direction(c_plus, c_minus):
    a_plus = sum(abs(c) for c in c_plus[1:])
    a_minus = sum(abs(c) for c in c_minus[1:])
    left = a_plus * c_minus[0]
    right = a_minus * c_plus[0]
    return (left < right) - (left > right)


# histogram snapshot values and imbalance

def positions(gains, stage):
    return gains[stage - 1] >> (RESIDUE_SHIFT[stage - 1] + 1)


def snapshot_bins(position, edge_bins):
    """Bins read by one snapshot, with their weights."""
    weights = {}
    for centre, weight in ((128 - position, 1), (128 + position, 1), (128, -1)):
        for index in range(centre - edge_bins, centre + edge_bins):
            if 0 <= index < BANK_BINS:
                weights[index] = weights.get(index, 0) + weight
    return weights


def snapshot_value(bins, position, edge_bins):
    total = 0
    for index, weight in snapshot_bins(position, edge_bins).items():
        total += weight * bins[index]
    return total & MASK32


def read_all_ones(banks, gains, edge_bins):
    for stage in (1, 2, 3):
        wanted = snapshot_bins(positions(gains, stage), edge_bins)
        for lane in (0, 1):
            bins = banks[bank_number(stage, lane)]
            if any(bins[index] == MASK32 for index in wanted):
                return True
    return False


def imbalance(open_banks, close_banks, gains, edge_bins):
    result = []
    for stage in (1, 2, 3):
        position = positions(gains, stage)
        total = 0
        for lane in (0, 1):
            bank = bank_number(stage, lane)
            v_open = snapshot_value(open_banks[bank], position, edge_bins)
            v_close = snapshot_value(close_banks[bank], position, edge_bins)
            total += signed32(v_close - v_open)
        result.append(total)
    return tuple(result)


# gain result

def gain_result(gains, dir_value, signs, imb, corr_en, hist_en, corr_step, hist_step):
    new = []
    for k in (1, 2, 3):
        q = 2 * (3 - k)
        delta = corr_en * dir_value * signs[k - 1] * (corr_step << q)
        delta += hist_en * sign(imb[k - 1]) * (hist_step << q)
        new.append(sat16(gains[k - 1] + delta))
    return tuple(new)


def last_dir_word(dir_value, lfsr_state, hist_used):
    code = {0: 0b00, 1: 0b01, -1: 0b11}[dir_value]
    return code | ((lfsr_state & 7) << 4) | (int(hist_used) << 8)


# register map

@dataclass
class Register:
    name: str
    access: str
    reset: int
    mask: int


REGISTERS = {
    0x000: Register("ID", "ro", 0xADCC0100, 0xFFFFFFFF),
    0x004: Register("CTRL", "rw", 0x7, 0x7),
    0x008: Register("COMMAND", "wo", 0x0, 0x1),
    0x00C: Register("STATUS", "ro", 0x0, 0x1F),
    0x010: Register("GAIN1", "rw", NOMINAL_GAINS[0], 0xFFFF),
    0x014: Register("GAIN2", "rw", NOMINAL_GAINS[1], 0xFFFF),
    0x018: Register("GAIN3", "rw", NOMINAL_GAINS[2], 0xFFFF),
    0x020: Register("TRIAL", "rw", 0x04, 0xFF),
    0x024: Register("STEP", "rw", 0x0201, 0xFFFF),
    0x028: Register("HIST_CFG", "rw", 0x3, 0x7),
    0x030: Register("FRAME_COUNT", "ro", 0, 0xFFFF),
    0x034: Register("SNAP_INTERVAL", "ro", 0, 0xFFFF),
    0x038: Register("LAST_DIR", "ro", 0, 0x173),
    0x040: Register("HIST_ADDR", "rw", 0, 0x7FF),
    0x044: Register("HIST_DATA", "rw", 0, 0xFFFFFFFF),
    0x048: Register("CORR_ADDR", "rw", 0, 0xF),
    0x04C: Register("CORR_DATA_LO", "ro", 0, 0xFFFFFFFF),
    0x050: Register("CORR_DATA_HI", "ro", 0, 0xF),
    0x060: Register("LAST_IMB1", "ro", 0, 0xFFFFFFFF),
    0x064: Register("LAST_IMB2", "ro", 0, 0xFFFFFFFF),
    0x068: Register("LAST_IMB3", "ro", 0, 0xFFFFFFFF),
}

ADDRESS = {register.name: offset for offset, register in REGISTERS.items()}


def reset_value(name, num_lags=12):
    value = REGISTERS[ADDRESS[name]].reset
    return value | num_lags if name == "ID" else value


@dataclass
class RegisterFile:
    """Register access rules; fields that the datapath owns are set directly by the caller."""

    num_lags: int = 12
    revision: str = "a0"
    values: dict = field(default_factory=dict)
    histograms: Histograms = None
    snapshot: list = field(default_factory=list)
    clear_requests: int = 0

    def __post_init__(self):
        check_revision(self.revision)
        if self.histograms is None:
            self.histograms = Histograms(self.revision)
        for register in REGISTERS.values():
            self.values[register.name] = reset_value(register.name, self.num_lags)
        self.snapshot = [0] * self.num_lags

    def read(self, address):
        """Return (prdata, pslverr)."""
        register = REGISTERS.get(address & 0xFFC)
        if register is None:
            return 0, True
        name = register.name
        if name == "COMMAND":
            return 0, False
        if name == "STATUS":
            return (self.values[name] & ~0x8) | (int(self.histograms.saturated) << 3), False
        if name == "HIST_DATA":
            bank, index = self._hist_target()
            if bank > 5:
                return 0, True
            return self.histograms.read(bank, index), False
        if name == "CORR_DATA_LO":
            lag = self.values["CORR_ADDR"] & 0xF
            if lag >= self.num_lags:
                return 0, True
            low, high = corr_words(self.snapshot[lag])
            self.values["CORR_DATA_HI"] = high
            return low, False
        return self.values[name] & register.mask, False

    def write(self, address, data):
        """Return pslverr."""
        register = REGISTERS.get(address & 0xFFC)
        if register is None:
            return True
        name = register.name
        if name.startswith("GAIN"):
            if self.values["CTRL"] & 1:
                return True
            self.values[name] = data & 0xFFFF
            return False
        if name == "HIST_DATA":
            bank, index = self._hist_target()
            if bank > 5:
                return True
            self.histograms.write(bank, index, data)
            return False
        if name == "COMMAND":
            if data & 1:
                self.clear_requests += 1
            return False
        if name == "STATUS":
            if data & 0x4:
                self.values["STATUS"] &= ~0x4
            return False
        if register.access == "ro":
            return False
        self.values[name] = data & register.mask
        return False

    def _hist_target(self):
        address = self.values["HIST_ADDR"]
        return (address >> 8) & 7, address & 0xFF


# one calibration step

@dataclass
class StepSettings:
    corr_en: int = 1
    hist_en: int = 1
    trial_d: int = 4
    corr_step: int = 1
    hist_step: int = 2
    edge_bins: int = 4
    clear_overlap: bool = False


@dataclass
class StepResult:
    lfsr: int
    signs: tuple
    gains: tuple
    trial_plus: tuple
    trial_minus: tuple
    corr_plus: list
    corr_minus: list
    dir: int
    imbalance: tuple
    dropped: bool
    gains_new: tuple
    clipped: bool

    def last_dir(self, settings):
        return last_dir_word(self.dir, self.lfsr, settings.hist_en and not self.dropped)


def run_step(replay_frame, window_pairs, gains, lfsr_state, settings, num_lags, histograms):
    """Evaluate one step; window_pairs are the valid live pairs between the two histogram snapshots.

    The histograms are advanced by the window, as the live lanes would with gains W.
    """
    lfsr_state = lfsr_next(lfsr_state)
    signs = signs_of(lfsr_state)
    plus, minus = trial_gains(gains, signs, settings.trial_d)
    corr_plus = evaluate(replay_frame, plus, num_lags)
    corr_minus = evaluate(replay_frame, minus, num_lags)
    dir_value = direction(corr_plus, corr_minus)
    clipped = frame_clips(replay_frame, plus) or frame_clips(replay_frame, minus)

    open_banks = [list(bank) for bank in histograms.banks]
    histograms.update_stream(window_pairs, gains)
    close_banks = histograms.banks
    imb = imbalance(open_banks, close_banks, gains, settings.edge_bins)
    dropped = settings.clear_overlap
    dropped |= read_all_ones(open_banks, gains, settings.edge_bins)
    dropped |= read_all_ones(close_banks, gains, settings.edge_bins)
    if dropped:
        imb = (0, 0, 0)

    new = gain_result(gains, dir_value, signs, imb, settings.corr_en, settings.hist_en,
                      settings.corr_step, settings.hist_step)
    return StepResult(lfsr_state, signs, tuple(gains), plus, minus, corr_plus, corr_minus,
                      dir_value, imb, dropped, new, clipped)


# gain registers and the pending result

class GainRegisters:
    """The gain words, the pending result and B1's clip flag across frame starts."""

    def __init__(self, revision="a0", gains=NOMINAL_GAINS):
        self.revision = check_revision(revision)
        self.gains = tuple(gains)
        self.pending = None
        self.clip_seen = False

    def frame_start(self):
        """Load a pending result unless B1's clip flag blocks it. Return the gains W of the step."""
        blocked = self.revision == "b1" and self.clip_seen
        if self.pending is not None and not blocked:
            self.gains = self.pending
        self.pending = None
        self.clip_seen = False
        return self.gains

    def step_done(self, result):
        self.clip_seen |= result.clipped
        self.pending = result.gains_new

    def blocks_next_load(self):
        return self.revision == "b1" and self.clip_seen and self.pending is not None

    def write(self, gains):
        """APB writes of all three words while CAL_EN is 0, which also discard the pending result."""
        self.gains = tuple(gains)
        self.pending = None
