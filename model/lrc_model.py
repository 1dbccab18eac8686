# Ilminster-LRC reference model

import random
from dataclasses import dataclass, field
from typing import NamedTuple

POLYNOMIAL = 0x1100B
GROUP_ORDER = 0xFFFF

DRIVES_MAX = 24
ROWS_MAX = 8
ERASURES_MAX = 10
LOCALS_MAX = 3
GLOBALS_MAX = 10
SYMBOLS_PER_WORD = 4
WORDS_PER_SLICE = 8
HEADER_BEATS = 4
WORD_MASK = (1 << 64) - 1

# Status code bits
FLAG_ERASURES = 1 << 0
FLAG_MAP = 1 << 1
FLAG_GEOMETRY = 1 << 2
FLAG_CHECKS = 1 << 3
FLAG_SINGULAR = 1 << 4
FLAG_LENGTH = 1 << 5

# Register offsets
CAPABILITY = 0x00
CONTROL = 0x04
CHECKS = 0x08
IRQ_ENABLE = 0x0C
IRQ_STATUS = 0x10
STRIPES = 0x14
LAST_STATUS = 0x18
LAST_TAG = 0x1C
LOCAL_BASE = (0x20, 0x24, 0x28)
GLOBAL_BASE = tuple(0x40 + 4 * g for g in range(GLOBALS_MAX))

# CAPABILITY without its lane field, which reports the symbol lanes of the build, and its revision
CAPABILITY_FIXED = 0x0818_0A00
REVISION = 2
REVISION_SHIFT = 28

# Responses. From revision 2 an access to a word that selects no register is answered SLVERR.
OKAY = 0b00
SLVERR = 0b10
MAPPED = frozenset((CAPABILITY, CONTROL, CHECKS, IRQ_ENABLE, IRQ_STATUS, STRIPES, LAST_STATUS, LAST_TAG)
                   + LOCAL_BASE + GLOBAL_BASE)

# Both STRIPES fields stop here
COUNT_MAX = 0xFFFF

CONFIG_VALID = 1 << 0
IRQ_DONE = 1 << 0
IRQ_FLAGGED = 1 << 1
IRQ_DISCARD = 1 << 2


class GaloisField:

    def __init__(self, polynomial=POLYNOMIAL):
        self.polynomial = polynomial
        self.exp = [0] * (2 * GROUP_ORDER)
        self.log = [0] * (GROUP_ORDER + 1)

        # Walk the powers of x, which must reach every nonzero element
        value = 1
        for power in range(GROUP_ORDER):
            if power and value == 1:
                raise ValueError(f"polynomial {polynomial:#x} is not primitive")
            self.exp[power] = value
            self.log[value] = power
            value = self.times_x(value)
        self.exp[GROUP_ORDER:] = self.exp[:GROUP_ORDER]

    def times_x(self, a):
        a <<= 1
        if a & 0x10000:
            a ^= self.polynomial
        return a

    def mul(self, a, b):
        if a == 0 or b == 0:
            return 0
        return self.exp[self.log[a] + self.log[b]]

    def power(self, base, exponent):
        if exponent == 0:
            return 1
        if base == 0:
            return 0
        return self.exp[(self.log[base] * exponent) % GROUP_ORDER]

    def inverse(self, a):
        if a == 0:
            raise ZeroDivisionError("zero has no inverse")
        return self.exp[(GROUP_ORDER - self.log[a]) % GROUP_ORDER]


GF = GaloisField()


def gf_mul(a, b):
    return GF.mul(a, b)


def gf_pow(base, exponent):
    return GF.power(base, exponent)


def gf_inv(a):
    return GF.inverse(a)


def lane(word, index):
    return (word >> (16 * index)) & 0xFFFF


def pack_lanes(symbols):
    word = 0
    for index, symbol in enumerate(symbols):
        word |= (symbol & 0xFFFF) << (16 * index)
    return word


# Stripe context and checks

@dataclass(frozen=True)
class Context:
    locals_count: int = 0
    globals_count: int = 0
    local_bases: tuple = (0,) * LOCALS_MAX
    global_bases: tuple = (0,) * GLOBALS_MAX

    @property
    def globals_usable(self):
        return min(self.globals_count, GLOBALS_MAX)


class Check(NamedTuple):
    local: bool
    index: int
    row: int


def select_checks(erased, drives, context):
    """Checks in selection order, or None when more globals are needed than the context has."""
    erasures_in_row = {}
    for sector in erased:
        row = sector // drives
        erasures_in_row[row] = erasures_in_row.get(row, 0) + 1

    checks = []
    for row in sorted(erasures_in_row):
        for index in range(min(erasures_in_row[row], context.locals_count)):
            checks.append(Check(True, index, row))

    globals_needed = len(erased) - len(checks)
    if globals_needed > context.globals_usable:
        return None
    checks.extend(Check(False, index, -1) for index in range(globals_needed))
    return checks


def check_base(check, context):
    if check.local:
        return context.local_bases[check.index]
    return context.global_bases[check.index]


def check_weight(check, sector, drives, context):
    base = check_base(check, context)
    if check.local:
        if sector // drives != check.row:
            return 0
        return GF.power(base, sector % drives)
    return GF.power(base, sector)


def residual_matrix(checks, erased, drives, context):
    return [[check_weight(check, sector, drives, context) for sector in erased] for check in checks]


def invert(matrix):
    """Gauss-Jordan inverse over the field, or None when the matrix is singular."""
    size = len(matrix)
    work = [list(row) + [int(column == index) for column in range(size)] for index, row in enumerate(matrix)]

    for column in range(size):
        pivot = next((row for row in range(column, size) if work[row][column]), None)
        if pivot is None:
            return None
        work[column], work[pivot] = work[pivot], work[column]

        # Normalise the pivot row
        scale = GF.inverse(work[column][column])
        work[column] = [GF.mul(scale, value) for value in work[column]]

        # Clear the column in every other row
        for row in range(size):
            factor = work[row][column]
            if row != column and factor:
                work[row] = [value ^ GF.mul(factor, pivot_value) for value, pivot_value in zip(work[row], work[column])]

    return [row[size:] for row in work]


def horner_syndrome(check, symbols, erased_set, drives, context):
    """Horner sum of one check over one symbol position, erased sectors stepping with zero."""
    base = check_base(check, context)
    if check.local:
        first = check.row * drives
        sectors = range(first + drives - 1, first - 1, -1)
    else:
        sectors = range(len(symbols) - 1, -1, -1)

    accumulator = 0
    for sector in sectors:
        symbol = 0 if sector in erased_set else symbols[sector]
        accumulator = GF.mul(base, accumulator) ^ symbol
    return accumulator


class StripeDecoder:

    def __init__(self, drives, rows, erased, context):
        self.drives = drives
        self.rows = rows
        self.sectors = drives * rows
        self.erased = sorted(erased)
        self.erased_set = set(self.erased)
        self.surviving = [sector for sector in range(self.sectors) if sector not in self.erased_set]
        self.context = context
        self.checks = select_checks(self.erased, drives, context)
        self.matrix = None
        self.inverse = None
        if self.checks is not None:
            self.matrix = residual_matrix(self.checks, self.erased, drives, context)
            self.inverse = invert(self.matrix)

    @property
    def singular(self):
        return self.checks is not None and self.inverse is None

    def rebuild_symbols(self, symbols):
        """Erased symbols of one position, from a list of every sector's symbol."""
        syndromes = [horner_syndrome(check, symbols, self.erased_set, self.drives, self.context) for check in self.checks]
        rebuilt = []
        for row in self.inverse:
            value = 0
            for coefficient, syndrome in zip(row, syndromes):
                value ^= GF.mul(coefficient, syndrome)
            rebuilt.append(value)
        return rebuilt

    def rebuild_slice(self, surviving_words):
        """Rebuilt words of one slice, erased sector by erased sector, from each surviving sector's eight words."""
        rebuilt = [[0] * WORDS_PER_SLICE for _ in self.erased]
        for position in range(WORDS_PER_SLICE):
            lanes_out = [[0] * SYMBOLS_PER_WORD for _ in self.erased]
            for lane_index in range(SYMBOLS_PER_WORD):
                symbols = [0] * self.sectors
                for sector, words in surviving_words.items():
                    symbols[sector] = lane(words[position], lane_index)
                for index, value in enumerate(self.rebuild_symbols(symbols)):
                    lanes_out[index][lane_index] = value
            for index in range(len(self.erased)):
                rebuilt[index][position] = pack_lanes(lanes_out[index])
        return rebuilt


# Header and status

@dataclass
class Header:
    drives: int
    rows: int
    slices: int
    tag: int
    erasure_map: int

    @classmethod
    def from_words(cls, words):
        words = list(words) + [0] * (HEADER_BEATS - len(words))
        first = words[0]
        erasure_map = words[1] | (words[2] << 64) | (words[3] << 128)
        return cls(first & 0x1F, (first >> 8) & 0xF, (first >> 16) & 0xFFFF, first >> 32, erasure_map)

    @property
    def sectors(self):
        return self.drives * self.rows

    @property
    def erasure_count(self):
        return bin(self.erasure_map).count("1")

    @property
    def erased(self):
        return [sector for sector in range(192) if self.erasure_map >> sector & 1]

    def status_word(self, flags):
        return (flags & 0xFF) | (self.erasure_count << 8) | (self.slices << 16) | (self.tag << 32)


def header_words(drives, rows, slices, tag, erased):
    erasure_map = 0
    for sector in erased:
        erasure_map |= 1 << sector
    first = (drives & 0x1F) | ((rows & 0xF) << 8) | ((slices & 0xFFFF) << 16) | ((tag & 0xFFFFFFFF) << 32)
    return [first, erasure_map & WORD_MASK, (erasure_map >> 64) & WORD_MASK, (erasure_map >> 128) & WORD_MASK]


def check_header(header, context):
    """Header check flags and, for a stripe that passes with erasures, its decoder."""
    flags = 0
    if header.erasure_count > ERASURES_MAX:
        flags |= FLAG_ERASURES
    if header.erasure_map >> header.sectors:
        flags |= FLAG_MAP
    geometry_ok = 1 <= header.drives <= DRIVES_MAX and 1 <= header.rows <= ROWS_MAX and header.slices >= 1
    if not geometry_ok or header.erasure_count == header.sectors:
        flags |= FLAG_GEOMETRY
    if flags or header.erasure_count == 0:
        return flags, None

    decoder = StripeDecoder(header.drives, header.rows, header.erased, context)
    if decoder.checks is None:
        return FLAG_CHECKS, None
    if decoder.singular:
        return FLAG_SINGULAR, decoder
    return 0, decoder


# Stream and registers

class Beat(NamedTuple):
    tdata: int
    tuser: int = 0
    tlast: int = 0


@dataclass
class Config:
    locals_count: int = 0
    globals_count: int = 0
    local_bases: tuple = (0,) * LOCALS_MAX
    global_bases: tuple = (0,) * GLOBALS_MAX
    config_valid: bool = True

    def writes(self):
        writes = [(CONTROL, 0), (CHECKS, (self.locals_count & 0x3) | ((self.globals_count & 0xF) << 8))]
        writes += [(address, base) for address, base in zip(LOCAL_BASE, self.local_bases)]
        writes += [(address, base) for address, base in zip(GLOBAL_BASE, self.global_bases)]
        writes.append((CONTROL, CONFIG_VALID if self.config_valid else 0))
        return writes


@dataclass
class _Stripe:
    context: Context
    header_words: list = field(default_factory=list)
    header: Header = None
    decoder: StripeDecoder = None
    flags: int = 0
    expected_beats: int = 0
    beats: int = 0
    slice_words: list = field(default_factory=list)


class LrcModel:
    """Beat-level model of the ports and registers. It keeps order, not cycle timing.

    The revision selects the register behaviour of that revision: 0 for release 1.0 (STRIPES wraps
    and a read leaves it), 1 for releases 1.1 to 1.4, and 2 for release 1.5 (SLVERR on unmapped words).
    """

    def __init__(self, lanes=2, revision=REVISION):
        self.lanes = lanes
        self.revision = revision
        self.output = []
        self.accepted = 0
        self.discarded = 0
        self.ctrl_in_reset = False
        self._clear_ctrl()
        self._clear_core()

    # Resets

    def _clear_ctrl(self):
        self.control = 0
        self.checks = 0
        self.irq_enable = 0
        self.irq_status = 0
        self.local_bases = [0] * LOCALS_MAX
        self.global_bases = [0] * GLOBALS_MAX

    def _clear_core(self):
        self.status_count = 0
        self.flagged_count = 0
        self.last_status = 0
        self.state = "hunt"
        self.stripe = None

    def core_reset(self):
        self._clear_core()

    def set_ctrl_reset(self, asserted):
        self.ctrl_in_reset = asserted
        self._clear_ctrl()

    def ctrl_reset(self):
        self.set_ctrl_reset(True)
        self.set_ctrl_reset(False)

    # Registers

    @property
    def irq(self):
        return int(bool(self.irq_status & self.irq_enable))

    def context(self):
        return Context(self.checks & 0x3, (self.checks >> 8) & 0xF, tuple(self.local_bases), tuple(self.global_bases))

    def configure(self, config):
        for address, data in config.writes():
            self.write(address, data)

    def response(self, address):
        if self.revision >= 2 and (address & 0xFC) not in MAPPED:
            return SLVERR
        return OKAY

    def read_with_response(self, address):
        """Read data and response of one read. A read during a control reset gets no response (None)."""
        if self.ctrl_in_reset:
            return 0, None
        return self.read(address), self.response(address)

    def read(self, address):
        address &= 0xFC
        if self.ctrl_in_reset:
            return 0
        if address == CAPABILITY:
            return (self.revision << REVISION_SHIFT) | CAPABILITY_FIXED | self.lanes
        if address == CONTROL:
            return self.control
        if address == CHECKS:
            return self.checks
        if address == IRQ_ENABLE:
            return self.irq_enable
        if address == IRQ_STATUS:
            return self.irq_status
        # Sample and clear both fields, so that a later beat counts in the next read
        if address == STRIPES:
            value = (self.flagged_count << 16) | self.status_count
            if self.revision >= 1:
                self.status_count = 0
                self.flagged_count = 0
            return value
        if address == LAST_STATUS:
            return self.last_status & 0xFFFFFFFF
        if address == LAST_TAG:
            return self.last_status >> 32
        if address in LOCAL_BASE:
            return self.local_bases[LOCAL_BASE.index(address)]
        if address in GLOBAL_BASE:
            return self.global_bases[GLOBAL_BASE.index(address)]
        return 0

    def write(self, address, data, strobe=0xF):
        """Apply one write and return its response, or None during a control reset, which drops it."""
        address &= 0xFC
        if self.ctrl_in_reset:
            return None
        byte_mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                byte_mask |= 0xFF << (8 * byte)

        def merge(old, mask):
            return (old & ~(byte_mask & mask)) | (data & byte_mask & mask)

        if address == CONTROL:
            self.control = merge(self.control, CONFIG_VALID)
        elif address == CHECKS:
            self.checks = merge(self.checks, 0x0F03)
        elif address == IRQ_ENABLE:
            self.irq_enable = merge(self.irq_enable, 0x7)
        elif address == IRQ_STATUS:
            self.irq_status &= ~(data & byte_mask & 0x7)
        elif address in LOCAL_BASE:
            index = LOCAL_BASE.index(address)
            self.local_bases[index] = merge(self.local_bases[index], 0xFFFF)
        elif address in GLOBAL_BASE:
            index = GLOBAL_BASE.index(address)
            self.global_bases[index] = merge(self.global_bases[index], 0xFFFF)
        return self.response(address)

    def _irq_event(self, bit):
        if not self.ctrl_in_reset:
            self.irq_status |= bit

    # Stream out

    def _count(self, count):
        if self.revision == 0:
            return (count + 1) & COUNT_MAX
        return min(count + 1, COUNT_MAX)

    def _send_status(self, flags):
        header = self.stripe.header
        status = header.status_word(flags)
        self.output.append(Beat(status, 1, 1))
        self.status_count = self._count(self.status_count)
        if status & 0xFF:
            self.flagged_count = self._count(self.flagged_count)
        self.last_status = status
        self._irq_event(IRQ_DONE)
        if status & 0xFF:
            self._irq_event(IRQ_FLAGGED)

    def _send_slice(self):
        stripe = self.stripe
        decoder = stripe.decoder
        surviving_words = {}
        for index, sector in enumerate(decoder.surviving):
            surviving_words[sector] = stripe.slice_words[WORDS_PER_SLICE * index:WORDS_PER_SLICE * (index + 1)]
        for words in decoder.rebuild_slice(surviving_words):
            self.output.extend(Beat(word) for word in words)

    # Stream in

    def push(self, tdata, tuser=0, tlast=0):
        """Offer one beat; False when the beat waits with s_axis_tready low."""
        tdata &= WORD_MASK
        if self.state == "hunt":
            if not tuser:
                self.discarded += 1
                self._irq_event(IRQ_DISCARD)
                self.accepted += 1
                return True
            if self.ctrl_in_reset or not self.control & CONFIG_VALID:
                return False
            self.stripe = _Stripe(self.context())
            self.state = "header"

        self.accepted += 1
        stripe = self.stripe

        if self.state == "header":
            stripe.header_words.append(tdata)
            stripe.header = Header.from_words(stripe.header_words)
            if len(stripe.header_words) < HEADER_BEATS:
                if tlast:
                    # Report a header cut short with no erasures counted
                    stripe.header = Header.from_words(stripe.header_words[:1])
                    self._end(FLAG_LENGTH)
                return True
            stripe.flags, stripe.decoder = check_header(stripe.header, stripe.context)
            if stripe.flags & ~FLAG_SINGULAR or stripe.header.erasure_count == 0:
                self.state = "flush"
                if tlast:
                    self._end(stripe.flags)
                return True
            survivors = stripe.header.sectors - stripe.header.erasure_count
            stripe.expected_beats = WORDS_PER_SLICE * survivors * stripe.header.slices
            self.state = "data"
            if tlast:
                self._end(stripe.flags | FLAG_LENGTH)
            return True

        if self.state == "flush":
            if tlast:
                self._end(stripe.flags)
            return True

        if self.state == "skip":
            if tlast:
                self.state = "hunt"
                self.stripe = None
            return True

        # Data beat of a stripe that passed the header check
        stripe.beats += 1
        stripe.slice_words.append(tdata)
        if len(stripe.slice_words) == WORDS_PER_SLICE * len(stripe.decoder.surviving):
            if not stripe.decoder.singular:
                self._send_slice()
            stripe.slice_words = []
        if stripe.beats == stripe.expected_beats:
            if tlast:
                self._end(stripe.flags)
            else:
                self._send_status(stripe.flags | FLAG_LENGTH)
                self.state = "skip"
        elif tlast:
            self._end(stripe.flags | FLAG_LENGTH)
        return True

    def _end(self, flags):
        self._send_status(flags)
        self.state = "hunt"
        self.stripe = None

    def run(self, beats):
        """Offer beats in order until one waits; returns the number taken."""
        taken = 0
        for beat in beats:
            if not self.push(*beat):
                break
            taken += 1
        return taken


def run_stream(config, beats):
    model = LrcModel()
    model.configure(config)
    model.run(beats)
    return model


# Stripe building for tests and vectors

def all_checks(rows, context):
    checks = [Check(True, index, row) for row in range(rows) for index in range(context.locals_count)]
    checks += [Check(False, index, -1) for index in range(context.globals_usable)]
    return checks


def encode_stripe(drives, rows, slices, context, rng=None, parity=()):
    """Random stripe words[slice][sector][w] on which every check of the context sums to zero.

    Parity is solved for on the sectors listed in parity first, then on others in random order
    where those do not give full rank.
    """
    rng = rng or random.Random(0)
    sectors = drives * rows
    checks = all_checks(rows, context)
    matrix = [[check_weight(check, sector, drives, context) for sector in range(sectors)] for check in checks]

    # Order the columns, preferred parity positions first
    rest = [sector for sector in range(sectors) if sector not in parity]
    rng.shuffle(rest)
    order = list(parity) + rest

    # Reduce to row echelon form on that column order
    pivots = []
    row_count = len(matrix)
    top = 0
    for column in order:
        if top == row_count:
            break
        pivot = next((row for row in range(top, row_count) if matrix[row][column]), None)
        if pivot is None:
            continue
        matrix[top], matrix[pivot] = matrix[pivot], matrix[top]
        scale = GF.inverse(matrix[top][column])
        matrix[top] = [GF.mul(scale, value) for value in matrix[top]]
        for row in range(row_count):
            factor = matrix[row][column]
            if row != top and factor:
                matrix[row] = [value ^ GF.mul(factor, pivot_value) for value, pivot_value in zip(matrix[row], matrix[top])]
        pivots.append(column)
        top += 1

    pivot_set = set(pivots)
    free = [sector for sector in range(sectors) if sector not in pivot_set]
    terms = [[(matrix[row][sector], sector) for sector in free if matrix[row][sector]] for row in range(len(pivots))]

    # Draw free symbols and solve each pivot symbol
    stripe = []
    for _ in range(slices):
        words = [[0] * WORDS_PER_SLICE for _ in range(sectors)]
        for position in range(WORDS_PER_SLICE):
            for lane_index in range(SYMBOLS_PER_WORD):
                symbols = [0] * sectors
                for sector in free:
                    symbols[sector] = rng.getrandbits(16)
                for row, column in enumerate(pivots):
                    value = 0
                    for coefficient, sector in terms[row]:
                        value ^= GF.mul(coefficient, symbols[sector])
                    symbols[column] = value
                for sector in range(sectors):
                    words[sector][position] |= symbols[sector] << (16 * lane_index)
        stripe.append(words)
    return stripe


def stripe_beats(drives, rows, slices, tag, erased, stripe, header=None):
    """Input beats of a stripe: header, then each slice's surviving sectors."""
    erased_set = set(erased)
    words = list(header) if header is not None else header_words(drives, rows, slices, tag, erased)
    for slice_words in stripe:
        for sector in range(drives * rows):
            if sector not in erased_set:
                words.extend(slice_words[sector])
    beats = [Beat(word) for word in words]
    beats[0] = beats[0]._replace(tuser=1)
    beats[-1] = beats[-1]._replace(tlast=1)
    return beats


def status_word(flags, erasure_count, slices, tag):
    return (flags & 0xFF) | (erasure_count << 8) | ((slices & 0xFFFF) << 16) | ((tag & 0xFFFFFFFF) << 32)


def expected_beats(erased, stripe, tag, flags=0, slices_out=None):
    """Output beats of a rebuilt stripe: the erased sectors' words of each whole slice, then status."""
    slices_out = len(stripe) if slices_out is None else slices_out
    beats = []
    if not flags & ~FLAG_LENGTH:
        for slice_words in stripe[:slices_out]:
            for sector in sorted(erased):
                beats.extend(Beat(word) for word in slice_words[sector])
    beats.append(Beat(status_word(flags, len(erased), len(stripe), tag), 1, 1))
    return beats
