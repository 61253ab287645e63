#!/usr/bin/env python3
"""Slicer eye and symbol errors against the slot fraction, with the loop open."""

import argparse
import dataclasses
from multiprocessing import Pool

import numpy as np

from channel import Link, generate, pulse
from gen_cases import BASE, PRECURSOR, PRECURSOR_CONFIG
from lane import run_case

# FREQ = 1049 walks the fraction through every value in 125 words
PRESET = 1049
ZERO_WORDS = 4
BINS = 16
OFFSETS = np.round(np.arange(-0.3, 0.3001, 0.025), 3)


def sweep(config, link, offset, words, noise):
    """Decisions with slot j of data word w placed at 8w + j + offset UI."""
    step = PRESET / 2**20
    config = dataclasses.replace(config, freq_preset=PRESET)
    link = dataclasses.replace(link, ppm=step * 1e6, noise=noise, sj_uipp=0.0,
                               start=offset - ZERO_WORDS * 8 * step)
    words, levels, first, _ = generate(link, words)
    trace = run_case(config, words, zero_words=ZERO_WORDS, open_loop=True)

    z = np.concatenate([w.z for w in trace])
    decided = np.concatenate([w.levels for w in trace])
    fraction = np.concatenate([[((w.p + j * (w.freq >> 8)) >> 13 & 127) / 128 for j in range(w.count)]
                               for w in trace])
    index = np.arange(len(z)) - first
    sent = levels[index]
    previous = levels[index - 1]
    word_fraction = np.array([(w.p >> 13 & 127) / 128 for w in trace])
    e = np.array([w.e for w in trace])
    return z, decided, sent, previous, fraction, word_fraction, e


def slicer_figures(config, z, sent, previous, fraction):
    """Eye opening and margin per fraction bin, in z LSBs, with correct past decisions."""
    u = z - config.dfe * (2 * previous - 3)
    t = config.thresh
    low = np.array([-np.inf, -t, 0, t])[sent]
    high = np.array([-t, 0, t, np.inf])[sent]
    margin = np.minimum(u - low, high - 1 - u)
    bins = np.minimum((fraction * BINS).astype(int), BINS - 1)
    opening = np.full(BINS, np.inf)
    worst = np.full(BINS, np.inf)
    for b in range(BINS):
        inside = bins == b
        worst[b] = margin[inside].min()
        for level in range(3):
            above = u[inside & (sent > level)]
            below = u[inside & (sent <= level)]
            opening[b] = min(opening[b], above.min() - below.max())
    return opening, worst


def point(job):
    config, link, offset, words, noise = job
    z, decided, sent, previous, fraction, word_fraction, e = sweep(config, link, offset, words, 0.0)
    opening, margin = slicer_figures(config, z, sent, previous, fraction)
    word_bins = np.minimum((word_fraction * BINS).astype(int), BINS - 1)
    detector = np.array([e[ZERO_WORDS:][word_bins[ZERO_WORDS:] == b].mean() for b in range(BINS)])

    z, decided, sent, previous, fraction, _, _ = sweep(config, link, offset, words, noise)
    bins = np.minimum((fraction * BINS).astype(int), BINS - 1)
    errors = np.array([np.count_nonzero(decided[bins == b] != sent[bins == b]) for b in range(BINS)])
    symbols = np.bincount(bins, minlength=BINS)
    return detector, e[ZERO_WORDS:].mean(), opening, margin, errors / symbols


def falling_zero(values):
    """Index i of the zero crossing from positive to negative nearest offset 0, or None."""
    found = [i for i in range(len(values) - 1) if values[i] > 0 >= values[i + 1]]
    return min(found, key=lambda i: abs(OFFSETS[i])) if found else None


def scan(name, config, link, words, noise, pool):
    rows = pool.map(point, [(config, link, offset, words, noise) for offset in OFFSETS])
    detector = np.array([r[0] for r in rows])
    mean = np.array([r[1] for r in rows])
    opening = np.array([r[2] for r in rows])
    margin = np.array([r[3] for r in rows])
    rate = np.array([r[4] for r in rows])

    print(f"{name}: FFE {config.ffe[:3]}, DFE {config.dfe}, THRESH {config.thresh}")
    print("  fraction       " + " ".join(f"{b / BINS:6.3f}" for b in range(BINS)))

    # 0 ppm: the loop settles where the detector of that fraction crosses zero
    zero = []
    eye = []
    worst = []
    ser = []
    for b in range(BINS):
        i = falling_zero(detector[:, b])
        if i is None:
            # no resting point, so give the best timing of the scan
            zero.append(None)
            eye.append(max(opening[:, b]))
            worst.append(max(margin[:, b]))
            ser.append(min(rate[:, b]))
            continue
        share = detector[i, b] / (detector[i, b] - detector[i + 1, b])
        zero.append(OFFSETS[i] + share * (OFFSETS[i + 1] - OFFSETS[i]))
        eye.append(min(opening[i, b], opening[i + 1, b]))
        worst.append(min(margin[i, b], margin[i + 1, b]))
        ser.append(max(rate[i, b], rate[i + 1, b]))
    print("  detector zero  " + " ".join(f"{v:+6.3f}" if v is not None else "  none" for v in zero))
    print("  eye opening    " + " ".join(f"{v:6.0f}" for v in eye))
    print("  slicer margin  " + " ".join(f"{v:6.0f}" for v in worst))
    print("  symbol errors  " + " ".join(f"{v:6.3f}" for v in ser))

    # with an offset every fraction passes, so the loop settles where the mean crosses zero
    i = falling_zero(mean)
    if i is None:
        print("  every fraction: the detector mean has no zero")
    else:
        offset = OFFSETS[i] - mean[i] / (mean[i + 1] - mean[i]) * (OFFSETS[i + 1] - OFFSETS[i])
        print(f"  every fraction, detector mean zero at {offset:+.3f} UI")
        print("  eye opening    " + " ".join(f"{v:6.0f}" for v in np.minimum(opening[i], opening[i + 1])))
        print("  symbol errors  " + " ".join(f"{v:6.3f}" for v in np.maximum(rate[i], rate[i + 1])))
    ok = [b for b in range(BINS) if worst[b] > 0]
    print(f"  minimum eye opening over fractions {min(eye):.0f} z LSB, positive margin in {len(ok)} of {BINS} bins")


def lagrange_error(link, mu, symbols=4000, seed=3):
    """Rms error of the floating-point cubic Lagrange interpolant, in units of the main cursor."""
    rng = np.random.default_rng(seed)
    levels = 2 * rng.integers(0, 4, symbols) - 3
    n = np.arange(40, symbols - 40)
    span = np.arange(-8, 24)

    def signal(shift):
        return sum(levels[n - k] * pulse(shift + k, link) for k in span)

    weights = [-mu * (mu - 1) * (mu - 2) / 6, (mu + 1) * (mu - 1) * (mu - 2) / 2,
               -(mu + 1) * mu * (mu - 2) / 2, (mu + 1) * mu * (mu - 1) / 6]
    estimate = sum(w * signal(i - 1 - mu) for i, w in enumerate(weights))
    return float(np.sqrt(np.mean((estimate - signal(0.0)) ** 2)) / pulse(0.0, link))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--words", type=int, default=2000)
    parser.add_argument("--noise", type=float, default=Link().noise)
    args = parser.parse_args()

    link = Link(seed=22)
    for name, other in (("case channel", link), ("Gaussian 0.30 alone", Link(bandwidth=0.30, tail=0.0))):
        print(f"cubic Lagrange rms error, {name}, main cursor = 1: "
              + ", ".join(f"mu {mu} {lagrange_error(other, mu):.3f}" for mu in (0.25, 0.5)))
    with Pool(4) as pool:
        scan("case channel", BASE, link, args.words, args.noise, pool)
        scan("pre-cursor channel", PRECURSOR_CONFIG, Link(seed=23, **PRECURSOR), args.words, args.noise, pool)


if __name__ == "__main__":
    main()
