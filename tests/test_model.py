# Reference model tests

import functools
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import lrc_model as m  # noqa: E402

CASES = Path(__file__).resolve().parent / "cases"
POLYNOMIAL = 0x1100B


# Field arithmetic by long division, kept apart from the model's tables

def carryless_product(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def reduce(value):
    degree = POLYNOMIAL.bit_length() - 1
    while value.bit_length() > degree:
        value ^= POLYNOMIAL << (value.bit_length() - 1 - degree)
    return value


def ref_mul(a, b):
    return reduce(carryless_product(a, b))


def ref_pow(base, exponent):
    value = 1
    for _ in range(exponent):
        value = ref_mul(value, base)
    return value


@functools.lru_cache(maxsize=None)
def ref_powers(base):
    powers = [1]
    for _ in range(191):
        powers.append(ref_mul(powers[-1], base))
    return powers


def ref_inv(a):
    remainder, previous = a, POLYNOMIAL
    coefficient, previous_coefficient = 1, 0
    while remainder != 1:
        quotient = 0
        dividend = previous
        while dividend and dividend.bit_length() >= remainder.bit_length():
            shift = dividend.bit_length() - remainder.bit_length()
            quotient ^= 1 << shift
            dividend ^= remainder << shift
        previous, remainder = remainder, dividend
        previous_coefficient, coefficient = coefficient, previous_coefficient ^ carryless_product(quotient, coefficient)
    return reduce(coefficient)


def ref_weight(kind, index, row, sector, drives, local_bases, global_bases):
    if kind == "local":
        return ref_powers(local_bases[index])[sector % drives] if sector // drives == row else 0
    return ref_powers(global_bases[index])[sector]


def ref_rank(matrix):
    work = [list(row) for row in matrix]
    rank = 0
    for column in range(len(work[0]) if work else 0):
        pivot = next((row for row in range(rank, len(work)) if work[row][column]), None)
        if pivot is None:
            continue
        work[rank], work[pivot] = work[pivot], work[rank]
        scale = ref_inv(work[rank][column])
        work[rank] = [ref_mul(scale, value) for value in work[rank]]
        for row in range(len(work)):
            if row != rank and work[row][column]:
                factor = work[row][column]
                work[row] = [value ^ ref_mul(factor, top) for value, top in zip(work[row], work[rank])]
        rank += 1
    return rank


def globals_needed(erased, drives, locals_count):
    rows = {}
    for sector in erased:
        rows[sector // drives] = rows.get(sector // drives, 0) + 1
    return len(erased) - sum(min(count, locals_count) for count in rows.values())


def status(flags, count, slices, tag):
    return m.Beat(flags | count << 8 | slices << 16 | tag << 32, 1, 1)


def random_config(rng, locals_count, globals_count):
    return m.Config(locals_count, globals_count,
                    tuple(rng.getrandbits(16) for _ in range(3)),
                    tuple(rng.getrandbits(16) for _ in range(10)))


def context_of(config):
    return m.Context(config.locals_count, config.globals_count, config.local_bases, config.global_bases)


def zero_stripe(drives, rows, slices):
    return [[[0] * 8 for _ in range(drives * rows)] for _ in range(slices)]


# Field

def read_gf_table():
    entries = []
    for line in (CASES / "gf_products.txt").read_text().split("\n"):
        if line.strip():
            kind, *values = line.split()
            entries.append((kind, [int(value, 0) for value in values]))
    return entries


def test_gf_table_by_long_division():
    entries = read_gf_table()
    assert len(entries) >= 30
    for kind, values in entries:
        if kind == "mul":
            assert ref_mul(values[0], values[1]) == values[2], values
        elif kind == "inv":
            assert ref_inv(values[0]) == values[1], values
        else:
            assert ref_pow(values[0], values[1]) == values[2], values


def test_gf_table_by_model():
    for kind, values in read_gf_table():
        if kind == "mul":
            assert m.gf_mul(values[0], values[1]) == values[2], values
            assert m.gf_mul(values[1], values[0]) == values[2], values
        elif kind == "inv":
            assert m.gf_inv(values[0]) == values[1], values
        else:
            assert m.gf_pow(values[0], values[1]) == values[2], values


def test_gf_random_products():
    rng = random.Random(11)
    for _ in range(3000):
        a, b = rng.getrandbits(16), rng.getrandbits(16)
        assert m.gf_mul(a, b) == ref_mul(a, b)
    for _ in range(200):
        a = rng.randrange(1, 1 << 16)
        assert m.gf_inv(a) == ref_inv(a)
        assert m.gf_mul(a, m.gf_inv(a)) == 1


def test_gf_powers():
    rng = random.Random(12)
    for base in [0, 1] + [rng.getrandbits(16) for _ in range(20)]:
        value = 1
        for exponent in range(192):
            assert m.gf_pow(base, exponent) == value, (base, exponent)
            value = ref_mul(value, base)
    assert m.gf_pow(2, 0xFFFF) == 1
    assert all(m.gf_pow(2, 0xFFFF // factor) != 1 for factor in (3, 5, 17, 257))


def test_gf_rejects_non_primitive_polynomial():
    with pytest.raises(ValueError):
        m.GaloisField(0x10001)


# Small decode typed from a Cramer's rule solution

def read_small_decode():
    case = {"check": [], "sector": {}, "rebuilt": {}}
    for line in (CASES / "small_decode.txt").read_text().split("\n"):
        if not line.strip():
            continue
        key, *values = line.split()
        if key == "check":
            case["check"].append((values[0], int(values[1]), int(values[2])))
        elif key in ("sector", "rebuilt"):
            case[key][int(values[0])] = [int(value, 0) for value in values[1:]]
        elif key in ("local_bases", "global_bases", "erased"):
            case[key] = [int(value, 0) for value in values]
        else:
            case[key] = int(values[0], 0)
    return case


def test_small_decode_case_is_a_codeword():
    case = read_small_decode()
    drives = case["drives"]
    symbols = {**case["sector"], **case["rebuilt"]}
    assert sorted(symbols) == list(range(drives * case["rows"]))
    for kind, index, row in case["check"]:
        for lane in range(4):
            total = 0
            for sector, values in symbols.items():
                total ^= ref_mul(ref_weight(kind, index, row, sector, drives, case["local_bases"], case["global_bases"]), values[lane])
            assert total == 0, (kind, index, row, lane)


def test_small_decode_by_model():
    case = read_small_decode()
    drives, rows = case["drives"], case["rows"]
    context = m.Context(case["locals"], case["globals"], tuple(case["local_bases"]), tuple(case["global_bases"]) + (0,) * 8)
    decoder = m.StripeDecoder(drives, rows, case["erased"], context)
    assert [(("local" if c.local else "global"), c.index, c.row) for c in decoder.checks] == case["check"]
    assert not decoder.singular

    # Decode one symbol position per lane
    for lane in range(4):
        symbols = [case["sector"].get(sector, [0] * 4)[lane] for sector in range(drives * rows)]
        expected = [case["rebuilt"][sector][lane] for sector in case["erased"]]
        assert decoder.rebuild_symbols(symbols) == expected

    # Decode the same symbols as word 0 of a one-slice stripe
    stripe = zero_stripe(drives, rows, 1)
    for sector, values in {**case["sector"], **case["rebuilt"]}.items():
        stripe[0][sector][0] = m.pack_lanes(values)
    config = m.Config(case["locals"], case["globals"], tuple(case["local_bases"]), tuple(case["global_bases"]) + (0,) * 8)
    model = m.run_stream(config, m.stripe_beats(drives, rows, 1, 0x5A, case["erased"], stripe))
    assert model.output == m.expected_beats(case["erased"], stripe, 0x5A)


# Round trips

GEOMETRIES = [
    (24, 8, 3, 10, 1),
    (24, 8, 2, 4, 2),
    (24, 8, 0, 10, 1),
    (4, 2, 1, 2, 1),
    (2, 1, 0, 1, 1),
    (1, 2, 0, 1, 1),
    (1, 8, 0, 7, 1),
    (24, 1, 3, 7, 1),
    (7, 5, 2, 3, 2),
    (12, 6, 1, 6, 1),
]


@pytest.mark.parametrize("drives,rows,locals_count,globals_count,slices", GEOMETRIES)
def test_round_trip(drives, rows, locals_count, globals_count, slices):
    rng = random.Random(drives * 1000 + rows * 10 + locals_count)
    config = random_config(rng, locals_count, globals_count)
    context = context_of(config)
    sectors = drives * rows
    rebuilt = singular = most = 0

    for trial in range(6):
        stripe = m.encode_stripe(drives, rows, slices, context, rng)

        # Verify one position of the encoding by long division
        for check in m.all_checks(rows, context):
            total = 0
            for sector in range(sectors):
                weight = ref_weight("local" if check.local else "global", check.index, check.row, sector, drives, config.local_bases, config.global_bases)
                total ^= ref_mul(weight, stripe[0][sector][trial % 8] & 0xFFFF)
            assert total == 0

        # Draw an erasure pattern the selection can serve, the largest first
        largest = min(10, sectors - 1, globals_count + rows * min(drives, locals_count))
        while True:
            count = largest if trial == 0 else rng.randint(1, largest)
            erased = sorted(rng.sample(range(sectors), count))
            if globals_needed(erased, drives, locals_count) <= globals_count:
                break

        tag = rng.getrandbits(32)
        model = m.run_stream(config, m.stripe_beats(drives, rows, slices, tag, erased, stripe))
        if model.output[-1].tdata & 0xFF == m.FLAG_SINGULAR:
            decoder = m.StripeDecoder(drives, rows, erased, context)
            assert ref_rank(decoder.matrix) < len(erased)
            assert model.output == [status(m.FLAG_SINGULAR, len(erased), slices, tag)]
            singular += 1
            continue
        assert model.output == m.expected_beats(erased, stripe, tag), (erased,)
        rebuilt += 1
        most = max(most, len(erased))

    print(f"{drives} x {rows}, L = {locals_count}, G = {globals_count}: {rebuilt} rebuilt, {singular} singular, up to {most} erasures")
    assert rebuilt >= 5


def test_round_trip_ten_erasures_full_stripe():
    rng = random.Random(7)
    config = random_config(rng, 2, 10)
    context = context_of(config)
    stripe = m.encode_stripe(24, 8, 2, context, rng)
    for erased in ([0, 1, 2, 3, 4, 5, 6, 7, 8, 9], [182, 183, 184, 185, 186, 187, 188, 189, 190, 191],
                   [0, 24, 48, 72, 96, 120, 144, 168, 191, 23]):
        model = m.run_stream(config, m.stripe_beats(24, 8, 2, 1, erased, stripe))
        assert model.output == m.expected_beats(erased, stripe, 1)


def test_one_by_one_stripe():
    config = m.Config(1, 1, (5, 0, 0), (3,) + (0,) * 9)
    stripe = zero_stripe(1, 1, 1)
    stripe[0][0] = list(range(1, 9))
    model = m.run_stream(config, m.stripe_beats(1, 1, 1, 9, [], stripe))
    assert model.output == [status(0, 0, 1, 9)]
    model = m.run_stream(config, m.stripe_beats(1, 1, 1, 9, [0], stripe))
    assert model.output == [status(m.FLAG_GEOMETRY, 1, 1, 9)]


def test_base_zero_weights_sector_zero_only():
    config = m.Config(0, 1, (0, 0, 0), (0,) * 10)
    stripe = zero_stripe(4, 1, 1)
    stripe[0][0] = [0x1111 * (w + 1) for w in range(8)]
    stripe[0][2] = [0x0101 * (w + 3) for w in range(8)]
    model = m.run_stream(config, m.stripe_beats(4, 1, 1, 0, [0], stripe))
    assert model.output[:8] == [m.Beat(0)] * 8
    model = m.run_stream(config, m.stripe_beats(4, 1, 1, 0, [2], stripe))
    assert model.output == [status(m.FLAG_SINGULAR, 1, 1, 0)]


# Flags

def good_stripe(seed=3, drives=4, rows=2, slices=2, locals_count=1, globals_count=2):
    rng = random.Random(seed)
    config = random_config(rng, locals_count, globals_count)
    return config, m.encode_stripe(drives, rows, slices, context_of(config), rng)


def test_flag_erasures_review_case():
    config, stripe = good_stripe(drives=24, rows=8, slices=1, locals_count=3, globals_count=10)
    erased = [0, 1, 2, 24, 25] + [24 * row for row in range(2, 8)]
    model = m.run_stream(config, m.stripe_beats(24, 8, 1, 77, erased, stripe))
    assert model.output == [status(m.FLAG_ERASURES, 11, 1, 77)]


def test_flag_map():
    config, stripe = good_stripe()
    model = m.run_stream(config, m.stripe_beats(4, 2, 2, 1, [1, 8], stripe))
    assert model.output == [status(m.FLAG_MAP, 2, 2, 1)]
    model = m.run_stream(config, m.stripe_beats(4, 2, 2, 1, [191], stripe))
    assert model.output == [status(m.FLAG_MAP, 1, 2, 1)]


@pytest.mark.parametrize("drives,rows,slices", [(0, 2, 1), (25, 2, 1), (4, 0, 1), (4, 9, 1), (4, 2, 0)])
def test_flag_geometry_out_of_range(drives, rows, slices):
    config, _ = good_stripe()
    header = m.header_words(drives, rows, slices, 4, [])
    beats = [m.Beat(header[0], 1)] + [m.Beat(word) for word in header[1:]] + [m.Beat(0x1234), m.Beat(0x5678, 0, 1)]
    model = m.run_stream(config, beats)
    assert model.output == [status(m.FLAG_GEOMETRY, 0, slices, 4)]
    assert model.state == "hunt"


def test_flag_geometry_every_sector_erased():
    config, stripe = good_stripe(drives=3, rows=2, slices=1, locals_count=2, globals_count=10)
    model = m.run_stream(config, m.stripe_beats(3, 2, 1, 4, range(6), stripe))
    assert model.output == [status(m.FLAG_GEOMETRY, 6, 1, 4)]


def test_flag_checks():
    config, stripe = good_stripe(locals_count=1, globals_count=1)
    erased = [0, 1, 2, 5]
    model = m.run_stream(config, m.stripe_beats(4, 2, 2, 6, erased, stripe))
    assert model.output == [status(m.FLAG_CHECKS, 4, 2, 6)]
    erased = [0, 5]
    model = m.run_stream(config, m.stripe_beats(4, 2, 2, 6, erased, stripe))
    assert model.output == m.expected_beats(erased, stripe, 6)


def test_flag_checks_globals_above_ten_act_as_ten():
    rng = random.Random(5)
    config = random_config(rng, 0, 15)
    stripe = m.encode_stripe(24, 8, 1, context_of(m.Config(0, 10, config.local_bases, config.global_bases)), rng)
    erased = list(range(0, 110, 11))
    model = m.run_stream(config, m.stripe_beats(24, 8, 1, 2, erased, stripe))
    assert model.output == m.expected_beats(erased, stripe, 2)
    assert model.read(m.CHECKS) == 0x0F00


def test_flag_singular_cube_root_of_unity():
    omega = ref_pow(2, 0xFFFF // 3)
    assert omega != 1 and ref_pow(omega, 3) == 1
    config = m.Config(2, 2, (1, omega, 0), (2, 4) + (0,) * 8)
    stripe = m.encode_stripe(4, 2, 1, context_of(config), random.Random(1))

    # Drives 0 and 3 of one row see equal weights under both local bases
    model = m.run_stream(config, m.stripe_beats(4, 2, 1, 8, [0, 3], stripe))
    assert model.output == [status(m.FLAG_SINGULAR, 2, 1, 8)]

    # Drives 0 and 2 do not
    model = m.run_stream(config, m.stripe_beats(4, 2, 1, 8, [0, 2], stripe))
    assert model.output == m.expected_beats([0, 2], stripe, 8)


def test_flag_precedence_hides_checks():
    config, stripe = good_stripe(locals_count=0, globals_count=0)
    model = m.run_stream(config, m.stripe_beats(4, 2, 1, 3, [0, 9], stripe[:1]))
    assert model.output == [status(m.FLAG_MAP, 2, 1, 3)]
    model = m.run_stream(config, m.stripe_beats(4, 2, 1, 3, [0], stripe[:1]))
    assert model.output == [status(m.FLAG_CHECKS, 1, 1, 3)]


def test_flag_length_early_drops_partial_slice():
    config, stripe = good_stripe(slices=3)
    erased = [1, 2, 6]
    beats = m.stripe_beats(4, 2, 3, 5, erased, stripe)
    slice_beats = 8 * 5

    # End inside slice 1
    cut = beats[:4 + slice_beats + 13]
    cut[-1] = cut[-1]._replace(tlast=1)
    model = m.run_stream(config, cut)
    assert model.output == m.expected_beats(erased, stripe, 5, m.FLAG_LENGTH, slices_out=1)

    # End on the last beat of slice 1
    cut = beats[:4 + 2 * slice_beats]
    cut[-1] = cut[-1]._replace(tlast=1)
    model = m.run_stream(config, cut)
    assert model.output == m.expected_beats(erased, stripe, 5, m.FLAG_LENGTH, slices_out=2)


def test_flag_length_inside_header():
    config, _ = good_stripe()
    header = m.header_words(4, 2, 2, 0xC0FFEE, [3])
    model = m.run_stream(config, [m.Beat(header[0], 1), m.Beat(header[1], 0, 1)])
    assert model.output == [status(m.FLAG_LENGTH, 0, 2, 0xC0FFEE)]
    model = m.run_stream(config, [m.Beat(header[0], 1, 1)])
    assert model.output == [status(m.FLAG_LENGTH, 0, 2, 0xC0FFEE)]
    model = m.run_stream(config, [m.Beat(w) for w in header[:3]] + [m.Beat(header[3], 0, 1)])
    assert model.output == []
    model = m.run_stream(config, [m.Beat(header[0], 1)] + [m.Beat(w) for w in header[1:3]] + [m.Beat(header[3], 0, 1)])
    assert model.output == [status(m.FLAG_LENGTH, 1, 2, 0xC0FFEE)]


def test_flag_length_missing_discards_to_next_tlast():
    config, stripe = good_stripe(slices=1)
    erased = [4]
    first = m.stripe_beats(4, 2, 1, 1, erased, stripe)
    first[-1] = first[-1]._replace(tlast=0)
    swallowed = m.stripe_beats(4, 2, 1, 2, erased, stripe)
    third = m.stripe_beats(4, 2, 1, 3, erased, stripe)
    model = m.run_stream(config, first + [m.Beat(0xDEAD)] + swallowed + third)
    assert model.output == (m.expected_beats(erased, stripe, 1, m.FLAG_LENGTH) + m.expected_beats(erased, stripe, 3))
    assert model.read(m.IRQ_STATUS) == m.IRQ_DONE | m.IRQ_FLAGGED
    assert model.read(m.STRIPES) == 0x0001_0002


def test_flag_length_and_singular_give_no_data():
    omega = ref_pow(2, 0xFFFF // 3)
    config = m.Config(2, 2, (1, omega, 0), (2, 4) + (0,) * 8)
    beats = m.stripe_beats(4, 2, 2, 8, [0, 3], zero_stripe(4, 2, 2))
    cut = beats[:4 + 8 * 6 + 3]
    cut[-1] = cut[-1]._replace(tlast=1)
    model = m.run_stream(config, cut)
    assert model.output == [status(m.FLAG_SINGULAR | m.FLAG_LENGTH, 2, 2, 8)]


# Framing

def test_hunt_after_reset_discards_until_tuser():
    config, stripe = good_stripe(slices=1)
    model = m.LrcModel()
    model.configure(config)
    model.write(m.IRQ_ENABLE, m.IRQ_DISCARD)
    assert model.run([m.Beat(1), m.Beat(2, 0, 1), m.Beat(3)]) == 3
    assert model.output == [] and model.discarded == 3
    assert model.read(m.IRQ_STATUS) == m.IRQ_DISCARD and model.irq == 1
    model.run(m.stripe_beats(4, 2, 1, 1, [7], stripe))
    assert model.output == m.expected_beats([7], stripe, 1)


def test_hunt_after_tlast():
    config, stripe = good_stripe(slices=1)
    beats = m.stripe_beats(4, 2, 1, 1, [7], stripe) + [m.Beat(9), m.Beat(10)] + m.stripe_beats(4, 2, 1, 2, [0, 7], stripe)
    model = m.run_stream(config, beats)
    assert model.output == m.expected_beats([7], stripe, 1) + m.expected_beats([0, 7], stripe, 2)
    assert model.discarded == 2
    assert model.read(m.IRQ_STATUS) == m.IRQ_DONE | m.IRQ_DISCARD


def test_config_valid_holds_header():
    config, stripe = good_stripe(slices=1)
    config.config_valid = False
    beats = [m.Beat(5)] + m.stripe_beats(4, 2, 1, 1, [7], stripe)
    model = m.run_stream(config, beats)
    assert model.accepted == 1 and model.output == []
    assert not model.push(*beats[1])
    model.write(m.CONTROL, 1)
    assert model.run(beats[1:]) == len(beats) - 1
    assert model.output == m.expected_beats([7], stripe, 1)


def test_config_valid_cleared_inside_stripe():
    config, stripe = good_stripe(slices=1)
    beats = m.stripe_beats(4, 2, 1, 1, [7], stripe)
    model = m.LrcModel()
    model.configure(config)
    model.run(beats[:10])
    model.write(m.CONTROL, 0)
    assert model.run(beats[10:]) == len(beats) - 10
    assert model.output == m.expected_beats([7], stripe, 1)


def test_tuser_ignored_inside_stripe():
    config, stripe = good_stripe(slices=1)
    beats = m.stripe_beats(4, 2, 1, 1, [7], stripe)
    beats[2] = beats[2]._replace(tuser=1)
    beats[20] = beats[20]._replace(tuser=1)
    model = m.run_stream(config, beats)
    assert model.output == m.expected_beats([7], stripe, 1)


def test_no_erasures_and_flagged_data_read_to_tlast():
    config, stripe = good_stripe(slices=1)
    header = m.header_words(4, 2, 1, 12, [])
    beats = [m.Beat(header[0], 1)] + [m.Beat(w) for w in header[1:]] + [m.Beat(0, 1)] * 3 + [m.Beat(0, 0, 1)]
    model = m.run_stream(config, beats + m.stripe_beats(4, 2, 1, 13, [2], stripe))
    assert model.output == [status(0, 0, 1, 12)] + m.expected_beats([2], stripe, 13)
    assert model.discarded == 0

    header = m.header_words(4, 2, 1, 14, list(range(11)))
    beats = [m.Beat(header[0], 1)] + [m.Beat(w) for w in header[1:]] + [m.Beat(0)] * 100 + [m.Beat(0, 0, 1)]
    model = m.run_stream(config, beats + m.stripe_beats(4, 2, 1, 13, [2], stripe))
    assert model.output == [status(m.FLAG_ERASURES | m.FLAG_MAP, 11, 1, 14)] + m.expected_beats([2], stripe, 13)


# Stripe context and resets

def test_context_copied_at_header():
    config, stripe = good_stripe(slices=2)
    beats = m.stripe_beats(4, 2, 2, 1, [1, 6], stripe)
    model = m.LrcModel()
    model.configure(config)
    model.push(*beats[0])
    for address in m.LOCAL_BASE + m.GLOBAL_BASE:
        model.write(address, 0x1357)
    model.write(m.CHECKS, 0)
    model.run(beats[1:])
    assert model.output == m.expected_beats([1, 6], stripe, 1)


def test_back_to_back_geometries():
    rng = random.Random(21)
    first = random_config(rng, 3, 10)
    second = random_config(rng, 1, 3)
    large = m.encode_stripe(24, 8, 1, context_of(first), rng)
    small = m.encode_stripe(2, 2, 1, context_of(second), rng)
    model = m.LrcModel()
    model.configure(first)
    model.run(m.stripe_beats(24, 8, 1, 1, list(range(0, 200, 20)), large))
    model.configure(second)
    model.run(m.stripe_beats(2, 2, 1, 2, [0, 3], small))
    assert model.output == m.expected_beats(list(range(0, 200, 20)), large, 1) + m.expected_beats([0, 3], small, 2)


def test_ctrl_reset_mid_stripe():
    config, stripe = good_stripe(slices=2)
    beats = m.stripe_beats(4, 2, 2, 1, [1, 6], stripe)
    model = m.LrcModel()
    model.configure(config)
    model.write(m.IRQ_ENABLE, 7)
    model.run(beats[:30])
    model.set_ctrl_reset(True)
    model.run(beats[30:])
    model.set_ctrl_reset(False)
    assert model.output == m.expected_beats([1, 6], stripe, 1)
    assert model.read(m.IRQ_STATUS) == 0 and model.irq == 0
    assert model.read(m.STRIPES) == 1
    assert model.read(m.LAST_TAG) == 1
    assert model.read(m.CONTROL) == 0 and model.read(m.CHECKS) == 0
    assert not model.push(*beats[0])


def test_core_reset_mid_stripe():
    config, stripe = good_stripe(slices=2)
    beats = m.stripe_beats(4, 2, 2, 1, [1, 6], stripe)
    model = m.LrcModel()
    model.configure(config)
    model.run(m.stripe_beats(4, 2, 2, 9, [2], stripe))
    assert model.read(m.STRIPES) == 1
    model.run(beats[:60])
    produced = len(model.output)
    model.core_reset()
    assert model.read(m.STRIPES) == 0 and model.read(m.LAST_STATUS) == 0 and model.read(m.LAST_TAG) == 0
    assert model.read(m.CHECKS) == 0x0201 and model.read(m.CONTROL) == 1
    model.run(beats[60:] + beats)
    assert model.output[produced:] == m.expected_beats([1, 6], stripe, 1)


# Registers

def test_register_reset_values_and_capability():
    model = m.LrcModel()
    assert model.read(m.CAPABILITY) == 0x2818_0A02
    for address in range(4, 0x100, 4):
        assert model.read(address) == 0, hex(address)
    model.write(m.CAPABILITY, 0xFFFFFFFF)
    assert model.read(m.CAPABILITY) == 0x2818_0A02
    assert m.LrcModel(lanes=4).read(m.CAPABILITY) == 0x2818_0A04


@pytest.mark.parametrize("lanes", [2, 4])
def test_capability_revision(lanes):
    value = m.LrcModel(lanes=lanes).read(m.CAPABILITY)
    assert value >> 28 == 2
    assert value & 0x0FFF_FFFF == 0x0818_0A00 | lanes
    assert m.LrcModel(lanes=lanes, revision=1).read(m.CAPABILITY) == 0x1818_0A00 | lanes
    assert m.LrcModel(lanes=lanes, revision=0).read(m.CAPABILITY) == 0x0818_0A00 | lanes


# Words 0x2C to 0x3C and 0x68 to 0xFC, typed in from the interface specification
UNMAPPED = set(range(0x2C, 0x40, 4)) | set(range(0x68, 0x100, 4))


def test_responses_of_every_word():
    model = m.LrcModel()
    for address in range(0x100):
        word = address & 0xFC
        expected = m.SLVERR if word in UNMAPPED else m.OKAY
        data = 0x2818_0A02 if word == m.CAPABILITY else 0
        assert model.read_with_response(address) == (data, expected), hex(address)
    print(f"{len(UNMAPPED)} unmapped words answer SLVERR")


def test_unmapped_writes_answered_and_ignored():
    model = m.LrcModel()
    for address in sorted(UNMAPPED):
        assert model.write(address + (address >> 2) % 4, 0xFFFF_FFFF) == m.SLVERR, hex(address)
    assert model.write(m.LOCAL_BASE[2] + 3, 0x1234) == m.OKAY
    assert model.write(m.STRIPES, 0xFFFF_FFFF) == m.OKAY
    assert model.write(m.CAPABILITY, 0xFFFF_FFFF) == m.OKAY
    for address in range(0, 0x100, 4):
        expected = {m.CAPABILITY: 0x2818_0A02, m.LOCAL_BASE[2]: 0x1234}.get(address, 0)
        assert model.read(address) == expected, hex(address)


@pytest.mark.parametrize("revision", [0, 1])
def test_earlier_revisions_answer_okay(revision):
    model = m.LrcModel(revision=revision)
    for address in range(0x100):
        assert model.response(address) == m.OKAY
    assert model.write(0x30, 0xFFFF_FFFF) == m.OKAY
    assert model.read_with_response(0xFC) == (0, m.OKAY)


def test_control_reset_drops_the_response():
    model = m.LrcModel()
    model.set_ctrl_reset(True)
    assert model.write(0x30, 1) is None
    assert model.read_with_response(0x30) == (0, None)
    model.set_ctrl_reset(False)
    assert model.read_with_response(0x30) == (0, m.SLVERR)


def test_revision_0_stripes_wraps_and_keeps_its_count():
    config, stripe = good_stripe(slices=1)
    model = m.LrcModel(revision=0)
    model.configure(config)
    model.status_count = 0xFFFF
    model.run(m.stripe_beats(4, 2, 1, 1, [3], stripe))
    model.run(m.stripe_beats(4, 2, 1, 2, [9], stripe))
    assert model.read(m.STRIPES) == 0x0001_0001
    assert model.read(m.STRIPES) == 0x0001_0001


def test_register_strobes_and_unmapped():
    model = m.LrcModel()
    model.write(m.GLOBAL_BASE[9], 0xABCD, strobe=0b0001)
    assert model.read(0x64) == 0x00CD
    model.write(m.GLOBAL_BASE[9], 0x1200, strobe=0b0010)
    assert model.read(0x67) == 0x12CD
    model.write(m.CHECKS, 0xFFFF_FFFF)
    assert model.read(m.CHECKS) == 0x0F03
    model.write(0x30, 0xFFFF_FFFF)
    model.write(0x68, 0xFFFF_FFFF)
    assert model.read(0x30) == 0 and model.read(0x68) == 0
    model.write(m.STRIPES, 0xFFFF_FFFF)
    model.write(m.LAST_TAG, 0xFFFF_FFFF)
    assert model.read(m.STRIPES) == 0 and model.read(m.LAST_TAG) == 0


def test_status_registers_and_interrupts():
    config, stripe = good_stripe(slices=1)
    model = m.LrcModel()
    model.configure(config)
    model.write(m.IRQ_ENABLE, m.IRQ_FLAGGED)
    model.run(m.stripe_beats(4, 2, 1, 0xAAAA5555, [3], stripe))
    assert model.read(m.IRQ_STATUS) == m.IRQ_DONE and model.irq == 0
    assert model.read(m.LAST_STATUS) == 0x0001_0100 and model.read(m.LAST_TAG) == 0xAAAA5555
    model.run(m.stripe_beats(4, 2, 1, 0x77, [9], stripe))
    assert model.read(m.IRQ_STATUS) == m.IRQ_DONE | m.IRQ_FLAGGED and model.irq == 1
    assert model.read(m.STRIPES) == 0x0001_0002
    assert model.read(m.LAST_STATUS) == 0x0001_0102 and model.read(m.LAST_TAG) == 0x77
    model.write(m.IRQ_STATUS, m.IRQ_FLAGGED, strobe=0b1110)
    assert model.irq == 1
    model.write(m.IRQ_STATUS, m.IRQ_FLAGGED)
    assert model.read(m.IRQ_STATUS) == m.IRQ_DONE and model.irq == 0


def test_stripe_counters_saturate():
    config, stripe = good_stripe(slices=1)
    model = m.LrcModel()
    model.configure(config)
    model.status_count = 0xFFFE
    model.flagged_count = 0xFFFE
    model.run(m.stripe_beats(4, 2, 1, 1, [3], stripe))
    assert (model.status_count, model.flagged_count) == (0xFFFF, 0xFFFE)
    model.run(m.stripe_beats(4, 2, 1, 2, [9], stripe))
    model.run(m.stripe_beats(4, 2, 1, 3, [9], stripe))
    model.run(m.stripe_beats(4, 2, 1, 4, [3], stripe))
    assert model.read(m.STRIPES) == 0xFFFF_FFFF
    assert model.read(m.STRIPES) == 0
    model.run(m.stripe_beats(4, 2, 1, 5, [9], stripe))
    assert model.read(m.STRIPES) == 0x0001_0001


def test_stripes_read_clears_both_fields():
    config, stripe = good_stripe(slices=1)
    model = m.LrcModel()
    model.configure(config)
    model.run(m.stripe_beats(4, 2, 1, 1, [3], stripe))
    model.run(m.stripe_beats(4, 2, 1, 2, [9], stripe))
    assert model.read(m.STRIPES) == 0x0001_0002
    assert model.read(m.STRIPES) == 0
    assert model.read(m.LAST_STATUS) == 0x0001_0102 and model.read(m.LAST_TAG) == 2
    model.run(m.stripe_beats(4, 2, 1, 3, [3], stripe))
    assert model.read(m.STRIPES) == 1


def test_stripes_beats_across_reads():
    config, stripe = good_stripe(slices=1)
    rng = random.Random(11)
    model = m.LrcModel()
    model.configure(config)
    sent = flagged = 0
    since_read = [0, 0]
    returned = [0, 0]
    reads = 0
    for tag in range(400):
        bad = rng.random() < 0.3
        model.run(m.stripe_beats(4, 2, 1, tag, [9] if bad else [3], stripe))
        sent += 1
        flagged += bad
        since_read[0] += 1
        since_read[1] += bad
        if rng.random() < 0.2:
            value = model.read(m.STRIPES)
            assert (value & 0xFFFF, value >> 16) == tuple(since_read), tag
            returned[0] += value & 0xFFFF
            returned[1] += value >> 16
            since_read = [0, 0]
            reads += 1
    value = model.read(m.STRIPES)
    returned[0] += value & 0xFFFF
    returned[1] += value >> 16
    assert sum(1 for beat in model.output if beat.tuser) == sent
    assert returned == [sent, flagged]
    print(f"{sent} status beats, {flagged} flagged, over {reads + 1} reads")


def test_stripes_write_ignored():
    config, stripe = good_stripe(slices=1)
    model = m.LrcModel()
    model.configure(config)
    model.run(m.stripe_beats(4, 2, 1, 1, [3], stripe))
    model.run(m.stripe_beats(4, 2, 1, 2, [9], stripe))
    for data in (0, 0xFFFF_FFFF, 0x0001_0001):
        model.write(m.STRIPES, data)
    assert model.read(m.STRIPES) == 0x0001_0002


def test_stripes_read_in_control_reset_clears_nothing():
    config, stripe = good_stripe(slices=1)
    model = m.LrcModel()
    model.configure(config)
    model.run(m.stripe_beats(4, 2, 1, 1, [9], stripe))
    model.set_ctrl_reset(True)
    assert model.read(m.STRIPES) == 0
    model.set_ctrl_reset(False)
    assert model.read(m.STRIPES) == 0x0001_0001


# Testbench vectors

def read_vector_records():
    words = [int(line, 16) for line in (CASES / "vectors.hex").read_text().split("\n") if line and not line.startswith("//")]
    records = []
    index = 0
    while index < len(words):
        kind = words[index] >> 56
        if kind in (0x02, 0x03):
            records.append((kind, words[index] & 0x3, words[index + 1]))
            index += 2
        else:
            records.append((kind, (words[index] >> 32) & 0xFF, words[index] & 0xFFFF_FFFF))
            index += 1
    return records


def test_vectors_match_generator():
    from model import make_vectors
    text = (CASES / "vectors.hex").read_text()
    assert len(text) < 300_000
    assert make_vectors.build().text() == text


def test_vectors_replay():
    records = read_vector_records()
    assert records[-1][0] == 0xFF and records[-1][2] == sum(1 for record in records if record[0] == 0x05)
    model = m.LrcModel()
    received = 0
    counts = {}
    for kind, first, second in records:
        counts[kind] = counts.get(kind, 0) + 1
        if kind == 0x01:
            model.write(first, second)
        elif kind == 0x02:
            assert model.push(second, first >> 1, first & 1)
        elif kind == 0x03:
            assert model.output[received] == m.Beat(second, first >> 1, first & 1)
            received += 1
        elif kind == 0x04:
            assert model.read(first) == second
    assert received == len(model.output)
    print(f"records by kind: {counts}")
