#!/usr/bin/env python3
"""Loop changes tried against the lock-range cases; none of them is in the design."""

import argparse
import dataclasses
from multiprocessing import Pool

import eye_scan
from channel import Link, generate
from gen_cases import BASE
from lane import (FREQ_MAX, FREQ_MIN, GRAY, LOOP_DELAY, PHASE_ONE, PROP_LIMIT, Lane, WordTrace, clamp, decide,
                  interpolate_word, phase_step, round_shift, sat, samples_of, slot_phases)
from lock import find_lock


@dataclasses.dataclass
class Trial:
    name: str
    config: dict = dataclasses.field(default_factory=dict)
    margin: int = 0
    fraction: int = 0
    plain_decisions: bool = False
    push: int = 0
    clean: int = 0
    freq_min: int = FREQ_MIN


TRIALS = [
    Trial("design"),
    Trial("slicer margin 16", margin=16),
    Trial("open fractions only", fraction=20),
    Trial("decisions without DFE", plain_decisions=True),
    Trial("KI 6", config=dict(ki=6)),
    Trial("DFE 0", config=dict(dfe=0)),
    Trial("combined", fraction=20, plain_decisions=True, push=1000, freq_min=0),
    Trial("clean words 16", clean=16, freq_min=0),
    Trial("clean words 22", clean=22, freq_min=0),
]


class TrialLane(Lane):
    """The lane of lane.py with the detector terms and the loop update of a trial."""

    def __init__(self, config, trial, open_loop=False):
        super().__init__(config, open_loop=open_loop)
        self.trial = trial
        self.preset = clamp(config.freq_preset << 8, trial.freq_min, FREQ_MAX)

    def run(self, words, valid):
        n_words = len(words)
        samples = [samples_of(w) for w in words] + [[0] * 8, [0] * 8]
        valid = list(valid) + [1, 1]
        cfg = self.config
        trace = []
        ys = []
        self.state = dict(zs=[], levels=[], energy=[], terms=[], plain=[], good=[], clean=[])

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
            if n > 0:
                self._detect(n - 1, valid, ys, trace)

            # loop registers
            active = valid[n + 1]
            source = n - LOOP_DELAY
            ve = source >= 0 and valid[source] and not self.open_loop
            e = self.state["energy"][source] if ve else 0
            if not active:
                p, freq, held = 0, self.preset, 0
                continue
            prop = clamp((e << cfg.kp) >> 4, -PROP_LIMIT, PROP_LIMIT) if ve else 0
            if self.trial.push and ve and self.state["terms"][source] == 0:
                prop = self.trial.push
            inc = (e << cfg.ki) >> 8
            if self.trial.clean and ve and not self.state["clean"][source]:
                prop = 0
                inc = 0
            new_freq = freq
            if ve and not (held and inc < 0):
                new_freq = clamp(freq + inc, self.trial.freq_min, FREQ_MAX)
            if v2:
                p, held = phase_step(p, f, prop, drop)
            freq = new_freq
        return trace[:n_words]

    def _detect(self, n, valid, ys, trace):
        cfg = self.config
        trial = self.trial
        state = self.state
        if not valid[n]:
            for key in ("zs", "levels", "plain", "good"):
                state[key].append([])
            state["energy"].append(0)
            state["terms"].append(0)
            state["clean"].append(False)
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

        # decisions and which symbols a term may use
        last = state["levels"][n - 1][-1] if prev_valid else 0
        decided = []
        good = []
        margins = []
        word = trace[n]
        for k, zk in enumerate(z):
            u = zk - cfg.dfe * (2 * last - 3)
            last = decide(u, cfg.thresh)
            decided.append(last)
            margins.append(min(abs(u + cfg.thresh), abs(u), abs(u - cfg.thresh)))
            use = True
            if trial.margin:
                use = min(abs(u + cfg.thresh), abs(u), abs(u - cfg.thresh)) >= trial.margin
            if trial.fraction:
                fraction = (max(word.p + k * (word.freq >> 8), -PHASE_ONE) >> 13) & 127
                use = use and (fraction <= trial.fraction or fraction >= 128 - trial.fraction)
            good.append(use)
        plain = [decide(zk, cfg.thresh) for zk in z] if trial.plain_decisions else decided

        # detector over the word and the pair across the word boundary
        pairs = []
        if prev_valid:
            pairs.append((state["zs"][n - 1][-1], state["plain"][n - 1][-1], state["good"][n - 1][-1],
                          z[0], plain[0], good[0]))
        for k in range(1, len(z)):
            pairs.append((z[k - 1], plain[k - 1], good[k - 1], z[k], plain[k], good[k]))
        e = 0
        terms = 0
        for z_a, d_a, good_a, z_b, d_b, good_b in pairs:
            if good_a and good_b:
                e += z_b * (2 * d_a - 3) - z_a * (2 * d_b - 3)
                terms += 1

        state["zs"].append(z)
        state["levels"].append(decided)
        state["plain"].append(plain)
        state["good"].append(good)
        state["energy"].append(e)
        state["terms"].append(terms)
        state["clean"].append(min(margins) >= trial.clean)
        word.e = e
        word.levels = decided
        word.z = z
        word.data = sum(GRAY[level] << (2 * k) for k, level in enumerate(decided))


# the four lock-range cases, each over its sample phases or seeds
def case_links():
    links = []
    for step in range(10):
        links.append((f"+10 ppm, phase {step / 10:.1f}", 0, Link(seed=1, ppm=10.0, start=step / 10), 14000))
    for start in (0.4, 0.5, 0.6, 0.7):
        links.append((f"0 ppm, phase {start:.1f}", 0, Link(seed=1, start=start), 14000))
    for seed in range(1, 21):
        links.append((f"+720 ppm, seed {seed}", 0, Link(seed=seed, ppm=720.0, start=(0.37 * seed) % 1.0), 8000))
    for start in (0.375, 0.5, 0.625):
        links.append((f"relock, phase {start:.3f}", -2048,
                      Link(seed=3, start=start, dead_words=600, dead_noise=0.0), 14600))
    for step in range(8):
        links.append((f"+1000 ppm, phase {step / 8:.3f}", 0,
                      Link(seed=step + 1, ppm=1000.0, start=step / 8, sj_uipp=0.2, sj_hz=2e6), 8000))
    return links


def run_one(job):
    trial, label, preset, link, n_words = job
    config = dataclasses.replace(BASE, freq_preset=preset, **trial.config)
    adc, levels, first, times = generate(link, n_words)
    words = [0] * 6 + adc
    valid = [0] * 2 + [1] * (4 + n_words)
    trace = TrialLane(config, trial).run(words, valid)[6:]
    result = find_lock(trace, levels, first, times)
    half = n_words // 2
    return result.locked_from <= half, trace[-1].freq / 2**28 * 1e6


def map_point(job):
    trial, offset = job

    def open_loop_case(config, words, zero_words, open_loop):
        trace = TrialLane(config, trial, open_loop=True).run([0] * (2 + zero_words) + words,
                                                              [0] * 2 + [1] * (zero_words + len(words)))
        return trace[2 + zero_words:]

    eye_scan.run_case = open_loop_case
    link = Link(seed=22)
    return eye_scan.point((dataclasses.replace(BASE, **trial.config), link, offset, 3000, link.noise))[0]


def detector_map(args):
    """Mean detector sum per word against the slot fraction and the timing offset, loop open."""
    offsets = [k / 16 for k in range(-8, 9)]
    for trial in (TRIALS[0], TRIALS[3]):
        with Pool(args.jobs) as pool:
            rows = pool.map(map_point, [(trial, offset) for offset in offsets])
        print(f"{trial.name}: timing offset (UI) against slot fraction")
        print("offset " + "".join(f"{b / 16:6.3f}" for b in range(16)))
        for offset, row in zip(offsets, rows):
            print(f"{offset:+6.3f} " + "".join(f"{value:6.0f}" for value in row))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--map", action="store_true", help="print the detector map instead")
    args = parser.parse_args()
    if args.map:
        detector_map(args)
        return

    links = case_links()
    jobs = [(trial, *link) for trial in TRIALS for link in links]
    with Pool(args.jobs) as pool:
        rows = iter(pool.map(run_one, jobs))

    # a case passes when no symbol is slipped in the second half of its words
    groups = ("+10 ppm", "0 ppm", "+720 ppm", "relock", "+1000 ppm")
    print(f"{'trial':24s}" + "".join(f"{group:>12s}" for group in groups) + "   integrator at the end, ppm")
    for trial in TRIALS:
        results = [(label, *next(rows)) for label, _, _, _ in links]
        cells = []
        for group in groups:
            mine = [held for label, held, _ in results if label.startswith(group + ",")]
            cells.append(f"{len(mine) - sum(mine):4d} of {len(mine):2d}")
        freqs = [freq for _, _, freq in results]
        print(f"{trial.name:24s}" + "".join(f"{cell:>12s}" for cell in cells)
              + f"   {min(freqs):.0f} to {max(freqs):.0f}")
    print("cells: cases that lose symbols in the second half")


if __name__ == "__main__":
    main()
