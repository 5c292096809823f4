"""Bit-exact reference model of the Lujanto-DWH hopping engine.

The model follows the tile's datapath: spin projection into two
half-spinors, exact products with the link or its adjoint, rounding of the
12 upper reals, reconstruction of the lower 12 and one saturation of all 24.
Every value is a Python integer, and each intermediate is checked against
the width the hardware gives it, so a value that would not fit is an error
here rather than a silent wrap.
"""

from __future__ import annotations

import argparse
import dataclasses
import math
import random
import sys
from pathlib import Path

INPUT_WORDS = 2048
OUTPUT_WORDS = 1024
MIN_SLICES = 8
MAX_SLICES = 16
MAX_FILL_COUNT = 4095
MAX_DRAIN_COUNT = 2047

SPINOR_BITS = 16
LINK_BITS = 16
HALF_BITS = 17
SUM_BITS = 36
ROUNDED_BITS = 22
CONTRIBUTION_BITS = 20
DRAIN_BITS = 16
SATURATED_BITS = 16
ROUND_SHIFT = 14

SPINOR_FRACTION = 12
LINK_FRACTION = 14

WORD_BITS = 384
FILL_BEAT_BITS = 256
LINK_BEAT_BITS = 192
DRAIN_BEAT_BITS = 128
LANE_BITS = 128
SCATTER_BITS = 120

# Block B of gamma_mu = [[0, B], [B^dagger, 0]] as (column, phase) per row,
# where phase k stands for the factor i**k
GAMMA_BLOCK = (
    ((1, 1), (0, 1)),
    ((1, 2), (0, 0)),
    ((0, 1), (1, 3)),
    ((0, 0), (1, 0)),
)

# Descriptor fields as (name, lowest bit of link beat 1, width)
DESCRIPTOR_FIELDS = (
    ("mu", 96, 2),
    ("fwd_en", 98, 1),
    ("fwd_src", 99, 11),
    ("fwd_dst", 110, 10),
    ("bwd_en", 120, 1),
    ("bwd_src", 121, 11),
    ("bwd_dst", 132, 10),
)

LATTICE = (4, 4, 2, 2)

ZERO_SITE_SLICE = ((0, 0),) * 12


# Fixed-width integers

def mask(bits: int) -> int:
    return (1 << bits) - 1


def fits(value: int, bits: int) -> bool:
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def check_width(value: int, bits: int, what: str) -> int:
    if not fits(value, bits):
        raise OverflowError(f"{what} {value} does not fit in {bits} bits")
    return value


def to_signed(value: int, bits: int) -> int:
    value &= mask(bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value: int, bits: int) -> int:
    return check_width(value, bits, "value") & mask(bits)


def saturate(value: int, bits: int) -> int:
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_half_even(value: int, shift: int) -> int:
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def rotate(value: tuple[int, int], phase: int) -> tuple[int, int]:
    re, im = value
    phase %= 4
    if phase == 0:
        return (re, im)
    if phase == 1:
        return (-im, re)
    if phase == 2:
        return (-re, -im)
    return (im, -re)


# Datapath

def project(spinor, mu: int, backward: bool):
    """Upper spin r plus (backward) or minus (forward) row r of B_mu times the lower spins."""
    sign = 1 if backward else -1
    half = []
    for row in range(2):
        column, phase = GAMMA_BLOCK[mu][row]
        values = []
        for colour in range(3):
            upper = spinor[3 * row + colour]
            lower = rotate(spinor[3 * (2 + column) + colour], phase)
            re = check_width(upper[0] + sign * lower[0], HALF_BITS, "half-spinor real")
            im = check_width(upper[1] + sign * lower[1], HALF_BITS, "half-spinor real")
            values.append((re, im))
        half.append(values)
    return half


def multiply(link, half, adjoint: bool):
    """Exact colour products, 26 fraction bits, U or U^dagger applied to each half-spinor row."""
    products = []
    for values in half:
        row = []
        for i in range(3):
            re = 0
            im = 0
            for j in range(3):
                h_re, h_im = values[j]
                if adjoint:
                    # conj(U[j][i]) times h: the cross products change sign, U itself is never negated
                    u_re, u_im = link[3 * j + i]
                    re += u_re * h_re + u_im * h_im
                    im += u_re * h_im - u_im * h_re
                else:
                    u_re, u_im = link[3 * i + j]
                    re += u_re * h_re - u_im * h_im
                    im += u_re * h_im + u_im * h_re
            check_width(re, SUM_BITS, "colour sum")
            check_width(im, SUM_BITS, "colour sum")
            row.append((re, im))
        products.append(row)
    return products


def round_upper(products):
    upper = []
    for row in products:
        rounded = []
        for re, im in row:
            re = check_width(round_half_even(re, ROUND_SHIFT), ROUNDED_BITS, "rounded real")
            im = check_width(round_half_even(im, ROUND_SHIFT), ROUNDED_BITS, "rounded real")
            rounded.append((re, im))
        upper.append(rounded)
    return upper


def reconstruct(upper, mu: int, backward: bool):
    """Lower spins: -B^dagger chi forward, +B^dagger chi backward."""
    sign_phase = 0 if backward else 2
    lower = [None, None]
    for row in range(2):
        column, phase = GAMMA_BLOCK[mu][row]
        lower[column] = [rotate(value, sign_phase - phase) for value in upper[row]]
    return lower


def contribution(link, spinor, mu: int, backward: bool):
    """The 12 complex values of one contribution, each real 20 bits with 12 fraction bits."""
    half = project(spinor, mu, backward)
    upper = round_upper(multiply(link, half, adjoint=backward))
    lower = reconstruct(upper, mu, backward)
    values = []
    for spin in upper + lower:
        for re, im in spin:
            values.append((saturate(re, CONTRIBUTION_BITS), saturate(im, CONTRIBUTION_BITS)))
    return values


def accumulate(old, values):
    return tuple(
        (to_signed(a_re + c_re, CONTRIBUTION_BITS), to_signed(a_im + c_im, CONTRIBUTION_BITS))
        for (a_re, a_im), (c_re, c_im) in zip(old, values)
    )


# Packing

def pack_complex(value, bits: int = 16) -> int:
    re, im = value
    return to_unsigned(re, bits) | to_unsigned(im, bits) << bits


def unpack_complex(word: int, bits: int = 16) -> tuple[int, int]:
    return (to_signed(word, bits), to_signed(word >> bits, bits))


def pack_site_slice(values) -> int:
    word = 0
    for index, value in enumerate(values):
        word |= pack_complex(value) << (32 * index)
    return word


def unpack_site_slice(word: int):
    return tuple(unpack_complex(word >> (32 * index)) for index in range(12))


@dataclasses.dataclass(frozen=True)
class Descriptor:
    mu: int
    fwd_en: bool = False
    fwd_src: int = 0
    fwd_dst: int = 0
    bwd_en: bool = False
    bwd_src: int = 0
    bwd_dst: int = 0

    def pack(self) -> int:
        beat = 0
        for name, low, width in DESCRIPTOR_FIELDS:
            value = int(getattr(self, name))
            if not 0 <= value <= mask(width):
                raise ValueError(f"descriptor field {name} = {value} does not fit in {width} bits")
            beat |= value << low
        return beat

    @classmethod
    def unpack(cls, beat1: int) -> Descriptor:
        fields = {name: (beat1 >> low) & mask(width) for name, low, width in DESCRIPTOR_FIELDS}
        fields["fwd_en"] = bool(fields["fwd_en"])
        fields["bwd_en"] = bool(fields["bwd_en"])
        return cls(**fields)


def pack_link(elements, descriptor: Descriptor, reserved: int = 0) -> tuple[int, int]:
    beat0 = 0
    for index in range(6):
        beat0 |= pack_complex(elements[index]) << (32 * index)
    beat1 = 0
    for index in range(3):
        beat1 |= pack_complex(elements[6 + index]) << (32 * index)
    beat1 |= descriptor.pack()
    beat1 |= (reserved & mask(50)) << 142
    return beat0, beat1


def unpack_link(beat0: int, beat1: int):
    elements = [unpack_complex(beat0 >> (32 * index)) for index in range(6)]
    elements += [unpack_complex(beat1 >> (32 * index)) for index in range(3)]
    return tuple(elements), Descriptor.unpack(beat1)


def fill_beat_count(count: int) -> int:
    return (3 * count + 1) // 2


def pack_fill(words) -> list[int]:
    stream = 0
    for index, word in enumerate(words):
        stream |= (word & mask(WORD_BITS)) << (WORD_BITS * index)
    return [(stream >> (FILL_BEAT_BITS * index)) & mask(FILL_BEAT_BITS)
            for index in range(fill_beat_count(len(words)))]


def unpack_fill(beats, count: int) -> list[int]:
    if len(beats) != fill_beat_count(count):
        raise ValueError(f"a fill of {count} words takes {fill_beat_count(count)} beats, not {len(beats)}")
    stream = 0
    for index, beat in enumerate(beats):
        stream |= (beat & mask(FILL_BEAT_BITS)) << (FILL_BEAT_BITS * index)
    return [(stream >> (WORD_BITS * index)) & mask(WORD_BITS) for index in range(count)]


def accumulator_lanes(values) -> list[int]:
    """Lane k of an accumulator word, which is also scatter beat k."""
    lanes = []
    for spin in range(4):
        lane = 0
        for colour in range(3):
            lane |= pack_complex(values[3 * spin + colour], CONTRIBUTION_BITS) << (40 * colour)
        lanes.append(lane)
    return lanes


def unpack_accumulator_lanes(lanes):
    values = []
    for lane in lanes:
        for colour in range(3):
            values.append(unpack_complex(lane >> (40 * colour), CONTRIBUTION_BITS))
    return tuple(values)


def drain_beats(values) -> list[int]:
    word = pack_site_slice([(saturate(re, DRAIN_BITS), saturate(im, DRAIN_BITS)) for re, im in values])
    return [(word >> (DRAIN_BEAT_BITS * index)) & mask(DRAIN_BEAT_BITS) for index in range(3)]


def drain_saturated(values) -> int:
    """Reals of an accumulator word that the drain clips to 16 bits."""
    return sum(not fits(part, DRAIN_BITS) for value in values for part in value)


# Engine state

class Engine:
    """Input banks, accumulator banks and the four phases, in the order the host issues them.

    Accumulators start at zero, as after the clear that follows a core reset. Input
    words start unknown, and reading one that was never filled is an error.
    """

    def __init__(self):
        self.inputs = [None] * INPUT_WORDS
        self.accumulators = [ZERO_SITE_SLICE] * OUTPUT_WORDS
        self.contributions = 0
        self.saturated = 0

    def clear(self):
        self.accumulators = [ZERO_SITE_SLICE] * OUTPUT_WORDS

    def fill(self, base: int, count: int, beats) -> None:
        if not 0 <= count <= MAX_FILL_COUNT:
            raise ValueError(f"fill count {count} out of range")
        for index, word in enumerate(unpack_fill(beats, count)):
            self.inputs[(base + index) % INPUT_WORDS] = unpack_site_slice(word)

    def read_input(self, address: int):
        value = self.inputs[address]
        if value is None:
            raise LookupError(f"input address {address} was never filled")
        return value

    def apply_link(self, link, descriptor: Descriptor, slices: int) -> int:
        if not MIN_SLICES <= slices <= MAX_SLICES:
            raise ValueError(f"Ls = {slices} is outside {MIN_SLICES} to {MAX_SLICES}")
        uses = []
        if descriptor.fwd_en:
            uses.append((descriptor.fwd_src, descriptor.fwd_dst, False))
        if descriptor.bwd_en:
            uses.append((descriptor.bwd_src, descriptor.bwd_dst, True))
        for source, destination, backward in uses:
            for slice_index in range(slices):
                spinor = self.read_input((source + slice_index) % INPUT_WORDS)
                address = (destination + slice_index) % OUTPUT_WORDS
                values = contribution(link, spinor, descriptor.mu, backward)
                self.accumulators[address] = accumulate(self.accumulators[address], values)
        return len(uses) * slices

    def compute(self, links, slices: int) -> int:
        """Applies every link, given as its two beats, and returns CONTRIB."""
        written = 0
        for beat0, beat1 in links:
            elements, descriptor = unpack_link(beat0, beat1)
            written += self.apply_link(elements, descriptor, slices)
        self.contributions = written
        return written

    def drain(self, base: int, count: int) -> list[int]:
        """Returns the beats and keeps SATURATED, the reals that this drain clipped."""
        if not 0 <= count <= MAX_DRAIN_COUNT:
            raise ValueError(f"drain count {count} out of range")
        beats = []
        saturated = 0
        for index in range(count):
            address = (base + index) % OUTPUT_WORDS
            beats.extend(drain_beats(self.accumulators[address]))
            saturated += drain_saturated(self.accumulators[address])
            self.accumulators[address] = ZERO_SITE_SLICE
        if saturated > mask(SATURATED_BITS):
            raise OverflowError(f"SATURATED {saturated} does not fit in {SATURATED_BITS} bits")
        self.saturated = saturated
        return beats


# Lattice workload

def lattice_volume(dims) -> int:
    return math.prod(dims)


def site_index(coords, dims) -> int:
    index = 0
    for coord, size in zip(reversed(coords), reversed(dims)):
        index = index * size + coord % size
    return index


def site_coords(index: int, dims) -> tuple[int, ...]:
    coords = []
    for size in dims:
        coords.append(index % size)
        index //= size
    return tuple(coords)


def neighbour(index: int, mu: int, dims, step: int = 1) -> int:
    coords = list(site_coords(index, dims))
    coords[mu] += step
    return site_index(coords, dims)


def lattice_links(dims, slices: int, link_values) -> list[tuple[int, int]]:
    """Link U_mu(x) at position 4*x + mu, with both uses, sites in index order."""
    volume = lattice_volume(dims)
    if volume * slices > OUTPUT_WORDS:
        raise ValueError(f"{volume} sites at Ls = {slices} do not fit the accumulators")
    links = []
    for site in range(volume):
        for mu in range(4):
            ahead = neighbour(site, mu, dims)
            descriptor = Descriptor(
                mu=mu,
                fwd_en=True, fwd_src=ahead * slices, fwd_dst=site * slices,
                bwd_en=True, bwd_src=site * slices, bwd_dst=ahead * slices,
            )
            links.append(pack_link(link_values[4 * site + mu], descriptor))
    return links


@dataclasses.dataclass
class Workload:
    dims: tuple[int, ...]
    slices: int
    fill_beats: list[int]
    link_beats: list[tuple[int, int]]
    drain_beats: list[int]
    contributions: int
    saturated: int

    @property
    def site_slices(self) -> int:
        return lattice_volume(self.dims) * self.slices


def lattice_workload(dims, slices: int, spinors, link_values) -> Workload:
    """spinors[x*Ls + s] is psi(x, s), which is also its input address."""
    words = [pack_site_slice(values) for values in spinors]
    fill = pack_fill(words)
    links = lattice_links(dims, slices, link_values)
    engine = Engine()
    engine.fill(0, len(words), fill)
    written = engine.compute(links, slices)
    drain = engine.drain(0, len(words))
    return Workload(tuple(dims), slices, fill, links, drain, written, engine.saturated)


def random_workload(seed: int, dims=LATTICE, slices: int = MAX_SLICES) -> Workload:
    """Link and spinor reals drawn uniformly from [-1, 1)."""
    rng = random.Random(seed)
    volume = lattice_volume(dims)
    spinor_one = 1 << SPINOR_FRACTION
    link_one = 1 << LINK_FRACTION

    spinors = [
        tuple((rng.randrange(-spinor_one, spinor_one), rng.randrange(-spinor_one, spinor_one)) for _ in range(12))
        for _ in range(volume * slices)
    ]
    link_values = [
        tuple((rng.randrange(-link_one, link_one), rng.randrange(-link_one, link_one)) for _ in range(9))
        for _ in range(4 * volume)
    ]
    return lattice_workload(dims, slices, spinors, link_values)


# Command line

def write_hex(path: Path, values, bits: int) -> None:
    digits = bits // 4
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_workload(workload: Workload, directory: Path) -> None:
    directory.mkdir(parents=True, exist_ok=True)
    write_hex(directory / "fill.hex", workload.fill_beats, FILL_BEAT_BITS)
    write_hex(directory / "link.hex", [beat for pair in workload.link_beats for beat in pair], LINK_BEAT_BITS)
    write_hex(directory / "drain.hex", workload.drain_beats, DRAIN_BEAT_BITS)
    registers = {
        "FILL_BASE": 0,
        "FILL_COUNT": workload.site_slices,
        "LINK_COUNT": len(workload.link_beats),
        "SLICES": workload.slices,
        "DRAIN_BASE": 0,
        "DRAIN_COUNT": workload.site_slices,
        "CONTRIB": workload.contributions,
        "SATURATED": workload.saturated,
    }
    (directory / "registers.txt").write_text("".join(f"{name} {value}\n" for name, value in registers.items()))


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(
        prog="python3 -m model.dwh_model",
        description="Lujanto-DWH reference model: writes a lattice workload and its expected drain.",
    )
    commands = parser.add_subparsers(dest="command", required=True)
    workload_parser = commands.add_parser(
        "workload",
        help="periodic lattice job with random links and spinors",
        description="Writes fill.hex, link.hex and drain.hex (one beat a line, most significant digit "
                    "first) and registers.txt with the job's register values.",
    )
    workload_parser.add_argument("--seed", type=int, default=1)
    workload_parser.add_argument("--slices", type=int, default=MAX_SLICES, help="Ls, 8 to 16")
    workload_parser.add_argument("--dims", default=",".join(map(str, LATTICE)), help="lattice extents x,y,z,t")
    workload_parser.add_argument("--out", type=Path, required=True, help="output folder")
    arguments = parser.parse_args(argv)

    dims = tuple(int(size) for size in arguments.dims.split(","))
    if len(dims) != 4:
        parser.error("--dims takes four extents")
    workload = random_workload(arguments.seed, dims, arguments.slices)
    write_workload(workload, arguments.out)
    print(f"{workload.site_slices} site-slices, {len(workload.link_beats)} links, "
          f"{workload.contributions} contributions, {workload.saturated} reals saturated, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
