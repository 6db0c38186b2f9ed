"""Self-test of the reference model and of the committed test cases."""

import math
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cfpd_model as model
import make_cases
from cfpd_model import Beat, ELEMENTS, FRAMES, TILE_BEATS


def zero_vectors():
    return [[(0, 0)] * FRAMES for _ in range(3)]


def noise_pixel(source, amplitude):
    return [[(round(amplitude * source.gaussian()), round(amplitude * source.gaussian())) for _ in range(FRAMES)]
            for _ in range(ELEMENTS)]


class ArithmeticTest(unittest.TestCase):

    def test_seed_table(self):
        self.assertEqual(len(model.SEED_TABLE), 32)
        for index, entry in enumerate(model.SEED_TABLE):
            if index < 16:
                middle = 0.25 + index / 64 + 1 / 128
            else:
                middle = 0.5 + (index - 16) / 32 + 1 / 64
            self.assertEqual(entry, math.floor(2 ** 14 / math.sqrt(middle) + 0.5), index)
        self.assertEqual(model.SEED_TABLE[0], 32268)
        self.assertEqual(model.SEED_TABLE[16], 22817)
        self.assertEqual(model.SEED_TABLE[31], 16514)

    def test_lag_reciprocals(self):
        self.assertEqual([model.LAG_RECIPROCALS[lag] for lag in range(1, 7)],
                         [33825, 34953, 36158, 37449, 38836, 40330])

    def test_rsqrt(self):
        self.assertEqual(model.rsqrt(0), (0, 0))
        energies = list(range(1, 3000)) + [2 ** 16 - 1, 2 ** 16, 2 ** 27 - 1, 2 ** 27]
        energies += [(7919 * step * step) % (2 ** 27) + 1 for step in range(2000)]
        for energy in energies:
            q, exponent = model.rsqrt(energy)
            exact = 2.0 ** (14 + exponent) / math.sqrt(energy)
            self.assertLess(abs(q - exact) / exact, 2.0 ** -13, energy)

    def test_issue_order(self):
        order = model.ISSUE_ORDER
        self.assertEqual(len(order), 203)
        self.assertEqual(order[-1], (30, 31))
        seen = set()
        for lower, upper in order:
            self.assertTrue(lower in seen or lower == upper)
            seen.add(upper)
        self.assertEqual(sorted(upper - lower for lower, upper in order).count(6), 26)

    def test_pair_with_itself(self):
        source = make_cases.Source(11)
        for amplitude in (3.0, 40.0, 300.0, 1200.0):
            vector = noise_pixel(source, amplitude)[0]
            energy = sum(i * i + q * q for i, q in vector)
            q, exponent = model.rsqrt(energy)
            rho = model.scale_pair(energy, q, exponent, q, exponent)
            self.assertLess(abs(rho - 65536), 65536 * 2 ** -10 + (1 << max(0, 16 - 2 * exponent)), amplitude)

    def test_width_check(self):
        samples = [(2047, -2048)] * FRAMES
        bad = zero_vectors()
        bad[0] = [(32768, 0)] * FRAMES
        with self.assertRaises(model.WidthError):
            model.project(samples, bad, 1)
        with self.assertRaises(model.WidthError):
            model.check_signed(1 << 32, 33, "acc")
        with self.assertRaises(ValueError):
            model.project(samples, zero_vectors(), 0)


class PixelTest(unittest.TestCase):

    def test_passthrough(self):
        source = make_cases.Source(12)
        for amplitude in (5.0, 700.0, 5000.0):
            vector = [(model.saturate(i, 12), model.saturate(q, 12)) for i, q in noise_pixel(source, amplitude)[0]]
            for components in (1, 2, 3):
                self.assertEqual(model.project(vector, zero_vectors(), components), vector)

    def test_vector_removed(self):
        average = [[(8192, 0)] * FRAMES] + zero_vectors()[1:]
        for value in [(-2048, 2047), (1, -1), (-700, 911)]:
            self.assertEqual(model.project([value] * FRAMES, average, 1), [(0, 0)] * FRAMES)

    def test_coherent_data(self):
        source = make_cases.Source(13)
        common = noise_pixel(source, 500.0)[0]
        pixel = [list(common) for _ in range(ELEMENTS)]
        value = model.pixel_coherence(pixel, zero_vectors(), 1)
        self.assertGreaterEqual(value, 24576 - 24)
        self.assertLessEqual(value, 24576 + 4)

    def test_independent_noise(self):
        source = make_cases.Source(14)
        for _ in range(4):
            value = model.pixel_coherence(noise_pixel(source, 200.0), zero_vectors(), 1)
            self.assertLess(abs(value), 2048)

    def test_zero_pixel(self):
        pixel = [[(0, 0)] * FRAMES for _ in range(ELEMENTS)]
        self.assertEqual(model.pixel_coherence(pixel, zero_vectors(), 1), 0)

    def test_clutter_filter(self):
        source = make_cases.Source(15)
        pixel = make_cases.echo_pixel(source, 900.0, 0.0, 12.0)
        vectors = make_cases.tissue_vectors()
        unfiltered = model.pixel_coherence(pixel, zero_vectors(), 1)
        filtered = model.pixel_coherence(pixel, vectors, 2)
        self.assertGreater(unfiltered, 4 * 4096)
        self.assertLess(abs(filtered), 4096)


class LargestLagTest(unittest.TestCase):

    def test_six_lags_by_default(self):
        source = make_cases.Source(17)
        vectors = make_cases.tissue_vectors()
        for pixel in (make_cases.echo_pixel(source, 900.0, 120.0, 12.0), noise_pixel(source, 300.0)):
            self.assertEqual(model.pixel_coherence(pixel, vectors, 2, largest_lag=6),
                             model.pixel_coherence(pixel, vectors, 2))

    def test_one_lag_by_hand(self):
        # Elements of (4, 0) in every frame, alternating in sign from element to
        # element on the second pixel: every energy is 16 * 16 = 256, and a pair
        # at an odd lag sums to -256.
        uniform = [[(4, 0)] * FRAMES for _ in range(ELEMENTS)]
        alternating = [[(4 if element % 2 == 0 else -4, 0)] * FRAMES for element in range(ELEMENTS)]

        # 1/sqrt(256) = 2^-4 = q * 2^-(14 + e) with e = 5 gives q = 32768, and
        # the iteration ends one below it
        self.assertEqual(model.rsqrt(256), (32767, 5))

        # rho = ((P * q) >>> 14) * q >>> 14, shifted left by 16 - 2e = 6
        # P = 256: 8388352 >>> 14 = 511, 511 * 32767 >>> 14 = 1021, rho = 65344
        # P = -256: -8388352 >>> 14 = -512, -512 * 32767 >>> 14 = -1024, rho = -65536
        self.assertEqual(model.scale_pair(256, 32767, 5, 32767, 5), 65344)
        self.assertEqual(model.scale_pair(-256, 32767, 5, 32767, 5), -65536)

        # S_1 = 31 rho, A_1 = (S_1 * 33825) >>> 20, value = (A_1 + 8) >>> 4
        # 2025664 * 33825 >>> 20 = 65343, (65343 + 8) >>> 4 = 4084
        # -2031616 * 33825 >>> 20 = -65536, (-65536 + 8) >>> 4 = -4096
        self.assertEqual(model.pixel_coherence(uniform, zero_vectors(), 1, largest_lag=1), 4084)
        self.assertEqual(model.pixel_coherence(alternating, zero_vectors(), 1, largest_lag=1), -4096)

        # Lag 2 adds A_2 = 30 * 65344 * 34953 >>> 20 = 65346 on the first pixel,
        # 65343 + 65346 + 8 >>> 4 = 8168, and 2^16 on the second
        self.assertEqual(model.pixel_coherence(uniform, zero_vectors(), 1, largest_lag=2), 8168)
        self.assertEqual(model.pixel_coherence(alternating, zero_vectors(), 1, largest_lag=2), -12)

    def test_lags_out_of_range(self):
        pixel = [[(4, 0)] * FRAMES for _ in range(ELEMENTS)]
        for largest_lag in (0, 7):
            with self.assertRaises(ValueError):
                model.pixel_coherence(pixel, zero_vectors(), 1, largest_lag=largest_lag)
            with self.assertRaises(ValueError):
                model.run_stream([], zero_vectors(), 1, largest_lag=largest_lag)

    def test_every_lag_counts(self):
        # Any two values of M must differ on most pixels of the case that the
        # testbench runs at M = 1 to 5, or a wrong M could pass
        components, coefficients, beats = make_cases.case_list()[make_cases.LAGS_SOURCE]
        values = [[value for _, value in model.run_stream(beats, coefficients, components, largest_lag=largest_lag)]
                  for largest_lag in range(1, 7)]
        for first in range(6):
            for second in range(first + 1, 6):
                differing = sum(a != b for a, b in zip(values[first], values[second]))
                self.assertGreaterEqual(differing, 7, f"M = {first + 1} and {second + 1}")


class IngestTest(unittest.TestCase):

    def tile(self):
        return [Beat(index, int(index % 64 == 0), int(index == 0)) for index in range(TILE_BEATS)]

    def numbers(self, ingest, beats):
        completed = []
        for beat in beats:
            tile = ingest.take(beat)
            if tile is not None:
                completed.append(tile[0])
        return completed

    def test_marker_rules(self):
        ingest = model.Ingest()
        ingest.set_enable(True)
        tile = self.tile()
        beats = [Beat(0, 1, 0), Beat(0, 0, 1)] + tile[:10] + tile[:65]
        beats += [tile[65]._replace(tile_start=1)] + tile[:64] + [tile[64]._replace(frame_start=0)]
        beats += tile[:5] + [tile[5]._replace(frame_start=1)] + tile
        self.assertEqual(self.numbers(ingest, beats), [4])
        self.assertEqual(ingest.outcomes["discard"], 2)
        self.assertEqual(ingest.outcomes["restart"], 1)
        self.assertEqual(ingest.outcomes["tile_start_alone"], 1)
        self.assertEqual(ingest.outcomes["frame_start_wrong"], 2)
        self.assertTrue(ingest.marker_error)

    def test_numbering(self):
        ingest = model.Ingest()
        ingest.set_enable(True)
        self.assertEqual(self.numbers(ingest, self.tile() * 2), [0, 1])
        ingest.set_enable(True)
        self.assertEqual(self.numbers(ingest, self.tile()), [2])
        ingest.set_enable(False)
        ingest.set_enable(True)
        self.assertEqual(self.numbers(ingest, self.tile()), [0])
        ingest.next_number = model.TILE_NUMBERS - 1
        self.assertEqual(self.numbers(ingest, self.tile() * 2), [model.TILE_NUMBERS - 1, 0])
        self.assertFalse(ingest.marker_error)

    def test_beat_layout(self):
        source = make_cases.Source(16)
        samples = [noise_pixel(source, 900.0) for _ in range(4)]
        samples = [[[(model.saturate(i, 12), model.saturate(q, 12)) for i, q in element] for element in pixel]
                   for pixel in samples]
        beats = model.tile_beats(samples)
        self.assertEqual(sum(beat.frame_start for beat in beats), FRAMES)
        self.assertEqual(model.unpack_sample(beats[64 * 3 + 16 * 2 + 5].data >> 24), samples[2][11][3])
        self.assertEqual(model.tile_samples([beat.data for beat in beats]), samples)


class CaseTest(unittest.TestCase):

    def test_committed_cases(self):
        for name, (components, coefficients, beats) in make_cases.case_list().items():
            text, outputs, _ = make_cases.case_files(components, coefficients, beats)
            folder = os.path.join(make_cases.CASES_DIRECTORY, name)
            for file_name, content in text.items():
                with open(os.path.join(folder, file_name)) as handle:
                    self.assertEqual(handle.read(), content, f"{name}/{file_name}")
            read_components, read_coefficients, read_beats, expected = model.read_case(folder)
            self.assertEqual(model.run_stream(read_beats, read_coefficients, read_components), expected, name)
            self.assertEqual(model.run_stream(read_beats, read_coefficients, read_components, largest_lag=6),
                             expected, name)

    def test_committed_lags(self):
        cases = make_cases.case_list()
        text, _ = make_cases.lag_case_files(cases)
        folder = os.path.join(make_cases.CASES_DIRECTORY, make_cases.LAGS_CASE)
        self.assertEqual(sorted(text), [f"expected_m{largest_lag}.hex" for largest_lag in range(1, 6)])
        components, coefficients, beats, six_lags = model.read_case(
            os.path.join(make_cases.CASES_DIRECTORY, make_cases.LAGS_SOURCE))
        for file_name, content in text.items():
            path = os.path.join(folder, file_name)
            with open(path) as handle:
                self.assertEqual(handle.read(), content, file_name)
            largest_lag = int(file_name[len("expected_m")])
            expected = model.read_outputs(path)
            self.assertEqual(len(expected), len(six_lags))
            self.assertEqual(model.run_stream(beats, coefficients, components, largest_lag=largest_lag), expected)


if __name__ == "__main__":
    unittest.main()
