from typing import NamedTuple

SLICES = 8
TAKERS = 256
SLICE_TAKERS = 32
PROVIDERS = 32
PAIRS = 16
SIDES = 2
LEVELS = 4
TIERS = 8

BID = 0
ASK = 1

PRICE_MAX = (1 << 24) - 1
SIZE_MAX = (1 << 20) - 1
RATE_MAX = (1 << 24) - 1
MARKUP_MAX = (1 << 16) - 1
CREDIT_MAX = (1 << 28) - 1
SEQUENCE_MAX = (1 << 6) - 1
RATE_ONE = 1 << 16
NOTIONAL_LIMIT = 1 << 28
NOTIONAL_NONE = (1 << 20) - 1
MANTISSA_LIMIT = 1 << 16

LADDER_BITS = 192
NORMALIZED_BITS = 272
STORED_BITS = 256
FILL_BITS = 64
BOOK_BITS = 224
EVENT_BITS = 256

# ahb responses, as on hresp
OKAY = 0
ERROR = 1

ADDR_ID = 0x0000
ADDR_CONTROL = 0x0004
ADDR_STATUS = 0x0008
ADDR_PARAMS = 0x000C
ADDR_BIST_FAIL = 0x0040
ADDR_RATE = 0x0100
ADDR_MARKUP = 0x0200
ADDR_CREDIT = 0x8000
ID_VALUE = 0x46584147

CONTROL_BIST_START = 1 << 0
CONTROL_FLAG_CHECK = 1 << 1

STATUS_CORE_UP = 1 << 0
STATUS_BIST_BUSY = 1 << 1
STATUS_BIST_DONE = 1 << 2
STATUS_BIST_PASS = 1 << 3
STATUS_CLEAR_BUSY = 1 << 4

BIST_FLAGS_ALL = (1 << 12) - 1

EVENT_LADDER = 0x01
EVENT_FILL = 0x02
EVENT_AHB_WRITE = 0x03
EVENT_AHB_READ = 0x04
EVENT_DRAIN = 0x05
EVENT_END = 0xFF


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def check_range(name, value, limit):
    if not 0 <= value <= limit:
        raise ValueError(f"{name} {value} outside 0..{limit}")


class RawLevel(NamedTuple):
    price: int
    size: int


class Ladder(NamedTuple):
    provider: int
    pair: int
    side: int
    sequence: int
    levels: tuple


class NormLevel(NamedTuple):
    price: int
    size: int
    notional: int


class Normalized(NamedTuple):
    provider: int
    pair: int
    side: int
    sequence: int
    levels: tuple


class BookLevel(NamedTuple):
    price: int
    size: int
    provider: int


class Book(NamedTuple):
    taker: int
    pair: int
    side: int
    sequence: int
    levels: tuple


class CreditEntry(NamedTuple):
    remaining: int
    tier: int
    enable: int


class Fill(NamedTuple):
    taker: int
    provider: int
    notional: int


class Event(NamedTuple):
    kind: int
    payload: int


class CaseMismatch(Exception):
    pass


EMPTY_NORM_LEVEL = NormLevel(0, 0, 0)


# header

def pack_header(provider, pair, side, sequence):
    check_range("provider", provider, PROVIDERS - 1)
    check_range("pair", pair, PAIRS - 1)
    check_range("side", side, 1)
    check_range("sequence", sequence, SEQUENCE_MAX)
    return provider | pair << 5 | side << 9 | sequence << 10


def unpack_header(value):
    return bits(value, 0, 5), bits(value, 5, 4), bits(value, 9, 1), bits(value, 10, 6)


def pad_levels(levels, empty):
    levels = tuple(levels)
    if len(levels) > LEVELS:
        raise ValueError(f"{len(levels)} levels, at most {LEVELS}")
    return levels + (empty,) * (LEVELS - len(levels))


# ladder update, 192 bits

def pack_ladder(provider, pair, side, sequence, levels):
    value = pack_header(provider, pair, side, sequence)
    for index, (price, size) in enumerate(pad_levels(levels, RawLevel(0, 0))):
        check_range("price", price, PRICE_MAX)
        check_range("size", size, SIZE_MAX)
        value |= (price | size << 24) << (16 + 44 * index)
    return value


def unpack_ladder(value):
    check_range("ladder", value, (1 << LADDER_BITS) - 1)
    levels = []
    for index in range(LEVELS):
        level = bits(value, 16 + 44 * index, 44)
        levels.append(RawLevel(bits(level, 0, 24), bits(level, 24, 20)))
    return Ladder(*unpack_header(value), tuple(levels))


# notional

def notional_exact(size, rate):
    return -((-size * rate) >> 16)


def notional_code(notional):
    if notional < 0:
        raise ValueError("negative notional")
    if notional >= NOTIONAL_LIMIT:
        return NOTIONAL_NONE
    exponent = 0
    mantissa = notional
    while mantissa >= MANTISSA_LIMIT:
        exponent += 1
        mantissa = -((-notional) >> exponent)
    return exponent << 16 | mantissa


def notional_value(code):
    return bits(code, 0, 16) << bits(code, 16, 4)


def normalize_level(price, size, rate, rate_valid):
    if size == 0:
        return NormLevel(price, 0, 0)
    if not rate_valid:
        return NormLevel(price, size, NOTIONAL_NONE)
    return NormLevel(price, size, notional_code(notional_exact(size, rate)))


# normalized update, 272 bits

def pack_normalized(provider, pair, side, sequence, levels):
    value = pack_header(provider, pair, side, sequence)
    for index, level in enumerate(pad_levels(levels, EMPTY_NORM_LEVEL)):
        value |= pack_norm_level(*level) << (16 + 64 * index)
    return value


def unpack_normalized(value):
    check_range("normalized update", value, (1 << NORMALIZED_BITS) - 1)
    levels = tuple(unpack_norm_level(bits(value, 16 + 64 * index, 64)) for index in range(LEVELS))
    return Normalized(*unpack_header(value), levels)


def pack_norm_level(price, size, notional):
    check_range("price", price, PRICE_MAX)
    check_range("size", size, SIZE_MAX)
    check_range("notional code", notional, NOTIONAL_NONE)
    return price | size << 24 | notional << 44


def unpack_norm_level(value):
    return NormLevel(bits(value, 0, 24), bits(value, 24, 20), bits(value, 44, 20))


# stored ladder, 256 bits in two 128-bit macro words

def pack_stored(levels):
    value = 0
    for index, level in enumerate(pad_levels(levels, EMPTY_NORM_LEVEL)):
        value |= pack_norm_level(*level) << (64 * index)
    return value


def unpack_stored(value):
    check_range("stored ladder", value, (1 << STORED_BITS) - 1)
    return tuple(unpack_norm_level(bits(value, 64 * index, 64)) for index in range(LEVELS))


def ladder_location(provider, pair, side):
    return provider >> 3, (provider & 7) << 5 | pair << 1 | side


# credit entry and word

def pack_credit(remaining, tier, enable):
    check_range("remaining", remaining, CREDIT_MAX)
    check_range("tier", tier, TIERS - 1)
    check_range("enable", enable, 1)
    return remaining | tier << 28 | enable << 31


def unpack_credit(value):
    check_range("credit entry", value, (1 << 32) - 1)
    return CreditEntry(bits(value, 0, 28), bits(value, 28, 3), bits(value, 31, 1))


def pack_credit_word(even, odd):
    check_range("credit entry", even, (1 << 32) - 1)
    check_range("credit entry", odd, (1 << 32) - 1)
    return even | odd << 32


def unpack_credit_word(value):
    return bits(value, 0, 32), bits(value, 32, 32)


def credit_location(taker, provider):
    local = taker & (SLICE_TAKERS - 1)
    return taker >> 5, provider >> 3, (local >> 1) << 3 | (provider & 7), taker & 1


# fill, 64 bits

def pack_fill(taker, provider, notional, reserved=0):
    check_range("taker", taker, TAKERS - 1)
    check_range("provider", provider, PROVIDERS - 1)
    check_range("notional", notional, CREDIT_MAX)
    check_range("reserved", reserved, (1 << 23) - 1)
    return taker | provider << 8 | notional << 13 | reserved << 41


def unpack_fill(value):
    check_range("fill", value, (1 << FILL_BITS) - 1)
    return Fill(bits(value, 0, 8), bits(value, 8, 5), bits(value, 13, 28))


# book, 224 bits

def pack_book(taker, pair, side, sequence, levels):
    levels = tuple(levels)
    if len(levels) > LEVELS:
        raise ValueError(f"{len(levels)} book levels, at most {LEVELS}")
    check_range("taker", taker, TAKERS - 1)
    check_range("pair", pair, PAIRS - 1)
    check_range("side", side, 1)
    check_range("sequence", sequence, SEQUENCE_MAX)
    value = taker | pair << 8 | side << 12 | len(levels) << 13 | sequence << 16
    for index, (price, size, provider) in enumerate(levels):
        check_range("price", price, PRICE_MAX)
        check_range("size", size, SIZE_MAX)
        check_range("provider", provider, PROVIDERS - 1)
        value |= (price | size << 24 | provider << 44) << (28 + 49 * index)
    return value


def unpack_book(value):
    check_range("book", value, (1 << BOOK_BITS) - 1)
    count = bits(value, 13, 3)
    if count > LEVELS:
        raise ValueError(f"book level count {count}")
    levels = []
    for index in range(count):
        level = bits(value, 28 + 49 * index, 49)
        levels.append(BookLevel(bits(level, 0, 24), bits(level, 24, 20), bits(level, 44, 5)))
    return Book(bits(value, 0, 8), bits(value, 8, 4), bits(value, 12, 1), bits(value, 16, 6), tuple(levels))


# markup

def apply_markup(price, markup, side):
    if side == BID:
        return max(0, price - markup)
    return min(PRICE_MAX, price + markup)


# register addresses

def rate_address(pair):
    check_range("pair", pair, PAIRS - 1)
    return ADDR_RATE + 4 * pair


def markup_address(tier):
    check_range("tier", tier, TIERS - 1)
    return ADDR_MARKUP + 4 * tier


def bist_fail_address(slice_index):
    check_range("slice", slice_index, SLICES - 1)
    return ADDR_BIST_FAIL + 4 * slice_index


def credit_address(taker, provider):
    check_range("taker", taker, TAKERS - 1)
    check_range("provider", provider, PROVIDERS - 1)
    return ADDR_CREDIT + 4 * (taker << 5 | provider)


# case events, 256 bits

def pack_event(kind, payload=0):
    check_range("event kind", kind, 0xFF)
    check_range("event payload", payload, (1 << 248) - 1)
    return kind << 248 | payload


def unpack_event(value):
    check_range("event", value, (1 << EVENT_BITS) - 1)
    return Event(bits(value, 248, 8), bits(value, 0, 248))


def event_ladder(lad_data):
    check_range("ladder", lad_data, (1 << LADDER_BITS) - 1)
    return pack_event(EVENT_LADDER, lad_data)


def event_fill(fil_data):
    check_range("fill", fil_data, (1 << FILL_BITS) - 1)
    return pack_event(EVENT_FILL, fil_data)


def event_ahb_write(haddr, hwdata):
    check_range("haddr", haddr, 0xFFFF)
    check_range("hwdata", hwdata, (1 << 32) - 1)
    return pack_event(EVENT_AHB_WRITE, haddr << 32 | hwdata)


def event_ahb_read(haddr, hrdata):
    check_range("haddr", haddr, 0xFFFF)
    check_range("hrdata", hrdata, (1 << 32) - 1)
    return pack_event(EVENT_AHB_READ, haddr << 32 | hrdata)


def event_drain():
    return pack_event(EVENT_DRAIN)


def event_end():
    return pack_event(EVENT_END)


def event_address_data(payload):
    return bits(payload, 32, 16), bits(payload, 0, 32)


# hex files for $readmemh

def write_hex(path, values, width_bits):
    digits = width_bits // 4
    with open(path, "w", newline="\n") as handle:
        for value in values:
            check_range("hex value", value, (1 << width_bits) - 1)
            handle.write(f"{value:0{digits}x}\n")


def read_hex(path, width_bits):
    digits = width_bits // 4
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if len(text) != digits:
                raise ValueError(f"{path}:{number}: {len(text)} digits, expected {digits}")
            values.append(int(text, 16))
    return values


class FxaggModel:

    def __init__(self, providers_per_cycle=4):
        check_range("providers per cycle", providers_per_cycle, 4)
        if providers_per_cycle < 2:
            raise ValueError("providers per cycle below 2")
        self.providers_per_cycle = providers_per_cycle
        self.reset()

    # core reset, followed by the memory clear
    def reset(self):
        self.rates = [0] * PAIRS
        self.rate_valid = [False] * PAIRS
        self.markups = [0] * TIERS
        self.ladders = [[[(EMPTY_NORM_LEVEL,) * LEVELS for _ in range(SIDES)] for _ in range(PAIRS)]
                        for _ in range(PROVIDERS)]
        self.credit = [[0] * PROVIDERS for _ in range(TAKERS)]
        self.bist_done = False
        self.bist_pass = False
        self.bist_fail = [0] * SLICES

    def write_rate(self, pair, rate):
        check_range("pair", pair, PAIRS - 1)
        check_range("rate", rate, RATE_MAX)
        self.rates[pair] = rate
        self.rate_valid[pair] = rate != 0

    def read_rate(self, pair):
        check_range("pair", pair, PAIRS - 1)
        return self.rate_valid[pair], self.rates[pair]

    def write_markup(self, tier, markup):
        check_range("tier", tier, TIERS - 1)
        check_range("markup", markup, MARKUP_MAX)
        self.markups[tier] = markup

    def read_markup(self, tier):
        check_range("tier", tier, TIERS - 1)
        return self.markups[tier]

    def load_credit(self, taker, provider, entry):
        check_range("taker", taker, TAKERS - 1)
        check_range("provider", provider, PROVIDERS - 1)
        check_range("credit entry", entry, (1 << 32) - 1)
        self.credit[taker][provider] = entry

    def read_credit(self, taker, provider):
        check_range("taker", taker, TAKERS - 1)
        check_range("provider", provider, PROVIDERS - 1)
        return self.credit[taker][provider]

    # applies whatever the enable bit is
    def fill(self, taker, provider, notional):
        check_range("notional", notional, CREDIT_MAX)
        remaining, tier, enable = unpack_credit(self.read_credit(taker, provider))
        self.credit[taker][provider] = pack_credit(max(0, remaining - notional), tier, enable)

    def apply_fill(self, fil_data):
        self.fill(*unpack_fill(fil_data))

    def normalize(self, lad_data):
        ladder = unpack_ladder(lad_data)
        rate = self.rates[ladder.pair]
        valid = self.rate_valid[ladder.pair]
        levels = tuple(normalize_level(price, size, rate, valid) for price, size in ladder.levels)
        return pack_normalized(ladder.provider, ladder.pair, ladder.side, ladder.sequence, levels)

    def stored_ladder(self, provider, pair, side):
        return pack_stored(self.ladders[provider][pair][side])

    def ladder_update(self, lad_data):
        update = unpack_normalized(self.normalize(lad_data))
        self.ladders[update.provider][update.pair][update.side] = update.levels
        return [self.book(taker, update.pair, update.side, update.sequence) for taker in range(TAKERS)]

    def book(self, taker, pair, side, sequence):
        candidates = []
        for provider in range(PROVIDERS):
            remaining, tier, enable = unpack_credit(self.credit[taker][provider])
            if not enable:
                continue
            markup = self.markups[tier]
            for index, (price, size, notional) in enumerate(self.ladders[provider][pair][side]):
                if size == 0 or notional == NOTIONAL_NONE:
                    continue
                if notional_value(notional) > remaining:
                    continue
                marked = apply_markup(price, markup, side)
                rank = -marked if side == BID else marked
                candidates.append((rank, provider, index, BookLevel(marked, size, provider)))
        candidates.sort()
        best = [candidate[3] for candidate in candidates[:LEVELS]]
        return pack_book(taker, pair, side, sequence, best)

    # a flag check forces one miscompare in every macro, and passes when every flag rises
    def bist(self, flag_check=False):
        self.bist_fail = [BIST_FLAGS_ALL if flag_check else 0] * SLICES
        self.bist_done = True
        self.bist_pass = True
        self.ladders = [[[(EMPTY_NORM_LEVEL,) * LEVELS for _ in range(SIDES)] for _ in range(PAIRS)]
                        for _ in range(PROVIDERS)]
        self.credit = [[0] * PROVIDERS for _ in range(TAKERS)]

    def status(self):
        value = STATUS_CORE_UP
        if self.bist_done:
            value |= STATUS_BIST_DONE
        if self.bist_pass:
            value |= STATUS_BIST_PASS
        return value

    def params(self):
        return self.providers_per_cycle | SLICES << 8 | TAKERS << 16

    def ahb(self, haddr, write, wdata=0):
        check_range("haddr", haddr, 0xFFFF)
        check_range("hwdata", wdata, (1 << 32) - 1)
        if haddr & 3:
            return ERROR, 0

        if haddr >= ADDR_CREDIT:
            index = (haddr - ADDR_CREDIT) >> 2
            taker, provider = index >> 5, index & 31
            if write:
                self.load_credit(taker, provider, wdata)
                return OKAY, 0
            return OKAY, self.read_credit(taker, provider)

        if ADDR_RATE <= haddr < ADDR_RATE + 4 * PAIRS:
            pair = (haddr - ADDR_RATE) >> 2
            if write:
                self.write_rate(pair, bits(wdata, 0, 24))
                return OKAY, 0
            valid, rate = self.read_rate(pair)
            return OKAY, int(valid) << 31 | rate

        if ADDR_MARKUP <= haddr < ADDR_MARKUP + 4 * TIERS:
            tier = (haddr - ADDR_MARKUP) >> 2
            if write:
                self.write_markup(tier, bits(wdata, 0, 16))
                return OKAY, 0
            return OKAY, self.read_markup(tier)

        if haddr == ADDR_CONTROL:
            if write and wdata & CONTROL_BIST_START:
                self.bist(flag_check=bool(wdata & CONTROL_FLAG_CHECK))
            return OKAY, 0

        read_only = {
            ADDR_ID: ID_VALUE,
            ADDR_STATUS: self.status(),
            ADDR_PARAMS: self.params(),
        }
        for slice_index in range(SLICES):
            read_only[ADDR_BIST_FAIL + 4 * slice_index] = self.bist_fail[slice_index]
        if haddr in read_only and not write:
            return OKAY, read_only[haddr]
        return ERROR, 0

    # replays a case and returns the books of its ladder updates
    def replay(self, events):
        books = []
        update_pending = False
        for position, value in enumerate(events):
            kind, payload = unpack_event(value)
            if kind == EVENT_END:
                if position != len(events) - 1:
                    raise CaseMismatch(f"event {position}: end before the last event")
                return books
            if kind == EVENT_DRAIN:
                update_pending = False
                continue
            if kind == EVENT_LADDER:
                books.extend(self.ladder_update(bits(payload, 0, LADDER_BITS)))
                update_pending = True
                continue
            if kind not in (EVENT_FILL, EVENT_AHB_WRITE, EVENT_AHB_READ):
                raise CaseMismatch(f"event {position}: unknown kind {kind:#x}")
            if update_pending:
                raise CaseMismatch(f"event {position}: kind {kind} follows a ladder update without a drain")
            if kind == EVENT_FILL:
                self.apply_fill(bits(payload, 0, FILL_BITS))
                continue
            haddr, data = event_address_data(payload)
            if kind == EVENT_AHB_WRITE:
                response, _ = self.ahb(haddr, True, data)
                if response != OKAY:
                    raise CaseMismatch(f"event {position}: write to {haddr:#06x} gets ERROR")
                continue
            response, rdata = self.ahb(haddr, False)
            if response != OKAY or rdata != data:
                raise CaseMismatch(f"event {position}: read of {haddr:#06x} gives {rdata:#010x}, "
                                   f"case expects {data:#010x}")
        raise CaseMismatch("case has no end event")
