"""PAM4 link at 8.5 GBd seen through a free-running 6-bit ADC."""

from dataclasses import dataclass
from functools import lru_cache

import numpy as np

from lane import GRAY

TABLE_STEP = 1.0 / 256
TABLE_SPAN = (-8.0, 24.0)


@dataclass
class Link:
    seed: int = 1
    ppm: float = 0.0
    bandwidth: float = 0.33
    tail: float = 0.30
    tail_ui: float = 1.0
    amplitude: float = 9.5
    noise: float = 0.4
    sj_uipp: float = 0.0
    sj_hz: float = 1e6
    sj_phase: float = 0.0
    start: float = 0.0
    dead_words: int = 0
    dead_noise: float = 0.4
    baud: float = 8.5e9


@lru_cache(maxsize=None)
def pulse_table(bandwidth, tail, tail_ui):
    """Times and response of a 1 UI rectangle through the cable and AFE, peak at t = 0.

    The low-pass is a Gaussian of -3 dB bandwidth `bandwidth` (in baud) in
    series with (1 - tail) + tail / (1 + s * tail_ui), the first-order tail
    that a mild CTLE leaves uncorrected. Its area is 1.
    """
    # the energy above half the baud rate is kept small because the ADC samples
    # once per symbol, and that part aliases where no interpolator can undo it
    t = np.arange(TABLE_SPAN[0] - 4.0, TABLE_SPAN[1] + 4.0, TABLE_STEP)
    centre = int(np.argmin(np.abs(t)))
    sigma = np.sqrt(np.log(2.0)) / (2.0 * np.pi * bandwidth)
    gauss = np.exp(-t**2 / (2.0 * sigma**2))
    gauss /= gauss.sum()
    response = gauss
    if tail > 0.0:
        decay = np.where(t >= 0.0, np.exp(-np.maximum(t, 0.0) / tail_ui), 0.0)
        decay /= decay.sum()
        response = (1.0 - tail) * gauss + tail * np.convolve(gauss, decay)[centre:centre + len(t)]
    rect = ((t >= -0.5) & (t < 0.5)).astype(float)
    shape = np.convolve(response, rect)[centre:centre + len(t)]

    # refine the peak by a parabola so that the main cursor sits on t = 0
    top = int(np.argmax(shape))
    left, middle, right = shape[top - 1:top + 2]
    peak = t[top] + TABLE_STEP * 0.5 * (left - right) / (left - 2.0 * middle + right)
    keep = (t >= TABLE_SPAN[0] + peak) & (t <= TABLE_SPAN[1] + peak)
    return t[keep] - peak, shape[keep]


def pulse(t, link):
    """Pulse response in ADC steps per unit of PAM4 level."""
    times, shape = pulse_table(link.bandwidth, link.tail, link.tail_ui)
    return link.amplitude * np.interp(t, times, shape, left=0.0, right=0.0)


def cursors(link, first=-1, last=3):
    return pulse(np.arange(first, last + 1, dtype=float), link)


def energy_above_nyquist(link):
    """Share of the pulse energy above half the baud rate, where the ADC aliases."""
    times, shape = pulse_table(link.bandwidth, link.tail, link.tail_ui)
    spectrum = np.abs(np.fft.rfft(shape, 1 << 18)) ** 2
    frequency = np.fft.rfftfreq(1 << 18, TABLE_STEP)
    return spectrum[frequency > 0.5].sum() / spectrum.sum()


SPAN = range(-8, 24)


def generate(link, n_words):
    """ADC words, transmitted levels, index of the first level and sample times in UI.

    Symbol k is sent at k UI. Sample n after the dead words is taken at
    start + n / (1 + ppm) UI, moved by the sinusoidal jitter. Dead words
    carry noise only, and their times continue the sample clock backwards.
    """
    rng = np.random.default_rng(link.seed)
    n_samples = 8 * n_words
    live = n_samples - 8 * link.dead_words
    ratio = 1.0 / (1.0 + link.ppm * 1e-6)
    times = link.start + np.arange(live) * ratio
    seconds = times / link.baud
    jitter = 0.5 * link.sj_uipp * np.sin(2 * np.pi * link.sj_hz * seconds + link.sj_phase)
    times_jittered = times - jitter

    first = int(np.floor(times_jittered.min())) - max(SPAN) - 2
    last = int(np.ceil(times_jittered.max())) - min(SPAN) + 2
    levels = rng.integers(0, 4, last - first + 1)
    amplitude_levels = 2 * levels - 3

    signal = np.zeros(live)
    centre = np.floor(times_jittered).astype(int)
    for shift in SPAN:
        k = centre - shift
        signal += amplitude_levels[k - first] * pulse(times_jittered - k, link)
    signal += rng.normal(0.0, link.noise, live)

    dead = rng.normal(0.0, link.dead_noise, n_samples - live)
    analog = np.concatenate([dead, signal])
    codes = np.clip(np.floor(analog + 0.5), -32, 31).astype(int)
    words = []
    for w in range(n_words):
        value = 0
        for s in range(8):
            value |= (int(codes[8 * w + s]) & 63) << (6 * s)
        words.append(value)
    lead = link.start - np.arange(n_samples - live, 0, -1) * ratio
    return words, levels, first, np.concatenate([lead, times_jittered])


def tx_lines(levels):
    lines = []
    for i in range(0, len(levels), 8):
        value = 0
        for s, level in enumerate(levels[i:i + 8]):
            value |= GRAY[int(level)] << (2 * s)
        lines.append(value)
    return lines
