# ------------------------------------------------------------------
# test_me_model.py
# Checks of the reference model and their mutants
# ------------------------------------------------------------------

import math
import random
import sys
import unittest
from fractions import Fraction
from unittest import mock

import me_model as model


# ------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------

def exact_score(candidate, reference):
    sc, scc, scr = model.candidate_sums(candidate, reference)
    sr, srr, vr = model.reference_statistics(reference)
    cov = 256 * scr - sc * sr
    vc = 256 * scc - sc * sc
    return cov, vc, vr


def exact_floor(cov, product):
    # floor(cov * 16384 / sqrt(product)) in integers
    magnitude_squared = cov * cov * model.SCORE_ONE * model.SCORE_ONE
    root = math.isqrt(magnitude_squared // product)
    if cov >= 0:
        return root
    exact = root * root * product == magnitude_squared
    return -root if exact else -root - 1


def random_block(generator, low=0, high=255):
    return [[generator.randint(low, high) for _ in range(16)] for _ in range(16)]


def map_block(block, function):
    return [[function(pixel) for pixel in row] for row in block]


def random_blocks(generator, count):
    # Noise, scaled and offset copies with noise, inverted copies, sparse blocks
    for index in range(count):
        reference = random_block(generator)
        kind = index % 5
        if kind == 0:
            candidate = random_block(generator)
        elif kind == 1:
            noise = generator.randint(1, 40)
            candidate = map_block(reference, lambda r: min(255, max(0, r // 2 + 60 + generator.randint(-noise, noise))))
        elif kind == 2:
            noise = generator.randint(1, 40)
            candidate = map_block(reference, lambda r: min(255, max(0, 255 - r + generator.randint(-noise, noise))))
        elif kind == 3:
            reference = random_block(generator, 100, 103)
            candidate = random_block(generator, 50, 52)
        else:
            candidate = map_block(reference, lambda r: r if generator.random() < 0.9 else generator.randint(0, 255))
        yield candidate, reference


def window_picture(generator):
    return [[generator.randint(0, 255) for _ in range(model.WINDOW_COLUMNS)]
            for _ in range(model.STRIP_ROWS)]


def load_window(store, base_slot, window):
    for k in range(model.WINDOW_STRIPS):
        slot = (base_slot + k) % model.STRIP_SLOTS
        for row in range(model.STRIP_ROWS):
            store.write_beat(slot, row, model.pack_beat(window[row][16 * k:16 * k + 16]))


def fill_store(generator):
    store = model.WindowStore()
    for bank in store.banks:
        for address in range(model.BANK_WORDS):
            bank[address] = generator.getrandbits(64)
    return store


def read_candidate(store, reads, lanes=model.LANES):
    rows = {}
    for read in reads:
        even, odd = store.read_pair(read.pair, read.address_even, read.address_odd)
        rows[(read.row, read.part)] = model.lane_pixels(even, odd, read.first_column, lanes)
    return rows


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def check_score_error(case, count=2500):
    generator = random.Random(1)
    worst = 0.0
    for candidate, reference in random_blocks(generator, count):
        cov, vc, vr = exact_score(candidate, reference)
        score = model.block_score(candidate, reference)
        if vc == 0 or vr == 0:
            case.assertEqual(score, 0)
            continue
        exact = Fraction(cov * model.SCORE_ONE) / Fraction(math.isqrt(vc * vr * 2 ** 40), 2 ** 20)
        floor = exact_floor(cov, vc * vr)
        error = abs(score - float(exact))
        worst = max(worst, error)

        # The estimate never lies below 1/sqrt, so the magnitude never drops
        if cov > 0:
            case.assertGreaterEqual(score, floor)
        else:
            case.assertLessEqual(score, floor)
        case.assertLessEqual(error, 0.0011 * abs(float(exact)) + 1.0)
    return worst


def check_exact_scores(case, count=300):
    generator = random.Random(2)
    for index in range(count):
        high = generator.choice([1, 2, 8, 126])
        reference = random_block(generator, 0, high)
        if all(pixel == reference[0][0] for row in reference for pixel in row):
            reference[0][0] = high if reference[0][0] == 0 else 0
        shifted = map_block(reference, lambda r: r + 20)
        scaled = map_block(reference, lambda r: 2 * r + 3)
        inverted = map_block(reference, lambda r: 255 - r)
        case.assertEqual(model.block_score(reference, reference), model.SCORE_ONE)
        case.assertEqual(model.block_score(shifted, reference), model.SCORE_ONE)
        case.assertEqual(model.block_score(scaled, reference), model.SCORE_ONE)
        case.assertEqual(model.block_score(inverted, reference), -model.SCORE_ONE)


def check_zero_variance(case):
    generator = random.Random(3)
    for value in (0, 17, 255):
        flat = [[value] * 16 for _ in range(16)]
        textured = random_block(generator)
        case.assertEqual(model.block_score(flat, textured), 0)
        case.assertEqual(model.block_score(textured, flat), 0)
        case.assertEqual(model.block_score(flat, flat), 0)


def check_rsqrt_exhaustive(case):
    # yb^2 * x >= 2^48 means yb / 2^16 >= 1 / sqrt(x / 2^16); 0.2% above at most
    lowest = highest = None
    for x in range(1 << 16, 1 << 18):
        estimate = model.rsqrt_estimate(x)["yb"]
        value = estimate * estimate * x
        if value < 1 << 48 or value * 1000 * 1000 > (1002 * 1002) << 48:
            case.fail(f"x = {x}: estimate {estimate} out of bounds")
        if lowest is None or value < lowest[0]:
            lowest = (value, x)
        if highest is None or value > highest[0]:
            highest = (value, x)
    return (math.sqrt(lowest[0] / 2 ** 48), lowest[1]), (math.sqrt(highest[0] / 2 ** 48), highest[1])


def check_seed_table(case):
    for index in range(16, 64):
        ideal = 65536 * math.sqrt(32 / (2 * index + 1))
        case.assertLessEqual(abs(model.SEED[index] - ideal), 0.5)
        case.assertLess(model.SEED[index], 1 << 16)
    case.assertEqual(model.SEED[16], 64535)
    case.assertEqual(model.SEED[63], 32897)


def check_bank_map(case):
    case.assertEqual(model.bank_location(0, 0, 0), (0, 0))
    case.assertEqual(model.bank_location(5, 7, 1), (3, 31))
    case.assertEqual(model.bank_location(79, 23, 1), (7, 479))
    seen = set()
    for row in range(model.STRIP_ROWS):
        for slot in range(model.STRIP_SLOTS):
            for half in range(2):
                bank, address = model.bank_location(row, slot, half)
                case.assertLess(address, 480)
                seen.add((bank, address))
    case.assertEqual(len(seen), model.STRIP_ROWS * model.STRIP_SLOTS * 2)


def check_read_mapping(case):
    # Window at base slot 20, so its strips wrap from slot 23 to slot 0
    generator = random.Random(4)
    base_slot = 20
    store = fill_store(generator)
    window = window_picture(generator)
    load_window(store, base_slot, window)

    wrapped = 0
    residues = set()
    for dx in range(-model.DX_LIMIT, model.DX_LIMIT + 1):
        for dy in (-32, -3, 0, 13, 32):
            engine = (dx + dy) % model.ENGINES
            phase = (3 * dx + dy) % model.PHASES
            reads = model.candidate_reads(dx, dy, base_slot, engine, phase)
            rows = read_candidate(store, reads)
            case.assertEqual(len(rows), 32)
            for (i, part), pixels in rows.items():
                first = dx + 88 + 8 * part
                case.assertEqual(pixels, window[dy + 32 + i][first:first + 8],
                                 f"dx {dx} dy {dy} row {i} part {part}")
            for read in reads:
                residues.add(read.first_column % 8)
                if read.first_half and read.address_odd % 24 == 23 and read.address_even % 24 == 0:
                    if read.first_column % 8:
                        wrapped += 1
    case.assertEqual(residues, set(range(8)))
    case.assertGreater(wrapped, 0)


def check_window_bounds(case):
    generator = random.Random(5)
    for base_slot in (0, 13, 20, 23):
        store = fill_store(generator)
        window = window_picture(generator)
        load_window(store, base_slot, window)
        inside = {(base_slot + k) % model.STRIP_SLOTS for k in range(model.WINDOW_STRIPS)}
        for dx in (-88, -81, 81, 88):
            for dy in (-32, 0, 32):
                reads = model.candidate_reads(dx, dy, base_slot, base_slot % 4, base_slot % 16)
                for read in reads:
                    for address in (read.address_even, read.address_odd):
                        case.assertLess(address, 480)
                        case.assertIn(address % 24, inside)
                        case.assertEqual(address // 24, read.window_row // 4)
                rows = read_candidate(store, reads)
                for (i, part), pixels in rows.items():
                    first = dx + 88 + 8 * part
                    case.assertEqual(pixels, window[dy + 32 + i][first:first + 8])


def check_read_schedule(case):
    for lanes in (8, 4):
        frame = model.frame_cycles(lanes)
        for engine in range(model.ENGINES):
            gap = set(model.gap_cycles(engine, lanes))
            for phase in range(model.PHASES):
                reads = model.candidate_reads(5, -7, 3, engine, phase, lanes)
                case.assertEqual(len(reads), 256 // lanes)
                case.assertEqual(len({(read.row, read.part) for read in reads}), 256 // lanes)
                for read in reads:
                    case.assertLess(read.cycle, frame)
                    case.assertNotIn(read.cycle, gap)
                    case.assertEqual(read.phase, (phase + read.cycle) % 16)
                    case.assertEqual((read.pair - read.phase // 2) % 4, engine)
                    case.assertEqual(read.pair, read.window_row % 4)
                    case.assertEqual(read.tag_even, (2 * read.pair) << 4 | read.phase)
                    case.assertEqual(read.tag_odd, (2 * read.pair + 1) << 4 | read.phase)

    # Every pair has exactly one owner in every phase
    for t in range(model.PHASES):
        case.assertEqual(sorted(model.pair_owner(p, t) for p in range(4)), [0, 1, 2, 3])
        for engine in range(model.ENGINES):
            case.assertEqual(model.pair_owner(model.owned_pair(engine, t), t), engine)


def check_candidate_words(case):
    case.assertEqual(model.decode_candidate(model.encode_candidate(-88, 32, 1)), (-88, 32, 1))
    case.assertEqual(model.decode_candidate(0x7F), (88, 0, 0))
    case.assertEqual(model.decode_candidate(0x80), (-88, 0, 0))
    case.assertEqual(model.decode_candidate(0x5900), (0, 32, 0))
    case.assertEqual(model.decode_candidate(0xDF00), (0, -32, 0))
    case.assertEqual(model.decode_candidate(0xFFFF0000 | 0x0359), (88, 3, 1))
    case.assertEqual(model.decode_candidate(0xFFFC0000 | 0xE0A8), (-88, -32, 0))


def check_result_words(case):
    word = model.pack_result(-16384, -88, 32, 65535, 70000)
    case.assertEqual(word, 0x1170FFFF20A8C000)
    case.assertEqual(model.unpack_result(word),
                     {"score": -16384, "dx": -88, "dy": 32, "count": 65535, "block": 70000 % 65536})
    engine_word = model.pack_engine_result(16384, 3, -4, 17, 2, 5)
    case.assertEqual(engine_word, (5 << 64) | (2 << 48) | (17 << 32) | (0xFC << 24) | (3 << 16) | 0x4000)
    case.assertEqual(model.pack_engine_result(9, 1, 1, 1, 0, 6), 6 << 64)
    case.assertEqual(model.pack_engine_candidate(-1, 2, 3, 23, 7), (7 << 37) | (23 << 32) | (3 << 16) | (2 << 8) | 0xFF)
    case.assertEqual(model.pack_engine_header(65280, (1 << 32) - 1), (((1 << 32) - 1) << 16) | 65280)


def check_best_candidate(case):
    case.assertEqual(model.best_candidate([(5, 1, 1), (9, 2, 2), (9, 3, 3), (-2, 4, 4)]), (9, 2, 2, 1))
    case.assertEqual(model.best_candidate([(-7, 1, 1), (-7, 2, 2)]), (-7, 1, 1, 0))
    engines = [(9, 3, 3, 2, 2), (9, 2, 2, 1, 3), (0, 0, 0, 0, 0), (4, 8, 8, 0, 1)]
    case.assertEqual(model.merge_engine_results(engines), ((9, 2, 2, 1), 6))


def check_block_sequencer(case):
    sequencer = model.BlockSequencer(3)
    plans = [sequencer.next_block() for _ in range(4)]
    case.assertEqual([plan.strips for plan in plans], [12, 1, 1, 12])
    case.assertEqual([plan.base_slot for plan in plans], [0, 1, 2, 14])
    case.assertEqual([plan.first_strip for plan in plans], [0, 12, 13, 14])

    # A new row length takes effect at the next row start
    sequencer.write_blocks_per_row(2)
    plans = [sequencer.next_block() for _ in range(4)]
    case.assertEqual([plan.first_of_row for plan in plans], [False, False, True, False])
    case.assertEqual([plan.number for plan in plans], [4, 5, 6, 7])
    case.assertEqual(plans[2].base_slot, 4)

    # Zero acts as one
    sequencer = model.BlockSequencer(0)
    case.assertTrue(all(sequencer.next_block().first_of_row for _ in range(3)))
    case.assertEqual(model.BlockSequencer().next_block().reference_slot, 0)


def check_stream_model(case):
    generator = random.Random(6)
    blocks_x, blocks_y = 4, 3
    previous = [[generator.randint(0, 255) for _ in range(16 * blocks_x)] for _ in range(16 * blocks_y)]
    current = [[min(255, max(0, previous[(r + 2) % len(previous)][(c - 5) % len(previous[0])]
                              + generator.randint(-4, 4))) for c in range(16 * blocks_x)]
               for r in range(16 * blocks_y)]
    estimator = model.MotionEstimator(blocks_per_row=blocks_x)
    expected = []
    number = 0
    for block_y in range(blocks_y):
        for block_x in range(blocks_x):
            words = [model.encode_candidate(generator.randint(-120, 120), generator.randint(-40, 40))
                     for _ in range(5)]
            words += [model.encode_candidate(5, -2), model.encode_candidate(88, 32),
                      model.encode_candidate(-88, -32, 1)]
            expected.append(model.picture_result(previous, current, block_x, block_y, words, number))
            for beat in model.block_beats(previous, current, block_x, block_y, block_x == 0):
                estimator.pixel_beat(beat)
            for word in words:
                estimator.candidate_word(word)
            number += 1
    case.assertEqual(estimator.results, expected)


# ------------------------------------------------------------------
# Tests of the model
# ------------------------------------------------------------------

class ModelTests(unittest.TestCase):
    def test_score_error(self):
        check_score_error(self)

    def test_exact_scores(self):
        check_exact_scores(self)

    def test_zero_variance(self):
        check_zero_variance(self)

    def test_rsqrt_exhaustive(self):
        check_rsqrt_exhaustive(self)

    def test_seed_table(self):
        check_seed_table(self)

    def test_bank_map(self):
        check_bank_map(self)

    def test_read_mapping(self):
        check_read_mapping(self)

    def test_window_bounds(self):
        check_window_bounds(self)

    def test_read_schedule(self):
        check_read_schedule(self)

    def test_candidate_words(self):
        check_candidate_words(self)

    def test_result_words(self):
        check_result_words(self)

    def test_best_candidate(self):
        check_best_candidate(self)

    def test_block_sequencer(self):
        check_block_sequencer(self)

    def test_stream_model(self):
        check_stream_model(self)

    def test_seed_output(self):
        text = model.seed_case_body()
        self.assertIn("Generated by model/me_model.py", text)
        self.assertIn("6'd16 : seed = 16'd64535;", text)
        self.assertEqual(text.count(": seed ="), 49)


# ------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------

def flipped_bias(x):
    values = dict(ORIGINAL["rsqrt_estimate"](x, bias=False))
    values["yb"] = values["y1"] - (values["y1"] >> 10)
    return values


def no_newton(x):
    values = dict(ORIGINAL["rsqrt_estimate"](x))
    values["yb"] = values["y0"]
    return values


def shift_off_by_one(cov, vc, vr):
    trace = ORIGINAL["normalize"](cov, vc, vr)
    if "shift" in trace:
        quotient = (cov * trace["yb"]) >> (34 - trace["shift"] // 2)
        trace["score"] = min(max(quotient, -16384), 16384)
    return trace


def zero_variance_ignored(cov, vc, vr):
    if vc == 0 or vr == 0:
        return {"score": 16384}
    return ORIGINAL["normalize"](cov, vc, vr)


def no_clamp(cov, vc, vr):
    trace = ORIGINAL["normalize"](cov, vc, vr)
    if "q" in trace:
        trace["score"] = trace["q"]
    return trace


def read_words_without_wrap(base_slot, window_row, first_column, lanes=8):
    address_even, address_odd, first_half = ORIGINAL["read_words"](base_slot, window_row, first_column, lanes)
    slot_even = base_slot + (first_column + lanes - 1) // 16
    return 24 * (window_row // 4) + slot_even, address_odd, first_half


def read_words_same_slot(base_slot, window_row, first_column, lanes=8):
    address_even, address_odd, first_half = ORIGINAL["read_words"](base_slot, window_row, first_column, lanes)
    return address_odd, address_odd, first_half


def read_words_next_word(base_slot, window_row, first_column, lanes=8):
    # The even word taken as the one after the first word, even when aligned
    address_even, address_odd, first_half = ORIGINAL["read_words"](base_slot, window_row, first_column, lanes)
    slot_even = (base_slot + (first_column + 8) // 16) % 24
    return 24 * (window_row // 4) + slot_even, address_odd, first_half


def lanes_even_first(word_even, word_odd, first_column, lanes=8):
    pixels = model.word_pixels(word_even) + model.word_pixels(word_odd)
    return pixels[first_column % 8:first_column % 8 + lanes]


def owner_reversed(engine, t):
    return (engine - t // 2) % 4


def best_latest(scored):
    best = None
    for sequence, (score, dx, dy) in enumerate(scored):
        if best is None or score >= best[0]:
            best = (score, dx, dy, sequence)
    return best


def no_clamp_decode(word):
    return model.signed8(word), model.signed8(word >> 8), (word >> 16) & 1


def bank_halves_swapped(row, slot, half):
    return 4 * half + row % 4, 24 * (row // 4) + slot


def seed_rounded_down(index):
    return math.isqrt((1 << 37) // (2 * index + 1))


ORIGINAL = {name: getattr(model, name) for name in
            ("rsqrt_estimate", "normalize", "read_words", "lane_pixels")}


def broken_sequencer_plan(self):
    plan = ORIGINAL_NEXT_BLOCK(self)
    plan.base_slot = (plan.first_strip) % 24
    return plan


ORIGINAL_NEXT_BLOCK = model.BlockSequencer.next_block


class MutantTests(unittest.TestCase):
    # Each check must fail on a model with a known fault

    def assert_caught(self, check, target, name, replacement):
        with mock.patch.object(target, name, replacement):
            with self.assertRaises(AssertionError):
                check(self)

    def test_flipped_bias(self):
        self.assert_caught(check_exact_scores, model, "rsqrt_estimate", flipped_bias)
        self.assert_caught(check_rsqrt_exhaustive, model, "rsqrt_estimate", flipped_bias)
        self.assert_caught(check_score_error, model, "rsqrt_estimate", flipped_bias)

    def test_no_newton_step(self):
        self.assert_caught(check_score_error, model, "rsqrt_estimate", no_newton)
        self.assert_caught(check_rsqrt_exhaustive, model, "rsqrt_estimate", no_newton)

    def test_shift(self):
        self.assert_caught(check_score_error, model, "normalize", shift_off_by_one)
        self.assert_caught(check_exact_scores, model, "normalize", shift_off_by_one)

    def test_zero_variance(self):
        self.assert_caught(check_zero_variance, model, "normalize", zero_variance_ignored)

    def test_clamp(self):
        self.assert_caught(check_exact_scores, model, "normalize", no_clamp)

    def test_seed(self):
        with mock.patch.object(model, "SEED", [seed_rounded_down(i) if i >= 16 else 0 for i in range(64)]):
            with self.assertRaises(AssertionError):
                check_seed_table(self)

    def test_read_wrap(self):
        self.assert_caught(check_read_mapping, model, "read_words", read_words_without_wrap)

    def test_read_even_slot(self):
        self.assert_caught(check_read_mapping, model, "read_words", read_words_same_slot)
        self.assert_caught(check_window_bounds, model, "read_words", read_words_next_word)

    def test_half_order(self):
        self.assert_caught(check_read_mapping, model, "lane_pixels", lanes_even_first)

    def test_owner(self):
        self.assert_caught(check_read_schedule, model, "owned_pair", owner_reversed)

    def test_ties(self):
        self.assert_caught(check_best_candidate, model, "best_candidate", best_latest)

    def test_candidate_clamp(self):
        self.assert_caught(check_candidate_words, model, "decode_candidate", no_clamp_decode)

    def test_bank_map(self):
        self.assert_caught(check_bank_map, model, "bank_location", bank_halves_swapped)

    def test_base_slot(self):
        self.assert_caught(check_block_sequencer, model.BlockSequencer, "next_block", broken_sequencer_plan)
        self.assert_caught(check_stream_model, model.BlockSequencer, "next_block", broken_sequencer_plan)


def print_figures():
    case = unittest.TestCase()
    worst = check_score_error(case)
    (low, low_x), (high, high_x) = check_rsqrt_exhaustive(case)
    print(f"worst score error      {worst:.2f} LSB over 2,500 blocks")
    print(f"estimate over 1/sqrt   {low:.6f} (x = {low_x}) to {high:.6f} (x = {high_x})")


if __name__ == "__main__":
    if sys.argv[1:] == ["figures"]:
        print_figures()
    else:
        unittest.main()
