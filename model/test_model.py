"""Self-checks of the reference model against hand-worked pricing and register values."""

import filecmp
import os
import subprocess
import sys
import tempfile
import unittest

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
REPO_DIR = os.path.dirname(MODEL_DIR)
sys.path.insert(0, MODEL_DIR)

from seamount_model import (  # noqa: E402
    ASK, BID, BOOK, DEFINITION, LADDER, STAGING, STATUS, TRIGGER,
    Level, Seamount, book_address, book_update, commit, config_read, config_write,
    decode_quote, definition_address, definition_words, ladder_address, leg, run_stream,
    trigger_address,
)

# instruments, one group per product
CRUDE = 0
CRUDE_NEXT = 1
RBOB = 16
HEATING_OIL = 32
POWER = 48


class Stream(list):
    """Beats under construction, with the trigger entries written so far."""

    def __init__(self):
        super().__init__()
        self.triggers = {}

    def ladder(self, instrument, side, levels):
        for k, (price, quantity) in enumerate(levels):
            self.append(book_update(instrument, side, k, price, quantity))

    def both_sides(self, instrument, levels):
        self.ladder(instrument, BID, levels)
        self.ladder(instrument, ASK, levels)

    def define(self, spread, legs, lot_multiple, tick_divisor):
        for instrument in sorted({(bits >> 1) & 0x3F for bits in legs}):
            for side in (BID, ASK):
                address = trigger_address(instrument, side)
                self.triggers[address] = self.triggers.get(address, 0) | (1 << spread)
                self.append(config_write(TRIGGER, address, self.triggers[address]))
        for word, data in enumerate(definition_words(legs, lot_multiple, tick_divisor)):
            self.append(config_write(STAGING, word, data))
        self.append(commit(spread))


def levels(packet):
    """(bid levels, ask levels) of a quote packet, None where a level does not exist."""
    decoded = [decode_quote(beat) for beat in packet]
    return [beat["bid"] for beat in decoded], [beat["ask"] for beat in decoded]


def priced(spread, beats):
    quotes, _, hazards = run_stream(beats)
    assert not hazards, hazards
    return levels(quotes[spread])


CRACK_321 = [leg(CRUDE, True, 3, 300), leg(RBOB, False, 2, 84), leg(HEATING_OIL, False, 1, 42)]
TOP = (1 << 31) - 1
BOTTOM = -(1 << 31)


class CrackPricing(unittest.TestCase):

    def test_specification_example(self):
        beats = Stream()
        beats.both_sides(CRUDE, [(8000, 30)])
        beats.both_sides(RBOB, [(25000, 20)])
        beats.both_sides(HEATING_OIL, [(26000, 10)])
        beats.define(0, CRACK_321, 1, 300)
        bids, asks = priced(0, beats)
        self.assertEqual(bids, [Level(2640, 10, False), None, None, None])
        self.assertEqual(asks, [Level(2640, 10, False), None, None, None])

    def test_sell_legs_read_the_opposite_side(self):
        beats = Stream()
        beats.ladder(CRUDE, BID, [(7999, 30)])
        beats.ladder(CRUDE, ASK, [(8001, 30)])
        beats.ladder(RBOB, BID, [(25000, 20)])
        beats.ladder(RBOB, ASK, [(25001, 20)])
        beats.ladder(HEATING_OIL, BID, [(26000, 10)])
        beats.ladder(HEATING_OIL, ASK, [(26001, 10)])
        beats.define(0, CRACK_321, 1, 300)
        bids, asks = priced(0, beats)

        # bid 2,100,000 + 1,092,000 - 2,400,300, ask 2,100,084 + 1,092,042 - 2,399,700
        self.assertEqual(bids[0], Level(2639, 10, False))
        self.assertEqual(asks[0], Level(2642, 10, False))

    def test_sub_lot_levels_are_folded(self):
        beats = Stream()
        beats.ladder(CRUDE, ASK, [(8000, 2), (8001, 4), (8002, 3), (8003, 3)])
        beats.ladder(CRUDE, BID, [(7999, 2), (7998, 4), (7997, 3), (7996, 3)])
        beats.ladder(RBOB, BID, [(25000 - k, 10) for k in range(4)])
        beats.ladder(RBOB, ASK, [(25001 + k, 10) for k in range(4)])
        beats.ladder(HEATING_OIL, BID, [(26000 - k, 1) for k in range(4)])
        beats.ladder(HEATING_OIL, ASK, [(26001 + k, 1) for k in range(4)])
        beats.define(0, CRACK_321, 1, 300)
        bids, asks = priced(0, beats)

        # Crude folds to 0, 2, 1, 1 lots, so its level 0 is skipped and four single lots come out.
        self.assertEqual([level.quantity for level in bids], [1, 1, 1, 1])
        self.assertEqual([level.price for level in bids], [2639, 2638, 2637, 2636])
        self.assertEqual([level.quantity for level in asks], [1, 1, 1, 1])
        self.assertEqual([level.price for level in asks], [2643, 2643, 2644, 2645])

    def test_sum_on_a_tick_rounds_to_it_on_both_sides(self):
        beats = Stream()
        beats.both_sides(CRUDE, [(8000, 30)])
        beats.both_sides(RBOB, [(25000, 20)])
        beats.both_sides(HEATING_OIL, [(30000, 10)])
        beats.define(0, CRACK_321, 1, 100)
        bids, asks = priced(0, beats)
        self.assertEqual(bids[0], Level(9600, 10, False))
        self.assertEqual(asks[0], Level(9600, 10, False))

    def test_exact_tick_at_largest_weights(self):
        beats = Stream()
        beats.both_sides(CRUDE, [(12345, 5), (2345, 5)])
        beats.both_sides(CRUDE_NEXT, [(2345, 10), (12345, 10)])
        beats.define(3, [leg(CRUDE, False, 1, 65535), leg(CRUDE_NEXT, True, 1, 65535)], 1, 65535)
        bids, asks = priced(3, beats)
        self.assertEqual(bids, [Level(10000, 5, False), Level(0, 5, False), None, None])
        self.assertEqual(asks, [Level(10000, 5, False), Level(0, 5, False), None, None])

    def test_negative_sums_round_down_for_bid_and_up_for_ask(self):
        beats = Stream()
        beats.both_sides(POWER, [(-150, 4), (-200, 4), (-201, 4)])
        beats.define(7, [leg(POWER, False, 1, 1)], 1, 100)
        bids, asks = priced(7, beats)
        self.assertEqual(bids, [Level(-2, 4, False), Level(-2, 4, False), Level(-3, 4, False), None])
        self.assertEqual(asks, [Level(-1, 4, False), Level(-2, 4, False), Level(-2, 4, False), None])

    def test_equal_rounded_prices_are_both_reported(self):
        beats = Stream()
        beats.both_sides(CRUDE, [(8000, 90)])
        beats.both_sides(RBOB, [(25000, 2), (24999, 2)])
        beats.both_sides(HEATING_OIL, [(30045, 50)])
        beats.define(4, CRACK_321, 1, 100)
        bids, asks = priced(4, beats)

        # 9618.90 and 9618.06
        self.assertEqual(bids, [Level(9618, 1, False), Level(9618, 1, False), None, None])
        self.assertEqual(asks, [Level(9619, 1, False), Level(9619, 1, False), None, None])


class LadderShapes(unittest.TestCase):

    def condor_ladders(self, beats, first, second, third, fourth):
        beats.ladder(first, BID, [(7000, 5), (6999, 5)])
        beats.ladder(second, ASK, [(7010, 3), (7011, 10)])
        beats.ladder(third, ASK, [(7020, 4), (7021, 4)])
        beats.ladder(fourth, BID, [(7030, 10), (7029, 10)])
        beats.ladder(second, BID, [(7009, 8)])
        beats.ladder(third, BID, [(7019, 8)])
        beats.ladder(fourth, ASK, [(7031, 8)])

    def condor(self, instruments):
        beats = Stream()
        self.condor_ladders(beats, *instruments)
        first, second, third, fourth = instruments
        legs = [leg(first, False, 1, 1), leg(second, True, 1, 1), leg(third, True, 1, 1), leg(fourth, False, 1, 1)]
        beats.define(15, legs, 1, 1)
        return priced(15, beats)

    def test_four_legs_in_one_group(self):
        bids, asks = self.condor([1, 2, 3, 4])
        self.assertEqual(bids, [Level(0, 3, False), Level(-1, 1, False), Level(-2, 1, False), Level(-3, 3, False)])

        # the first leg has an empty ask ladder, so the ask side has no levels
        self.assertEqual(asks, [None] * 4)

    def test_four_legs_in_four_groups(self):
        bids, asks = self.condor([1, 18, 35, 52])
        self.assertEqual(bids, [Level(0, 3, False), Level(-1, 1, False), Level(-2, 1, False), Level(-3, 3, False)])
        self.assertEqual(asks, [None] * 4)

    def test_late_start_after_three_skipped_levels(self):
        beats = Stream()
        beats.both_sides(CRUDE, [(8000, 3), (8001, 3), (8002, 3), (8003, 5)])
        beats.both_sides(HEATING_OIL, [(26001, 100)] * 4)
        beats.define(9, [leg(CRUDE, False, 2, 100), leg(HEATING_OIL, True, 1, 42)], 5, 100)
        bids, asks = priced(9, beats)

        # Ten contracts per lot turn 3, 6, 9, 14 into 0, 0, 0, 1 lots: 800,300 - 1,092,042.
        self.assertEqual(bids, [Level(-2918, 1, False), None, None, None])
        self.assertEqual(asks, [Level(-2917, 1, False), None, None, None])

    def test_empty_level_ends_the_leg(self):
        beats = Stream()
        beats.both_sides(CRUDE, [(8000, 4), (8001, 0), (8002, 5), (8003, 0)])
        beats.both_sides(CRUDE_NEXT, [(7900, 10)])
        beats.define(10, [leg(CRUDE, False, 3, 1), leg(CRUDE_NEXT, True, 1, 1)], 1, 1)
        bids, asks = priced(10, beats)
        self.assertEqual(bids, [Level(100, 1, False), None, None, None])
        self.assertEqual(asks, [Level(100, 1, False), None, None, None])

    def test_saturation_high_and_low(self):
        beats = Stream()
        beats.both_sides(CRUDE, [(TOP, 1), (TOP, 1)])
        beats.both_sides(CRUDE_NEXT, [(1, 1), (0, 1)])
        beats.both_sides(RBOB, [(1, 1), (2, 1)])
        beats.define(11, [leg(CRUDE, False, 1, 1), leg(CRUDE_NEXT, False, 1, 1)], 1, 1)
        beats.define(12, [leg(CRUDE, True, 1, 1), leg(RBOB, True, 1, 1)], 1, 1)
        quotes, _, hazards = run_stream(beats)
        self.assertEqual(hazards, [])

        bids, asks = levels(quotes[11])
        self.assertEqual(bids, [Level(TOP, 1, True), Level(TOP, 1, False), None, None])
        self.assertEqual(asks, [Level(TOP, 1, True), Level(TOP, 1, False), None, None])
        bids, asks = levels(quotes[12])
        self.assertEqual(bids, [Level(BOTTOM, 1, False), Level(BOTTOM, 1, True), None, None])
        self.assertEqual(asks, [Level(BOTTOM, 1, False), Level(BOTTOM, 1, True), None, None])

    def test_half_tick_saturates_one_side_only(self):
        beats = Stream()
        beats.both_sides(CRUDE, [(TOP, 1)])
        beats.both_sides(CRUDE_NEXT, [(1, 1)])
        beats.define(11, [leg(CRUDE, False, 1, 2), leg(CRUDE_NEXT, False, 1, 1)], 1, 2)
        beats.define(12, [leg(CRUDE, True, 1, 2), leg(CRUDE_NEXT, True, 1, 3)], 1, 2)
        quotes, _, hazards = run_stream(beats)
        self.assertEqual(hazards, [])

        # (2^32 - 1) / 2 and -(2^32 + 1) / 2
        bids, asks = levels(quotes[11])
        self.assertEqual((bids[0], asks[0]), (Level(TOP, 1, False), Level(TOP, 1, True)))
        bids, asks = levels(quotes[12])
        self.assertEqual((bids[0], asks[0]), (Level(BOTTOM, 1, True), Level(BOTTOM, 1, False)))


class Definitions(unittest.TestCase):

    def commit_and_read(self, legs, lot_multiple, tick_divisor):
        beats = Stream()
        beats.both_sides(CRUDE, [(8000, 10)] * 4)
        beats.both_sides(RBOB, [(25000, 10)] * 4)
        beats.define(20, legs, lot_multiple, tick_divisor)
        beats.append(config_read(DEFINITION, definition_address(20, 3), 0x5A))
        beats.append(config_read(STATUS, 0, 0x5B))
        quotes, responses, _ = run_stream(beats)
        return levels(quotes[20]), [response & ((1 << 64) - 1) for response in responses]

    def test_priceable_word3(self):
        (bids, asks), data = self.commit_and_read([leg(CRUDE, True, 1, 100), leg(RBOB, False, 1, 42)], 1, 300)
        self.assertEqual(data, [(1 << 63) | 3752999689475, 1])

        # 1,050,000 - 800,000 over 300
        self.assertEqual(bids, [Level(833, 10, False)] * 4)
        self.assertEqual(asks, [Level(834, 10, False)] * 4)

    def check_unpriceable(self, legs, lot_multiple, tick_divisor, reciprocal):
        (bids, asks), data = self.commit_and_read(legs, lot_multiple, tick_divisor)
        self.assertEqual(bids, [None] * 4)
        self.assertEqual(asks, [None] * 4)
        self.assertEqual(data, [reciprocal, (1 << 16) | 1])

    def test_no_valid_leg(self):
        self.check_unpriceable([leg(CRUDE, True, 1, 100, valid=False)], 1, 100, 11258999068426)

    def test_ratio_zero_on_a_valid_leg(self):
        self.check_unpriceable([leg(CRUDE, True, 1, 100), leg(RBOB, False, 0, 42)], 1, 100, 11258999068426)

    def test_lot_multiple_zero(self):
        self.check_unpriceable([leg(CRUDE, True, 1, 100), leg(RBOB, False, 1, 42)], 0, 100, 11258999068426)

    def test_tick_divisor_zero(self):
        self.check_unpriceable([leg(CRUDE, True, 1, 100), leg(RBOB, False, 1, 42)], 1, 0, 0)

    def test_unpriceable_quote_has_only_level_indexes(self):
        beats = Stream()
        beats.define(33, [leg(CRUDE, True, 1, 100)], 0, 100)
        quotes, _, _ = run_stream(beats)
        self.assertEqual(quotes[33], [(8 << 124) | (33 << 118) | (k << 116) for k in range(4)])

    def test_staging_reused_for_a_second_spread(self):
        words = definition_words([leg(CRUDE, True, 1, 100), leg(RBOB, False, 1, 42)], 1, 100)
        beats = [config_write(STAGING, word, data) for word, data in enumerate(words)]
        beats.append(commit(40))
        beats.append(config_write(STAGING, 2, (50 << 8) | 2))
        beats.append(commit(41))
        beats += [config_read(DEFINITION, definition_address(spread, word), word)
                  for spread in (40, 41) for word in range(4)]
        beats += [config_read(STAGING, word, 0) for word in range(3)]
        _, responses, _ = run_stream(beats)
        data = [beat & ((1 << 64) - 1) for beat in responses]
        self.assertEqual(data[0:3], words)
        self.assertEqual(data[3], (1 << 63) | 11258999068426)
        self.assertEqual(data[4:7], words[:2] + [(50 << 8) | 2])
        self.assertEqual(data[7], (1 << 63) | 22517998136852)
        self.assertEqual(data[8:11], words[:2] + [(50 << 8) | 2])


class Registers(unittest.TestCase):

    def test_response_encoding(self):
        beats = [book_update(37, ASK, 9, -5, 123456), config_read(LADDER, ladder_address(37, ASK, 9), 0xC3)]
        _, responses, _ = run_stream(beats)
        self.assertEqual(responses, [0x904B9C30000000000001E240FFFFFFFB])

    def test_quote_encoding(self):
        beats = Stream()
        beats.ladder(POWER, BID, [(-1, 3)])
        beats.ladder(POWER, ASK, [(2, 4)])
        beats.define(5, [leg(POWER, False, 1, 1)], 1, 1)
        quotes, _, _ = run_stream(beats)
        self.assertEqual(quotes[5][0], 0x814CFFFFFFFF00000300000002000004)
        self.assertEqual(quotes[5][1], 0x81500000000000000000000000000000)

    def test_bad_accesses(self):
        beats = [
            config_write(LADDER, 0, 1),
            config_write(DEFINITION, 0, 1),
            config_write(BOOK, 0, 1),
            config_write(STATUS, 0, 1),
            config_write(TRIGGER, 128, 1),
            config_write(STAGING, 3, 1),
            config_read(LADDER, 2048, 1),
            config_read(DEFINITION, 256, 2),
            config_read(BOOK, 512, 3),
            config_read(STATUS, 2, 4),
            config_read(6, 0, 5),
            config_read(15, 0, 6),
            config_write(9, 0, 7),
            config_read(STATUS, 0, 7),
            config_read(STAGING, 0, 8),
            config_read(TRIGGER, 0, 9),
        ]
        _, responses, _ = run_stream(beats)
        self.assertEqual([response >> 64 & 1 for response in responses], [1, 1, 1, 1, 1, 1, 0, 0, 0])
        self.assertEqual([response & ((1 << 64) - 1) for response in responses], [0] * 6 + [13 << 48, 0, 0])
        self.assertEqual(responses[5] >> 100, (9 << 24) | (15 << 20) | 6)

    def test_dropped_beats_counter_saturates(self):
        block = Seamount()
        for beat in range(65540):
            block.apply((5 + beat % 11) << 124)
        block.apply(config_read(STATUS, 0, 0))
        self.assertEqual(block.responses[0] & ((1 << 64) - 1), 0xFFFF << 32)

    def test_book_and_packet_count_after_idle(self):
        beats = Stream()
        beats.define(2, [leg(CRUDE, False, 1, 1)], 1, 1)
        beats.define(3, [leg(CRUDE, False, 1, 1)], 0, 1)
        beats.ladder(CRUDE, BID, [(10, 1)])
        beats.append(config_read(BOOK, book_address(BID, 2, 0), 0))
        beats.append(config_read(STATUS, 1, 0))
        _, responses, hazards = run_stream(beats)
        self.assertEqual(responses[0] & ((1 << 64) - 1), (1 << 56) | (1 << 32) | 10)
        self.assertEqual(responses[1] & ((1 << 64) - 1), 4)
        self.assertEqual(len(hazards), 2)


class Scheduling(unittest.TestCase):

    def test_round_robin_from_last_dispatched(self):
        block = Seamount()
        for spread in (9, 5, 2):
            block.apply(commit(spread))
        block.run_engine()
        for spread in (1, 3, 10, 9):
            block.apply(commit(spread))
        block.run_engine()
        order = [decode_quote(packet[0])["spread"] for packet in block.packets]
        self.assertEqual(order, [2, 5, 9, 10, 1, 3, 9])

    def test_triggers_by_side_and_level(self):
        block = Seamount()
        block.apply(config_write(TRIGGER, trigger_address(CRUDE, ASK), (1 << 63) | (1 << 4)))
        block.apply(book_update(CRUDE, BID, 0, 8000, 5))
        self.assertEqual(block.pending, 0)
        block.apply(book_update(CRUDE, ASK, 4, 8000, 5))
        block.apply(book_update(CRUDE, ASK, 15, 8000, 5))
        self.assertEqual(block.pending, 0)
        block.apply(book_update(CRUDE, ASK, 3, 8000, 5))
        self.assertEqual(block.pending, (1 << 63) | (1 << 4))

    def test_untriggered_change_is_a_hazard(self):
        beats = Stream()
        beats.ladder(CRUDE, BID, [(8000, 5)])
        beats.define(6, [leg(CRUDE, False, 1, 1)], 1, 1)
        beats.append(config_write(TRIGGER, trigger_address(CRUDE, BID), 0))
        beats.ladder(CRUDE, BID, [(8001, 5)])
        _, _, hazards = run_stream(beats)
        self.assertEqual(hazards, ["spread 6 changed without being set pending again"])

        beats.ladder(CRUDE, ASK, [(8001, 5)])
        _, _, hazards = run_stream(beats)
        self.assertEqual(hazards, [])


class GeneratedCases(unittest.TestCase):

    def generate(self, directory, hash_seed):
        environment = dict(os.environ, PYTHONHASHSEED=str(hash_seed))
        subprocess.run([sys.executable, os.path.join(MODEL_DIR, "gen_cases.py"), directory],
                       check=True, env=environment, capture_output=True)
        return sorted(os.listdir(directory))

    def test_regeneration_is_identical(self):
        committed = os.path.join(REPO_DIR, "tests", "cases")
        with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
            names = self.generate(first, 1)
            self.assertEqual(self.generate(second, 2), names)
            self.assertEqual(sorted(name for name in os.listdir(committed) if name.endswith(".hex")), names)
            for scenario in ("directed", "random1", "random2"):
                for kind in ("upd", "quote", "resp"):
                    self.assertIn(f"{scenario}.{kind}.hex", names)
            for name in names:
                self.assertTrue(filecmp.cmp(os.path.join(first, name), os.path.join(second, name), shallow=False), name)
                self.assertTrue(filecmp.cmp(os.path.join(first, name), os.path.join(committed, name), shallow=False), name)

    def test_files_replay_through_the_model(self):
        for scenario in ("directed", "random1", "random2"):
            beats = read_hex(os.path.join(REPO_DIR, "tests", "cases", f"{scenario}.upd.hex"))
            quote_lines = read_hex(os.path.join(REPO_DIR, "tests", "cases", f"{scenario}.quote.hex"))
            response_lines = read_hex(os.path.join(REPO_DIR, "tests", "cases", f"{scenario}.resp.hex"))
            self.assertEqual(beats[-1], 0)
            self.assertNotIn(0, beats[:-1])
            self.assertEqual(len(quote_lines), 256)
            self.assertEqual(response_lines[-1], 0)

            eager = run_stream(beats[:-1])
            lazy = run_stream(beats[:-1], idle_between_beats=False)
            self.assertEqual(eager[2], [], scenario)
            self.assertEqual(lazy[0], eager[0], scenario)
            self.assertEqual(lazy[1], eager[1], scenario)
            expected = [beat for packet in eager[0] for beat in (packet or [0, 0, 0, 0])]
            self.assertEqual(quote_lines, expected, scenario)
            self.assertEqual(response_lines[:-1], eager[1], scenario)

    def test_directed_holds_the_crack_example(self):
        quote_lines = read_hex(os.path.join(REPO_DIR, "tests", "cases", "directed.quote.hex"))
        crack = [decode_quote(beat) for beat in quote_lines[0:4]]
        self.assertEqual(crack[0]["bid"].price, 2640)
        self.assertEqual(crack[0]["ask"].price, 2640)


def read_hex(path):
    with open(path) as lines:
        return [int(line, 16) for line in lines if line.strip() and not line.startswith("//")]


if __name__ == "__main__":
    unittest.main()
