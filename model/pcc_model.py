#!/usr/bin/env python3
import argparse
import math
import sys
from fractions import Fraction

import numpy as np

SLICES = 8
RINGS = 8
ANGLES = 128
ANTENNAS = 32              # per slice
WORDS = 9                  # coefficients per ring
BEATS = 32                 # per vector
BEAT_SAMPLES = 8
SAMPLE_BITS = 10
ACC_BITS = 22
FAR_RING = 7
WINDOW = 5

MASK32 = (1 << 32) - 1

# Near-field codebook: 256 antennas at half-wavelength spacing, distances in wavelengths.
# Ring r lies at the Rayleigh distance 2 D^2 / lambda = 32768 divided by 8 - r, so 1/r steps evenly.
RING_DISTANCES = [32768 // (RINGS - r) for r in range(RINGS)]


# ARITHMETIC

def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def scale45(v):
    return (181 * v + 128) >> 8


def rotate(i, q, k):
    """Sample times e^(j k pi/4) on numpy arrays of equal shape.

    The sums are exact: -I - Q of two samples of -512 is 1024, and s(1024) = 724.
    """
    rows = [
        (i, q),
        (scale45(i - q), scale45(i + q)),
        (-q, i),
        (scale45(-i - q), scale45(i - q)),
        (-i, -q),
        (scale45(q - i), scale45(-i - q)),
        (q, -i),
        (scale45(i + q), scale45(q - i)),
    ]
    rot_i = np.zeros_like(i)
    rot_q = np.zeros_like(q)
    for index, (row_i, row_q) in enumerate(rows):
        match = k == index
        rot_i = np.where(match, row_i, rot_i)
        rot_q = np.where(match, row_q, rot_q)
    return rot_i, rot_q


# PHASE RECURRENCE

def seeds(first, step, second, bits=32):
    """Values x0(n) = first + n step + n(n-1)/2 second, formed by additions."""
    mask = (1 << bits) - 1
    values = []
    value, difference = first & mask, step & mask
    for _ in range(ANTENNAS):
        values.append(value)
        value = (value + difference) & mask
        difference = (difference + second) & mask
    return np.array(values, dtype=np.uint64)


def phases(words, bits=32):
    """phi(n, a) of one slice and ring as an array [n, a], modulo 2^bits."""
    mask = np.uint64((1 << bits) - 1)
    p = seeds(words[0], words[1], words[2], bits)
    d = seeds(words[3], words[4], words[5], bits)
    dd = seeds(words[6], words[7], words[8], bits)
    table = np.zeros((ANTENNAS, ANGLES), dtype=np.uint64)
    for angle in range(ANGLES):
        table[:, angle] = p
        p = (p + d) & mask
        d = (d + dd) & mask
    return table


def rotation_index(phi):
    return (((phi + np.uint64(1 << 28)) & np.uint64(MASK32)) >> np.uint64(29)).astype(np.int64)


# SEARCH

class Correlator:
    """The eight slices' banks and the top's readout, for whole searches."""

    def __init__(self, coefficients):
        self.coefficients = coefficients
        self.index = np.zeros((SLICES, RINGS, ANTENNAS, ANGLES), dtype=np.int64)
        for slice_index in range(SLICES):
            for ring in range(RINGS):
                phi = phases(coefficients[slice_index][ring])
                self.index[slice_index, ring] = rotation_index(phi)
        self.count = 0

    def accumulate(self, vectors):
        """Bank contents after the vectors of one search, [slice, ring, angle]."""
        bank_i = np.zeros((SLICES, RINGS, ANGLES), dtype=np.int64)
        bank_q = np.zeros((SLICES, RINGS, ANGLES), dtype=np.int64)
        for samples in vectors:
            for slice_index in range(SLICES):
                local = samples[ANTENNAS * slice_index:ANTENNAS * (slice_index + 1)]
                sample_i = local[:, 0][None, :, None]
                sample_q = local[:, 1][None, :, None]
                k = self.index[slice_index]
                rot_i, rot_q = rotate(np.broadcast_to(sample_i, k.shape),
                                      np.broadcast_to(sample_q, k.shape), k)
                bank_i[slice_index] += rot_i.sum(axis=1)
                bank_q[slice_index] += rot_q.sum(axis=1)
        return wrap(bank_i, ACC_BITS), wrap(bank_q, ACC_BITS)

    def search(self, vectors):
        bank_i, bank_q = self.accumulate(vectors)
        total_i = bank_i.sum(axis=0)
        total_q = bank_q.sum(axis=0)
        magnitude = [[int(total_i[r, a]) ** 2 + int(total_q[r, a]) ** 2
                      for a in range(ANGLES)] for r in range(RINGS)]

        # far pass
        best_angle = 0
        for angle in range(1, ANGLES):
            if magnitude[FAR_RING][angle] > magnitude[FAR_RING][best_angle]:
                best_angle = angle

        # window
        start = min(max(best_angle - 2, 0), ANGLES - WINDOW)
        candidates = [(magnitude[r][a], a, r)
                      for r in range(RINGS) for a in range(start, start + WINDOW)]
        best = min(candidates, key=lambda c: (-c[0], c[1], c[2]))

        word = result_word(best[1], best[2], self.count, best[0])
        self.count += 1
        return word


def result_word(angle, ring, count, magnitude):
    length = magnitude.bit_length()
    mantissa = ((magnitude << 11) >> length) & 0x3FF if length else 0
    return angle | ring << 7 | (count % 64) << 10 | mantissa << 16 | length << 26


# NEAR-FIELD CODEBOOK

def antenna_position(slice_index, n):
    """Distance from the array centre in wavelengths."""
    return Fraction(2 * (ANTENNAS * slice_index + n) - 255, 4)


def angle_sine(angle):
    return Fraction(angle - 64, 64)


def fresnel_phase(slice_index, ring, n, angle):
    """Second-order expansion of (R - r) in turns, exact in rationals."""
    x = antenna_position(slice_index, n)
    s = angle_sine(angle)
    distance = RING_DISTANCES[ring]
    return -x * s + x * x * (1 - s * s) / (2 * distance)


def codebook_words(slice_index, ring):
    """The nine words P0..Q2 as exact fractions of a turn."""
    def difference_words(function):
        f0, f1, f2 = function(0), function(1), function(2)
        return [f0, f1 - f0, f2 - 2 * f1 + f0]

    def along_angles(n):
        return difference_words(lambda a: fresnel_phase(slice_index, ring, n, a))

    rows = [along_angles(n) for n in range(3)]
    words = []
    for column in range(3):
        words += difference_words(lambda n: rows[n][column])
    return words


def quantize(value, bits):
    """Round to the nearest multiple of 2^-bits of a turn, halves up."""
    return math.floor(value * (1 << bits) + Fraction(1, 2)) % (1 << bits)


def codebook(bits=32):
    return [[[quantize(w, bits) for w in codebook_words(s, r)]
             for r in range(RINGS)] for s in range(SLICES)]


def exact_phase(slice_index, ring):
    """(R - r) in turns for every local antenna and angle, [n, a]."""
    x = np.array([float(antenna_position(slice_index, n)) for n in range(ANTENNAS)])[:, None]
    s = ((np.arange(ANGLES) - 64) / 64.0)[None, :]
    distance = float(RING_DISTANCES[ring])
    squared = x * x - 2 * distance * x * s
    return squared / (np.sqrt(distance * distance + squared) + distance)


def quadratic_phase(slice_index, ring):
    x = np.array([float(antenna_position(slice_index, n)) for n in range(ANTENNAS)])[:, None]
    s = ((np.arange(ANGLES) - 64) / 64.0)[None, :]
    return -x * s + x * x * (1 - s * s) / (2 * RING_DISTANCES[ring])


def turns_error(phase, reference):
    return np.abs((phase - reference + 0.5) % 1.0 - 0.5)


def phase_errors(bits):
    """Worst error in degrees of the recurrence against the expansion and the exact phase."""
    worst_quadratic = 0.0
    worst_exact = 0.0
    for slice_index in range(SLICES):
        for ring in range(RINGS):
            words = [quantize(w, bits) for w in codebook_words(slice_index, ring)]
            phi = phases(words, bits).astype(np.float64) / float(1 << bits)
            worst_quadratic = max(worst_quadratic,
                                  turns_error(phi, quadratic_phase(slice_index, ring)).max())
            worst_exact = max(worst_exact,
                              turns_error(phi, exact_phase(slice_index, ring)).max())
    return 360.0 * worst_quadratic, 360.0 * worst_exact


def expansion_error():
    worst = 0.0
    for slice_index in range(SLICES):
        for ring in range(RINGS):
            worst = max(worst, turns_error(quadratic_phase(slice_index, ring),
                                           exact_phase(slice_index, ring)).max())
    return 360.0 * worst


# PILOTS

def source_vector(rng, sources, noise):
    """Samples [antenna, (I, Q)] of point sources given as (ring, angle, amplitude)."""
    field = np.zeros(SLICES * ANTENNAS, dtype=np.complex128)
    for ring, angle, amplitude in sources:
        x = np.array([float(antenna_position(0, g)) for g in range(SLICES * ANTENNAS)])
        s = (angle - 64) / 64.0
        distance = float(RING_DISTANCES[ring])
        squared = x * x - 2 * distance * x * s
        path = squared / (np.sqrt(distance * distance + squared) + distance)
        field += amplitude * np.exp(-2j * np.pi * path)
    field += noise * (rng.standard_normal(field.shape) + 1j * rng.standard_normal(field.shape))
    low, high = -(1 << (SAMPLE_BITS - 1)), (1 << (SAMPLE_BITS - 1)) - 1
    samples = np.stack([np.clip(np.rint(field.real), low, high),
                        np.clip(np.rint(field.imag), low, high)], axis=1)
    return samples.astype(np.int64)


def beats(samples):
    words = []
    for beat in range(BEATS):
        word = 0
        for j in range(BEAT_SAMPLES):
            i, q = (int(v) & ((1 << SAMPLE_BITS) - 1) for v in samples[BEAT_SAMPLES * beat + j])
            word |= (i | q << SAMPLE_BITS) << (2 * SAMPLE_BITS * j)
        words.append(word)
    return words


# CASE FILE

# Searches of the case: symbols and the sources of every vector
CASE_SEARCHES = [
    (1, [(2, 40, 60.0)]),
    (1, [(6, 100, 60.0)]),
    (2, [(0, 64, 40.0)]),
    (1, [(4, 1, 60.0)]),
    (3, [(7, 125, 30.0)]),
    (1, [(3, 20, 60.0), (5, 90, 30.0)]),
    (1, [(1, 127, 60.0)]),
]
CASE_NOISE = 6.0
CASE_SEED = 20240611

COEF_BASE = 0x100
BEAT_BASE = 0x400


def coef_address(slice_index, ring, word):
    return word << 6 | slice_index << 3 | ring


def write_case(path):
    rng = np.random.default_rng(CASE_SEED)
    words = codebook()
    model = Correlator(words)
    lines = []
    all_beats = []
    results = []
    for symbols, sources in CASE_SEARCHES:
        vectors = [source_vector(rng, sources, CASE_NOISE) for _ in range(symbols)]
        for vector in vectors:
            all_beats += beats(vector)
        word = model.search(vectors)
        results.append((symbols, word))
        print(f"search S={symbols} sources {sources}: angle {word & 0x7F} "
              f"ring {(word >> 7) & 7} word {word:08x}")

    lines.append(f"// python3 model/pcc_model.py --write-case {path}")
    lines.append("// header: vectors, searches")
    lines.append(f"@000 {len(all_beats) // BEATS:04x}{len(results):04x}")
    lines.append("// searches: S - 1, result word")
    for symbols, word in results:
        lines.append(f"{symbols - 1:02x}{word:08x}")
    lines.append("// coefficients by word address {word, slice, ring}")
    lines.append(f"@{COEF_BASE:03x}")
    flat = [0] * (WORDS << 6)
    for s in range(SLICES):
        for r in range(RINGS):
            for w in range(WORDS):
                flat[coef_address(s, r, w)] = words[s][r][w]
    lines += [f"{value:08x}" for value in flat]
    lines.append("// pilot beats")
    lines.append(f"@{BEAT_BASE:03x}")
    lines += [f"{beat:040x}" for beat in all_beats]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# COMMAND LINE

def rounding_bound(bits):
    """Worst phase error in degrees if every word is off by half a step."""
    n, a = ANTENNAS - 1, ANGLES - 1
    gain = (1 + n + n * (n - 1) // 2) * (1 + a + a * (a - 1) // 2)
    return 360.0 * gain / (1 << (bits + 1))


def report_phase_errors():
    print(f"ring distances (wavelengths): {RING_DISTANCES}")
    print(f"second-order expansion against exact phase: {expansion_error():.3f} deg")
    print("W   vs expansion (deg)   vs exact (deg)   bound (deg)")
    for bits in (24, 28, 32):
        quadratic, exact = phase_errors(bits)
        print(f"{bits}  {quadratic:18.3f}  {exact:15.3f}  {rounding_bound(bits):12.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write-case", metavar="PATH")
    parser.add_argument("--phase-error", action="store_true")
    parser.add_argument("--distances", type=int, nargs=RINGS, metavar="WAVELENGTHS",
                        help="other ring distances for --phase-error")
    args = parser.parse_args()
    if args.distances:
        if args.write_case:
            parser.error("--distances applies to --phase-error only")
        RING_DISTANCES[:] = args.distances
    if not args.write_case and not args.phase_error:
        parser.print_help()
        return 1
    if args.phase_error:
        report_phase_errors()
    if args.write_case:
        write_case(args.write_case)
    return 0


if __name__ == "__main__":
    sys.exit(main())
