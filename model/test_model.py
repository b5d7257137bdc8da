#!/usr/bin/env python3
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fxagg_model as fx

RATE_108 = 70779


def loaded_model(rate=RATE_108, pair=0):
    model = fx.FxaggModel()
    model.write_rate(pair, rate)
    return model


def levels_of(book):
    return [tuple(level) for level in fx.unpack_book(book).levels]


class NotionalCode(unittest.TestCase):

    def test_exact_rounds_up(self):
        self.assertEqual(fx.notional_exact(0, RATE_108), 0)
        self.assertEqual(fx.notional_exact(1, 1), 1)
        self.assertEqual(fx.notional_exact(3, 0x8000), 2)
        self.assertEqual(fx.notional_exact(65536, 65536), 65536)
        self.assertEqual(fx.notional_exact(1_000_000, RATE_108), 1_080_002)

    def test_mantissa_edges(self):
        self.assertEqual(fx.notional_code(0), 0)
        self.assertEqual(fx.notional_code(65535), 0x0FFFF)
        self.assertEqual(fx.notional_code(65536), 0x18000)
        self.assertEqual(fx.notional_code(65537), 0x18001)

    def test_rounding_overflows_mantissa(self):
        # 131071 / 2 rounds up to 65536, which needs one more exponent step
        self.assertEqual(fx.notional_code(131071), 0x28000)
        self.assertEqual(fx.notional_code(131072), 0x28000)
        self.assertEqual(fx.notional_code(131073), 0x28001)

    def test_range_limit(self):
        self.assertEqual(fx.notional_code((1 << 28) - 1), 0xD8000)
        self.assertEqual(fx.notional_value(0xD8000), 1 << 28)
        self.assertEqual(fx.notional_code(1 << 28), fx.NOTIONAL_NONE)
        self.assertEqual(fx.notional_code(1 << 40), fx.NOTIONAL_NONE)

    def test_one_million_at_108(self):
        code = fx.notional_code(1_080_002)
        self.assertEqual(code, 5 << 16 | 33751)
        self.assertEqual(fx.notional_value(code), 1_080_032)

    def test_largest_port_values(self):
        notional = fx.notional_exact(fx.SIZE_MAX, fx.RATE_MAX)
        self.assertEqual(notional, 268_435_185)
        self.assertEqual(fx.notional_code(notional), 0xD8000)

    def test_normalize_level(self):
        self.assertEqual(fx.normalize_level(5, 0, RATE_108, True), (5, 0, 0))
        self.assertEqual(fx.normalize_level(5, 0, 0, False), (5, 0, 0))
        self.assertEqual(fx.normalize_level(5, 7, 0, False), (5, 7, fx.NOTIONAL_NONE))
        self.assertEqual(fx.normalize_level(5, 7, 65536, True), (5, 7, 7))


class Records(unittest.TestCase):

    def test_ladder(self):
        value = fx.pack_ladder(1, 2, 1, 3, [(0xABCDEF, 0x12345)])
        self.assertEqual(value, 0x12345ABCDEF0E41)
        ladder = fx.unpack_ladder(value)
        self.assertEqual(ladder.provider, 1)
        self.assertEqual(ladder.pair, 2)
        self.assertEqual(ladder.side, 1)
        self.assertEqual(ladder.sequence, 3)
        self.assertEqual(ladder.levels, ((0xABCDEF, 0x12345), (0, 0), (0, 0), (0, 0)))
        top = fx.pack_ladder(0, 0, 0, 0, [(0, 0)] * 3 + [(0, fx.SIZE_MAX)])
        self.assertEqual(top >> 172, fx.SIZE_MAX)

    def test_fill(self):
        self.assertEqual(fx.pack_fill(0x12, 3, 1), 0x2312)
        self.assertEqual(fx.pack_fill(255, 31, fx.CREDIT_MAX, 0x7FFFFF), (1 << 64) - 1)
        self.assertEqual(fx.unpack_fill((1 << 64) - 1), (255, 31, fx.CREDIT_MAX))

    def test_credit(self):
        self.assertEqual(fx.pack_credit(1, 7, 1), 0xF0000001)
        self.assertEqual(fx.pack_credit(fx.CREDIT_MAX, 0, 0), 0x0FFFFFFF)
        self.assertEqual(fx.unpack_credit(0xA0000010), (16, 2, 1))
        self.assertEqual(fx.pack_credit_word(0x11, 0x22), 0x22_0000_0011)
        self.assertEqual(fx.unpack_credit_word(0x22_0000_0011), (0x11, 0x22))

    def test_book(self):
        value = fx.pack_book(0x81, 5, 1, 9, [(1, 2, 31)])
        self.assertEqual(value, 0x93581 | 1 << 28 | 2 << 52 | 31 << 72)
        self.assertEqual(value >> 77, 0)
        full = fx.pack_book(0, 0, 0, 0, [(0, 0, 0)] * 3 + [(0, 0, 31)])
        self.assertEqual(full >> 219, 31)
        self.assertEqual(fx.unpack_book(full).levels[3], (0, 0, 31))
        book = fx.unpack_book(value)
        self.assertEqual((book.taker, book.pair, book.side, book.sequence), (0x81, 5, 1, 9))
        self.assertEqual(book.levels, ((1, 2, 31),))

    def test_stored_and_normalized(self):
        self.assertEqual(fx.pack_stored([(1, 2, 3)]), 1 | 2 << 24 | 3 << 44)
        stored = fx.pack_stored([(0, 0, 0)] * 3 + [(0, 0, fx.NOTIONAL_NONE)])
        self.assertEqual(stored >> 236, fx.NOTIONAL_NONE)
        value = fx.pack_normalized(4, 3, 0, 2, [(9, 8, 7)])
        self.assertEqual(value, 4 | 3 << 5 | 2 << 10 | (9 | 8 << 24 | 7 << 44) << 16)
        self.assertEqual(fx.unpack_normalized(value).levels[0], (9, 8, 7))

    def test_locations(self):
        self.assertEqual(fx.ladder_location(13, 5, 1), (1, 171))
        self.assertEqual(fx.credit_location(77, 26), (2, 3, 50, 1))

    def test_events(self):
        self.assertEqual(fx.event_ahb_write(0x8004, 0x12345678), 3 << 248 | 0x8004_12345678)
        self.assertEqual(fx.event_end(), 0xFF << 248)
        self.assertEqual(fx.unpack_event(fx.event_fill(0x2312)), (fx.EVENT_FILL, 0x2312))

    def test_range_checks(self):
        with self.assertRaises(ValueError):
            fx.pack_fill(256, 0, 0)
        with self.assertRaises(ValueError):
            fx.pack_ladder(0, 0, 0, 0, [(1 << 24, 1)])
        with self.assertRaises(ValueError):
            fx.pack_book(0, 0, 0, 0, [(0, 0, 0)] * 5)


class Markup(unittest.TestCase):

    def test_bid_floor(self):
        self.assertEqual(fx.apply_markup(100, 65535, fx.BID), 0)
        self.assertEqual(fx.apply_markup(65535, 65535, fx.BID), 0)
        self.assertEqual(fx.apply_markup(65536, 65535, fx.BID), 1)

    def test_ask_cap(self):
        self.assertEqual(fx.apply_markup(0xFFFF00, 0xFE, fx.ASK), 0xFFFFFE)
        self.assertEqual(fx.apply_markup(0xFFFF00, 0xFF, fx.ASK), 0xFFFFFF)
        self.assertEqual(fx.apply_markup(0xFFFF00, 0xFFFF, fx.ASK), 0xFFFFFF)

    def test_tier_markup_in_book(self):
        model = loaded_model(65536)
        model.write_markup(5, 20)
        model.load_credit(7, 3, fx.pack_credit(1000, 5, 1))
        model.load_credit(8, 3, fx.pack_credit(1000, 0, 1))
        bid = model.ladder_update(fx.pack_ladder(3, 0, fx.BID, 0, [(500, 10)]))
        ask = model.ladder_update(fx.pack_ladder(3, 0, fx.ASK, 1, [(600, 10)]))
        self.assertEqual(levels_of(bid[7]), [(480, 10, 3)])
        self.assertEqual(levels_of(bid[8]), [(500, 10, 3)])
        self.assertEqual(levels_of(ask[7]), [(620, 10, 3)])

    def test_saturated_bids_tie_on_provider(self):
        model = loaded_model(65536)
        model.write_markup(7, fx.MARKUP_MAX)
        for provider in (4, 20):
            model.load_credit(9, provider, fx.pack_credit(1000, 7, 1))
        model.ladder_update(fx.pack_ladder(4, 0, fx.BID, 0, [(10, 1)]))
        books = model.ladder_update(fx.pack_ladder(20, 0, fx.BID, 1, [(50, 2)]))
        self.assertEqual(levels_of(books[9]), [(0, 1, 4), (0, 2, 20)])


class Ordering(unittest.TestCase):

    def setUp(self):
        self.model = loaded_model(65536)
        for provider in range(fx.PROVIDERS):
            self.model.load_credit(0, provider, fx.pack_credit(fx.CREDIT_MAX, 0, 1))

    def test_equal_bids_by_provider(self):
        for provider in (24, 17, 3, 9, 30):
            books = self.model.ladder_update(fx.pack_ladder(provider, 0, fx.BID, 0, [(1000, provider + 1)]))
        self.assertEqual(levels_of(books[0]), [(1000, 4, 3), (1000, 10, 9), (1000, 18, 17), (1000, 25, 24)])

    def test_equal_prices_in_one_ladder_by_level(self):
        books = self.model.ladder_update(fx.pack_ladder(6, 0, fx.ASK, 0, [(900, 1), (900, 2), (901, 3), (901, 4)]))
        self.assertEqual(levels_of(books[0]), [(900, 1, 6), (900, 2, 6), (901, 3, 6), (901, 4, 6)])

    def test_bid_high_first_ask_low_first(self):
        self.model.ladder_update(fx.pack_ladder(1, 0, fx.BID, 0, [(100, 1), (90, 1)]))
        bids = self.model.ladder_update(fx.pack_ladder(2, 0, fx.BID, 1, [(95, 2), (85, 2)]))
        self.model.ladder_update(fx.pack_ladder(1, 0, fx.ASK, 2, [(110, 1), (120, 1)]))
        asks = self.model.ladder_update(fx.pack_ladder(2, 0, fx.ASK, 3, [(105, 2), (115, 2)]))
        self.assertEqual(levels_of(bids[0]), [(100, 1, 1), (95, 2, 2), (90, 1, 1), (85, 2, 2)])
        self.assertEqual(levels_of(asks[0]), [(105, 2, 2), (110, 1, 1), (115, 2, 2), (120, 1, 1)])

    def test_count_and_zero_tail(self):
        books = self.model.ladder_update(fx.pack_ladder(6, 0, fx.BID, 5, [(900, 1), (0, 0), (800, 3)]))
        book = fx.unpack_book(books[0])
        self.assertEqual(len(book.levels), 2)
        self.assertEqual((books[0] >> 13) & 7, 2)
        self.assertEqual(books[0] >> (28 + 2 * 49), 0)

    def test_every_taker_gets_a_book(self):
        self.model.write_rate(3, 65536)
        books = self.model.ladder_update(fx.pack_ladder(6, 3, fx.ASK, 42, [(900, 1)]))
        self.assertEqual(len(books), fx.TAKERS)
        for taker, value in enumerate(books):
            self.assertEqual(value & 0x3FFFFF, taker | 3 << 8 | 1 << 12 | (taker == 0) << 13 | 42 << 16)


class Screen(unittest.TestCase):

    def test_one_million_at_108(self):
        model = fx.FxaggModel()
        self.assertEqual(model.ahb(fx.rate_address(0), True, RATE_108), (fx.OKAY, 0))
        credits = {1: 200_000_000, 2: 1_000_000, 3: 1_080_032, 4: 1_080_031}
        for taker, remaining in credits.items():
            model.ahb(fx.credit_address(taker, 6), True, fx.pack_credit(remaining, 0, 1))
        books = model.ladder_update(fx.pack_ladder(6, 0, fx.BID, 0, [(108000, 1_000_000)]))
        self.assertEqual(levels_of(books[1]), [(108000, 1_000_000, 6)])
        self.assertEqual(levels_of(books[2]), [])
        self.assertEqual(levels_of(books[3]), [(108000, 1_000_000, 6)])
        self.assertEqual(levels_of(books[4]), [])

    def test_dropped_levels(self):
        model = loaded_model(65536)
        model.load_credit(1, 2, fx.pack_credit(fx.CREDIT_MAX, 0, 0))
        model.load_credit(2, 2, fx.pack_credit(0, 0, 1))
        model.load_credit(3, 2, fx.pack_credit(99, 0, 1))
        books = model.ladder_update(fx.pack_ladder(2, 0, fx.BID, 0, [(10, 100), (9, 99), (8, 0)]))
        self.assertEqual(levels_of(books[1]), [])
        self.assertEqual(levels_of(books[2]), [])
        self.assertEqual(levels_of(books[3]), [(9, 99, 2)])

    def test_no_rate(self):
        model = fx.FxaggModel()
        model.load_credit(5, 1, fx.pack_credit(fx.CREDIT_MAX, 0, 1))
        lad = fx.pack_ladder(1, 9, fx.BID, 0, [(10, 1), (9, 0)])
        self.assertEqual(fx.unpack_normalized(model.normalize(lad)).levels[:2], ((10, 1, fx.NOTIONAL_NONE), (9, 0, 0)))
        self.assertEqual(levels_of(model.ladder_update(lad)[5]), [])

    def test_rate_written_zero(self):
        model = loaded_model(65536, pair=9)
        model.ahb(fx.rate_address(9), True, 0)
        self.assertEqual(model.ahb(fx.rate_address(9), False), (fx.OKAY, 0))
        lad = fx.pack_ladder(1, 9, fx.BID, 0, [(10, 1)])
        self.assertEqual(fx.unpack_normalized(model.normalize(lad)).levels[0].notional, fx.NOTIONAL_NONE)

    def test_largest_notional_dropped(self):
        model = loaded_model(fx.RATE_MAX)
        model.load_credit(0, 0, fx.pack_credit(fx.CREDIT_MAX, 0, 1))
        books = model.ladder_update(fx.pack_ladder(0, 0, fx.ASK, 0, [(1, fx.SIZE_MAX), (2, 1)]))
        self.assertEqual(levels_of(books[0]), [(2, 1, 0)])


class Credit(unittest.TestCase):

    def test_fill_floors_at_zero(self):
        model = fx.FxaggModel()
        model.load_credit(40, 7, fx.pack_credit(1000, 6, 1))
        model.apply_fill(fx.pack_fill(40, 7, 400))
        self.assertEqual(model.read_credit(40, 7), fx.pack_credit(600, 6, 1))
        model.apply_fill(fx.pack_fill(40, 7, 600))
        self.assertEqual(model.read_credit(40, 7), fx.pack_credit(0, 6, 1))
        model.apply_fill(fx.pack_fill(40, 7, 1))
        self.assertEqual(model.read_credit(40, 7), fx.pack_credit(0, 6, 1))

    def test_fill_on_disabled_entry(self):
        model = fx.FxaggModel()
        model.load_credit(41, 7, fx.pack_credit(1000, 2, 0))
        model.apply_fill(fx.pack_fill(41, 7, 5000, reserved=0x7FFFFF))
        self.assertEqual(model.read_credit(41, 7), fx.pack_credit(0, 2, 0))

    def test_load_replaces_entry(self):
        model = fx.FxaggModel()
        model.fill(3, 3, 10)
        model.load_credit(3, 3, 0xFFFFFFFF)
        model.fill(3, 3, 5)
        self.assertEqual(model.read_credit(3, 3), 0xFFFFFFFA)


class Registers(unittest.TestCase):

    def setUp(self):
        self.model = fx.FxaggModel()

    def test_read_only(self):
        self.assertEqual(self.model.ahb(0x0000, False), (fx.OKAY, 0x46584147))
        self.assertEqual(self.model.ahb(0x0008, False), (fx.OKAY, 0x1))
        self.assertEqual(self.model.ahb(0x000C, False), (fx.OKAY, 0x01000804))
        self.assertEqual(fx.FxaggModel(2).ahb(0x000C, False), (fx.OKAY, 0x01000802))
        self.assertEqual(self.model.ahb(0x0004, False), (fx.OKAY, 0))
        self.assertEqual(self.model.ahb(0x005C, False), (fx.OKAY, 0))
        for haddr in (0x0000, 0x0008, 0x000C, 0x0040, 0x005C):
            self.assertEqual(self.model.ahb(haddr, True, 1), (fx.ERROR, 0), hex(haddr))

    def test_unmapped_and_misaligned(self):
        for haddr in (0x0010, 0x003C, 0x0060, 0x00FC, 0x0140, 0x01FC, 0x0220, 0x0400, 0x7FFC, 0x0102, 0x8001):
            self.assertEqual(self.model.ahb(haddr, False), (fx.ERROR, 0), hex(haddr))
            self.assertEqual(self.model.ahb(haddr, True, 1), (fx.ERROR, 0), hex(haddr))

    def test_rate(self):
        self.assertEqual(self.model.ahb(0x013C, True, 0xFF123456), (fx.OKAY, 0))
        self.assertEqual(self.model.ahb(0x013C, False), (fx.OKAY, 0x80123456))
        self.assertEqual(self.model.read_rate(15), (True, 0x123456))
        self.model.ahb(0x013C, True, 0xFF000000)
        self.assertEqual(self.model.ahb(0x013C, False), (fx.OKAY, 0))

    def test_markup(self):
        self.model.ahb(0x021C, True, 0xABCD1234)
        self.assertEqual(self.model.ahb(0x021C, False), (fx.OKAY, 0x1234))
        self.assertEqual(self.model.read_markup(7), 0x1234)

    def test_credit(self):
        haddr = 0x8000 + 4 * (77 << 5 | 26)
        self.assertEqual(fx.credit_address(77, 26), haddr)
        self.model.ahb(haddr, True, 0x9ABCDEF0)
        self.assertEqual(self.model.ahb(haddr, False), (fx.OKAY, 0x9ABCDEF0))
        self.assertEqual(self.model.ahb(0xFFFC, False), (fx.OKAY, 0))
        self.assertEqual(self.model.read_credit(77, 26), 0x9ABCDEF0)

    def test_bist(self):
        model = self.model
        model.write_rate(0, 65536)
        model.write_markup(1, 3)
        model.load_credit(0, 0, fx.pack_credit(100, 1, 1))
        model.ladder_update(fx.pack_ladder(0, 0, fx.BID, 0, [(50, 5)]))
        self.assertEqual(model.ahb(0x0004, True, fx.CONTROL_BIST_START), (fx.OKAY, 0))
        self.assertEqual(model.read_credit(0, 0), 0)
        self.assertEqual(fx.unpack_stored(model.stored_ladder(0, 0, fx.BID))[0], (0, 0, 0))
        self.assertEqual(model.read_rate(0), (True, 65536))
        self.assertEqual(model.read_markup(1), 3)
        self.assertEqual(model.ahb(0x0008, False), (fx.OKAY, 0xD))
        model.ahb(0x0004, True, fx.CONTROL_BIST_START | fx.CONTROL_FLAG_CHECK)
        self.assertEqual(model.ahb(0x0008, False), (fx.OKAY, 0xD))
        self.assertEqual(model.ahb(0x0040, False), (fx.OKAY, 0xFFF))
        self.assertEqual(model.ahb(0x0044, False), (fx.OKAY, 0xFFF))
        model.ahb(0x0004, True, fx.CONTROL_FLAG_CHECK)
        self.assertEqual(model.ahb(0x0044, False), (fx.OKAY, 0xFFF))

    def test_reset(self):
        model = self.model
        model.write_rate(0, 65536)
        model.write_markup(1, 3)
        model.load_credit(0, 0, fx.pack_credit(100, 1, 1))
        model.ladder_update(fx.pack_ladder(0, 0, fx.BID, 0, [(50, 5)]))
        model.bist(flag_check=True)
        model.reset()
        self.assertEqual(model.ahb(0x0100, False), (fx.OKAY, 0))
        self.assertEqual(model.read_markup(1), 0)
        self.assertEqual(model.read_credit(0, 0), 0)
        self.assertEqual(model.stored_ladder(0, 0, fx.BID), 0)
        self.assertEqual(model.ahb(0x0008, False), (fx.OKAY, 0x1))
        self.assertEqual(model.ahb(0x0040, False), (fx.OKAY, 0))

    def test_sizing_range(self):
        for width in (1, 5):
            with self.assertRaises(ValueError):
                fx.FxaggModel(width)


class Replay(unittest.TestCase):

    def test_replay_checks_reads(self):
        write = fx.event_ahb_write(fx.credit_address(1, 1), 500)
        fill = fx.event_fill(fx.pack_fill(1, 1, 200))
        good = fx.event_ahb_read(fx.credit_address(1, 1), 300)
        bad = fx.event_ahb_read(fx.credit_address(1, 1), 301)
        self.assertEqual(fx.FxaggModel().replay([write, fill, good, fx.event_end()]), [])
        with self.assertRaises(fx.CaseMismatch):
            fx.FxaggModel().replay([write, fill, bad, fx.event_end()])

    def test_replay_needs_drain_after_update(self):
        ladder = fx.event_ladder(fx.pack_ladder(0, 0, 0, 0, [(1, 1)]))
        fill = fx.event_fill(fx.pack_fill(1, 1, 200))
        books = fx.FxaggModel().replay([ladder, fx.event_drain(), fill, fx.event_end()])
        self.assertEqual(len(books), fx.TAKERS)
        with self.assertRaises(fx.CaseMismatch):
            fx.FxaggModel().replay([ladder, fill, fx.event_end()])
        with self.assertRaises(fx.CaseMismatch):
            fx.FxaggModel().replay([ladder])


if __name__ == "__main__":
    unittest.main()
