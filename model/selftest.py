#!/usr/bin/env python3
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

import branch
import dvbs2
import stream
import top


class FrameTests(unittest.TestCase):
    def test_lengths(self):
        self.assertEqual(dvbs2.frame_length(dvbs2.make_pls(dvbs2.APSK32, 0, 1)), 13338)
        self.assertEqual(dvbs2.frame_length(dvbs2.make_pls(dvbs2.QPSK, 1, 1)), 8370)
        self.assertEqual(dvbs2.frame_length(dvbs2.make_pls(dvbs2.QPSK, 0, 1)), 33282)
        self.assertEqual(dvbs2.frame_length(dvbs2.make_pls(dvbs2.APSK32, 1, 1)), 3402)
        self.assertEqual(dvbs2.frame_length(dvbs2.make_pls(dvbs2.QPSK, 0, 0)), 32490)
        self.assertEqual(dvbs2.frame_length(dvbs2.make_pls(dvbs2.DUMMY, 0, 1)), 3330)
        self.assertEqual(dvbs2.frame_length(dvbs2.make_pls(dvbs2.RESERVED, 1, 1, modcod=29)), 0)

    def test_built_frame_matches_layout(self):
        rng = np.random.default_rng(1)
        for kind in (dvbs2.QPSK, dvbs2.PSK8, dvbs2.APSK16, dvbs2.APSK32):
            for short in (0, 1):
                pls = dvbs2.make_pls(kind, short, 1)
                frame = dvbs2.build_frame(pls, 1, rng)
                length, slots, blocks = dvbs2.frame_layout(pls)
                self.assertEqual(frame.length, length)
                self.assertEqual(len(frame.points), 90 * slots)
                pilots = [k for k in range(length) if dvbs2.is_pilot_index(k, True)]
                self.assertEqual(len(pilots), 36 * blocks)

    def test_constellation_energy(self):
        for kind in (dvbs2.QPSK, dvbs2.PSK8, dvbs2.APSK16, dvbs2.APSK32):
            points = dvbs2.constellation(kind)
            self.assertAlmostEqual(float(np.mean(np.abs(points) ** 2)), 1.0)

    def test_header_bits(self):
        bits = dvbs2.header_bits(0)
        self.assertEqual(bits[:26], [int(c) for c in "01100011010010111010000010"])
        # MODCOD 0 with b6 = b7 = 0 sends the all-zero codeword, so the
        # scrambled bits are the scrambling word itself
        self.assertEqual(bits[26:], dvbs2.PLS_SCRAMBLE_BITS)


class PlsTests(unittest.TestCase):
    def test_round_trip(self):
        for pls in range(128):
            self.assertEqual(dvbs2.pls_decode(dvbs2.pls_encode(pls)), pls)

    def test_codewords_distance(self):
        for a in range(64):
            for b in range(a + 1, 64):
                distance = bin(dvbs2.CODEWORDS[a] ^ dvbs2.CODEWORDS[b]).count("1")
                self.assertIn(distance, (16, 32))

    def test_corrects_errors(self):
        rng = np.random.default_rng(3)
        for pls in range(128):
            bits = dvbs2.pls_encode(pls)
            for position in rng.choice(32, 7, replace=False):
                bits[2 * position] ^= 1
            self.assertEqual(dvbs2.pls_decode(bits) >> 1, pls >> 1)

    def test_tie_takes_lowest(self):
        plain = [0] * 64
        for m in range(8):
            plain[2 * m] = 1
            plain[2 * m + 1] = 1
        bits = [bit ^ scramble for bit, scramble in zip(plain, dvbs2.PLS_SCRAMBLE_BITS)]
        # the received word is at distance 8 from both codewords 0 and 4
        self.assertEqual(dvbs2.pls_decode(bits), 0)


class ScramblerTests(unittest.TestCase):
    def test_code_zero_seed(self):
        self.assertEqual(dvbs2.x_seed(0), 1)

    def test_two_methods(self):
        for code in (0, 1, 7, 4242, 131071):
            by_mask = dvbs2.scramble_sequence(dvbs2.x_seed(code), 4000)
            direct = dvbs2.scramble_sequence_direct(code, 4000)
            self.assertTrue(np.array_equal(by_mask, direct), code)

    def test_mask_by_matrix_power(self):
        def step_matrix(taps):
            matrix = np.zeros((18, 18), dtype=np.int64)
            for row in range(17):
                matrix[row, row + 1] = 1
            for tap in taps:
                matrix[17, tap] = 1
            return matrix

        def power(matrix, exponent):
            result = np.eye(18, dtype=np.int64)
            while exponent:
                if exponent & 1:
                    result = (result @ matrix) % 2
                matrix = (matrix @ matrix) % 2
                exponent >>= 1
            return result

        for taps, mask in (((0, 7), dvbs2.X_MASK), ((0, 5, 7, 10), dvbs2.Y_MASK)):
            row = power(step_matrix(taps), dvbs2.SCRAMBLE_SHIFT)[0]
            self.assertEqual(sum(int(bit) << j for j, bit in enumerate(row)), mask)


class ArithmeticTests(unittest.TestCase):
    def test_lg(self):
        self.assertEqual([branch.lg(v) for v in (1, 2, 3, 4, 5, 7, 8, 12, 1023)],
                         [0, 4, 6, 8, 9, 11, 12, 14, 39])
        previous = 0
        for value in range(1, 5000):
            self.assertGreaterEqual(branch.lg(value), previous)
            previous = branch.lg(value)

    def test_sine_table(self):
        self.assertEqual(branch.sine(0), branch.SINE[0])
        self.assertEqual(branch.sine(512), -branch.SINE[0])
        self.assertEqual(branch.cosine(0), branch.SINE[255])
        for angle in range(1024):
            value = branch.sine(angle) / 2047
            self.assertAlmostEqual(value, np.sin(2 * np.pi * (angle + 0.5) / 1024), delta=0.001)

    def test_interpolator_hits_samples(self):
        self.assertEqual(branch.interpolate(6 * 100, 0, 0, 0, 0), 100)
        coefficients = branch.farrow_coefficients([0, 0, 0, 400, 800, 1200])
        n = 5
        c = [coefficients[m][n] for m in range(4)]
        self.assertEqual(branch.interpolate(*c, 0), 400)
        self.assertEqual(branch.interpolate(*c, 128), 600)

    def test_weight_table(self):
        self.assertEqual(top.WEIGHT_TABLE[31], 2048)
        self.assertEqual(top.WEIGHT_TABLE[31 + 4], 2731)
        for d in range(-31, 32):
            self.assertEqual(top.WEIGHT_TABLE[31 + d] + top.WEIGHT_TABLE[31 - d], 4096)


class FakeBranch:
    """Delivered symbols of a branch locked on frames of the given lengths."""

    def __init__(self, first_cycle, lengths, pls, weight, value, lock_loss=None):
        self.cycles = []
        self.symbols = []
        self.reports = []
        self.lock_events = []
        cycle = first_cycle
        k = 0
        for length in lengths:
            for index in range(length):
                self.cycles.append(cycle)
                if lock_loss is not None and cycle >= lock_loss:
                    if not self.lock_events:
                        self.lock_events.append((k, 0))
                elif index >= 90:
                    flags = (index == 90) | ((index == length - 1) << 1)
                    flags |= dvbs2.is_pilot_index(index, True) << 2
                    self.symbols.append((k, index, flags, weight, value, -value))
                    if index == 190:
                        self.reports.append((k, pls, length))
                cycle += 2
                k += 1


class AlignmentTests(unittest.TestCase):
    PLS = dvbs2.make_pls(dvbs2.APSK32, 1, 1)

    def run_pair(self, lead, **options):
        first = FakeBranch(0, [3402] * 3, self.PLS, 20, 400)
        second = FakeBranch(2 * lead, [3402] * 3, self.PLS, 16, 200, **options)
        return top.run_carrier([first, second])

    def test_lead_within_window_pairs(self):
        carrier, words, frames = self.run_pair(27)
        joined = [entry for entry in carrier.log if entry[2] == "joins paired"]
        self.assertEqual(len(joined), 1)
        start = joined[0][3]
        self.assertEqual(start, 90 + 27 + 1)
        single = words[0] & 0xFFF
        combined = words[40] & 0xFFF
        self.assertEqual(single, 400)
        n = top.WEIGHT_TABLE[31 + 4]
        self.assertEqual(combined, (n * 400 + (4096 - n) * 200) >> 12)
        self.assertEqual([f[3] for f in frames if f[4]], [3240, 3240, 3240])
        self.assertEqual(words[0] >> 24 & 1, 1)
        self.assertEqual(words[3239] >> 24 & 2, 2)
        self.assertEqual(words[0] >> 26 & 31, 24)
        self.assertEqual(words[0] >> 31, 1)

    def test_lead_beyond_window_stays_out(self):
        carrier, words, frames = self.run_pair(800)
        self.assertFalse(any(entry[2].startswith("joins paired") for entry in carrier.log))
        self.assertTrue(all(word & 0xFFF == 400 for word in words))

    def test_leaving_branch_counts_what_it_wrote(self):
        carrier, words, frames = self.run_pair(300, lock_loss=2 * (3402 + 300 + 10))
        left = [entry for entry in carrier.log if entry[2] == "leaves, lock lost"]
        self.assertEqual(len(left), 1)
        last_written = left[0][3]
        self.assertEqual(last_written, 3402 - 1)
        second_frame = words[3240:]
        self.assertTrue(all(word & 0xFFF == 400 for word in second_frame))


class LockTests(unittest.TestCase):
    def test_locks_on_clean_signal(self):
        pls = dvbs2.make_pls(dvbs2.APSK32, 1, 1)
        carrier = stream.Carrier([pls] * 4, 11)
        adc_i, adc_q = stream.antenna_samples(carrier, 16000, 12, 600, snr_db=30.0,
                                              drift_ppm=200, frequency=5e-5)
        config = branch.Config(nco_step=stream.NCO_STEP, scramble_seed=carrier.scramble_seed)
        result = branch.run_branch(adc_i, adc_q, config)
        self.assertEqual([value for _, value in result.lock_events], [1])
        self.assertEqual([(pls_found, length) for _, pls_found, length in result.reports],
                         [(pls, 3402)] * len(result.reports))
        self.assertGreaterEqual(len(result.reports), 2)

        # the second frame delivers every data symbol on the right ring
        second = [s for s in result.symbols if s[1] >= 90][3312:]
        frame = carrier.frames[2]
        points = dvbs2.constellation(dvbs2.APSK32)
        data = [s for s in second if not s[2] & 4][:frame.points.size]
        scale = np.mean([abs(complex(s[4], s[5])) for s in data]) / np.mean(np.abs(points[frame.points]))
        radius = [abs(complex(s[4], s[5])) / scale for s in data]
        expected = np.abs(points[frame.points[:len(radius)]])
        self.assertLess(float(np.max(np.abs(np.array(radius) - expected))), 0.25)


if __name__ == "__main__":
    unittest.main()
