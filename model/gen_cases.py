#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fxagg_model as fx

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

# rates in Q8.16
RATE_EURUSD = 70779
RATE_GBPUSD = 83231
RATE_USDJPY = 65536

EURUSD = 0
GBPUSD = 1
USDJPY = 2
NO_RATE_PAIR = 7


class Case:

    def __init__(self, name):
        self.name = name
        self.model = fx.FxaggModel()
        self.events = []
        self.books = []
        self.updates = 0
        self.sequence = 0
        self.last_kind = None

    def add(self, value):
        kind = fx.unpack_event(value).kind
        ladder_now = kind == fx.EVENT_LADDER
        ladder_before = self.last_kind == fx.EVENT_LADDER
        if self.last_kind not in (None, fx.EVENT_DRAIN) and ladder_now != ladder_before:
            self.events.append(fx.event_drain())
        self.events.append(value)
        self.last_kind = kind

    def write(self, haddr, wdata):
        response, _ = self.model.ahb(haddr, True, wdata)
        assert response == fx.OKAY, f"{self.name}: write to {haddr:#06x} refused"
        self.add(fx.event_ahb_write(haddr, wdata))

    def read(self, haddr):
        response, rdata = self.model.ahb(haddr, False)
        assert response == fx.OKAY, f"{self.name}: read of {haddr:#06x} refused"
        self.add(fx.event_ahb_read(haddr, rdata))
        return rdata

    def rate(self, pair, rate):
        self.write(fx.rate_address(pair), rate)

    def markup(self, tier, markup):
        self.write(fx.markup_address(tier), markup)

    def credit(self, taker, provider, remaining, tier=0, enable=1):
        self.write(fx.credit_address(taker, provider), fx.pack_credit(remaining, tier, enable))

    def check_credit(self, taker, provider):
        return self.read(fx.credit_address(taker, provider))

    def fill(self, taker, provider, notional, reserved=0):
        value = fx.pack_fill(taker, provider, notional, reserved)
        self.model.apply_fill(value)
        self.add(fx.event_fill(value))

    def update(self, provider, pair, side, levels):
        value = fx.pack_ladder(provider, pair, side, self.sequence, levels)
        self.sequence = (self.sequence + 1) & fx.SEQUENCE_MAX
        self.books.extend(self.model.ladder_update(value))
        self.updates += 1
        self.add(fx.event_ladder(value))

    def finish(self):
        if self.last_kind != fx.EVENT_DRAIN:
            self.events.append(fx.event_drain())
        self.events.append(fx.event_end())
        return self


def case_basic():
    case = Case("basic")
    chance = random.Random(1)

    case.rate(EURUSD, RATE_EURUSD)
    case.rate(GBPUSD, RATE_GBPUSD)
    case.rate(USDJPY, RATE_USDJPY)
    for tier, markup in enumerate((0, 5, 20, 100, 0, 0, 0, 250)):
        case.markup(tier, markup)

    takers = (3, 4, 35, 66, 97, 130, 161, 192, 255)
    providers = (0, 5, 9, 14, 18, 23, 27, 31)
    for taker in takers:
        for provider in providers:
            enable = int(chance.random() < 0.85)
            remaining = chance.randrange(0, 3_000_000)
            case.credit(taker, provider, remaining, chance.randrange(fx.TIERS), enable)

    case.read(fx.rate_address(GBPUSD))
    case.read(fx.markup_address(3))
    case.check_credit(97, 14)

    def ladder(best, step):
        levels = []
        price = best
        for _ in range(fx.LEVELS):
            levels.append((price, chance.randrange(1, 1_000_000)))
            price += step * chance.randrange(1, 6)
        return levels

    case.update(5, EURUSD, fx.BID, ladder(108120, -1))
    case.update(9, EURUSD, fx.BID, ladder(108122, -2))
    case.update(18, EURUSD, fx.ASK, ladder(108125, 1))
    return case.finish()


def case_screen_limits():
    case = Case("screen_limits")
    case.rate(EURUSD, RATE_EURUSD)
    case.rate(USDJPY, RATE_USDJPY)
    case.markup(3, 100)
    case.markup(7, fx.MARKUP_MAX)

    # EUR 1,000,000 at 1.08 is coded as 33751 << 5 = 1,080,032
    million = fx.notional_value(fx.notional_code(fx.notional_exact(1_000_000, RATE_EURUSD)))
    providers = (0, 1, 2, 8, 16, 24)
    limits = (
        (10, 200_000_000, 0, 1),
        (11, 1_000_000, 0, 1),
        (44, million, 0, 1),
        (45, million - 1, 0, 1),
        (46, million, 3, 1),
        (130, 0, 0, 1),
        (200, fx.CREDIT_MAX, 0, 0),
        (254, fx.CREDIT_MAX, 0, 1),
        (255, fx.CREDIT_MAX, 7, 1),
    )
    for taker, remaining, tier, enable in limits:
        for provider in providers:
            case.credit(taker, provider, remaining, tier, enable)

    # only the two small far levels pass, and both bids floor at zero
    case.credit(253, 8, 20, 7)
    case.credit(253, 16, 20, 7)

    # fills against provider 1: larger than remaining, equal to it, on a disabled entry
    for provider in providers:
        case.credit(77, provider, 200_000_000)
        case.credit(78, provider, 200_000_000)
    case.credit(77, 1, 500_000)
    case.credit(78, 1, million)
    case.fill(77, 1, 2_000_000)
    case.fill(78, 1, million)
    case.fill(200, 1, 1_000)
    case.check_credit(77, 1)
    case.check_credit(78, 1)
    case.check_credit(200, 1)
    case.check_credit(254, 24)

    # equal best prices from five providers, arriving out of provider order
    case.update(1, EURUSD, fx.BID, ((108010, 1_000_000), (108005, 200_000), (108000, 900_000), (107990, 50_000)))
    case.update(24, EURUSD, fx.BID, ((108010, 500_000), (108008, 500_000), (0, 0), (0, 0)))
    case.update(16, EURUSD, fx.BID, ((108010, 300_000), (108001, 20_000), (107000, 1_048_575), (50, 10)))
    case.update(8, EURUSD, fx.BID, ((108010, 400_000), (108009, 100_000), (108009, 100_000), (10, 5)))
    case.update(2, EURUSD, fx.BID, ((108010, 100_000), (108010, 100_000), (108004, 70_000), (0, 0)))

    # no rate loaded since reset, and ask prices at the top of the range
    case.update(0, NO_RATE_PAIR, fx.BID, ((150000, 1), (149000, 1_000), (148000, 100_000), (147000, 1_048_575)))
    case.update(24, USDJPY, fx.ASK, ((0xFFFF00, 10), (0xFFFF80, 20), (0xFFFFF0, 30), (fx.PRICE_MAX, 40)))
    return case.finish()


def case_fills_loads():
    case = Case("fills_loads")
    case.rate(GBPUSD, RATE_GBPUSD)
    case.markup(1, 7)
    case.markup(2, 30)

    # takers 20 and 21 share one credit word per provider
    case.credit(20, 3, 1_000_000, 1)
    case.credit(21, 3, 2_000_000, 2)
    case.credit(20, 30, 900_000, 1)
    case.credit(21, 30, 400_000, 2)
    case.credit(150, 30, 5_000_000, 0)
    case.credit(150, 3, 5_000_000, 0)
    case.credit(151, 30, 300_000, 0, enable=0)
    case.credit(99, 12, 800_000, 1)
    case.credit(99, 3, 800_000, 1)

    case.fill(20, 3, 300_000)
    case.fill(21, 3, 100_000)
    case.fill(21, 3, 50_000)
    case.check_credit(20, 3)
    case.check_credit(21, 3)
    case.credit(20, 3, 400_000, 1)
    case.fill(20, 3, 100_000)
    case.check_credit(20, 3)
    case.fill(151, 30, 1_000_000)
    case.check_credit(151, 30)
    case.fill(99, 3, 50_000, reserved=0x7FFFFF)
    case.check_credit(99, 3)

    case.update(3, GBPUSD, fx.ASK, ((127010, 150_000), (127012, 230_000), (127015, 236_000), (127020, 700_000)))

    case.fill(20, 3, 110_000)
    case.fill(21, 30, 400_000)
    case.fill(150, 3, 4_700_000)
    case.check_credit(20, 3)
    case.check_credit(21, 30)
    case.credit(21, 30, 600_000, 2)
    case.fill(21, 30, 50_000)
    case.check_credit(21, 30)
    case.check_credit(150, 3)
    case.credit(151, 30, 300_000, 0)

    case.update(30, GBPUSD, fx.ASK, ((127008, 400_000), (127011, 100_000), (127013, 236_000), (127030, 1_000_000)))
    case.check_credit(21, 3)
    return case.finish()


CASES = (case_basic, case_screen_limits, case_fills_loads)


def write_cases(directory):
    directory.mkdir(parents=True, exist_ok=True)
    for build in CASES:
        case = build()
        fx.write_hex(directory / f"{case.name}.events.hex", case.events, fx.EVENT_BITS)
        fx.write_hex(directory / f"{case.name}.books.hex", case.books, fx.BOOK_BITS)
        print(f"{case.name}: {len(case.events)} events, {case.updates} updates, {len(case.books)} books")


def check_cases(directory):
    failures = 0
    names = sorted(path.name[:-len(".events.hex")] for path in directory.glob("*.events.hex"))
    expected_names = sorted(build().name for build in CASES)
    if names != expected_names:
        print(f"cases in {directory}: {names}, expected {expected_names}")
        failures += 1
    for name in names:
        try:
            events = fx.read_hex(directory / f"{name}.events.hex", fx.EVENT_BITS)
            books = fx.read_hex(directory / f"{name}.books.hex", fx.BOOK_BITS)
            updates = sum(fx.unpack_event(value).kind == fx.EVENT_LADDER for value in events)
            if len(books) != fx.TAKERS * updates:
                raise fx.CaseMismatch(f"{len(books)} books for {updates} updates")
            replayed = fx.FxaggModel().replay(events)
            for position, (expected, actual) in enumerate(zip(books, replayed)):
                book = fx.unpack_book(expected)
                if book.taker != position % fx.TAKERS:
                    raise fx.CaseMismatch(f"book {position} is for taker {book.taker}")
                if expected != actual:
                    raise fx.CaseMismatch(f"book {position} differs from the model")
        except (ValueError, fx.CaseMismatch) as error:
            print(f"{name}: FAIL {error}")
            failures += 1
            continue
        print(f"{name}: ok, {len(events)} events, {updates} updates, {len(books)} books")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Write or check the cases in tests/cases.")
    parser.add_argument("directory", type=Path, nargs="?", default=CASES_DIR)
    parser.add_argument("--check", action="store_true", help="replay the files through the model")
    arguments = parser.parse_args()
    if arguments.check:
        return 0 if check_cases(arguments.directory) else 1
    write_cases(arguments.directory)
    return 0


if __name__ == "__main__":
    sys.exit(main())
