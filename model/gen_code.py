#!/usr/bin/env python3
"""Quasi-cyclic parity-check matrix of the Capraia code: generator and rule check."""

import argparse
import os
import random
import sys

Z = 32
COLUMNS = 288
DATA_COLUMNS = 256
PARITY_COLUMNS = COLUMNS - DATA_COLUMNS
BANKS = 4
BANK_ROWS = 8
BLOCK_ROWS = BANKS * BANK_ROWS
ROW_WEIGHT = COLUMNS // BANK_ROWS
ALIGNED_GROUPS = (3, 4, 6)
PATTERN_COLUMNS = 12
PARITY_RANK = PARITY_COLUMNS * Z - (BANKS - 1)
GROUP_COLUMNS = 4
THRESHOLD_DELAY = 6

SEED = 0x4C445043
ROW_ATTEMPTS = 20
SHIFT_ATTEMPTS = 50

# Rank 1,021 needs the parity part to have rank 29 with every circulant replaced by 1, so rows
# that miss it are dropped before any shifts are drawn.
BASE_RANK = BLOCK_ROWS - (BANKS - 1)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE_PATH = os.path.join(REPOSITORY, "rtl", "ldpc_code_pkg.sv")
TABLE_PATH = os.path.join(REPOSITORY, "model", "code_table.txt")
GENERATOR = "model/gen_code.py"


class CodeError(Exception):
    pass


class Code:
    def __init__(self, rows, shifts, zero_bits):
        self.rows = rows
        self.shifts = shifts
        self.zero_bits = zero_bits

    def block_row(self, column, bank):
        return bank * BANK_ROWS + self.rows[column][bank]


# Row pattern

def pattern_ok(pattern):
    for size in ALIGNED_GROUPS:
        for start in range(0, PATTERN_COLUMNS, size):
            if len(set(pattern[start:start + size])) != size:
                return False
    return True


def draw_pattern(rng, twice, once):
    pattern = twice + twice + once
    while True:
        rng.shuffle(pattern)
        if pattern_ok(pattern):
            return list(pattern)


def draw_rows(rng):
    # Blocks of 12 columns go in pairs: the four rows that appear twice in the first block appear
    # once in the second, so every row gets 3 circulants a pair and 36 in all.
    rows = [[0] * BANKS for _ in range(COLUMNS)]
    blocks = COLUMNS // PATTERN_COLUMNS
    for bank in range(BANKS):
        for pair in range(blocks // 2):
            order = list(range(BANK_ROWS))
            rng.shuffle(order)
            halves = (order[0:4], order[4:8])
            for index in range(2):
                pattern = draw_pattern(rng, halves[index], halves[1 - index])
                base = (2 * pair + index) * PATTERN_COLUMNS
                for offset, row in enumerate(pattern):
                    rows[base + offset][bank] = row
    return rows


def base_rank(rows):
    """Rank of the parity part with every circulant replaced by 1 (x = 1)."""
    checks = [0] * BLOCK_ROWS
    for column in range(DATA_COLUMNS, COLUMNS):
        for bank in range(BANKS):
            checks[bank * BANK_ROWS + rows[column][bank]] |= 1 << (column - DATA_COLUMNS)
    rank, _ = rank_and_free(checks, PARITY_COLUMNS)
    return rank


# Shifts without 4-cycles

def draw_shifts(rng, rows):
    members = {}
    for column in range(COLUMNS):
        for bank in range(BANKS):
            members.setdefault((bank, rows[column][bank]), []).append(column)

    shifts = [[0] * BANKS for _ in range(COLUMNS)]
    for column in range(COLUMNS):
        for bank in range(BANKS):
            forbidden = set()
            for other in members[(bank, rows[column][bank])]:
                if other >= column:
                    continue
                for earlier in range(bank):
                    if rows[other][earlier] != rows[column][earlier]:
                        continue
                    value = shifts[other][bank] + shifts[column][earlier] - shifts[other][earlier]
                    forbidden.add(value % Z)
            allowed = [value for value in range(Z) if value not in forbidden]
            if not allowed:
                return None
            shifts[column][bank] = rng.choice(allowed)
    return shifts


# GF(2) algebra on the parity part

def parity_rows(code, skip=()):
    """Checks of the parity part as ints, bit 32*(c-256)+j for parity bit j of column c."""
    checks = [0] * (BLOCK_ROWS * Z)
    for column in range(DATA_COLUMNS, COLUMNS):
        for bank in range(BANKS):
            block = code.block_row(column, bank)
            shift = code.shifts[column][bank]
            for bit in range(Z):
                position = (column - DATA_COLUMNS) * Z + bit
                if column * Z + bit in skip:
                    continue
                check = block * Z + (bit - shift) % Z
                checks[check] |= 1 << position
    return checks


def rank_and_free(checks, width):
    """Rank, and the columns left without a pivot when eliminating in column order."""
    pivots = {}
    for row in checks:
        while row:
            low = row & -row
            position = low.bit_length() - 1
            if position not in pivots:
                pivots[position] = row
                break
            row ^= pivots[position]
    free = [position for position in range(width) if position not in pivots]
    return len(pivots), free


def parity_rank(code, skip=()):
    rank, free = rank_and_free(parity_rows(code, skip), PARITY_COLUMNS * Z)
    return rank, [DATA_COLUMNS * Z + position for position in free]


# Rule checks

def check_code(code):
    failures = []

    def fail(rule, text):
        failures.append("rule %s: %s" % (rule, text))

    for column in range(COLUMNS):
        for bank in range(BANKS):
            if not 0 <= code.rows[column][bank] < BANK_ROWS:
                fail("one_per_bank", "column %d bank %d row %d out of range" % (column, bank, code.rows[column][bank]))
            if not 0 <= code.shifts[column][bank] < Z:
                fail("one_per_bank", "column %d bank %d shift %d out of range" % (column, bank, code.shifts[column][bank]))
    if failures:
        return failures

    for size in ALIGNED_GROUPS:
        for start in range(0, COLUMNS, size):
            for bank in range(BANKS):
                used = [code.rows[column][bank] for column in range(start, start + size)]
                if len(set(used)) != size:
                    fail("group_rows", "group of %d at column %d repeats a row in bank %d (rows %s)"
                         % (size, start, bank, " ".join(map(str, used))))

    for bank in range(BANKS):
        for row in range(BANK_ROWS):
            weight = sum(1 for column in range(COLUMNS) if code.rows[column][bank] == row)
            if weight != ROW_WEIGHT:
                fail("row_weight", "block row %d has %d circulants, not %d" % (bank * BANK_ROWS + row, weight, ROW_WEIGHT))

    for first in range(COLUMNS):
        for second in range(first + 1, COLUMNS):
            shared = [bank for bank in range(BANKS) if code.rows[first][bank] == code.rows[second][bank]]
            for index, bank_one in enumerate(shared):
                for bank_two in shared[index + 1:]:
                    one = code.shifts[first][bank_one] - code.shifts[second][bank_one]
                    two = code.shifts[first][bank_two] - code.shifts[second][bank_two]
                    if (one - two) % Z == 0:
                        fail("four_cycle", "columns %d and %d close a 4-cycle through banks %d and %d"
                             % (first, second, bank_one, bank_two))

    rank, _ = parity_rank(code)
    if rank != PARITY_RANK:
        fail("parity_rank", "parity part has rank %d, not %d" % (rank, PARITY_RANK))

    zero_bits = code.zero_bits
    parity_bits = range(DATA_COLUMNS * Z, COLUMNS * Z)
    if len(zero_bits) != BANKS - 1 or len(set(zero_bits)) != len(zero_bits) or any(bit not in parity_bits for bit in zero_bits):
        fail("zero_bits", "need %d different parity bits, got %s" % (BANKS - 1, " ".join(map(str, zero_bits))))
    else:
        remaining, _ = parity_rank(code, skip=set(zero_bits))
        if remaining != PARITY_RANK:
            fail("zero_bits", "without bits %s the parity part has rank %d, not %d"
                 % (" ".join(map(str, zero_bits)), remaining, PARITY_RANK))
    return failures


# Generation

def generate(seed=SEED):
    rng = random.Random(seed)
    for _ in range(ROW_ATTEMPTS):
        rows = draw_rows(rng)
        if base_rank(rows) != BASE_RANK:
            continue
        for _ in range(SHIFT_ATTEMPTS):
            shifts = draw_shifts(rng, rows)
            if shifts is None:
                continue
            code = Code(rows, shifts, [])
            rank, free = parity_rank(code)
            if rank == PARITY_RANK:
                code.zero_bits = free
                return code
    raise CodeError("no draw met the 4-cycle and rank rules in %d row and %d shift attempts"
                    % (ROW_ATTEMPTS, SHIFT_ATTEMPTS))


# Files

def write_table(code, path, seed=SEED):
    lines = ["# generated by %s, seed 0x%08X" % (GENERATOR, seed),
             "# column, then row and shift for banks 0 to 3",
             "zero_bits %s" % " ".join(str(bit) for bit in code.zero_bits)]
    for column in range(COLUMNS):
        pairs = "  ".join("%d %2d" % (code.rows[column][bank], code.shifts[column][bank]) for bank in range(BANKS))
        lines.append("%3d   %s" % (column, pairs))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_table(path):
    rows = {}
    shifts = {}
    zero_bits = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].split()
            if not text:
                continue
            try:
                if text[0] == "zero_bits":
                    if zero_bits is not None:
                        raise CodeError("%s:%d: zero_bits given twice" % (path, number))
                    zero_bits = [int(word) for word in text[1:]]
                    continue
                values = [int(word) for word in text]
            except ValueError:
                raise CodeError("%s:%d: cannot parse '%s'" % (path, number, line.strip()))
            if len(values) != 1 + 2 * BANKS:
                raise CodeError("rule one_per_bank: %s:%d: column needs one row and shift in each of %d banks"
                                % (path, number, BANKS))
            column = values[0]
            if column in rows:
                raise CodeError("rule one_per_bank: %s:%d: column %d given twice" % (path, number, column))
            if not 0 <= column < COLUMNS:
                raise CodeError("%s:%d: column %d out of range" % (path, number, column))
            rows[column] = values[1::2]
            shifts[column] = values[2::2]
    missing = [column for column in range(COLUMNS) if column not in rows]
    if missing:
        raise CodeError("rule one_per_bank: %s: no circulants for column %d" % (path, missing[0]))
    if zero_bits is None:
        raise CodeError("rule zero_bits: %s: no zero_bits line" % path)
    return Code([rows[column] for column in range(COLUMNS)], [shifts[column] for column in range(COLUMNS)], zero_bits)


def write_package(code, path, seed=SEED):
    def table(name, width, values):
        entries = []
        for column in range(COLUMNS):
            entry = ", ".join("%d'd%d" % (width, values[column][bank]) for bank in range(BANKS))
            separator = "," if column < COLUMNS - 1 else ""
            entries.append("    '{%s}%s" % (entry, separator))
        return ["  localparam logic [%d:0] %s [COLUMNS][BANKS] = '{" % (width - 1, name)] + entries + ["  };"]

    lines = ["// generated by %s, seed 0x%08X" % (GENERATOR, seed),
             "",
             "package ldpc_code_pkg;",
             "",
             "  localparam int Z = %d;" % Z,
             "  localparam int COLUMNS = %d;" % COLUMNS,
             "  localparam int BANKS = %d;" % BANKS,
             "  localparam int BANK_ROWS = %d;" % BANK_ROWS,
             "  localparam int GROUP_COLUMNS = %d;" % GROUP_COLUMNS,
             "  localparam int GROUPS = %d;" % (COLUMNS // GROUP_COLUMNS),
             "  localparam int DATA_GROUPS = %d;" % (DATA_COLUMNS // GROUP_COLUMNS),
             "  localparam int THRESHOLD_DELAY = %d;" % THRESHOLD_DELAY,
             "",
             "  // block row within the bank, per column and bank"]
    lines += table("CODE_ROW", 3, code.rows)
    lines += ["", "  // circulant shift, per column and bank"]
    lines += table("CODE_SHIFT", 5, code.shifts)
    lines += ["", "endpackage"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", metavar="TABLE", help="check the rules on a table and write nothing")
    parser.add_argument("--package", default=PACKAGE_PATH, help="package to write")
    parser.add_argument("--table", default=TABLE_PATH, help="table to write")
    arguments = parser.parse_args()

    try:
        if arguments.check:
            code = read_table(arguments.check)
        else:
            code = generate()
        failures = check_code(code)
    except CodeError as error:
        sys.exit("gen_code: %s" % error)

    if failures:
        for failure in failures:
            print("gen_code: %s" % failure, file=sys.stderr)
        source = arguments.check or "generated code"
        sys.exit("gen_code: %s breaks %d rule(s)" % (source, len(failures)))

    if arguments.check:
        print("gen_code: %s meets every rule" % arguments.check)
        return

    write_package(code, arguments.package)
    write_table(code, arguments.table)
    print("gen_code: wrote %s and %s, zero bits %s"
          % (arguments.package, arguments.table, " ".join(map(str, code.zero_bits))))


if __name__ == "__main__":
    main()
