#!/usr/bin/env python3
"""Reference model of the Capraia decoder: encoder, bit-flipping decoder and stream beats."""

import argparse
import random
import sys

import gen_code
from gen_code import BANKS, BANK_ROWS, COLUMNS, DATA_COLUMNS, GROUP_COLUMNS, THRESHOLD_DELAY, Z

MASK = (1 << Z) - 1
BLOCK_ROWS = BANKS * BANK_ROWS
CHECKS = BLOCK_ROWS * Z
GROUPS = COLUMNS // GROUP_COLUMNS
DATA_BEATS = DATA_COLUMNS // GROUP_COLUMNS

# A column word holds bit j of the column in bit j. The circulant of column c in bank b puts
# bit j on check (j - SHIFT) mod 32 of its block row, so a block row's syndrome word is the
# XOR of rotate_right(x_c, SHIFT) and a column sees its checks as rotate_left(S_R, SHIFT).


def rotate_right(word, shift):
    return ((word >> shift) | (word << (Z - shift))) & MASK


def rotate_left(word, shift):
    return ((word << shift) | (word >> (Z - shift))) & MASK


class Config:
    def __init__(self, iteration_limit, first_threshold, table):
        self.iteration_limit = iteration_limit
        self.first_threshold = first_threshold
        self.table = list(table)

    def threshold(self, weight):
        for limit, threshold in self.table:
            if limit >= weight:
                return threshold
        return self.table[-1][1]

    def registers(self):
        words = [self.iteration_limit, self.first_threshold]
        words += [(threshold << 16) | limit for limit, threshold in self.table]
        return words


CONFIGS = (
    Config(8, 4, [(32, 3)] + [(2047, 4)] * 7),
    Config(5, 5, [(8, 3), (64, 4)] + [(2047, 5)] * 6),
    Config(0, 4, [(32, 3)] + [(2047, 4)] * 7),
)


class Model:
    def __init__(self, table_path=gen_code.TABLE_PATH):
        code = gen_code.read_table(table_path)
        self.code = code
        self.block_rows = [[code.block_row(column, bank) for bank in range(BANKS)] for column in range(COLUMNS)]
        self.shifts = [list(code.shifts[column]) for column in range(COLUMNS)]
        self.links = [list(zip(self.block_rows[column], self.shifts[column])) for column in range(COLUMNS)]
        self._build_encoder()

    # Encoder

    def _build_encoder(self):
        # Reduce the parity part to echelon form on its pivot columns. Each row keeps, above the
        # parity bits, the set of checks it was summed from, so a parity bit is the parity of
        # those checks in the data syndrome.
        width = (COLUMNS - DATA_COLUMNS) * Z
        zero_bits = set(self.code.zero_bits)
        checks = gen_code.parity_rows(self.code, skip=zero_bits)
        pivots = {}
        for index, row in enumerate(checks):
            row |= 1 << (width + index)
            while row & ((1 << width) - 1):
                position = (row & -row).bit_length() - 1
                if position not in pivots:
                    pivots[position] = row
                    break
                row ^= pivots[position]
        if len(pivots) != gen_code.PARITY_RANK:
            raise gen_code.CodeError("parity part without the zero bits has rank %d" % len(pivots))

        for position in sorted(pivots, reverse=True):
            row = pivots[position]
            for other in pivots:
                if other < position and (pivots[other] >> position) & 1:
                    pivots[other] ^= row

        self.solution = []
        for position, row in sorted(pivots.items()):
            column = DATA_COLUMNS + position // Z
            self.solution.append((column, position % Z, row >> width))

    def encode(self, data):
        columns = list(data) + [0] * (COLUMNS - DATA_COLUMNS)
        syndrome = self.syndrome_bits(self.syndrome(columns))
        for column, bit, sources in self.solution:
            if (sources & syndrome).bit_count() & 1:
                columns[column] |= 1 << bit
        if any(self.syndrome(columns)):
            raise AssertionError("encoded codeword has a nonzero syndrome")
        return columns

    # Syndrome

    def syndrome(self, columns):
        rows = [0] * BLOCK_ROWS
        for column in range(COLUMNS):
            word = columns[column]
            for block, shift in self.links[column]:
                rows[block] ^= rotate_right(word, shift)
        return rows

    @staticmethod
    def syndrome_bits(rows):
        value = 0
        for block in reversed(range(BLOCK_ROWS)):
            value = (value << Z) | rows[block]
        return value

    @staticmethod
    def weight(rows):
        return sum(word.bit_count() for word in rows)

    # Decoder

    def decode(self, channel, config):
        """Return (hard decisions, converged, iterations)."""
        decisions = list(channel)
        syndrome = self.syndrome(channel)
        weight = self.weight(syndrome)
        if weight == 0:
            return decisions, True, 0
        if config.iteration_limit == 0:
            return decisions, False, 0

        early = config.first_threshold
        late = config.threshold(weight)
        iteration = 0
        while True:
            iteration += 1
            for group in range(GROUPS):
                threshold = early if group < THRESHOLD_DELAY else late
                self._decode_group(group, threshold, channel, decisions, syndrome)
            weight = self.weight(syndrome)
            if weight == 0:
                return decisions, True, iteration
            if iteration == config.iteration_limit:
                return decisions, False, iteration
            early = late
            late = config.threshold(weight)

    def _decode_group(self, group, threshold, channel, decisions, syndrome):
        flips = []
        for column in range(group * GROUP_COLUMNS, (group + 1) * GROUP_COLUMNS):
            a0, a1, a2, a3 = (rotate_left(syndrome[block], shift) for block, shift in self.links[column])
            changed = decisions[column] ^ channel[column]

            # bit-sliced count of five inputs
            low_three = a0 ^ a1 ^ a2
            high_three = (a0 & a1) | (a0 & a2) | (a1 & a2)
            low_two = a3 ^ changed
            high_two = a3 & changed
            bit0 = low_three ^ low_two
            carry = low_three & low_two
            bit1 = high_three ^ high_two ^ carry
            bit2 = (high_three & high_two) | (high_three & carry) | (high_two & carry)

            flips.append(at_least((bit2, bit1, bit0), threshold))

        # Columns of one group share no block row, so applying the flips after all four
        # decisions gives the same result as one column after another.
        for offset, flip in enumerate(flips):
            if not flip:
                continue
            column = group * GROUP_COLUMNS + offset
            decisions[column] ^= flip
            for block, shift in self.links[column]:
                syndrome[block] ^= rotate_right(flip, shift)

    def decode_bitwise(self, channel, config):
        """Bit by bit from check indices, to cross-check decode()."""
        bits = [(channel[column] >> bit) & 1 for column in range(COLUMNS) for bit in range(Z)]
        decisions = list(bits)
        checks = []
        for column in range(COLUMNS):
            for bit in range(Z):
                checks.append([block * Z + (bit - shift) % Z for block, shift in self.links[column]])
        syndrome = [0] * CHECKS
        for position, value in enumerate(bits):
            for check in checks[position]:
                syndrome[check] ^= value

        def pack(values):
            return [sum(values[column * Z + bit] << bit for bit in range(Z)) for column in range(COLUMNS)]

        weight = sum(syndrome)
        if weight == 0:
            return pack(decisions), True, 0
        if config.iteration_limit == 0:
            return pack(decisions), False, 0
        thresholds = [config.first_threshold, config.threshold(weight)]
        iteration = 0
        while True:
            iteration += 1
            for position in range(COLUMNS * Z):
                group = position // (GROUP_COLUMNS * Z)
                threshold = thresholds[0] if group < THRESHOLD_DELAY else thresholds[1]
                count = sum(syndrome[check] for check in checks[position]) + (decisions[position] ^ bits[position])
                if count >= threshold:
                    decisions[position] ^= 1
                    for check in checks[position]:
                        syndrome[check] ^= 1
            weight = sum(syndrome)
            if weight == 0:
                return pack(decisions), True, iteration
            if iteration == config.iteration_limit:
                return pack(decisions), False, iteration
            thresholds = [thresholds[1], config.threshold(weight)]


def at_least(count, threshold):
    """Lanes whose 3-bit count (bit planes, high first) is at least the threshold."""
    greater = 0
    equal = MASK
    for plane, level in zip(count, (4, 2, 1)):
        if threshold & level:
            equal &= plane
        else:
            greater |= equal & plane
    return greater | equal


# Streams

def ingress_beats(columns):
    return [pack_beat(columns, beat) for beat in range(GROUPS)]


def egress_beats(columns):
    return [pack_beat(columns, beat) for beat in range(DATA_BEATS)]


def pack_beat(columns, beat):
    value = 0
    for lane in range(GROUP_COLUMNS):
        value |= columns[beat * GROUP_COLUMNS + lane] << (Z * lane)
    return value


def status_word(converged, iterations):
    return (int(converged) << 8) | iterations


def inject_errors(columns, positions):
    noisy = list(columns)
    for position in positions:
        noisy[position // Z] ^= 1 << (position % Z)
    return noisy


# Self-test

def self_test(model, frames, seed):
    rng = random.Random(seed)

    # table lookup at its limits
    for config, weight, threshold in ((CONFIGS[0], 32, 3), (CONFIGS[0], 33, 4), (CONFIGS[1], 8, 3), (CONFIGS[1], 9, 4),
                                      (CONFIGS[1], 64, 4), (CONFIGS[1], 65, 5), (Config(1, 0, [(10, 1)] * 7 + [(20, 6)]), 21, 6)):
        check(config.threshold(weight) == threshold, "weight %d gives threshold %d" % (weight, config.threshold(weight)))

    config = CONFIGS[0]
    for frame in range(frames):
        data = [rng.getrandbits(Z) for _ in range(DATA_COLUMNS)]
        codeword = model.encode(data)
        check(codeword[:DATA_COLUMNS] == data, "codeword %d does not carry its data" % frame)
        check(not any((codeword[bit // Z] >> (bit % Z)) & 1 for bit in model.code.zero_bits),
              "codeword %d sets a zero parity bit" % frame)
        check(not any(model.syndrome(codeword)), "codeword %d has a nonzero syndrome" % frame)

        result = model.decode(codeword, config)
        check(result == (codeword, True, 0), "clean frame %d did not end at the load" % frame)

        positions = rng.sample(range(COLUMNS * Z), 1 + frame % 6)
        noisy = inject_errors(codeword, positions)
        decisions, converged, iterations = model.decode(noisy, config)
        check(converged and decisions == codeword and iterations >= 1,
              "frame %d with %d errors gave converged %s after %d iterations"
              % (frame, len(positions), converged, iterations))
        check(model.decode(noisy, CONFIGS[2]) == (noisy, False, 0), "frame %d did not fail at the load under limit 0" % frame)

    # both decoders, fixed and random configurations
    configs = list(CONFIGS)
    for _ in range(3):
        table = [(rng.randint(0, 2047), rng.randint(0, 7)) for _ in range(8)]
        configs.append(Config(rng.randint(1, 4), rng.randint(0, 7), table))
    for errors in (12, 20, 26, 32, 60, 150):
        codeword = model.encode([rng.getrandbits(Z) for _ in range(DATA_COLUMNS)])
        noisy = inject_errors(codeword, rng.sample(range(COLUMNS * Z), errors))
        for index, config in enumerate(configs):
            fast = model.decode(noisy, config)
            slow = model.decode_bitwise(noisy, config)
            check(fast == slow, "decoders disagree on %d errors under configuration %d" % (errors, index))
    print("ldpc_model: self-test passed")


def check(condition, text):
    if not condition:
        sys.exit("ldpc_model: self-test failed: %s" % text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default=gen_code.TABLE_PATH)
    parser.add_argument("--self-test", action="store_true", help="encode and decode random frames")
    parser.add_argument("--frames", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    try:
        model = Model(arguments.table)
    except gen_code.CodeError as error:
        sys.exit("ldpc_model: %s" % error)
    if arguments.self_test:
        self_test(model, arguments.frames, arguments.seed)
    else:
        parser.print_usage()


if __name__ == "__main__":
    main()
