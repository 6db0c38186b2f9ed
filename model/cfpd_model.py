"""Bit-exact reference model of the coherence engine."""

import argparse
import sys
from collections import Counter, namedtuple

ELEMENTS = 32
FRAMES = 16
PIXELS_PER_TILE = 4
BEATS_PER_PIXEL = ELEMENTS // 2
BEATS_PER_FRAME = PIXELS_PER_TILE * BEATS_PER_PIXEL
TILE_BEATS = FRAMES * BEATS_PER_FRAME
MAX_COMPONENTS = 3
COEFFICIENT_WORDS = MAX_COMPONENTS * FRAMES
MAX_LAG = 6
TILE_NUMBERS = 1 << 14


class WidthError(ArithmeticError):
    """A value does not fit the width that the specification gives it."""


# Integer helpers

def check_signed(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise WidthError(f"{name} = {value} does not fit {bits} signed bits")
    return value


def check_unsigned(value, bits, name):
    if not 0 <= value < (1 << bits):
        raise WidthError(f"{name} = {value} does not fit {bits} unsigned bits")
    return value


def shift_right(value, amount):
    # Python's >> on integers rounds toward minus infinity, as >>> does.
    return value >> amount


def round_shift(value, amount):
    return shift_right(value + (1 << (amount - 1)), amount)


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def to_signed(raw, bits):
    raw &= (1 << bits) - 1
    return raw - (1 << bits) if raw >> (bits - 1) else raw


# Projection

def project(samples, coefficients, components, peaks=None):
    """Remove the first `components` singular vectors from one element.

    `samples` holds 16 (I, Q) pairs and `coefficients` 3 vectors of 16
    (real, imaginary) pairs. Returns the 16 filtered (I, Q) pairs. A Counter
    passed as `peaks` collects the largest magnitudes and the saturations.
    """
    if not 1 <= components <= MAX_COMPONENTS:
        raise ValueError(f"K = {components} is outside 1 to {MAX_COMPONENTS}")
    for frame, (x_re, x_im) in enumerate(samples):
        check_signed(x_re, 12, f"x_re[{frame}]")
        check_signed(x_im, 12, f"x_im[{frame}]")
    for vector in coefficients:
        for u_re, u_im in vector:
            check_signed(u_re, 16, "u_re")
            check_signed(u_im, 16, "u_im")

    projections = []
    for k in range(components):
        acc_re = 0
        acc_im = 0
        for (x_re, x_im), (u_re, u_im) in zip(samples, coefficients[k]):
            acc_re = check_signed(acc_re + u_re * x_re + u_im * x_im, 33, "acc_re")
            acc_im = check_signed(acc_im + u_re * x_im - u_im * x_re, 33, "acc_im")
        c_re = check_signed(round_shift(acc_re, 11), 22, "c_re")
        c_im = check_signed(round_shift(acc_im, 11), 22, "c_im")
        projections.append((c_re, c_im))
        if peaks is not None:
            peaks["acc"] = max(peaks["acc"], abs(acc_re), abs(acc_im))
            peaks["c"] = max(peaks["c"], abs(c_re), abs(c_im))

    filtered = []
    for frame, (x_re, x_im) in enumerate(samples):
        d_re = check_signed(x_re << 19, 40, "d_re")
        d_im = check_signed(x_im << 19, 40, "d_im")
        for k, (c_re, c_im) in enumerate(projections):
            u_re, u_im = coefficients[k][frame]
            d_re = check_signed(d_re - (c_re * u_re - c_im * u_im), 40, "d_re")
            d_im = check_signed(d_im - (c_re * u_im + c_im * u_re), 40, "d_im")
        y_re = saturate(round_shift(d_re, 19), 12)
        y_im = saturate(round_shift(d_im, 19), 12)
        filtered.append((y_re, y_im))
        if peaks is not None:
            peaks["d"] = max(peaks["d"], abs(d_re), abs(d_im))
            peaks["saturated"] += (y_re != round_shift(d_re, 19)) + (y_im != round_shift(d_im, 19))
    return filtered


# Correlation

def issue_order():
    order = []
    for upper in range(ELEMENTS):
        order.append((upper, upper))
        for lower in range(max(0, upper - MAX_LAG), upper):
            order.append((lower, upper))
    return tuple(order)


ISSUE_ORDER = issue_order()


def correlate(filtered):
    """Return (lower, upper, sum) for every energy and pair, in issue order."""
    sums = []
    for lower, upper in ISSUE_ORDER:
        total = 0
        for (a_re, a_im), (b_re, b_im) in zip(filtered[lower], filtered[upper]):
            total = check_signed(total + a_re * b_re + a_im * b_im, 29, "P")
        if lower == upper and not 0 <= total <= 1 << 27:
            raise WidthError(f"E_{upper} = {total} is outside 0 to 2^27")
        sums.append((lower, upper, total))
    return sums


# Reciprocal square root

def seed_entry(index):
    # Midpoint of the entry's interval of f, as a fraction over 128.
    if index >= 16:
        middle_128 = 64 + 4 * (index - 16) + 2
    else:
        middle_128 = 32 + 2 * index + 1

    # floor(2^14 / sqrt(m) + 1/2) is the largest n with (2n - 1)^2 m <= 2^30.
    entry = int((1 << 14) / (middle_128 / 128) ** 0.5 + 0.5) + 2
    while (2 * entry - 1) ** 2 * middle_128 > 1 << 37:
        entry -= 1
    return entry


SEED_TABLE = tuple(seed_entry(index) for index in range(32))


def mantissa_of(energy):
    """Return (F, e) for a nonzero energy."""
    length = energy.bit_length()
    exponent = (length + 1) // 2
    if 2 * exponent <= 16:
        mantissa = energy << (16 - 2 * exponent)
    else:
        mantissa = energy >> (2 * exponent - 16)
    if not 1 << 14 <= mantissa < 1 << 16:
        raise WidthError(f"F = {mantissa} is outside [2^14, 2^16)")
    return mantissa, exponent


def seed_index(mantissa):
    if mantissa >> 15:
        return 16 + ((mantissa >> 11) & 15)
    return (mantissa >> 10) & 15


def newton_step(q, mantissa):
    s = (q * q) >> 14
    t = (mantissa * s) >> 16
    v = 49152 - t if t <= 49152 else 0
    return min((q * v) >> 15, 65535)


def rsqrt(energy):
    """Return (q, e) with 1/sqrt(energy) = q * 2^-(14 + e)."""
    if energy == 0:
        return 0, 0
    mantissa, exponent = mantissa_of(energy)
    q = SEED_TABLE[seed_index(mantissa)]
    q = newton_step(q, mantissa)
    q = newton_step(q, mantissa)
    return check_unsigned(q, 16, "q"), exponent


# Pair scaling and lag averages

def scale_pair(pair_sum, q_i, e_i, q_j, e_j):
    a = shift_right(pair_sum * q_i, 14)
    b = shift_right(a * q_j, 14)
    exponents = e_i + e_j
    if exponents <= 16:
        return b << (16 - exponents)
    return shift_right(b, exponents - 16)


def lag_reciprocal(lag):
    pairs = ELEMENTS - lag
    return (2 * (1 << 20) + pairs) // (2 * pairs)


LAG_RECIPROCALS = {lag: lag_reciprocal(lag) for lag in range(1, MAX_LAG + 1)}


def check_largest_lag(largest_lag):
    if not 1 <= largest_lag <= MAX_LAG:
        raise ValueError(f"M = {largest_lag} is outside 1 to {MAX_LAG}")
    return largest_lag


def normalize(sums, trace=None, largest_lag=MAX_LAG):
    """Turn the sums of one pixel, in issue order, into its coherence value.

    Every lag is averaged, and the averages of lags 1 to `largest_lag` (M)
    are summed into the value.
    """
    check_largest_lag(largest_lag)
    roots = {}
    lag_totals = {lag: 0 for lag in range(1, MAX_LAG + 1)}
    lag_counts = Counter()
    for lower, upper, value in sums:
        if lower == upper:
            roots[upper] = rsqrt(value)
            continue
        if lower not in roots or upper not in roots:
            raise RuntimeError(f"pair ({lower}, {upper}) issued before its energies")
        q_i, e_i = roots[lower]
        q_j, e_j = roots[upper]
        rho = scale_pair(value, q_i, e_i, q_j, e_j)
        lag = upper - lower
        lag_totals[lag] = check_signed(lag_totals[lag] + rho, 24, f"S_{lag}")
        lag_counts[lag] += 1
        if trace is not None:
            trace.setdefault("rho", []).append((lower, upper, rho))

    for lag in lag_totals:
        if lag_counts[lag] != ELEMENTS - lag:
            raise RuntimeError(f"lag {lag} has {lag_counts[lag]} pairs")
    averages = {lag: shift_right(lag_totals[lag] * LAG_RECIPROCALS[lag], 20)
                for lag in lag_totals}
    total = sum(averages[lag] for lag in range(1, largest_lag + 1))
    value = saturate(round_shift(total, 4), 16)

    if trace is not None:
        trace["roots"] = [roots[element] for element in range(ELEMENTS)]
        trace["lag_totals"] = lag_totals
        trace["averages"] = averages
        trace["total"] = total
        trace["value"] = value
    return value


def pixel_coherence(samples, coefficients, components, trace=None, largest_lag=MAX_LAG):
    """Coherence value of one pixel from its 32 elements of 16 samples."""
    peaks = Counter()
    filtered = [project(element, coefficients, components, peaks) for element in samples]
    sums = correlate(filtered)
    if trace is not None:
        trace["peaks"] = peaks
        trace["filtered"] = filtered
        trace["sums"] = sums
    return normalize(sums, trace, largest_lag)


# Sample stream

Beat = namedtuple("Beat", "data frame_start tile_start")


def pack_sample(i, q):
    return ((i & 0xfff) << 12) | (q & 0xfff)


def unpack_sample(raw):
    return to_signed(raw >> 12, 12), to_signed(raw, 12)


def pack_beat(beat):
    return (int(beat.tile_start) << 49) | (int(beat.frame_start) << 48) | beat.data


def unpack_beat(word):
    return Beat(word & ((1 << 48) - 1), (word >> 48) & 1, (word >> 49) & 1)


def pack_coefficient(real, imaginary):
    return ((real & 0xffff) << 16) | (imaginary & 0xffff)


def unpack_coefficient(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def tile_position(index):
    """Return (frame, pixel, beat within the pixel) of a beat in its tile."""
    return index // BEATS_PER_FRAME, (index // BEATS_PER_PIXEL) % PIXELS_PER_TILE, index % BEATS_PER_PIXEL


def tile_samples(beat_data):
    """Split 1,024 beats of data into samples[pixel][element][frame]."""
    samples = [[[None] * FRAMES for _ in range(ELEMENTS)] for _ in range(PIXELS_PER_TILE)]
    for index, data in enumerate(beat_data):
        frame, pixel, beat = tile_position(index)
        samples[pixel][2 * beat][frame] = unpack_sample(data & 0xffffff)
        samples[pixel][2 * beat + 1][frame] = unpack_sample(data >> 24)
    return samples


def tile_beats(samples):
    """Inverse of tile_samples, with correct markers."""
    beats = []
    for index in range(TILE_BEATS):
        frame, pixel, beat = tile_position(index)
        even = samples[pixel][2 * beat][frame]
        odd = samples[pixel][2 * beat + 1][frame]
        data = (pack_sample(*odd) << 24) | pack_sample(*even)
        beats.append(Beat(data, int(index % BEATS_PER_FRAME == 0), int(index == 0)))
    return beats


class Ingest:
    """Marker checking and tile numbering of the beats that are taken."""

    def __init__(self):
        self.enabled = False
        self.restart_numbering = False
        self.next_number = 0
        self.number = None
        self.stored = []
        self.marker_error = False
        self.outcomes = Counter()

    def set_enable(self, enable):
        if enable and not self.enabled:
            self.restart_numbering = True
        self.enabled = bool(enable)

    def in_progress(self):
        return self.number is not None

    def _begin(self, beat):
        if self.restart_numbering:
            self.next_number = 0
            self.restart_numbering = False
        self.number = self.next_number
        self.next_number = (self.next_number + 1) % TILE_NUMBERS
        self.stored = [beat.data]

    def _drop(self):
        self.number = None
        self.stored = []
        self.marker_error = True

    def take(self, beat):
        """Take one beat. Returns (tile number, beat data) when a tile completes."""
        tile_start = beat.tile_start and beat.frame_start
        if not self.enabled and not self.in_progress():
            raise RuntimeError("no beat is taken while enable is clear and no tile is in progress")

        # Outside a tile
        if not self.in_progress():
            if tile_start:
                self.outcomes["start"] += 1
                self._begin(beat)
            else:
                self.outcomes["discard"] += 1
                self.marker_error = True
            return None

        # Within a tile
        if tile_start:
            if not self.enabled:
                self.outcomes["restart_stopped"] += 1
                self._drop()
                return None
            self.outcomes["restart"] += 1
            self._drop()
            self._begin(beat)
            return None
        if beat.tile_start:
            self.outcomes["tile_start_alone"] += 1
            self._drop()
            return None
        position = len(self.stored)
        if bool(beat.frame_start) != (position % BEATS_PER_FRAME == 0):
            self.outcomes["frame_start_wrong"] += 1
            self._drop()
            return None
        self.stored.append(beat.data)
        if len(self.stored) < TILE_BEATS:
            return None
        self.outcomes["complete"] += 1
        tile = (self.number, self.stored)
        self.number = None
        self.stored = []
        return tile


def run_stream(beats, coefficients, components, ingest=None, largest_lag=MAX_LAG):
    """Expected (pixel index, value) outputs of a stream, in order.

    The engine is taken to be enabled before the first beat, so tile numbers
    start at 0. Pass an Ingest to keep its flag and outcome counts.
    """
    check_largest_lag(largest_lag)
    if ingest is None:
        ingest = Ingest()
    ingest.set_enable(True)
    outputs = []
    for beat in beats:
        tile = ingest.take(beat)
        if tile is None:
            continue
        number, beat_data = tile
        for pixel, samples in enumerate(tile_samples(beat_data)):
            value = pixel_coherence(samples, coefficients, components, largest_lag=largest_lag)
            outputs.append(((number << 2) | pixel, value))
    return outputs


# Case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_outputs(path):
    return [(word >> 16, to_signed(word, 16)) for word in read_hex(path)]


def read_case(directory):
    counts = read_hex(f"{directory}/count.hex")
    config = read_hex(f"{directory}/config.hex")
    beats = [unpack_beat(word) for word in read_hex(f"{directory}/beats.hex")]
    expected = read_outputs(f"{directory}/expected.hex")
    if len(counts) != 2 or counts[0] != len(beats) or counts[1] != len(expected):
        raise ValueError(f"{directory}: count.hex does not match the beat and output files")
    if len(config) != 1 + COEFFICIENT_WORDS:
        raise ValueError(f"{directory}: config.hex has {len(config)} lines")
    words = [unpack_coefficient(word) for word in config[1:]]
    coefficients = [words[FRAMES * k:FRAMES * (k + 1)] for k in range(MAX_COMPONENTS)]
    return config[0], coefficients, beats, expected


def print_trace(samples, coefficients, components, largest_lag=MAX_LAG):
    trace = {}
    pixel_coherence(samples, coefficients, components, trace, largest_lag)
    print("filtered samples (I, Q) by element")
    for element, vector in enumerate(trace["filtered"]):
        print(f"  {element:2d}  " + " ".join(f"{i:5d},{q:5d}" for i, q in vector))
    print("reciprocal square roots (q, e)")
    for element, (q, exponent) in enumerate(trace["roots"]):
        print(f"  {element:2d}  {q:6d} {exponent:3d}")
    print("sums in issue order (lower, upper, sum)")
    for lower, upper, value in trace["sums"]:
        print(f"  {lower:2d} {upper:2d} {value:10d}")
    print("scaled pairs (lower, upper, rho)")
    for lower, upper, rho in trace["rho"]:
        print(f"  {lower:2d} {upper:2d} {rho:8d}")
    for lag in range(1, MAX_LAG + 1):
        print(f"lag {lag}: S = {trace['lag_totals'][lag]}, A = {trace['averages'][lag]}")
    print(f"C = {trace['total']} (lags 1 to {largest_lag}), value = {trace['value']}")


def main():
    parser = argparse.ArgumentParser(description="Recompute a test case from its beats and configuration.")
    parser.add_argument("case", help="case folder with count.hex, config.hex, beats.hex and expected.hex")
    parser.add_argument("--trace", type=int, metavar="OUTPUT",
                        help="print every step of the given output (0 is the first)")
    parser.add_argument("--lags", type=int, default=MAX_LAG, metavar="M",
                        help=f"largest lag summed into the value (LAGS), 1 to {MAX_LAG}")
    parser.add_argument("--expected", metavar="FILE",
                        help="compare with this file instead of the case's expected.hex")
    arguments = parser.parse_args()

    components, coefficients, beats, expected = read_case(arguments.case)
    if arguments.expected is not None:
        expected = read_outputs(arguments.expected)
    ingest = Ingest()
    outputs = run_stream(beats, coefficients, components, ingest, arguments.lags)
    print(f"{arguments.case}: K = {components}, M = {arguments.lags}, {len(beats)} beats, {len(outputs)} outputs, "
          f"marker_error {int(ingest.marker_error)}")

    if arguments.trace is not None:
        ingest = Ingest()
        ingest.set_enable(True)
        wanted = outputs[arguments.trace][0]
        for beat in beats:
            tile = ingest.take(beat)
            if tile is not None and tile[0] == wanted >> 2:
                print_trace(tile_samples(tile[1])[wanted & 3], coefficients, components, arguments.lags)
                break

    mismatches = [index for index, pair in enumerate(zip(outputs, expected)) if pair[0] != pair[1]]
    if len(outputs) != len(expected) or mismatches:
        for index in mismatches[:10]:
            print(f"output {index}: model {outputs[index]}, file {expected[index]}")
        print(f"FAIL: {len(mismatches)} mismatches, {len(outputs)} outputs against {len(expected)} expected")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
