"""Write the test cases in tests/cases from the reference model."""

import argparse
import cmath
import math
import os
import random
import sys

import cfpd_model as model
from cfpd_model import Beat, ELEMENTS, FRAMES, MAX_COMPONENTS, MAX_LAG, PIXELS_PER_TILE, TILE_BEATS

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# Tissue moves slowly, so its slow-time vectors rotate by about this much a frame.
TISSUE_ROTATION = 0.03


class Source:
    """Deterministic random numbers from random.random() alone.

    Only random() keeps its sequence for a given seed across Python versions,
    so the Gaussian draws are made here instead of with random.gauss().
    """

    def __init__(self, seed):
        self.generator = random.Random(seed)

    def uniform(self, low, high):
        return low + (high - low) * self.generator.random()

    def gaussian(self):
        radius = math.sqrt(-2.0 * math.log(1.0 - self.generator.random()))
        return radius * math.cos(2.0 * math.pi * self.generator.random())

    def complex_gaussian(self):
        return complex(self.gaussian(), self.gaussian()) / math.sqrt(2.0)

    def choice(self, values):
        return values[int(self.generator.random() * len(values))]


# Singular vectors

def polynomial_basis():
    """Orthonormal polynomials of degree 0 to 2 over the 16 frames."""
    basis = []
    for degree in range(MAX_COMPONENTS):
        vector = [(frame - (FRAMES - 1) / 2) ** degree for frame in range(FRAMES)]
        for previous in basis:
            projection = sum(a * b for a, b in zip(vector, previous))
            vector = [a - projection * b for a, b in zip(vector, previous)]
        norm = math.sqrt(sum(a * a for a in vector))
        basis.append([a / norm for a in vector])
    return basis


def quantize(value):
    return max(-32768, min(32767, round(value * 32768)))


def tissue_vectors(rotation=TISSUE_ROTATION):
    vectors = []
    for polynomial in polynomial_basis():
        vector = []
        for frame, weight in enumerate(polynomial):
            phasor = weight * cmath.exp(1j * rotation * frame)
            vector.append((quantize(phasor.real), quantize(phasor.imag)))
        vectors.append(vector)
    return vectors


def zero_vectors():
    return [[(0, 0)] * FRAMES for _ in range(MAX_COMPONENTS)]


# Echo data

def scatterer_field(source, count, amplitude, rotation, rotation_spread, aperture_spread):
    """Sum of point scatterers seen by every element over the ensemble.

    Each scatterer has a phase slope across the aperture and a rotation from
    frame to frame. The spread of the slopes sets how fast the field loses
    its coherence with element lag.
    """
    field = [[0j] * FRAMES for _ in range(ELEMENTS)]
    for _ in range(count):
        weight = source.complex_gaussian() * amplitude / math.sqrt(count)
        slope = source.uniform(-aperture_spread, aperture_spread)
        speed = rotation + source.uniform(-rotation_spread, rotation_spread)
        phase = source.uniform(0.0, 2.0 * math.pi)
        for element in range(ELEMENTS):
            for frame in range(FRAMES):
                field[element][frame] += weight * cmath.exp(1j * (phase + slope * element + speed * frame))
    return field


def to_samples(field):
    samples = []
    for element in field:
        vector = []
        for value in element:
            vector.append((model.saturate(round(value.real), 12), model.saturate(round(value.imag), 12)))
        samples.append(vector)
    return samples


def echo_pixel(source, tissue, blood, noise):
    """Tissue, blood and noise of one pixel, as samples[element][frame]."""
    field = scatterer_field(source, 12, tissue, TISSUE_ROTATION, 0.01, 0.06)
    flow = scatterer_field(source, 12, blood, source.choice([-1, 1]) * source.uniform(0.4, 1.6), 0.15, 0.06)
    for element in range(ELEMENTS):
        for frame in range(FRAMES):
            field[element][frame] += flow[element][frame] + noise * source.complex_gaussian()
    return to_samples(field)


def echo_tile(source, blood_levels, tissue=900.0, noise=12.0):
    return [echo_pixel(source, source.uniform(0.6, 1.4) * tissue, blood, noise) for blood in blood_levels]


def echo_tiles(source, count):
    tiles = []
    for _ in range(count):
        levels = [source.choice([0.0, 5.0, 15.0, 30.0, 60.0, 120.0, 240.0]) for _ in range(PIXELS_PER_TILE)]
        tiles.append(echo_tile(source, levels))
    return tiles


def uniform_pixel(value):
    return [[value] * FRAMES for _ in range(ELEMENTS)]


def steered_pixel(amplitude, step):
    """A plane wave that advances by `step` radians from element to element."""
    field = [[amplitude * cmath.exp(1j * (step * element + 0.2 * frame)) for frame in range(FRAMES)]
             for element in range(ELEMENTS)]
    return to_samples(field)


# Streams

def stream(tiles):
    beats = []
    for samples in tiles:
        beats.extend(model.tile_beats(samples))
    return beats


def loose_beats(source, count, frame_start=0, tile_start=0):
    return [Beat(int(source.uniform(0, 1 << 48)), frame_start, tile_start) for _ in range(count)]


def marker_stream(source):
    """A stream with every marker error, dropped tiles and discarded beats."""
    tiles = [model.tile_beats(samples) for samples in echo_tiles(source, 9)]
    beats = []

    # Beats before the first tile start
    beats += loose_beats(source, 2)
    beats += loose_beats(source, 2, frame_start=1)
    beats += loose_beats(source, 1, tile_start=1)

    # Tile 0 complete, then a stray beat
    beats += tiles[0]
    beats += loose_beats(source, 1)

    # Tile 1 cut by a tile start within a frame, tile 2 cut by one at a frame start
    beats += tiles[1][:200]
    beats += tiles[2][:64]

    # Tile 3 complete
    beats += tiles[3]

    # Tile 4 cut by smp_tile_start alone, the rest of its frame discarded
    beats += tiles[4][:300]
    beats.append(tiles[4][300]._replace(tile_start=1))
    beats += tiles[4][301:304]

    # Tile 5 without smp_frame_start at frame 2
    beats += tiles[5][:128]
    beats.append(tiles[5][128]._replace(frame_start=0))
    beats += tiles[5][129:131]

    # Tile 6 with smp_frame_start inside a pixel
    beats += tiles[6][:77]
    beats.append(tiles[6][77]._replace(frame_start=1))

    # Tile 7 fails on its last beat
    beats += tiles[7][:TILE_BEATS - 1]
    beats.append(tiles[7][TILE_BEATS - 1]._replace(frame_start=1))

    # Tile 8 complete
    beats += tiles[8]
    return beats


def zero_energy_tiles(source):
    """Elements that filter to exactly zero, and pixels with tiny energies."""
    constant = [[(source.choice([-700, 3, 1500]), source.choice([-2048, 0, 911]))] * FRAMES
                for _ in range(ELEMENTS)]
    mixed = echo_pixel(source, 600.0, 80.0, 10.0)
    for element in range(1, ELEMENTS, 2):
        mixed[element] = constant[element] if element % 4 == 1 else [(0, 0)] * FRAMES
    tiny = uniform_pixel((40, -25))
    for element in range(ELEMENTS):
        if element % 8 < 6:
            steps = [(0, 0)] * FRAMES
            for frame in (3, 9):
                steps[frame] = (source.choice([-2, -1, 0, 1, 2]), source.choice([-1, 0, 1]))
            tiny[element] = [(40 + a, -25 + b) for a, b in steps]
    first = [uniform_pixel((0, 0)), constant, mixed, tiny]

    single = uniform_pixel((0, 0))
    single[17] = echo_pixel(source, 0.0, 200.0, 5.0)[17]
    pair = uniform_pixel((0, 0))
    pair[4] = pair[5] = echo_pixel(source, 0.0, 200.0, 5.0)[4]
    blocks = echo_pixel(source, 800.0, 120.0, 10.0)
    for element in range(ELEMENTS):
        if element // 4 % 2:
            blocks[element] = [(0, 0)] * FRAMES
    second = [single, pair, echo_pixel(source, 900.0, 100.0, 12.0), blocks]
    return [first, second]


def extreme_vectors(source):
    full = [-32768, 32767]
    return [
        [(-32768, -32768)] * FRAMES,
        [(full[frame % 2], full[1 - frame % 2]) for frame in range(FRAMES)],
        [(source.choice(full), source.choice(full)) for _ in range(FRAMES)],
    ]


def extreme_tiles(source):
    full = [-2048, 2047]
    alternating = [[(full[frame % 2], full[(frame + element) % 2]) for frame in range(FRAMES)]
                   for element in range(ELEMENTS)]
    random_full = [[(source.choice(full), source.choice(full)) for _ in range(FRAMES)]
                   for _ in range(ELEMENTS)]
    random_any = [[(int(source.uniform(-2048, 2048)), int(source.uniform(-2048, 2048))) for _ in range(FRAMES)]
                  for _ in range(ELEMENTS)]
    first = [uniform_pixel((-2048, -2048)), uniform_pixel((2047, 2047)), alternating, random_full]
    second = [random_any, uniform_pixel((-2048, 2047)), echo_pixel(source, 1500.0, 200.0, 30.0),
              uniform_pixel((2047, -2048))]
    return [first, second]


def passthrough_tiles(source):
    alternating = [[(full, full)] * FRAMES for full in [-2048, 2047] * (ELEMENTS // 2)]
    noise = to_samples([[300.0 * source.complex_gaussian() for _ in range(FRAMES)] for _ in range(ELEMENTS)])
    first = echo_tile(source, [0.0, 40.0, 120.0, 240.0])
    second = [uniform_pixel((-2048, -2048)), steered_pixel(1800.0, 2.4), noise, alternating]
    return [first, second]


# Case files

def case_list():
    vectors = tissue_vectors()
    source = Source(2024)
    cases = {}
    cases["workload_k2"] = (2, vectors, stream(echo_tiles(source, 6)))
    cases["k1"] = (1, vectors, stream(echo_tiles(source, 2)))
    cases["k3"] = (3, vectors, stream(echo_tiles(source, 2)))
    cases["markers"] = (2, vectors, marker_stream(source))
    direct = [[(8192, 0)] * FRAMES] + vectors[1:]
    cases["zero_energy"] = (1, direct, stream(zero_energy_tiles(source)))
    cases["extremes"] = (3, extreme_vectors(source), stream(extreme_tiles(source)))
    cases["passthrough"] = (1, zero_vectors(), stream(passthrough_tiles(source)))
    return cases


def output_lines(outputs):
    return [f"{(pixel << 16) | (value & 0xffff):08x}" for pixel, value in outputs]


def file_text(files):
    return {name: "".join(line + "\n" for line in lines) for name, lines in files.items()}


def case_files(components, coefficients, beats):
    ingest = model.Ingest()
    outputs = model.run_stream(beats, coefficients, components, ingest)
    words = [model.pack_coefficient(*word) for vector in coefficients for word in vector]
    files = {
        "count.hex": [f"{len(beats):08x}", f"{len(outputs):08x}"],
        "config.hex": [f"{components:08x}"] + [f"{word:08x}" for word in words],
        "beats.hex": [f"{model.pack_beat(beat):013x}" for beat in beats],
        "expected.hex": output_lines(outputs),
    }
    return file_text(files), outputs, ingest


# Largest lag
# The lags folder holds no stream of its own. Its files are the outputs of the
# passthrough stream at M = 1 to 5, whose uniform and alternating pixels give
# values that step with M, and the passthrough folder's own file serves M = 6.
LAGS_CASE = "lags"
LAGS_SOURCE = "passthrough"


def lag_case_files(cases):
    components, coefficients, beats = cases[LAGS_SOURCE]
    files = {}
    outputs = {}
    for largest_lag in range(1, MAX_LAG):
        outputs[largest_lag] = model.run_stream(beats, coefficients, components, largest_lag=largest_lag)
        files[f"expected_m{largest_lag}.hex"] = output_lines(outputs[largest_lag])
    return file_text(files), outputs


def compare_folder(folder, text):
    differences = 0
    for file_name, content in text.items():
        path = os.path.join(folder, file_name)
        if not os.path.exists(path):
            print(f"  missing {path}")
            differences += 1
            continue
        with open(path) as handle:
            if handle.read() != content:
                print(f"  differs {path}")
                differences += 1
    return differences


def write_folder(folder, text):
    os.makedirs(folder, exist_ok=True)
    for file_name, content in text.items():
        with open(os.path.join(folder, file_name), "w") as handle:
            handle.write(content)


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the coherence engine.")
    parser.add_argument("--out", default=CASES_DIRECTORY, help="folder to write the cases into")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in the folder instead of writing them")
    parser.add_argument("--summary", action="store_true", help="print every expected output")
    arguments = parser.parse_args()

    differences = 0
    cases = case_list()
    for name, (components, coefficients, beats) in cases.items():
        text, outputs, ingest = case_files(components, coefficients, beats)
        folder = os.path.join(arguments.out, name)
        values = [value for _, value in outputs]
        print(f"{name}: K = {components}, {len(beats)} beats, {len(outputs)} outputs, "
              f"values {min(values)} to {max(values)}, {dict(sorted(ingest.outcomes.items()))}")
        if arguments.summary:
            for pixel, value in outputs:
                print(f"  pixel {pixel:5d}  value {value:6d}  ({value / 4096:+.3f})")
        if arguments.check:
            differences += compare_folder(folder, text)
        else:
            write_folder(folder, text)

    text, outputs = lag_case_files(cases)
    folder = os.path.join(arguments.out, LAGS_CASE)
    print(f"{LAGS_CASE}: the {LAGS_SOURCE} stream at M = 1 to {MAX_LAG - 1}, {len(outputs[1])} outputs each")
    if arguments.summary:
        for largest_lag, values in outputs.items():
            print(f"  M = {largest_lag}  values " + " ".join(f"{value:6d}" for _, value in values))
    if arguments.check:
        differences += compare_folder(folder, text)
    else:
        write_folder(folder, text)

    if arguments.check and differences:
        print(f"FAIL: {differences} case files differ from the model")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
