#!/usr/bin/env python3
"""Writes the reference model's test cases from exact rationals and full 4x4 gamma matrices.

Nothing here uses the model. A contribution is (1 -+ gamma_mu) times U or U^dagger times
the whole spinor, computed with Fractions, and each of its 24 reals is then rounded to
nearest-even on the 2^-12 grid and saturated to 20 bits, which is the specification's
result. Run it from anywhere; it rewrites the JSON files beside it.
"""

import argparse
import json
import random
import sys
from fractions import Fraction
from pathlib import Path

HERE = Path(__file__).resolve().parent
GENERATOR = "tests/cases/gen_cases.py"
SEED = 4021

SPINOR_SCALE = 2 ** 12
LINK_SCALE = 2 ** 14
CONTRIBUTION_LIMIT = 2 ** 19
DRAIN_LIMIT = 2 ** 15
INPUT_WORDS = 2048
OUTPUT_WORDS = 1024


class Complex:
    __slots__ = ("re", "im")

    def __init__(self, re=0, im=0):
        self.re = Fraction(re)
        self.im = Fraction(im)

    def __add__(self, other):
        return Complex(self.re + other.re, self.im + other.im)

    def __sub__(self, other):
        return Complex(self.re - other.re, self.im - other.im)

    def __mul__(self, other):
        return Complex(self.re * other.re - self.im * other.im, self.re * other.im + self.im * other.re)

    def __eq__(self, other):
        return self.re == other.re and self.im == other.im

    def conjugate(self):
        return Complex(self.re, -self.im)


ZERO = Complex(0, 0)
ONE = Complex(1, 0)
I = Complex(0, 1)
MINUS_ONE = Complex(-1, 0)
MINUS_I = Complex(0, -1)

# DeGrand-Rossi chiral basis, written out in full
GAMMA = [
    [[ZERO, ZERO, ZERO, I],
     [ZERO, ZERO, I, ZERO],
     [ZERO, MINUS_I, ZERO, ZERO],
     [MINUS_I, ZERO, ZERO, ZERO]],
    [[ZERO, ZERO, ZERO, MINUS_ONE],
     [ZERO, ZERO, ONE, ZERO],
     [ZERO, ONE, ZERO, ZERO],
     [MINUS_ONE, ZERO, ZERO, ZERO]],
    [[ZERO, ZERO, I, ZERO],
     [ZERO, ZERO, ZERO, MINUS_I],
     [MINUS_I, ZERO, ZERO, ZERO],
     [ZERO, I, ZERO, ZERO]],
    [[ZERO, ZERO, ONE, ZERO],
     [ZERO, ZERO, ZERO, ONE],
     [ONE, ZERO, ZERO, ZERO],
     [ZERO, ONE, ZERO, ZERO]],
]


def matrix_product(a, b):
    size = len(a)
    result = []
    for row in range(size):
        line = []
        for column in range(size):
            total = ZERO
            for k in range(size):
                total = total + a[row][k] * b[k][column]
            line.append(total)
        result.append(line)
    return result


def check_gammas():
    for mu in range(4):
        for row in range(4):
            for column in range(4):
                assert GAMMA[mu][row][column] == GAMMA[mu][column][row].conjugate(), "gamma not hermitian"
        for nu in range(4):
            forward = matrix_product(GAMMA[mu], GAMMA[nu])
            reverse = matrix_product(GAMMA[nu], GAMMA[mu])
            for row in range(4):
                for column in range(4):
                    total = forward[row][column] + reverse[row][column]
                    expected = Complex(2, 0) if mu == nu and row == column else ZERO
                    assert total == expected, "gammas do not anticommute"
    gamma5 = matrix_product(matrix_product(GAMMA[0], GAMMA[1]), matrix_product(GAMMA[2], GAMMA[3]))
    for row in range(4):
        for column in range(4):
            expected = ZERO if row != column else (ONE if row < 2 else MINUS_ONE)
            assert gamma5[row][column] == expected, "gamma_5 is not diag(1, 1, -1, -1)"


def projector(mu, backward):
    sign = ONE if backward else MINUS_ONE
    return [[(ONE if row == column else ZERO) + sign * GAMMA[mu][row][column] for column in range(4)]
            for row in range(4)]


# Exact arithmetic

def link_matrix(raw):
    return [[Complex(Fraction(raw[3 * row + column][0], LINK_SCALE), Fraction(raw[3 * row + column][1], LINK_SCALE))
             for column in range(3)] for row in range(3)]


def dagger(matrix):
    return [[matrix[column][row].conjugate() for column in range(3)] for row in range(3)]


def spinor_values(raw):
    return [[Complex(Fraction(raw[3 * spin + colour][0], SPINOR_SCALE), Fraction(raw[3 * spin + colour][1], SPINOR_SCALE))
             for colour in range(3)] for spin in range(4)]


def exact_contribution(link_raw, spinor_raw, mu, backward):
    link = link_matrix(link_raw)
    if backward:
        link = dagger(link)
    psi = spinor_values(spinor_raw)
    transported = [[sum((link[row][k] * psi[spin][k] for k in range(3)), ZERO) for row in range(3)]
                   for spin in range(4)]
    spin_matrix = projector(mu, backward)
    return [[sum((spin_matrix[spin][k] * transported[k][colour] for k in range(4)), ZERO) for colour in range(3)]
            for spin in range(4)]


def round_to_grid(value):
    scaled = value * SPINOR_SCALE
    lower = scaled.numerator // scaled.denominator
    excess = scaled - lower
    if excess > Fraction(1, 2) or (excess == Fraction(1, 2) and lower % 2 == 1):
        lower += 1
    return lower


def clamp(value, limit):
    return max(-limit, min(limit - 1, value))


def wrap20(value):
    return (value + CONTRIBUTION_LIMIT) % (2 * CONTRIBUTION_LIMIT) - CONTRIBUTION_LIMIT


def rounded_contribution(link_raw, spinor_raw, mu, backward):
    exact = exact_contribution(link_raw, spinor_raw, mu, backward)
    values = []
    for spin in range(4):
        for colour in range(3):
            value = exact[spin][colour]
            values.append([clamp(round_to_grid(value.re), CONTRIBUTION_LIMIT),
                           clamp(round_to_grid(value.im), CONTRIBUTION_LIMIT)])
    return values, exact


# Bit layouts, built as lists of bits, least significant first

def field_bits(value, width):
    value %= 1 << width
    return [(value >> position) & 1 for position in range(width)]


def bits_to_hex(bits):
    digits = len(bits) // 4
    value = 0
    for position, bit in enumerate(bits):
        if bit:
            value += 1 << position
    return format(value, f"0{digits}x")


def complex_bits(pair, width=16):
    return field_bits(pair[0], width) + field_bits(pair[1], width)


def word_bits(values):
    bits = []
    for pair in values:
        bits += complex_bits(pair)
    return bits


def descriptor_bits(descriptor, reserved):
    bits = field_bits(descriptor["mu"], 2)
    bits += field_bits(descriptor["fwd_en"], 1)
    bits += field_bits(descriptor["fwd_src"], 11)
    bits += field_bits(descriptor["fwd_dst"], 10)
    bits += field_bits(descriptor["bwd_en"], 1)
    bits += field_bits(descriptor["bwd_src"], 11)
    bits += field_bits(descriptor["bwd_dst"], 10)
    bits += field_bits(reserved, 50)
    assert len(bits) == 96
    return bits


def link_beats(elements, descriptor, reserved):
    beat0 = []
    for pair in elements[:6]:
        beat0 += complex_bits(pair)
    beat1 = []
    for pair in elements[6:]:
        beat1 += complex_bits(pair)
    beat1 += descriptor_bits(descriptor, reserved)
    return [bits_to_hex(beat0), bits_to_hex(beat1)]


def fill_beats(words_values):
    stream = []
    for values in words_values:
        stream += word_bits(values)
    while len(stream) % 256:
        stream.append(0)
    return [bits_to_hex(stream[start:start + 256]) for start in range(0, len(stream), 256)]


def scatter_beats(values):
    beats = []
    for spin in range(4):
        bits = []
        for colour in range(3):
            bits += complex_bits(values[3 * spin + colour], 20)
        beats.append(bits_to_hex(bits))
    return beats


def drain_hex(values):
    saturated = [[clamp(re, DRAIN_LIMIT), clamp(im, DRAIN_LIMIT)] for re, im in values]
    bits = word_bits(saturated)
    return [bits_to_hex(bits[start:start + 128]) for start in range(0, 384, 128)]


# Value sources

def random_pairs(rng, count, low, high):
    return [[rng.randrange(low, high), rng.randrange(low, high)] for _ in range(count)]


def unit_link(rng):
    return random_pairs(rng, 9, -LINK_SCALE, LINK_SCALE)


def unit_spinor(rng):
    return random_pairs(rng, 12, -SPINOR_SCALE, SPINOR_SCALE)


def full_pairs(rng, count):
    return random_pairs(rng, count, -32768, 32768)


# Contribution cases

def contribution_case(name, note, link, spinor, mu, backward):
    values, exact = rounded_contribution(link, spinor, mu, backward)
    return {
        "name": name,
        "note": note,
        "mu": mu,
        "use": "backward" if backward else "forward",
        "link": link,
        "spinor": spinor,
        "expected": values,
        "scatter_beats": scatter_beats(values),
    }, exact


def coherent_extremes(rng, count, group):
    """Extreme values repeated within each group of entries, so that the colour sums add up."""
    values = []
    for _ in range(count // group):
        corner = [rng.choice((-32768, 32767)), rng.choice((-32768, 32767))]
        values += [list(corner) for _ in range(group)]
    return values


def saturation_splits(exact):
    """Lower reals that are the negation of an upper real rounding above the 20-bit range.

    Each such pair must end as +524287 and -524288, which rounding and negating first, then
    saturating once, gives, and saturating the upper real before negating it does not.
    """
    high = [value for spin in exact[:2] for pair in spin for value in (pair.re, pair.im)
            if round_to_grid(value) >= CONTRIBUTION_LIMIT]
    lower = [value for spin in exact[2:] for pair in spin for value in (pair.re, pair.im)]
    return sum(-value in high for value in lower)


def contribution_cases(rng):
    cases = []
    uses = (False, True)

    for mu in range(4):
        for backward in uses:
            case, _ = contribution_case(
                f"unit_mu{mu}_{'bwd' if backward else 'fwd'}", "link and spinor reals in [-1, 1)",
                unit_link(rng), unit_spinor(rng), mu, backward)
            cases.append(case)

    for mu in range(4):
        for backward in uses:
            case, _ = contribution_case(
                f"full_range_mu{mu}_{'bwd' if backward else 'fwd'}", "reals over the whole 16-bit range",
                full_pairs(rng, 9), full_pairs(rng, 12), mu, backward)
            cases.append(case)

    # -2.0 in one imaginary part and small spinors, so a negated 0x8000 shows as an error of 4.0
    for mu in range(4):
        link = [[0, 0] for _ in range(9)]
        element = rng.randrange(9)
        link[element] = [rng.randrange(-LINK_SCALE, LINK_SCALE), -32768]
        case, _ = contribution_case(
            f"minus_two_imaginary_mu{mu}_bwd", "one link element with imaginary part -2.0, backward use",
            link, unit_spinor(rng), mu, True)
        cases.append(case)

    for mu in range(4):
        case, _ = contribution_case(
            f"minus_two_all_mu{mu}_bwd", "every link real -2.0, backward use",
            [[-32768, -32768] for _ in range(9)], unit_spinor(rng), mu, True)
        cases.append(case)
    case, _ = contribution_case(
        "minus_two_all_mu1_fwd", "every link real -2.0, forward use",
        [[-32768, -32768] for _ in range(9)], unit_spinor(rng), 1, False)
    cases.append(case)

    # Saturating upper reals whose lower images land on the opposite bound
    for mu in range(4):
        for backward in uses:
            for attempt in range(1000):
                case, exact = contribution_case(
                    f"saturate_mu{mu}_{'bwd' if backward else 'fwd'}",
                    "upper reals saturate, lower reals saturate to the other bound",
                    coherent_extremes(rng, 9, 9), coherent_extremes(rng, 12, 3), mu, backward)
                if saturation_splits(exact) >= 2:
                    break
            else:
                raise RuntimeError("no saturating case found")
            cases.append(case)

    # Upper real exactly -128.0: it fits, and its negated lower image saturates to +127.99976
    spinor = [[0, 0] for _ in range(12)]
    for colour, half in enumerate((12, 10, 10)):
        spinor[colour] = [half * SPINOR_SCALE // 2, half * SPINOR_SCALE // 2]
        spinor[9 + colour] = [-half * SPINOR_SCALE // 2, -half * SPINOR_SCALE // 2]
    case, exact = contribution_case(
        "upper_minus_128_mu1_bwd", "upper real exactly -128.0, lower image +128.0 saturates",
        [[-32768, -32768] for _ in range(9)], spinor, 1, True)
    assert exact[0][0].re == -128 and exact[3][0].re == 128
    cases.append(case)

    # Rounding ties: tiny link values and spinors on a coarse grid give exact halves of both parities
    ties = 0
    for mu in range(4):
        for backward in uses:
            link = [[rng.randrange(-3, 4), rng.randrange(-3, 4)] for _ in range(9)]
            spinor = [[rng.randrange(-16, 16) * 2048, rng.randrange(-16, 16) * 2048] for _ in range(12)]
            case, exact = contribution_case(
                f"ties_mu{mu}_{'bwd' if backward else 'fwd'}", "exact values with halves on the 2^-12 grid",
                link, spinor, mu, backward)
            for spin in exact:
                for value in spin:
                    for part in (value.re, value.im):
                        ties += (part * SPINOR_SCALE).denominator == 2
            cases.append(case)
    assert ties > 20, "too few rounding ties"
    return cases


# Job cases

class Job:
    def __init__(self, name, note):
        self.name = name
        self.note = note
        self.steps = []
        self.inputs = {}
        self.accumulators = {}
        self.wraps = 0

    def fill(self, base, words):
        for index, values in enumerate(words):
            self.inputs[(base + index) % INPUT_WORDS] = values
        self.steps.append({
            "op": "fill",
            "base": base,
            "count": len(words),
            "words": [bits_to_hex(word_bits(values)) for values in words],
            "beats": fill_beats(words),
        })

    def compute(self, slices, links):
        encoded = []
        written = 0
        for link in links:
            elements = link["elements"]
            descriptor = link["descriptor"]
            reserved = link.get("reserved", 0)
            uses = []
            if descriptor["fwd_en"]:
                uses.append((descriptor["fwd_src"], descriptor["fwd_dst"], False))
            if descriptor["bwd_en"]:
                uses.append((descriptor["bwd_src"], descriptor["bwd_dst"], True))
            for source, destination, backward in uses:
                for s in range(slices):
                    spinor = self.inputs[(source + s) % INPUT_WORDS]
                    values, _ = rounded_contribution(elements, spinor, descriptor["mu"], backward)
                    address = (destination + s) % OUTPUT_WORDS
                    old = self.accumulators.get(address, [[0, 0]] * 12)
                    self.accumulators[address] = [[wrap20(a[0] + c[0]), wrap20(a[1] + c[1])]
                                                  for a, c in zip(old, values)]
                    self.wraps += sum(wrap20(a[0] + c[0]) != a[0] + c[0] for a, c in zip(old, values))
                    written += 1
            encoded.append({
                "elements": elements,
                "descriptor": descriptor,
                "reserved": reserved,
                "beats": link_beats(elements, descriptor, reserved),
            })
        self.steps.append({"op": "compute", "slices": slices, "links": encoded, "contributions": written})

    def drain(self, base, count):
        beats = []
        for index in range(count):
            address = (base + index) % OUTPUT_WORDS
            beats += drain_hex(self.accumulators.get(address, [[0, 0]] * 12))
            self.accumulators[address] = [[0, 0]] * 12
        self.steps.append({"op": "drain", "base": base, "count": count, "beats": beats})

    def record(self):
        return {"name": self.name, "note": self.note, "steps": self.steps}


def descriptor(mu, fwd=None, bwd=None):
    return {
        "mu": mu,
        "fwd_en": int(fwd is not None),
        "fwd_src": fwd[0] if fwd else 0,
        "fwd_dst": fwd[1] if fwd else 0,
        "bwd_en": int(bwd is not None),
        "bwd_src": bwd[0] if bwd else 0,
        "bwd_dst": bwd[1] if bwd else 0,
    }


def job_cases(rng):
    jobs = []

    job = Job("address_wrap", "sources and destinations near the top of each address range")
    job.fill(2040, [unit_spinor(rng) for _ in range(24)])
    job.fill(250, [unit_spinor(rng) for _ in range(17)])
    job.compute(16, [
        {"elements": unit_link(rng), "descriptor": descriptor(0, fwd=(2040, 1016), bwd=(250, 1020))},
        {"elements": unit_link(rng), "descriptor": descriptor(2, fwd=(250, 100), bwd=(2047, 1023))},
    ])
    job.drain(1016, 24)
    job.drain(100, 16)
    jobs.append(job.record())

    job = Job("accumulator_wrap", "twelve saturating contributions to each word, wrapping at 20 bits, drain saturating")
    job.fill(0, [coherent_extremes(rng, 12, 3) for _ in range(8)])
    links = []
    for mu in (0, 1, 2, 3, 1, 3):
        links.append({"elements": coherent_extremes(rng, 9, 9), "descriptor": descriptor(mu, fwd=(0, 0), bwd=(0, 0))})
    job.compute(8, links)
    assert job.wraps > 20, "too few accumulator wraps"
    job.drain(0, 8)
    jobs.append(job.record())

    job = Job("odd_fills", "consecutive fills of odd counts, each starting on a new beat")
    job.fill(0, [unit_spinor(rng) for _ in range(1)])
    job.fill(1, [unit_spinor(rng) for _ in range(3)])
    job.fill(4, [unit_spinor(rng) for _ in range(5)])
    job.fill(9, [unit_spinor(rng) for _ in range(7)])
    job.compute(8, [
        {"elements": unit_link(rng), "descriptor": descriptor(3, fwd=(0, 40), bwd=(8, 48))},
        {"elements": unit_link(rng), "descriptor": descriptor(1, fwd=(5, 44))},
    ])
    job.drain(40, 16)
    jobs.append(job.record())

    job = Job("disabled_and_reserved", "a link with no enabled use, reserved bits set, empty phases")
    job.fill(300, [])
    job.fill(512, [unit_spinor(rng) for _ in range(12)])
    job.compute(12, [
        {"elements": unit_link(rng), "descriptor": descriptor(2, fwd=(512, 700)), "reserved": (1 << 50) - 1},
        {"elements": unit_link(rng), "descriptor": descriptor(1), "reserved": 0x2AAAAAAAAAAAA},
        {"elements": unit_link(rng), "descriptor": descriptor(0, bwd=(512, 706))},
    ])
    job.compute(12, [])
    job.drain(700, 0)
    job.drain(700, 18)
    jobs.append(job.record())

    job = Job("minus_two_backward", "link reals of -2.0 in backward uses, unit spinors")
    job.fill(64, [unit_spinor(rng) for _ in range(9)])
    minus_two = [[-32768, -32768] for _ in range(9)]
    mixed = [[-32768, rng.randrange(-LINK_SCALE, LINK_SCALE)] if index % 2 else
             [rng.randrange(-LINK_SCALE, LINK_SCALE), -32768] for index in range(9)]
    job.compute(8, [
        {"elements": minus_two, "descriptor": descriptor(0, bwd=(64, 200))},
        {"elements": mixed, "descriptor": descriptor(2, bwd=(65, 208))},
        {"elements": minus_two, "descriptor": descriptor(3, fwd=(64, 216), bwd=(65, 216))},
    ])
    job.drain(200, 24)
    jobs.append(job.record())

    job = Job("keep_and_clear", "accumulators kept across compute phases, cleared by the drain that reads them")
    job.fill(900, [unit_spinor(rng) for _ in range(10)])
    job.compute(10, [{"elements": unit_link(rng), "descriptor": descriptor(1, fwd=(900, 500))}])
    job.compute(10, [{"elements": unit_link(rng), "descriptor": descriptor(3, bwd=(900, 500))}])
    job.drain(500, 10)
    job.drain(500, 10)
    jobs.append(job.record())

    return jobs


# Lattice case

def lattice_case(rng):
    dims = (4, 2, 2, 2)
    slices = 8
    volume = dims[0] * dims[1] * dims[2] * dims[3]

    def index(coords):
        x, y, z, t = (coord % size for coord, size in zip(coords, dims))
        return x + dims[0] * (y + dims[1] * (z + dims[2] * t))

    def coords(site):
        x = site % dims[0]
        y = site // dims[0] % dims[1]
        z = site // (dims[0] * dims[1]) % dims[2]
        t = site // (dims[0] * dims[1] * dims[2])
        return [x, y, z, t]

    def shifted(site, mu, step):
        position = coords(site)
        position[mu] += step
        return index(position)

    spinors = [unit_spinor(rng) for _ in range(volume * slices)]
    links = [unit_link(rng) for _ in range(4 * volume)]

    expected = []
    for site in range(volume):
        for s in range(slices):
            total = [[0, 0] for _ in range(12)]
            for mu in range(4):
                ahead = shifted(site, mu, 1)
                behind = shifted(site, mu, -1)
                terms = (
                    rounded_contribution(links[4 * site + mu], spinors[ahead * slices + s], mu, False)[0],
                    rounded_contribution(links[4 * behind + mu], spinors[behind * slices + s], mu, True)[0],
                )
                for term in terms:
                    total = [[wrap20(a[0] + c[0]), wrap20(a[1] + c[1])] for a, c in zip(total, term)]
            expected.append([[clamp(re, DRAIN_LIMIT), clamp(im, DRAIN_LIMIT)] for re, im in total])

    return {
        "name": "lattice_4x2x2x2",
        "note": "hopping term summed per site from the lattice formula; psi(x, s) at input address x*Ls + s",
        "dims": list(dims),
        "slices": slices,
        "spinors": spinors,
        "links": links,
        "expected": expected,
    }


# Output

def render(records, key):
    header = {"generated_by": GENERATOR, "note": "generated file, rerun the generator instead of editing"}
    lines = ["{"]
    for name, value in header.items():
        lines.append(f" {json.dumps(name)}: {json.dumps(value)},")
    lines.append(f" {json.dumps(key)}: [")
    body = [" " + json.dumps(record, separators=(",", ":")) for record in records]
    lines.append(",\n".join(body))
    lines.append(" ]")
    lines.append("}")
    return "\n".join(lines) + "\n"


def generate():
    check_gammas()
    rng = random.Random(SEED)
    return {
        "contributions.json": render(contribution_cases(rng), "cases"),
        "jobs.json": render(job_cases(rng), "jobs"),
        "lattice.json": render([lattice_case(rng)], "cases"),
    }


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, default=HERE, help="folder for the JSON files")
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    arguments = parser.parse_args(argv)

    stale = []
    for name, text in generate().items():
        path = arguments.out / name
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
        else:
            path.write_text(text)
    if stale:
        print("out of date: " + ", ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
