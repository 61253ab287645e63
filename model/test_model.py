#!/usr/bin/env python3
"""Quick checks of the reference model (python3 -m unittest test_model)."""

import random
import unittest

import numpy as np

import channel
import lane
import top


def lagrange(points, mu):
    xm1, x0, x1, x2 = points
    return (-mu * (mu - 1) * (mu - 2) / 6 * xm1 + (mu + 1) * (mu - 1) * (mu - 2) / 2 * x0
            - (mu + 1) * mu * (mu - 2) / 2 * x1 + (mu + 1) * mu * (mu - 1) / 6 * x2)


class InterpolatorTest(unittest.TestCase):
    def test_cubic_exact_within_rounding(self):
        rng = random.Random(1)
        for _ in range(5000):
            a, b, c, d = (rng.uniform(-4, 4) for _ in range(4))
            points = [round(a + b * t + c * t * t + d * t ** 3) for t in (-1, 0, 1, 2)]
            if any(not -32 <= x <= 31 for x in points):
                continue
            base = rng.randint(-1, 8)
            window = [rng.randint(-32, 31) for _ in range(12)]
            window[base + 1:base + 5] = points
            m = rng.randint(0, 127)
            exact = 4 * lagrange(points, m / 128)
            if not -128 <= exact <= 127:
                continue
            y = lane.interpolate(window, base, m)
            self.assertLessEqual(abs(y - exact), 0.75, f"points {points} m {m}")

    def test_full_scale_saturates(self):
        window = [0, 0, -32, 31, 31, -32] + [0] * 6
        self.assertEqual(lane.interpolate(window, 1, 64), 127)


class ChannelTest(unittest.TestCase):
    def test_folded_pulse_is_flat(self):
        link = channel.Link(amplitude=1.0)
        for shift in np.linspace(-0.5, 0.5, 11):
            total = channel.pulse(shift + np.arange(-8, 24), link).sum()
            self.assertAlmostEqual(total, 1.0, places=3)

    def test_main_cursor_at_peak(self):
        link = channel.Link(amplitude=1.0)
        peak = channel.pulse(0.0, link)
        self.assertGreater(peak, channel.pulse(-0.01, link))
        self.assertGreater(peak, channel.pulse(0.01, link))

    def test_band_limited(self):
        self.assertLess(channel.energy_above_nyquist(channel.Link()), 0.03)


class GrayTest(unittest.TestCase):
    def test_levels(self):
        self.assertEqual([lane.GRAY[level] for level in range(4)], [0b00, 0b01, 0b11, 0b10])

    def test_neighbours_differ_in_one_bit(self):
        for level in range(3):
            self.assertEqual(bin(lane.GRAY[level] ^ lane.GRAY[level + 1]).count("1"), 1)


class PackerTest(unittest.TestCase):
    def test_queue_and_order(self):
        rng = random.Random(2)
        packer = top.Packer()
        sent = []
        received = []
        for _ in range(20000):
            count = rng.choice([0, 7, 8, 8, 8])
            symbols = [rng.randint(0, 3) for _ in range(count)]
            sent.extend(symbols)
            word = packer.step(count, sum(s << (2 * k) for k, s in enumerate(symbols)))
            self.assertLessEqual(len(packer.queue), 7)
            if word is not None:
                received.extend((word >> (2 * k)) & 3 for k in range(8))
        self.assertEqual(received, sent[:len(received)])
        self.assertEqual(len(sent) - len(received), len(packer.queue))


class LoopTest(unittest.TestCase):
    def random_words(self, seed, count):
        rng = random.Random(seed)
        return [rng.getrandbits(48) for _ in range(count)]

    def test_start_up_does_not_depend_on_zero_words(self):
        config = lane.Config(kp=8, ki=10, ffe=[-2, 24, -8, 0], dfe=5, thresh=66)
        words = self.random_words(3, 300)
        reference = [lane.output_word(w) for w in lane.run_case(config, words, zero_words=2)]
        for zero_words in range(3, 9):
            outputs = [lane.output_word(w) for w in lane.run_case(config, words, zero_words=zero_words)]
            self.assertEqual(outputs, reference, f"{zero_words} zero words")

    def test_largest_gains_keep_phase_in_range(self):
        config = lane.Config(kp=15, ki=15, ffe=[31, 31, -32, 0], dfe=31, thresh=10)
        for seed in range(4):
            trace = lane.run_case(config, self.random_words(seed, 2000))
            for before, after in zip(trace, trace[1:]):
                step = after.p - before.p + (lane.PHASE_ONE if before.count == 7 else 0)
                self.assertLess(abs(step), 0.262 * lane.PHASE_ONE)


if __name__ == "__main__":
    unittest.main()
