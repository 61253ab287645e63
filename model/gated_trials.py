#!/usr/bin/env python3
"""Loops gated by the slicer's eye quality, tried against the lock range; none of them is in the design."""

import argparse
import dataclasses
from multiprocessing import Pool

import numpy as np

import eye_scan
from channel import Link, generate
from gen_cases import BASE, top_sustained_lanes
from lane import FREQ_MAX, FREQ_MIN, LOOP_DELAY, PROP_LIMIT, Lane, WordTrace, clamp, interpolate_word, \
    phase_step, run_case, samples_of, slot_phases
from lock import find_lock

NEAR = 8
WINDOW = 8
WINDOW_LIMIT = 3
OPEN_HIGH = 24
OPEN_LOW = 88
EXIT_LOW = 104


@dataclasses.dataclass
class Gated:
    name: str
    search: str = ""          # "", "block" or "counter"
    kp_drop: int = 0
    ki_drop: int = 0
    prop_on_fraction: bool = False
    inner: int = 0
    average: int = 0
    start_tracking: bool = False
    exit_gain: int = 0


VARIANTS = {
    "gate": Gated("quality gate, design gains", start_tracking=True),
    "block": Gated("search, then quality gate", search="block", average=8),
    "counter": Gated("search, then KI - 2, proportional path on the open fraction", search="counter", ki_drop=2,
                     prop_on_fraction=True),
}


def near_count(z, thresh):
    return sum(1 for zk in z if min(abs(zk + thresh), abs(zk), abs(zk - thresh)) < NEAR)


class GatedLane(Lane):
    """The lane of lane.py with a loop that updates only where the eye is open.

    A word is good when the detector words of the last WINDOW have at most
    WINDOW_LIMIT symbols whose z lies within NEAR of a threshold. While the
    lane searches, the loop is the design's. The search ends on lock, or at
    FREQ_MAX, where the phase and the integrator restart from 0. While the
    lane tracks, the loop moves only on good words and otherwise keeps its
    frequency.
    """

    def __init__(self, config, variant):
        super().__init__(config)
        self.variant = variant

    def _equalize(self, n, valid, ys, zs, levels, energy, trace):
        super()._equalize(n, valid, ys, zs, levels, energy, trace)
        self.counts.append(near_count(zs[n], self.config.thresh) if valid[n] else 0)

    def run(self, words, valid):
        variant = self.variant
        n_words = len(words)
        samples = [samples_of(w) for w in words] + [[0] * 8, [0] * 8]
        valid = list(valid) + [1, 1]
        cfg = self.config
        trace = []
        ys, zs, levels, energy = [], [], [], []
        self.counts = []

        def start_state():
            return dict(window=[0] * WINDOW, tracking=variant.start_tracking, block=[0, 0, 0], lock=0, sums=[],
                        average=self.preset)

        p = 0
        freq = self.preset
        held = 0
        state = start_state()
        for n in range(n_words + 1):
            v2 = valid[n]
            f = freq >> 8
            offsets, fractions, drop = slot_phases(p, f)
            count = 7 if drop else 8
            trace.append(WordTrace(v2, p, freq, held, count if v2 else 0))
            ys.append(interpolate_word(samples, valid, n, offsets, fractions, count))
            if n > 0:
                self._equalize(n - 1, valid, ys, zs, levels, energy, trace)

            active = valid[n + 1]
            source = n - LOOP_DELAY
            ve = source >= 0 and valid[source]
            e = energy[source] if ve else 0
            if not active:
                p, freq, held = 0, self.preset, 0
                state = start_state()
                continue

            # eye quality, lock and search end
            good = False
            restart = False
            locked_now = False
            if ve:
                state["window"] = state["window"][1:] + [self.counts[source]]
                good = sum(state["window"]) <= WINDOW_LIMIT
            if ve and not state["tracking"]:
                if variant.search == "block":
                    block = state["block"]
                    block[0] += 1
                    block[1] += self.counts[source]
                    block[2] += e
                    if block[0] == 64:
                        locked_now = block[1] <= 12 and abs(block[2]) <= 800
                        state["block"] = [0, 0, 0]
                elif variant.search == "counter":
                    state["lock"] = min(state["lock"] + 4, 1024) if good else max(state["lock"] - 1, 0)
                    state["sums"] = (state["sums"] + [e])[-64:]
                    locked_now = state["lock"] >= 1024 and len(state["sums"]) == 64 and abs(sum(state["sums"])) <= 1600
                    restart = not locked_now and freq >= FREQ_MAX

            # loop update
            kp, ki = cfg.kp, cfg.ki
            fraction = (p >> 13) & 127
            if state["tracking"]:
                kp -= variant.kp_drop
                ki -= variant.ki_drop
                use_prop = ve and good
                use_integral = ve and good
                if variant.prop_on_fraction:
                    use_prop = ve and (fraction <= OPEN_HIGH or fraction >= OPEN_LOW)
                if variant.inner:
                    use_integral = use_integral and (fraction <= variant.inner or fraction >= 128 - variant.inner)
            else:
                use_prop = use_integral = ve
            prop = clamp((e << kp) >> 4, -PROP_LIMIT, PROP_LIMIT) if use_prop else 0
            inc = (e << ki) >> 8 if use_integral else 0

            # frequency step where the fraction leaves the closed range, scaled by the words spent in it
            if variant.exit_gain and state["tracking"] and ve:
                closed = state.get("closed", 0)
                if OPEN_HIGH < fraction < EXIT_LOW:
                    state["closed"] = closed + 1
                else:
                    if closed >= 32:
                        inc += (e * variant.exit_gain) >> (closed.bit_length() - 1)
                        use_integral = True
                    state["closed"] = 0

            new_freq = freq
            if use_integral and not (held and inc < 0):
                new_freq = clamp(freq + inc, FREQ_MIN, FREQ_MAX)
            if variant.search == "block" and not state["tracking"] and new_freq >= FREQ_MAX:
                restart = True
            if state["tracking"] and variant.average and ve:
                if good:
                    state["average"] += (new_freq - state["average"]) >> variant.average
                else:
                    new_freq = state["average"]
            if v2:
                p, held = phase_step(p, f, prop, drop)
            if locked_now:
                state["tracking"] = True
                state["average"] = new_freq
            if restart:
                p, held, new_freq = 0, 0, 0
                state["tracking"] = True
                state["average"] = 0
            freq = new_freq
        return trace[:n_words]


def slips(variant, link, n_words, preset=0, lock_by=None):
    """True when the decisions fit no single symbol offset over the second half of the words."""
    config = dataclasses.replace(BASE, freq_preset=preset)
    adc, levels, first, times = generate(link, n_words)
    trace = GatedLane(config, variant).run([0] * 6 + adc, [0] * 2 + [1] * (4 + n_words))[6:]
    result = find_lock(trace, levels, first, times)
    lost = result.locked_from > n_words // 2
    if lock_by is not None:
        lost = lost or result.lock_word > lock_by
    return lost, trace[-1].freq / 2**28 * 1e6


def job(item):
    variant, link, n_words, preset, lock_by = item
    return slips(variant, link, n_words, preset, lock_by)[0]


def case_set():
    """The lock-range cases with their other phases and seeds, +1,000 ppm with jitter, the top's sustained lanes."""
    sets = []
    sets.append(("+10 ppm", [(Link(seed=1, ppm=10.0, start=k / 10), 14000, 0, None) for k in range(10)]))
    sets.append(("0 ppm", [(Link(seed=1, start=s), 14000, 0, None) for s in (0.4, 0.5, 0.6, 0.7)]))
    sets.append(("+720 ppm", [(Link(seed=s, ppm=720.0, start=(0.37 * s) % 1.0), 8000, 0, None) for s in range(1, 21)]))
    sets.append(("relock", [(Link(seed=3, start=s, dead_words=600, dead_noise=0.0), 14600, -2048, None)
                            for s in (0.375, 0.5, 0.625)]))
    sets.append(("+1,000 ppm", [(Link(seed=k + 1, ppm=1000.0, start=k / 8, sj_uipp=0.2, sj_hz=2e6), 8000, 0, None)
                                for k in range(8)]))
    sets.append(("top lanes", [(case.link, case.words, 0, 1024) for case in top_sustained_lanes()]))
    return sets


SCAN_PPM = (0, 10, 100, 150, 300, 500, 650, 800, 1000)


def scan_set(seed):
    sets = []
    for jitter in (0.0, 0.2):
        extra = dict(sj_uipp=jitter, sj_hz=2e6) if jitter else {}
        for ppm in SCAN_PPM:
            runs = [(Link(seed=seed, ppm=float(ppm), start=k / 16, **extra), 14000, 0, None) for k in range(16)]
            sets.append((f"{ppm} ppm, {jitter} UIpp", runs))
    return sets


def known_offset_set(factors):
    """Runs that start in lock at sample phase 0 with FREQ at a multiple of the offset."""
    sets = []
    for factor in factors:
        for jitter in (0.0, 0.2):
            for ppm in (10, 30, 100, 150, 300, 500, 1000):
                runs = []
                for seed in range(1, 5):
                    extra = dict(sj_uipp=jitter, sj_hz=2e6, sj_phase=float(seed)) if jitter else {}
                    runs.append((Link(seed=seed, ppm=float(ppm), **extra), 14000, round(factor * ppm * 1.048576),
                                 None))
                sets.append((f"FREQ {factor} x {ppm} ppm, {jitter} UIpp", runs))
    return sets


def quality_point(offset):
    """Near-threshold symbols per word and the deviation of the detector sum against the fraction, loop open."""
    step = eye_scan.PRESET / 2**20
    config = dataclasses.replace(BASE, freq_preset=eye_scan.PRESET)
    link = Link(seed=22, ppm=step * 1e6, start=offset - eye_scan.ZERO_WORDS * 8 * step)
    words, _, _, _ = generate(link, 6000)
    trace = run_case(config, words, zero_words=eye_scan.ZERO_WORDS, open_loop=True)
    bins = np.array([min(((w.p >> 13) & 127) // 8, 15) for w in trace])
    counts = np.array([near_count(w.z, config.thresh) for w in trace])
    sums = np.array([w.e for w in trace])
    return [counts[bins == b].mean() for b in range(16)], [sums[bins == b].std() for b in range(16)]


def quality_map(jobs):
    offsets = [k / 16 for k in range(-8, 9)]
    with Pool(jobs) as pool:
        rows = pool.map(quality_point, offsets)
    for title, column in (("near-threshold symbols per word", 0), ("detector sum, standard deviation", 1)):
        print(f"{title}: timing offset (UI) against slot fraction")
        print("offset " + "".join(f"{b / 16:6.3f}" for b in range(16)))
        for offset, row in zip(offsets, rows):
            print(f"{offset:+6.3f} " + "".join(f"{value:6.2f}" if column == 0 else f"{value:6.0f}"
                                               for value in row[column]))


def run_sets(variants, sets, jobs):
    items = [(variant, *run) for variant in variants for _, runs in sets for run in runs]
    with Pool(jobs) as pool:
        lost = iter(pool.map(job, items, chunksize=1))
    for variant in variants:
        cells = []
        total = 0
        for label, runs in sets:
            count = sum(next(lost) for _ in runs)
            total += count
            cells.append(f"{label}: {count} of {len(runs)}")
        print(f"{variant.name}: {total} losing runs")
        for cell in cells:
            print(f"    {cell}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--set", choices=("cases", "scan", "known", "tolerance", "map"), default="cases")
    parser.add_argument("--seed", type=int, default=2, help="scan seed")
    args = parser.parse_args()

    design = Gated("design", search="none")
    if args.set == "map":
        quality_map(args.jobs)
    elif args.set == "cases":
        run_sets([design] + list(VARIANTS.values()), case_set(), args.jobs)
    elif args.set == "scan":
        run_sets([design] + list(VARIANTS.values()), scan_set(args.seed), args.jobs)
    elif args.set == "tolerance":
        narrow = Gated("tracking, KP - 2, KI - 4, proportional path on the open fraction, integrator within 8/128",
                       kp_drop=2, ki_drop=4, prop_on_fraction=True, inner=8, start_tracking=True)
        run_sets([narrow], known_offset_set((0.8, 0.9, 1.1, 1.2)), args.jobs)
    else:
        tracking = [Gated("tracking, design gains", start_tracking=True),
                    Gated("tracking, KP - 2, KI - 4", kp_drop=2, ki_drop=4, start_tracking=True),
                    Gated("tracking, KP - 2, KI - 4, integrator within 8/128", kp_drop=2, ki_drop=4, inner=8,
                          start_tracking=True),
                    Gated("tracking, KI - 2, proportional path on the open fraction", ki_drop=2,
                          prop_on_fraction=True, start_tracking=True),
                    Gated("tracking, KP - 2, KI - 4, proportional path on the open fraction, integrator within 8/128",
                          kp_drop=2, ki_drop=4, prop_on_fraction=True, inner=8, start_tracking=True),
                    Gated("as above, with a frequency step at each exit from the closed range", kp_drop=2, ki_drop=4,
                          prop_on_fraction=True, inner=8, start_tracking=True, exit_gain=4800)]
        run_sets(tracking, known_offset_set((1.0, 0.5, 1.5)), args.jobs)


if __name__ == "__main__":
    main()
