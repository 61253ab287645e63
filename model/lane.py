"""Bit-exact, cycle-accurate model of one Alkaid-CDR lane (cdr_lane)."""

from dataclasses import dataclass, field

PHASE_ONE = 1 << 20
PHASE_LIMIT = int(1.27 * PHASE_ONE)
PROP_LIMIT = (1 << 18) - 1
FREQ_MIN = -512 * 2**8
FREQ_MAX = 1536 * 2**8 - 1

# stage 2 of word w + 13 is clocked by the edge that ends stage 15 of word w
LOOP_DELAY = 13

GRAY = (0b00, 0b01, 0b11, 0b10)
LEVEL_FROM_GRAY = {gray: level for level, gray in enumerate(GRAY)}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def clamp(value, low, high):
    return max(low, min(high, value))


@dataclass
class Config:
    loop_en: int = 1
    kp: int = 0
    ki: int = 0
    ffe: list = field(default_factory=lambda: [0, 16, 0, 0])
    dfe: int = 0
    thresh: int = 64
    freq_preset: int = 0

    def registers(self):
        ctrl = (self.loop_en & 1) | (self.kp & 15) << 4 | (self.ki & 15) << 8
        taps = [tap & 0x3F for tap in self.ffe]
        return [ctrl] + taps + [self.dfe & 0x3F, self.thresh & 0xFF, self.freq_preset & 0xFFF]

    @classmethod
    def from_registers(cls, regs):
        return cls(loop_en=regs[0] & 1, kp=(regs[0] >> 4) & 15, ki=(regs[0] >> 8) & 15,
                   ffe=[signed(r, 6) for r in regs[1:5]], dfe=signed(regs[5], 6),
                   thresh=regs[6] & 0xFF, freq_preset=signed(regs[7], 12))


def interpolate(window, base, m):
    """Cubic Lagrange in Farrow form; window[i] is sample i - 2 of the word."""
    xm1, x0, x1, x2 = window[base + 1:base + 5]
    d = ((x2 - xm1) * 64 + 3) // 6
    c3 = d + ((x0 - x1) << 5)
    c2 = ((xm1 + x1) << 5) - (x0 << 6)
    c1 = (x1 << 6) - ((x0 + xm1) << 5) - d
    v2 = c2 + ((c3 * m) >> 7)
    v1 = c1 + ((v2 * m) >> 7)
    v0 = (x0 << 6) + ((v1 * m) >> 7)
    return sat(round_shift(v0, 4), 8)


def slot_phases(p, f):
    phases = [max(p + j * f, -PHASE_ONE) for j in range(8)]
    offsets = [q >> 20 for q in phases]
    fractions = [(q >> 13) & 127 for q in phases]
    drop = phases[7] >= PHASE_ONE
    return offsets, fractions, drop


def interpolate_word(samples, valid, n, offsets, fractions, count):
    """Interpolated symbols of word n, or none for an invalid word."""
    if not valid[n]:
        return []
    prev = samples[n - 1] if n > 0 and valid[n - 1] else [0] * 8
    nxt = samples[n + 1] if valid[n + 1] else [0] * 8
    window = prev[6:8] + samples[n] + nxt[0:2]
    return [interpolate(window, j + offsets[j], fractions[j]) for j in range(count)]


def phase_step(p, f, prop, drop):
    """Word phase and held flag after a valid word."""
    if drop:
        return p + 7 * f + prop - PHASE_ONE, 0
    step = p + 8 * f + prop
    return max(step, -PHASE_ONE), int(step < -PHASE_ONE)


def samples_of(word):
    return [signed(word >> (6 * s), 6) for s in range(8)]


def decide(u, thresh):
    if u < -thresh:
        return 0
    if u < 0:
        return 1
    if u < thresh:
        return 2
    return 3


@dataclass
class WordTrace:
    valid: int
    p: int
    freq: int
    held: int
    count: int = 0
    e: int = 0
    data: int = 0
    levels: list = field(default_factory=list)
    z: list = field(default_factory=list)
    y: list = field(default_factory=list)


class Lane:
    def __init__(self, config, ffe_taps=3, open_loop=False):
        if not 2 <= ffe_taps <= 4:
            raise ValueError("FFE_TAPS must be 2 to 4")
        self.config = config
        self.open_loop = open_loop
        self.taps = [config.ffe[i] if i < ffe_taps else 0 for i in range(4)]
        self.preset = clamp(config.freq_preset << 8, FREQ_MIN, FREQ_MAX)

    def run(self, words, valid):
        """Per-word outputs (count, data) and traces; words after the list are valid zeros."""
        n_words = len(words)
        samples = [samples_of(w) for w in words] + [[0] * 8, [0] * 8]
        valid = list(valid) + [1, 1]
        cfg = self.config
        trace = []
        ys = []
        zs = []
        levels = []
        energy = []

        p = 0
        freq = self.preset
        held = 0
        for n in range(n_words + 1):
            v2 = valid[n]
            f = freq >> 8
            offsets, fractions, drop = slot_phases(p, f)
            count = 7 if drop else 8
            trace.append(WordTrace(v2, p, freq, held, count if v2 else 0))

            ys.append(interpolate_word(samples, valid, n, offsets, fractions, count))

            # FFE, DFE and detector of the previous word, now that its successor is known
            if n > 0:
                self._equalize(n - 1, valid, ys, zs, levels, energy, trace)

            # loop registers, at the edge that ends stage 2 of word n
            active = valid[n + 1]
            source = n - LOOP_DELAY
            ve = source >= 0 and valid[source] and not self.open_loop
            e = energy[source] if ve else 0
            if not active:
                p, freq, held = 0, self.preset, 0
                continue
            prop = clamp((e << cfg.kp) >> 4, -PROP_LIMIT, PROP_LIMIT) if ve else 0
            inc = (e << cfg.ki) >> 8
            new_freq = freq
            if ve and not (held and inc < 0):
                new_freq = clamp(freq + inc, FREQ_MIN, FREQ_MAX)
            if v2:
                p, held = phase_step(p, f, prop, drop)
            freq = new_freq
            if not -PHASE_ONE <= p < PHASE_LIMIT:
                raise AssertionError(f"word {n}: phase {p / PHASE_ONE:.4f} is out of range")

        return trace[:n_words]

    def _equalize(self, n, valid, ys, zs, levels, energy, trace):
        cfg = self.config
        if not valid[n]:
            zs.append([])
            levels.append([])
            energy.append(0)
            return
        prev_valid = n > 0 and valid[n - 1]
        prev_y = ys[n - 1][-2:] if prev_valid else [0, 0]
        next_y = ys[n + 1][0] if valid[n + 1] else 0
        stream = prev_y + ys[n] + [next_y]
        t0, t1, t2, t3 = self.taps
        z = []
        for k in range(len(ys[n])):
            acc = t0 * stream[k + 3] + t1 * stream[k + 2] + t2 * stream[k + 1] + t3 * stream[k]
            z.append(sat(round_shift(acc, 4), 9))

        last = levels[n - 1][-1] if prev_valid else 0
        decided = []
        for zk in z:
            last = decide(zk - cfg.dfe * (2 * last - 3), cfg.thresh)
            decided.append(last)

        e = 0
        if prev_valid:
            e += z[0] * (2 * levels[n - 1][-1] - 3) - zs[n - 1][-1] * (2 * decided[0] - 3)
        for k in range(1, len(z)):
            e += z[k] * (2 * decided[k - 1] - 3) - z[k - 1] * (2 * decided[k] - 3)

        zs.append(z)
        levels.append(decided)
        energy.append(e)
        word = trace[n]
        word.e = e
        word.levels = decided
        word.z = z
        word.y = ys[n]
        word.data = sum(GRAY[level] << (2 * k) for k, level in enumerate(decided))


def run_case(config, data_words, zero_words=4, ffe_taps=3, invalid_words=2, open_loop=False):
    """Lane outputs for the bench start-up: invalid words, valid zero words, then the data."""
    words = [0] * (invalid_words + zero_words) + list(data_words)
    valid = [0] * invalid_words + [1] * (zero_words + len(data_words))
    trace = Lane(config, ffe_taps, open_loop).run(words, valid)
    return trace[invalid_words + zero_words:]


def output_word(word):
    return (word.count << 16) | word.data
