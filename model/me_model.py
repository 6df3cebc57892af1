#!/usr/bin/env python3
# ------------------------------------------------------------------
# me_model.py
# Bit-exact reference model of the motion estimator
# ------------------------------------------------------------------

import math
import sys
from collections import deque
from dataclasses import dataclass


# ------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------

LANES          = 8
GAP_CYCLES     = 8
ENGINES        = 4
PAIRS          = 4
BANKS          = 8
BANK_WORDS     = 512
PHASES         = 16

BLOCK_SIZE     = 16
STRIP_COLUMNS  = 16
STRIP_ROWS     = 80
STRIP_SLOTS    = 24
WINDOW_STRIPS  = 12
WINDOW_COLUMNS = WINDOW_STRIPS * STRIP_COLUMNS
WORDS_PER_ROW  = WINDOW_COLUMNS // 8
REF_SLOTS      = 8
REF_BEATS      = 16

DX_LIMIT       = 88
DY_LIMIT       = 32
SCORE_FRACTION = 14
SCORE_ONE      = 1 << SCORE_FRACTION

BLOCKS_PER_ROW_RESET = 120
MAX_CANDIDATES       = 65535


def frame_cycles(lanes=LANES):
    return 256 // lanes + GAP_CYCLES


# ------------------------------------------------------------------
# Seed table
# ------------------------------------------------------------------

def seed_entry(index):
    # Nearest integer to 65536 * sqrt(32 / (2i + 1)), decided in integers
    denominator = 2 * index + 1
    whole = math.isqrt((1 << 37) // denominator)
    if (4 * whole * whole + 4 * whole + 1) * denominator <= (1 << 39):
        whole += 1
    return whole


SEED = [seed_entry(index) if index >= 16 else 0 for index in range(64)]


# ------------------------------------------------------------------
# Reciprocal square root and score
# ------------------------------------------------------------------

def rsqrt_estimate(x, bias=True):
    # x is the 18-bit mantissa, x / 2^16 in [1, 4)
    y0 = SEED[x >> 12]
    t = (y0 * y0) >> 16
    u = (x * t) >> 16
    w = 3 * 65536 - u
    y1 = (y0 * w) >> 17
    yb = y1 + (y1 >> 10) if bias else y1
    return {"y0": y0, "t": t, "u": u, "w": w, "y1": y1, "yb": yb}


def normalize(cov, vc, vr):
    trace = {"cov": cov, "vc": vc, "vr": vr}
    if vc == 0 or vr == 0:
        trace["score"] = 0
        return trace

    product = vc * vr
    shift = 0
    while (product << shift) < (1 << 62):
        shift += 2
    normalized = product << shift
    x = normalized >> 46
    trace.update(product=product, shift=shift, normalized=normalized,
                 index=normalized >> 58, x=x)
    trace.update(rsqrt_estimate(x))

    # Python's >> on a negative number is floor, as the RTL's >>>
    quotient = (cov * trace["yb"]) >> (33 - shift // 2)
    trace["q"] = quotient
    trace["score"] = min(max(quotient, -SCORE_ONE), SCORE_ONE)
    return trace


def score_from_sums(sc, scc, scr, sr, srr):
    cov = 256 * scr - sc * sr
    vc = 256 * scc - sc * sc
    vr = 256 * srr - sr * sr
    return normalize(cov, vc, vr)["score"]


def reference_statistics(reference):
    sr = sum(sum(row) for row in reference)
    srr = sum(pixel * pixel for row in reference for pixel in row)
    return sr, srr, 256 * srr - sr * sr


def candidate_sums(candidate, reference):
    sc = scc = scr = 0
    for candidate_row, reference_row in zip(candidate, reference):
        for c, r in zip(candidate_row, reference_row):
            sc += c
            scc += c * c
            scr += c * r
    return sc, scc, scr


def block_score(candidate, reference):
    sc, scc, scr = candidate_sums(candidate, reference)
    sr, srr, _ = reference_statistics(reference)
    return score_from_sums(sc, scc, scr, sr, srr)


# ------------------------------------------------------------------
# Candidate words
# ------------------------------------------------------------------

def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def clamp(value, limit):
    return min(max(value, -limit), limit)


def decode_candidate(word):
    dx = clamp(signed8(word), DX_LIMIT)
    dy = clamp(signed8(word >> 8), DY_LIMIT)
    last = (word >> 16) & 1
    return dx, dy, last


def encode_candidate(dx, dy, last=0):
    return (dx & 0xFF) | ((dy & 0xFF) << 8) | ((last & 1) << 16)


# ------------------------------------------------------------------
# Result words
# ------------------------------------------------------------------

def pack_result(score, dx, dy, count, block):
    return ((score & 0xFFFF)
            | ((dx & 0xFF) << 16)
            | ((dy & 0xFF) << 24)
            | ((count & 0xFFFF) << 32)
            | ((block & 0xFFFF) << 48))


def unpack_result(word):
    score = word & 0xFFFF
    if score & 0x8000:
        score -= 0x10000
    return {"score": score,
            "dx": signed8(word >> 16),
            "dy": signed8(word >> 24),
            "count": (word >> 32) & 0xFFFF,
            "block": (word >> 48) & 0xFFFF}


def pack_engine_candidate(dx, dy, sequence, base_slot, reference_slot):
    return ((dx & 0xFF)
            | ((dy & 0xFF) << 8)
            | ((sequence & 0xFFFF) << 16)
            | ((base_slot & 0x1F) << 32)
            | ((reference_slot & 0x7) << 37))


def pack_engine_header(sr, vr):
    return (sr & 0xFFFF) | ((vr & 0xFFFFFFFF) << 16)


def pack_engine_result(score, dx, dy, sequence, count, reference_slot):
    if count == 0:
        score = dx = dy = sequence = 0
    return ((score & 0xFFFF)
            | ((dx & 0xFF) << 16)
            | ((dy & 0xFF) << 24)
            | ((sequence & 0xFFFF) << 32)
            | ((count & 0xFFFF) << 48)
            | ((reference_slot & 0x7) << 64))


# ------------------------------------------------------------------
# Best candidate of a block
# ------------------------------------------------------------------

def best_candidate(scored):
    # scored: (score, dx, dy) in candidate stream order; ties keep the earlier
    best = None
    for sequence, (score, dx, dy) in enumerate(scored):
        if best is None or score > best[0]:
            best = (score, dx, dy, sequence)
    return best


def merge_engine_results(results):
    # results: (score, dx, dy, sequence, count) per engine
    best = None
    total = 0
    for score, dx, dy, sequence, count in results:
        total += count
        if count == 0:
            continue
        if best is None or score > best[0] or (score == best[0] and sequence < best[3]):
            best = (score, dx, dy, sequence)
    return best, total


# ------------------------------------------------------------------
# Window storage and bank map
# ------------------------------------------------------------------

def bank_location(row, slot, half):
    return 2 * (row % 4) + half, 24 * (row // 4) + slot


def word_pixels(word):
    return [(word >> (8 * j)) & 0xFF for j in range(8)]


def pixels_word(pixels):
    word = 0
    for j, pixel in enumerate(pixels):
        word |= (pixel & 0xFF) << (8 * j)
    return word


class WindowStore:
    def __init__(self):
        self.banks = [[0] * BANK_WORDS for _ in range(BANKS)]

    def write_beat(self, slot, row, beat):
        for half in range(2):
            bank, address = bank_location(row, slot, half)
            self.banks[bank][address] = (beat >> (64 * half)) & ((1 << 64) - 1)

    def read_pair(self, pair, address_even, address_odd):
        return self.banks[2 * pair][address_even], self.banks[2 * pair + 1][address_odd]

    def window_pixel(self, base_slot, window_row, window_column):
        slot = (base_slot + window_column // STRIP_COLUMNS) % STRIP_SLOTS
        half = (window_column % STRIP_COLUMNS) // 8
        bank, address = bank_location(window_row, slot, half)
        return (self.banks[bank][address] >> (8 * (window_column % 8))) & 0xFF

    def candidate_block(self, base_slot, dx, dy):
        return [[self.window_pixel(base_slot, dy + 32 + i, dx + 88 + j)
                 for j in range(BLOCK_SIZE)] for i in range(BLOCK_SIZE)]


# ------------------------------------------------------------------
# Strip ring and block rows
# ------------------------------------------------------------------

@dataclass
class BlockPlan:
    number: int
    first_of_row: bool
    strips: int
    first_strip: int
    base_slot: int
    reference_slot: int


class BlockSequencer:
    # BLOCKS_PER_ROW is sampled at the start of each block row
    def __init__(self, blocks_per_row=BLOCKS_PER_ROW_RESET):
        self.register = blocks_per_row
        self.row_length = 1
        self.position = 0
        self.block = 0
        self.strips_loaded = 0

    def write_blocks_per_row(self, value):
        self.register = value & 0xFFFF

    def next_block(self):
        first_of_row = self.position == 0
        if first_of_row:
            self.row_length = max(self.register, 1)
        strips = WINDOW_STRIPS if first_of_row else 1
        first_strip = self.strips_loaded
        self.strips_loaded += strips
        plan = BlockPlan(number=self.block,
                         first_of_row=first_of_row,
                         strips=strips,
                         first_strip=first_strip,
                         base_slot=(self.strips_loaded - WINDOW_STRIPS) % STRIP_SLOTS,
                         reference_slot=self.block % REF_SLOTS)
        self.position = (self.position + 1) % self.row_length
        self.block += 1
        return plan


# ------------------------------------------------------------------
# Pixel stream from frame pictures
# ------------------------------------------------------------------

def picture_pixel(picture, row, column):
    # Pixels off the picture repeat its edge; the device only sees the beats
    row = min(max(row, 0), len(picture) - 1)
    column = min(max(column, 0), len(picture[0]) - 1)
    return picture[row][column]


def pack_beat(pixels):
    beat = 0
    for j, pixel in enumerate(pixels):
        beat |= (pixel & 0xFF) << (8 * j)
    return beat


def block_beats(previous, current, block_x, block_y, first_of_row):
    x = 16 * block_x
    y = 16 * block_y
    beats = []
    for i in range(REF_BEATS):
        beats.append(pack_beat([picture_pixel(current, y + i, x + j) for j in range(16)]))
    strips = range(WINDOW_STRIPS) if first_of_row else [WINDOW_STRIPS - 1]
    for k in strips:
        left = x - 88 + 16 * k
        for i in range(STRIP_ROWS):
            beats.append(pack_beat([picture_pixel(previous, y - 32 + i, left + j)
                                    for j in range(16)]))
    return beats


def picture_candidate(previous, block_x, block_y, dx, dy):
    x = 16 * block_x
    y = 16 * block_y
    return [[picture_pixel(previous, y + dy + i, x + dx + j) for j in range(16)]
            for i in range(16)]


def picture_reference(current, block_x, block_y):
    x = 16 * block_x
    y = 16 * block_y
    return [[picture_pixel(current, y + i, x + j) for j in range(16)] for i in range(16)]


def picture_result(previous, current, block_x, block_y, candidate_words, block_number):
    reference = picture_reference(current, block_x, block_y)
    scored = []
    for word in candidate_words:
        dx, dy, _ = decode_candidate(word)
        scored.append((block_score(picture_candidate(previous, block_x, block_y, dx, dy),
                                   reference), dx, dy))
    score, dx, dy, _ = best_candidate(scored)
    return pack_result(score, dx, dy, len(scored), block_number)


# ------------------------------------------------------------------
# Stream-level model
# ------------------------------------------------------------------

class MotionEstimator:
    def __init__(self, blocks_per_row=BLOCKS_PER_ROW_RESET):
        self.sequencer = BlockSequencer(blocks_per_row)
        self.store = WindowStore()
        self.loading = None
        self.loaded = deque()
        self.candidates = deque()
        self.block_candidates = []
        self.results = []

    def write_blocks_per_row(self, value):
        self.sequencer.write_blocks_per_row(value)

    def pixel_beat(self, beat):
        # The block row length is sampled with the first beat of a row's first block
        if self.loading is None:
            self.loading = (self.sequencer.next_block(), [])
        plan, beats = self.loading
        beats.append(beat)
        if len(beats) == REF_BEATS + plan.strips * STRIP_ROWS:
            self.loaded.append(self.loading)
            self.loading = None
        self._advance()

    def candidate_word(self, word):
        self.block_candidates.append(decode_candidate(word)[:2])
        if (word >> 16) & 1:
            self.candidates.append(self.block_candidates)
            self.block_candidates = []
        self._advance()

    def _advance(self):
        while self.candidates and self.loaded:
            plan, beats = self.loaded.popleft()
            self._score_block(plan, beats, self.candidates.popleft())

    def _score_block(self, plan, beats, candidates):
        reference = [word_pixels(beat) + word_pixels(beat >> 64) for beat in beats[:REF_BEATS]]
        for k in range(plan.strips):
            slot = (plan.first_strip + k) % STRIP_SLOTS
            for row in range(STRIP_ROWS):
                self.store.write_beat(slot, row, beats[REF_BEATS + k * STRIP_ROWS + row])
        scored = []
        for dx, dy in candidates:
            block = self.store.candidate_block(plan.base_slot, dx, dy)
            scored.append((block_score(block, reference), dx, dy))
        score, dx, dy, _ = best_candidate(scored)
        self.results.append(pack_result(score, dx, dy, len(scored), plan.number))


# ------------------------------------------------------------------
# Engine read schedule
# ------------------------------------------------------------------

@dataclass
class Read:
    cycle: int
    phase: int
    pair: int
    row: int
    part: int
    window_row: int
    first_column: int
    address_even: int
    address_odd: int
    first_half: int
    tag_even: int
    tag_odd: int


def read_words(base_slot, window_row, first_column, lanes=LANES):
    # The odd word lies in the strip of the first pixel, the even word in the
    # strip of the last one; the two slots differ by one when the first word
    # is odd, and the ring wraps from slot 23 to slot 0.
    slot_odd = (base_slot + first_column // STRIP_COLUMNS) % STRIP_SLOTS
    slot_even = (base_slot + (first_column + lanes - 1) // STRIP_COLUMNS) % STRIP_SLOTS
    group = 24 * (window_row // 4)
    return group + slot_even, group + slot_odd, (first_column // 8) % 2


def lane_pixels(word_even, word_odd, first_column, lanes=LANES):
    pixels = []
    for lane in range(lanes):
        column = first_column + lane
        word = word_odd if (column // 8) % 2 else word_even
        pixels.append((word >> (8 * (column % 8))) & 0xFF)
    return pixels


def gap_cycles(engine, lanes=LANES):
    start = engine * frame_cycles(lanes) // 4
    return range(start, start + GAP_CYCLES)


def candidate_reads(dx, dy, base_slot, engine, phase, lanes=LANES):
    # phase: the engine's registered xb_phase in frame cycle 0
    parts_per_row = 16 // lanes
    pending = [deque() for _ in range(PAIRS)]
    for i in range(BLOCK_SIZE):
        window_row = dy + 32 + i
        for part in range(parts_per_row):
            pending[window_row % 4].append((i, part, window_row, dx + 88 + lanes * part))

    reads = []
    gap = gap_cycles(engine, lanes)
    for cycle in range(frame_cycles(lanes)):
        if cycle in gap:
            continue
        t = (phase + cycle) % PHASES
        pair = owned_pair(engine, t)
        if not pending[pair]:
            continue
        i, part, window_row, first_column = pending[pair].popleft()
        address_even, address_odd, first_half = read_words(base_slot, window_row,
                                                           first_column, lanes)
        reads.append(Read(cycle=cycle, phase=t, pair=pair, row=i, part=part,
                          window_row=window_row, first_column=first_column,
                          address_even=address_even, address_odd=address_odd,
                          first_half=first_half,
                          tag_even=((2 * pair) << 4) | t,
                          tag_odd=((2 * pair + 1) << 4) | t))
    return reads


def owned_pair(engine, t):
    return (engine + t // 2) % PAIRS


def pair_owner(pair, t):
    return (pair - t // 2) % ENGINES


# ------------------------------------------------------------------
# Generated text
# ------------------------------------------------------------------

def seed_case_body():
    lines = ["// Generated by model/me_model.py seed-sv; do not edit by hand"]
    for index in range(16, 64):
        lines.append(f"6'd{index:<2d} : seed = 16'd{SEED[index]};")
    lines.append("default : seed = 16'd0;")
    return "\n".join(lines)


def seed_rst_table():
    rule = "=====  ======  ====  =====  ======  ===="
    lines = [rule, "idx    SEED    hex   idx    SEED    hex", rule]
    for index in range(16, 40):
        other = index + 24
        lines.append(f"{index:<5d}  {SEED[index]:<6d}  {SEED[index]:04X}  "
                     f"{other:<5d}  {SEED[other]:<6d}  {SEED[other]:04X}")
    lines.append(rule)
    return "\n".join(lines)


def main(arguments):
    if arguments == ["seed-sv"]:
        print(seed_case_body())
        return 0
    if arguments == ["seed-rst"]:
        print(seed_rst_table())
        return 0
    print("usage: me_model.py seed-sv | seed-rst", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
