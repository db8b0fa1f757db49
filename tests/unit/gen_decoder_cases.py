#!/usr/bin/env python3
"""Write the decoder unit cases (syndromes in, decision and error list out) from the reference model."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import rsfec_code as rs  # noqa: E402

DEFAULT_OUTPUT = os.path.join(ROOT, "tests", "cases", "decoder", "decoder_cases.txt")

# KINDS
ZERO, SINGLE, EIGHT, FIFTEEN, OVER, BURST, ENDS, PARITY, RANDOM, SKIP, SYNDROME, LENGTH, WORD_END = range(13)


def solve_parity_pattern(target):
    """Error values on symbols 514..543 whose syndromes equal target (Vandermonde system)."""
    size = rs.PARITY
    rows = []
    for j in range(size):
        row = [rs.power(j * (rs.N - 1 - k)) for k in range(rs.K, rs.N)]
        rows.append(row + [target[j]])
    for column in range(size):
        pivot = next(r for r in range(column, size) if rows[r][column])
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = rs.inv(rows[column][column])
        rows[column] = [rs.mul(scale, v) for v in rows[column]]
        for r in range(size):
            if r != column and rows[r][column]:
                factor = rows[r][column]
                rows[r] = [v ^ rs.mul(factor, p) for v, p in zip(rows[r], rows[column])]
    word = [0] * rs.N
    for i in range(size):
        word[rs.K + i] = rows[i][size]
    return word


def word_with_errors(rng, positions):
    word = rs.encode([rng.randrange(rs.FIELD) for _ in range(rs.K)])
    for position in positions:
        word[position] ^= rng.randrange(1, rs.FIELD)
    return word


def case_line(kind, word, skip=False):
    result = rs.decode(word)
    syndromes = result["syndromes"]
    assert syndromes == rs.syndromes(word)
    errors = result["errors"]
    assert len(errors) <= rs.T
    pairs = []
    for position, value in errors:
        pairs += [position, value]
    pairs += [0] * (2 * rs.T - len(pairs))
    locator = result["locator"] if result["correctable"] else [0] * (rs.T + 1)
    fields = [kind, int(skip), int(result["correctable"] and not skip), 0 if skip else len(errors)]
    fields += syndromes + locator + ([0] * (2 * rs.T) if skip else pairs)
    return " ".join("%x" % v for v in fields), result


def build(seed):
    rng = random.Random(seed)
    lines = []

    def add(kind, positions=None, word=None, skip=False, expect=None):
        if word is None:
            word = word_with_errors(rng, positions)
        line, result = case_line(kind, word, skip)
        if expect is not None:
            assert result["correctable"] == expect, (kind, positions)
        lines.append(line)

    for _ in range(6):
        add(ZERO, [], expect=True)
    for position in [0, 543, 1, 513, 514] + rng.sample(range(rs.N), 10):
        add(SINGLE, [position], expect=True)
    for _ in range(20):
        add(EIGHT, rng.sample(range(rs.N), 8), expect=True)
    for _ in range(30):
        add(FIFTEEN, rng.sample(range(rs.N), 15), expect=True)
    for count in [16, 16, 16, 17, 17, 18, 20, 24, 30, 31, 40, 64, 100, 200]:
        for _ in range(3):
            add(OVER, rng.sample(range(rs.N), count))
    for start in [0, 1, 15, 16, 200, 513, 529] + rng.sample(range(rs.N - 15), 8):
        add(BURST, list(range(start, start + 15)), expect=True)
    for start in [0, 100, 528]:
        add(BURST, list(range(start, start + 16)), expect=False)
    add(ENDS, [0, 543], expect=True)
    add(ENDS, [0, 1, 542, 543], expect=True)
    add(ENDS, [0, 15, 16, 527, 528, 543], expect=True)
    for count in [1, 2, 8, 15, 15, 15]:
        add(PARITY, rng.sample(range(rs.K, rs.N), count), expect=True)
    add(PARITY, list(range(rs.K, rs.K + 15)), expect=True)
    add(PARITY, list(range(rs.N - 15, rs.N)), expect=True)
    for _ in range(60):
        add(RANDOM, rng.sample(range(rs.N), rng.randrange(rs.T + 1)), expect=True)
    for count in [0, 3, 15, 40]:
        add(SKIP, rng.sample(range(rs.N), count), skip=True)

    # syndrome patterns that the error cases rarely reach
    for _ in range(16):
        target = [rng.randrange(rs.FIELD) for _ in range(rs.PARITY)]
        add(SYNDROME, word=solve_parity_pattern(target))
    for j in [29, 16, 15, 0]:
        target = [0] * rs.PARITY
        target[j] = rng.randrange(1, rs.FIELD)
        add(SYNDROME, word=solve_parity_pattern(target))
    found = 0
    while found < 12:
        target = [0] * rs.PARITY
        for j in rng.sample(range(rs.PARITY), rng.randrange(1, 8)):
            target[j] = rng.randrange(1, rs.FIELD)
        _, length, full = rs.berlekamp_massey(target)
        degree = max(i for i, c in enumerate(full) if c)
        if degree != length and length <= rs.T:
            add(LENGTH, word=solve_parity_pattern(target), expect=False)
            found += 1

    # worst case for the Forney latency: a full list in the last and in the first word
    for _ in range(4):
        add(WORD_END, sorted(rng.sample(range(528, rs.N), 15)), expect=True)
        add(WORD_END, sorted(rng.sample(range(0, 16), 15)), expect=True)
        add(WORD_END, sorted(rng.sample(range(512, rs.N), 15)), expect=True)

    # The testbench decodes the first case but never reads it out, so it is a zero-error case.
    order = list(range(1, len(lines)))
    rng.shuffle(order)
    return [lines[0]] + [lines[i] for i in order]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=544514)
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    arguments = parser.parse_args()
    lines = build(arguments.seed)
    os.makedirs(os.path.dirname(arguments.output), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("# generated by tests/unit/gen_decoder_cases.py --seed %d\n" % arguments.seed)
        handle.write("%d\n" % len(lines))
        for line in lines:
            handle.write(line + "\n")
    print("wrote %d cases to %s" % (len(lines), arguments.output))


if __name__ == "__main__":
    main()
