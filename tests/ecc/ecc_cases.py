#!/usr/bin/env python3
# =============================================================================
# ecc_cases.py  Erasure decoder blocks and expected buffer contents
# =============================================================================

import argparse
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..'))

from model import product  # noqa: E402

ROWS = product.ROWS
TRACKS = product.TRACKS
SLOT_WORDS = 18


# =============================================================================
# Buffer image of one block slot
# =============================================================================

def slot_words(block, flags):
    """The 18 words of each macro, macro-major, as integers."""
    words = []
    for macro in range(8):
        image = [0] * SLOT_WORDS
        for u in range(4):
            track = 4 * macro + u
            for window in range(4):
                word = 0
                for j in range(16):
                    word |= int(block[16 * window + j][track]) << (8 * j)
                image[4 * u + window] = word
                field = 4 * (u % 2) + window
                for j in range(16):
                    if flags[16 * window + j][track]:
                        image[16 + u // 2] |= 1 << (16 * field + j)
        words.extend(image)
    return words


# =============================================================================
# Erasure patterns
# =============================================================================

def erase(block, flags, rng, row, track, keep=False):
    flags[row][track] = True
    if not keep:
        block[row][track] = rng.randrange(256)


def pattern_clean(block, flags, rng):
    pass


def pattern_row_single(block, flags, rng):
    for row in rng.sample(range(ROWS), 20):
        erase(block, flags, rng, row, rng.randrange(TRACKS))


def pattern_row_double(block, flags, rng):
    # every row, scattered tracks, so that every window word is rewritten
    for row in range(ROWS):
        for track in rng.sample(range(TRACKS), 2):
            erase(block, flags, rng, row, track)


def pattern_columns(block, flags, rng, rows=None, count=None):
    count = count or rng.randint(3, 8)
    rows = rows or rng.sample(range(ROWS), count)
    for row in rows:
        for track in rng.sample(range(TRACKS), rng.randint(3, 12)):
            erase(block, flags, rng, row, track)


def pattern_columns_full(block, flags, rng):
    # eight whole rows in four windows: every column has eight erasures
    for row in (1, 9, 17, 25, 33, 41, 49, 57):
        for track in range(TRACKS):
            erase(block, flags, rng, row, track)


def pattern_row_third(block, flags, rng):
    # columns 3 and 20 fail with nine erasures, the other columns of these
    # rows are fixed, and the third pass then fixes the two left in each row
    rows = rng.sample(range(ROWS), 9)
    spare = [t for t in range(TRACKS) if t not in (3, 20)]
    for row, track in zip(rows, rng.sample(spare, 9)):
        for t in (3, 20, track):
            erase(block, flags, rng, row, t)


def pattern_beyond(block, flags, rng):
    rows = rng.sample(range(ROWS), 9)
    tracks = rng.sample(range(TRACKS), 3)
    for row in rows:
        for track in tracks:
            erase(block, flags, rng, row, track)


def pattern_wrong_clean(block, flags, rng):
    row, track = rng.randrange(ROWS), rng.randrange(TRACKS)
    block[row][track] ^= rng.randrange(1, 256)


def pattern_wrong_double(block, flags, rng):
    row = rng.randrange(ROWS)
    tracks = rng.sample(range(TRACKS), 3)
    erase(block, flags, rng, row, tracks[0])
    erase(block, flags, rng, row, tracks[1])
    block[row][tracks[2]] ^= rng.randrange(1, 256)


def pattern_wrong_single(block, flags, rng):
    row = rng.randrange(ROWS)
    tracks = rng.sample(range(TRACKS), 2)
    erase(block, flags, rng, row, tracks[0])
    block[row][tracks[1]] ^= rng.randrange(1, 256)


def pattern_column_codeword(block, flags, rng):
    # a whole column codeword added to one track: every column syndrome stays
    # zero and only the row syndromes see it
    track = rng.randrange(TRACKS)
    column = product.encode([rng.randrange(256) for _ in range(product.DATA_ROWS)],
                            product.COLUMN_PARITY)
    for row in range(ROWS):
        block[row][track] ^= column[row]


def pattern_lost_window(block, flags, rng):
    for _ in range(3):
        track, window = rng.randrange(TRACKS), rng.randrange(4)
        for j in range(16):
            erase(block, flags, rng, 16 * window + j, track)


def pattern_excused(block, flags, rng):
    partition = rng.randrange(4)
    for track in range(8 * partition, 8 * partition + 8):
        for row in range(ROWS):
            erase(block, flags, rng, row, track, keep=rng.random() < 0.5)


def pattern_random(block, flags, rng):
    density = rng.choice([0.01, 0.03, 0.06, 0.1])
    for row in range(ROWS):
        for track in range(TRACKS):
            if rng.random() < density:
                erase(block, flags, rng, row, track, keep=rng.random() < 0.2)
    if rng.random() < 0.3:
        pattern_lost_window(block, flags, rng)
    if rng.random() < 0.2:
        block[rng.randrange(ROWS)][rng.randrange(TRACKS)] ^= rng.randrange(1, 256)


PATTERNS = [
    ('clean', pattern_clean, 2),
    ('row_single', pattern_row_single, 3),
    ('row_double', pattern_row_double, 3),
    ('columns', pattern_columns, 4),
    ('columns_full', pattern_columns_full, 2),
    ('row_third', pattern_row_third, 3),
    ('beyond', pattern_beyond, 2),
    ('wrong_clean', pattern_wrong_clean, 2),
    ('wrong_double', pattern_wrong_double, 2),
    ('wrong_single', pattern_wrong_single, 2),
    ('column_codeword', pattern_column_codeword, 2),
    ('lost_window', pattern_lost_window, 2),
    ('excused', pattern_excused, 2),
    ('random', pattern_random, 30),
]


# =============================================================================
# Case file
# =============================================================================

def make_cases(seed):
    rng = random.Random(seed)
    cases = []
    for name, pattern, repeat in PATTERNS:
        for _ in range(repeat):
            user = np.array([[rng.randrange(256) for _ in range(product.DATA_TRACKS)]
                             for _ in range(product.DATA_ROWS)])
            clean = product.encode_block(user)
            block = [[int(v) for v in row] for row in clean]
            flags = [[False] * TRACKS for _ in range(ROWS)]
            pattern(block, flags, rng)
            data, marks, error = product.decode_block(np.array(block), np.array(flags))
            cases.append((name, rng.randrange(14), block, flags, data.tolist(),
                          marks.tolist(), error))
    return cases


def write_cases(cases, folder):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, 'cases.hex'), 'w') as out:
        out.write(f'{len(cases):032x}\n')
        for _, slot, block, flags, data, marks, error in cases:
            out.write(f'{(int(error) << 8) | slot:032x}\n')
            for word in slot_words(block, flags):
                out.write(f'{word:032x}\n')
            for word in slot_words(data, marks):
                out.write(f'{word:032x}\n')
    with open(os.path.join(folder, 'cases.txt'), 'w') as out:
        for index, (name, slot, _, flags, _, marks, error) in enumerate(cases):
            erased = sum(map(sum, flags))
            left = sum(map(sum, marks))
            out.write(f'{index} {name} slot {slot} erased {erased} left {left} '
                      f'error {int(error)}\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', default='build/ecc')
    args = parser.parse_args()
    cases = make_cases(args.seed)
    write_cases(cases, args.out)
    errors = sum(1 for case in cases if case[6])
    print(f'{len(cases)} cases, {errors} with error, in {args.out}')


if __name__ == '__main__':
    main()
