#!/usr/bin/env python3
"""Loop figures, acquisition over seeds and jitter tolerance of one lane."""

import argparse
import dataclasses
from multiprocessing import Pool

import numpy as np

from channel import Link, generate
from gen_cases import BASE
from lane import LOOP_DELAY, run_case
from lock import find_lock

WORD_HZ = 1.0625e9


def closed_loop(job):
    config, link, words = job
    adc, levels, first, times = generate(link, words)
    trace = run_case(config, adc)
    result = find_lock(trace, levels, first, times)
    return result.lock_word, result.errors_after, result.symbols_after, trace[-1].freq / 2**28 * 1e6


def detector_gain(config, link, step=0.05, words=4000):
    """Detector sum per word per UI of timing error, at fraction 0 with the loop open."""
    means = []
    for offset in (-step, step):
        adc, _, _, _ = generate(dataclasses.replace(link, start=offset), words)
        trace = run_case(dataclasses.replace(config, freq_preset=0), adc, open_loop=True)
        means.append(np.mean([w.e for w in trace[16:]]))
    return (means[0] - means[1]) / (2 * step)


def loop_figures(kd, kp, ki):
    """Phase loop with the detector of word w moving the phase of word w + LOOP_DELAY + 1."""
    prop = kd * 2.0 ** (kp - 24)
    integral = kd * 2.0 ** (ki - 33)
    omega = np.linspace(1e-5, np.pi, 400000)
    back = np.exp(-1j * omega)
    gain = back ** (LOOP_DELAY + 1) * (prop + integral * back / (1 - back)) / (1 - back)
    transfer = gain / (1 + gain)
    cross = int(np.argmax(np.abs(gain) < 1.0))
    margin = 180.0 + np.degrees(np.unwrap(np.angle(gain))[cross])
    below = np.nonzero(np.abs(transfer) < 1 / np.sqrt(2))[0]
    natural = np.sqrt(integral)
    return dict(prop=prop, integral=integral, natural=natural * WORD_HZ / (2 * np.pi),
                damping=prop / (2 * natural), crossover=omega[cross] * WORD_HZ / (2 * np.pi),
                margin=margin, bandwidth=omega[below[0]] * WORD_HZ / (2 * np.pi),
                peaking=20 * np.log10(np.abs(transfer).max()))


def run_loop(args):
    link = Link(seed=args.seed)
    kd = detector_gain(BASE, link)
    print(f"detector gain {kd:.0f} per UI per word")
    for kp, ki in args.gains:
        f = loop_figures(kd, kp, ki)
        print(f"KP {kp} KI {ki}: proportional {f['prop']:.4f} per word, integral {f['integral']:.2e} per word^2, "
              f"natural frequency {f['natural'] / 1e6:.2f} MHz, damping {f['damping']:.2f}, "
              f"crossover {f['crossover'] / 1e6:.2f} MHz, phase margin {f['margin']:.0f} deg, "
              f"jitter transfer -3 dB at {f['bandwidth'] / 1e6:.2f} MHz, peaking {f['peaking']:.2f} dB")


def run_gains(args):
    jobs = []
    for kp, ki in args.gains:
        config = dataclasses.replace(BASE, kp=kp, ki=ki, dfe=args.dfe)
        for seed in range(1, args.seeds + 1):
            link = Link(seed=seed, ppm=args.ppm, start=(0.37 * seed) % 1.0, sj_uipp=args.sj, sj_hz=args.sj_hz)
            jobs.append((config, link, args.words))
    with Pool(4) as pool:
        rows = pool.map(closed_loop, jobs)
    for index, (kp, ki) in enumerate(args.gains):
        mine = rows[index * args.seeds:(index + 1) * args.seeds]
        locked = [row for row in mine if row[0] < args.words]
        print(f"KP {kp:2d} KI {ki:2d}: locked {len(locked)} of {len(mine)}")
        print("  lock word  " + " ".join(f"{row[0]:6d}" for row in mine))
        print("  SER after  " + " ".join(f"{row[1] / max(row[2], 1):6.3f}" for row in mine))
        print("  freq, ppm  " + " ".join(f"{row[3]:6.0f}" for row in mine))


def run_tolerance(args):
    jobs = []
    for hz in args.hz:
        for amplitude in args.amplitudes:
            for seed in range(args.seeds):
                link = Link(seed=60 + seed, start=args.start, sj_uipp=amplitude, sj_hz=hz, sj_phase=2.0 * seed)
                jobs.append((BASE, link, args.words))
    with Pool(4) as pool:
        rows = iter(pool.map(closed_loop, jobs))
    print("SJ UIpp    " + " ".join(f"{a:6.2f}" for a in args.amplitudes))
    for hz in args.hz:
        cells = []
        for _ in args.amplitudes:
            runs = [next(rows) for _ in range(args.seeds)]
            if all(row[0] < args.words for row in runs):
                cells.append(f"{sum(row[1] for row in runs):6d}")
            else:
                cells.append("  none")
        print(f"{hz / 1e6:4.1f} MHz   " + " ".join(cells))


def run_phases(args):
    starts = [k / args.steps for k in range(args.steps)]
    jobs = [(BASE, Link(seed=args.seed, start=start), args.words) for start in starts]
    with Pool(4) as pool:
        rows = pool.map(closed_loop, jobs)
    print("sample phase  lock word  errors after  freq, ppm")
    for start, row in zip(starts, rows):
        lock = f"{row[0]:9d}" if row[0] < args.words else "     none"
        print(f"{start:12.3f}  {lock}  {row[1]:12d}  {row[3]:9.1f}")


def slip_run(job):
    config, link, words = job
    adc, levels, first, times = generate(link, words)
    trace = run_case(config, adc)
    result = find_lock(trace, levels, first, times)
    half = words // 2
    delivered = sum(w.count for w in trace[half:]) / (words - half)
    return result.locked_from <= half, delivered, trace[-1].freq / 2**28 * 1e6


def run_range(args):
    starts = [k / args.steps for k in range(args.steps)]
    jitter = dict(sj_uipp=args.sj, sj_hz=args.sj_hz) if args.sj else {}
    config = dataclasses.replace(BASE, freq_preset=args.preset)
    dead = dict(dead_words=args.dead_words, dead_noise=0.0)
    jobs = [(config, Link(seed=args.seed, ppm=ppm, start=start, **jitter, **dead), args.words + args.dead_words)
            for ppm in args.ppm for start in starts]
    with Pool(args.jobs) as pool:
        rows = iter(pool.map(slip_run, jobs))

    # a lane holds lock when no symbol is slipped in the second half of the run
    print(f"seed {args.seed}, {args.words} words after {args.dead_words} zero words, FREQ {args.preset}, "
          f"SJ {args.sj} UIpp; x: symbols lost in the second half")
    print("    ppm  phase " + "".join(f"{start:6.3f}" for start in starts))
    for ppm in args.ppm:
        cells = [next(rows) for _ in starts]
        marks = "".join(f"{'' if held else 'x':>6s}" for held, _, _ in cells)
        worst = min(rate for _, rate, _ in cells)
        freq = max(abs(f - ppm) for _, _, f in cells)
        print(f"{ppm:7.0f}        {marks}   lowest rate {worst:.5f} of {8 / (1 + ppm * 1e-6):.5f}, "
              f"integrator up to {freq:.0f} ppm off")


def gain_pair(text):
    kp, ki = (int(v) for v in text.split(","))
    return kp, ki


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    loop = commands.add_parser("loop", help="detector gain and loop figures")
    loop.add_argument("--gains", nargs="+", type=gain_pair, default=[(BASE.kp, BASE.ki)])
    loop.add_argument("--seed", type=int, default=7)
    loop.set_defaults(run=run_loop)

    gains = commands.add_parser("gains", help="acquisition from a frequency offset")
    gains.add_argument("--gains", nargs="+", type=gain_pair, default=[(BASE.kp, BASE.ki)])
    gains.add_argument("--dfe", type=int, default=BASE.dfe)
    gains.add_argument("--ppm", type=float, default=1000.0)
    gains.add_argument("--sj", type=float, default=0.2, help="UI peak-to-peak")
    gains.add_argument("--sj-hz", type=float, default=2e6)
    gains.add_argument("--seeds", type=int, default=8)
    gains.add_argument("--words", type=int, default=40000)
    gains.set_defaults(run=run_gains)

    tolerance = commands.add_parser("jtol", help="errors after lock at 0 ppm against jitter")
    tolerance.add_argument("--hz", nargs="+", type=float, default=[1e6, 2e6, 4e6, 8e6])
    tolerance.add_argument("--amplitudes", nargs="+", type=float, default=[0.1, 0.2, 0.25, 0.3, 0.35, 0.4, 0.5])
    tolerance.add_argument("--start", type=float, default=0.0)
    tolerance.add_argument("--seeds", type=int, default=2)
    tolerance.add_argument("--words", type=int, default=12000)
    tolerance.set_defaults(run=run_tolerance)

    phases = commands.add_parser("phases", help="lock at 0 ppm against the static sample phase")
    phases.add_argument("--steps", type=int, default=16)
    phases.add_argument("--seed", type=int, default=70)
    phases.add_argument("--words", type=int, default=12000)
    phases.set_defaults(run=run_phases)

    offsets = commands.add_parser("range", help="symbol slips against frequency offset and sample phase")
    offsets.add_argument("--ppm", nargs="+", type=float,
                         default=[0, 10, 30, 100, 200, 300, 400, 500, 600, 650, 700, 720, 750, 780, 800, 850,
                                  900, 950, 1000])
    offsets.add_argument("--steps", type=int, default=16)
    offsets.add_argument("--seed", type=int, default=1)
    offsets.add_argument("--words", type=int, default=14000)
    offsets.add_argument("--sj", type=float, default=0.0, help="UI peak-to-peak")
    offsets.add_argument("--sj-hz", type=float, default=2e6)
    offsets.add_argument("--preset", type=int, default=0, help="FREQ register")
    offsets.add_argument("--dead-words", type=int, default=0, help="zero words ahead of the signal")
    offsets.add_argument("--jobs", type=int, default=4)
    offsets.set_defaults(run=run_range)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
