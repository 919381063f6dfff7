#!/usr/bin/env python3
# =============================================================================
# test_model.py  Checks of the reference model
# =============================================================================

import os
import sys
import traceback

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import detect, product, top
from model.detect import Settings

CASES_DIR = os.path.join(ROOT, 'tests', 'cases')


# =============================================================================
# Scalar detector written from the trellis rules
# =============================================================================

def scalar_table(target):
    taps = []
    for j in range(5):
        tap = (target >> (6 * j)) & 0x3F
        taps.append(tap - 64 if tap >= 32 else tap)
    table = []
    for index in range(32):
        value = sum(taps[j] * (1 if (index >> (4 - j)) & 1 else -1) for j in range(5))
        table.append(max(-128, min(127, value)))
    return table


def modulo_signed(value):
    value %= 1024
    return value - 1024 if value >= 512 else value


def scalar_best(metrics):
    winners = list(range(16))
    while len(winners) > 1:
        level = []
        for a, b in zip(winners[0::2], winners[1::2]):
            level.append(a if modulo_signed(metrics[a] - metrics[b]) <= 0 else b)
        winners = level
    return winners[0]


def scalar_detect(samples, pass_length, pass_settings):
    length = len(samples)
    metrics = [0] * 16
    window = [[(0, 0)] * 16 for _ in range(16)]
    decisions = []
    best = []
    estimate = [None] * length

    for n, y in enumerate(samples):
        settings = pass_settings[n // pass_length]
        table = scalar_table(settings.target)
        branch = [min(63, abs(int(y) - table[i]) >> settings.metric_shift) for i in range(32)]
        new_metrics = [0] * 16
        new_window = [None] * 16
        step = [0] * 16
        for s in range(16):
            p0 = (s % 8) * 2
            p1 = p0 + 1
            m0 = (metrics[p0] + branch[16 * (s // 8) + p0]) % 1024
            m1 = (metrics[p1] + branch[16 * (s // 8) + p1]) % 1024
            difference = modulo_signed(m0 - m1)
            choice = 1 if difference > 0 else 0
            weight = min(7, abs(difference) >> settings.rel_shift)
            survivor, competitor = (p1, p0) if choice else (p0, p1)
            positions = [(s // 8, 7)]
            for j in range(1, 16):
                bit, rel = window[survivor][j - 1]
                if bit != window[competitor][j - 1][0]:
                    rel = min(rel, weight)
                positions.append((bit, rel))
            new_metrics[s] = m1 if choice else m0
            new_window[s] = positions
            step[s] = choice
        metrics = new_metrics
        window = new_window
        decisions.append(step)
        best.append(scalar_best(metrics))
        if n >= 15:
            estimate[n - 15] = window[best[-1]][15]

    bits = [0] * length
    passes = length // pass_length
    for k in range(passes):
        last = (k + 2) * pass_length - 1 if k + 1 < passes else (k + 1) * pass_length - 1
        state = best[last]
        for n in range(last, k * pass_length - 1, -1):
            if n < (k + 1) * pass_length:
                bits[n] = state >> 3
            state = ((state & 7) << 1) | decisions[n][state]

    rel = []
    for n in range(length):
        if n < 16 or n >= length - 16:
            rel.append(0)
        else:
            rel.append(estimate[n][1] if estimate[n][0] == bits[n] else 0)
    return bits, rel


# =============================================================================
# Channel and blocks
# =============================================================================

def random_bits(rng, tracks, length):
    return rng.integers(0, 2, (tracks, length))


def channel(bits, sigma, rng, target=detect.RESET_TARGET):
    taps = detect.target_taps(target)
    levels = 2 * bits - 1
    history = np.concatenate([-np.ones((bits.shape[0], 4), dtype=np.int64), levels], axis=1)
    signal = sum(taps[j] * history[:, 4 - j:4 - j + bits.shape[1]] for j in range(5))
    noisy = signal + rng.normal(0.0, sigma, signal.shape)
    return np.clip(np.round(noisy), -128, 127).astype(np.int64)


def random_block(rng):
    return product.encode_block(rng.integers(0, 256, (product.DATA_ROWS, product.DATA_TRACKS)))


def gf_solve(matrix, vector):
    """Gaussian elimination over GF(2^8)."""
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for col in range(size):
        pivot = next(r for r in range(col, size) if rows[r][col])
        rows[col], rows[pivot] = rows[pivot], rows[col]
        scale = product.div(1, rows[col][col])
        rows[col] = [product.mul(v, scale) for v in rows[col]]
        for r in range(size):
            if r != col and rows[r][col]:
                factor = rows[r][col]
                rows[r] = [a ^ product.mul(factor, b) for a, b in zip(rows[r], rows[col])]
    return [rows[r][size] for r in range(size)]


# =============================================================================
# Field and codewords
# =============================================================================

def test_field():
    assert product.EXP[8] == 0x1D
    assert product.EXP[255] == 1 and len(set(product.EXP[:255])) == 255
    for a in range(1, 256):
        assert product.mul(a, product.div(1, a)) == 1


def test_generator_roots():
    for parity in (2, 8):
        poly = list(reversed(product.generator(parity)))
        for j in range(parity):
            assert product.poly_eval(poly, product.EXP[j]) == 0
        assert product.poly_eval(poly, product.EXP[parity]) != 0


def test_encode_locators():
    rng = np.random.default_rng(1)
    for n, k in ((32, 30), (64, 56)):
        code = product.encode(rng.integers(0, 256, k), n - k)
        for j in range(n - k):
            value = 0
            for i, byte in enumerate(code):
                value ^= product.mul(byte, product.alpha_power(j * (n - 1 - i)))
            assert value == 0


def test_block_rows_and_columns():
    block = random_block(np.random.default_rng(2))
    assert product.block_syndromes_zero(block)
    for row in range(product.DATA_ROWS, product.ROWS):
        assert not any(product.syndromes(block[row], product.ROW_PARITY))


def test_erasures_up_to_capacity():
    rng = np.random.default_rng(3)
    for n, k in ((32, 30), (64, 56)):
        for count in range(1, n - k + 1):
            for _ in range(20):
                code = product.encode(rng.integers(0, 256, k), n - k)
                damaged = list(code)
                flags = [False] * n
                for i in rng.choice(n, count, replace=False):
                    damaged[i] ^= int(rng.integers(1, 256))
                    flags[i] = True
                assert product.correct(damaged, flags, n - k)
                assert damaged == code and not any(flags)


def test_erasures_beyond_capacity():
    rng = np.random.default_rng(4)
    for n, k in ((32, 30), (64, 56)):
        code = product.encode(rng.integers(0, 256, k), n - k)
        damaged = list(code)
        flags = [False] * n
        for i in rng.choice(n, n - k + 1, replace=False):
            damaged[i] ^= int(rng.integers(1, 256))
            flags[i] = True
        before = list(damaged)
        assert not product.correct(damaged, flags, n - k)
        assert damaged == before and sum(flags) == n - k + 1


def test_forney_matches_linear_solve():
    rng = np.random.default_rng(5)
    n, parity = 64, 8
    for count in range(1, parity + 1):
        code = product.encode(rng.integers(0, 256, n - parity), parity)
        positions = sorted(rng.choice(n, count, replace=False))
        errors = [int(rng.integers(1, 256)) for _ in positions]
        for i, e in zip(positions, errors):
            code[i] ^= e
        syndrome = product.syndromes(code, parity)
        matrix = [[product.alpha_power(j * (n - 1 - i)) for i in positions] for j in range(count)]
        assert gf_solve(matrix, syndrome[:count]) == errors
        assert product.erasure_values(code, positions, parity) == errors


# =============================================================================
# Product code blocks
# =============================================================================

def decode(block, flags):
    return product.decode_block(block, flags)


def damage(block, flags, rng, cells):
    for row, track in cells:
        block[row, track] ^= int(rng.integers(1, 256))
        flags[row, track] = True


def test_block_two_tracks():
    rng = np.random.default_rng(6)
    block = random_block(rng)
    damaged = block.copy()
    flags = np.zeros((64, 32), dtype=bool)
    damage(damaged, flags, rng, [(r, t) for r in range(64) for t in (4, 19)])
    damage(damaged, flags, rng, [(r, t) for r in (0, 1) for t in range(32) if t not in (4, 19)])
    data, marks, error = decode(damaged, flags)
    assert not error and not marks.any() and np.array_equal(data, block)


def test_block_needs_third_pass():
    rng = np.random.default_rng(13)
    block = random_block(rng)
    damaged = block.copy()
    flags = np.zeros((64, 32), dtype=bool)
    damage(damaged, flags, rng, [(r, t) for r in range(10, 22) for t in (4, 19)])
    damage(damaged, flags, rng, [(r, 7 if r < 18 else 8) for r in range(10, 22)])
    data, marks, error = decode(damaged, flags)
    assert not error and not marks.any() and np.array_equal(data, block)


def test_block_columns_at_capacity():
    rng = np.random.default_rng(7)
    block = random_block(rng)
    for rows, expect_error in ((8, False), (9, True)):
        damaged = block.copy()
        flags = np.zeros((64, 32), dtype=bool)
        damage(damaged, flags, rng, [(20 + r, t) for r in range(rows) for t in (2, 14, 29)])
        data, marks, error = decode(damaged, flags)
        assert error == expect_error
        assert expect_error or np.array_equal(data, block)
        assert not expect_error or marks.sum() == 3 * rows


def test_block_unflagged_error():
    rng = np.random.default_rng(8)
    block = random_block(rng)
    damaged = block.copy()
    damaged[40, 17] ^= 0xC3
    assert decode(damaged, np.zeros((64, 32), dtype=bool))[2]

    # a wrong byte in a row whose two erasures use up its syndromes
    damaged = block.copy()
    flags = np.zeros((64, 32), dtype=bool)
    damage(damaged, flags, rng, [(30, 12), (30, 21)])
    damaged[30, 5] ^= 0x5A
    data, marks, error = decode(damaged, flags)
    assert error and not marks.any()
    assert not any(product.syndromes(data[30], product.ROW_PARITY))


def test_flags_and_output_order():
    rel = np.full((32, 512), 7, dtype=np.int8)
    rel[3, 8 * 5 + 2] = 1
    rel[9, 8 * 7 + 7] = 2
    lost = np.zeros((32, 512), dtype=bool)
    lost[11, 8 * 60] = True
    flags = product.erasure_flags(rel, lost, 2, track_en=0xFFFFFFFF & ~(1 << 20), excused=1 << 3)
    expected = np.zeros((64, 32), dtype=bool)
    expected[5, 3] = expected[60, 11] = True
    expected[:, 20] = True
    expected[:, 24:32] = True
    assert np.array_equal(flags, expected)

    block = np.zeros((64, 32), dtype=np.int64)
    block[:56, :30] = (np.arange(56)[:, None] + 56 * np.arange(30)[None, :]) % 251
    words = product.output_words(block)
    assert len(words) == 105
    for n in (0, 1, 15, 16, 55, 56, 57, 1679):
        track, row = divmod(n, 56)
        assert (words[n // 16] >> (8 * (n % 16))) & 255 == block[row, track]

    bits = product.bytes_to_bits(block)
    assert bits[0, 8 * 1:8 * 2].tolist() == [int(b) for b in format(int(block[1, 0]), '08b')]
    assert np.array_equal(product.bits_to_bytes(bits), block)


# =============================================================================
# Detection
# =============================================================================

def test_expected_table():
    table = detect.expected_table(detect.RESET_TARGET)
    assert detect.target_taps(detect.RESET_TARGET) == [8, 16, 0, -16, -8]
    assert table[0b00000] == 0 and table[0b11111] == 0
    assert table[0b10000] == 16 and table[0b00001] == -16 and table[0b01000] == 32
    wide = detect.expected_table(detect.pack_taps([31, 31, 31, 31, 31]))
    assert wide[31] == 127 and wide[0] == -128
    assert list(table) == scalar_table(detect.RESET_TARGET)


def test_clean_channel_exact():
    rng = np.random.default_rng(9)
    bits = random_bits(rng, 8, 1024)
    samples = channel(bits, 0.0, rng)
    for pass_length in (64, 128):
        decided, rel = detect.detect_segments(samples, pass_length)
        assert np.array_equal(decided, bits)
        assert (rel[:, :16] == 0).all() and (rel[:, -16:] == 0).all()
        assert (rel[:, 16:-16] == 7).all()


def test_matches_scalar_detector():
    rng = np.random.default_rng(10)
    target = detect.pack_taps([12, 20, 3, -14, -9])
    wide = detect.pack_taps([31, 31, 31, 31, 31])
    plans = [
        (128, [Settings()] * 3),
        (64, [Settings(), Settings(target, 0, 0), Settings(target, 3, 3), Settings(target, 2, 1),
              Settings(), Settings(detect.RESET_TARGET, 1, 3), Settings(wide, 0, 1)]),
    ]
    for pass_length, pass_settings in plans:
        length = pass_length * len(pass_settings)
        bits = random_bits(rng, 3, length)
        samples = channel(bits, 9.0, rng)
        samples[1, 40:60] = 127
        samples[2, 100:110] = -128
        samples[:, -40:-20] = -128
        decided, rel = detect.detect_segments(samples, pass_length, pass_settings)
        for track in range(3):
            ref_bits, ref_rel = scalar_detect(samples[track], pass_length, pass_settings)
            assert decided[track].tolist() == ref_bits
            assert rel[track].tolist() == ref_rel


def test_noisy_channel():
    rng = np.random.default_rng(11)
    bits = random_bits(rng, 16, 2048)
    samples = channel(bits, 6.0, rng)
    decided, rel = detect.detect_segments(samples, 128)
    wrong = decided != bits
    inner = np.zeros_like(wrong)
    inner[:, 16:-16] = True
    rate = wrong.mean()
    assert 0 < rate < 2e-3
    assert rel[wrong & inner].mean() < 2.0 < rel[~wrong & inner].mean()
    assert (rel[wrong & inner] < 2).mean() > 0.8


def test_tie_keeps_first_predecessor():
    samples = np.zeros((2, 128), dtype=np.int64)
    decisions, best, _, _ = detect.forward(samples, [(0, Settings(0, 1, 2))])
    assert not decisions.any() and not best.any()

    # h4 alone decides between the predecessors, so the first step must pick p1
    samples[:, 0] = 40
    decisions, _, _, _ = detect.forward(samples, [(0, Settings(detect.pack_taps([0, 0, 0, 0, 20]), 0, 2))])
    assert decisions[0].all()


def test_run_with_drop():
    rng = np.random.default_rng(12)
    bits = random_bits(rng, 2, 2048)
    samples = channel(bits, 3.0, rng)
    segments = [[(0, 768), (1024, 2048)], [(0, 2048)]]
    lost = [[(768, 1024)], []]
    out_bits, out_rel, lost_mask, covered = detect.detect_run(samples, segments, lost, 128)
    first_bits, first_rel = detect.detect_segments(samples[0:1, 0:768], 128)
    assert np.array_equal(out_bits[0, :768], first_bits[0])
    assert (out_rel[0, 752:768] == 0).all() and (out_rel[0, 1024:1040] == 0).all()
    assert (out_bits[0, 768:1024] == 0).all() and lost_mask[0, 768:1024].all()

    windows = detect.det_windows(out_bits, out_rel, lost_mask, covered, 0xFFFFFFFF)
    assert len(windows) == 32
    blocks = sorted(set(w[0] for w in windows))
    assert blocks == [0, 1, 2, 0xFFFFFFFF]
    lost_windows = [w for w in windows if any(w[3])]
    assert [(w[0], w[1], w[2]) for w in lost_windows] == [(0, 2, 0), (0, 3, 0)]
    assert all(all(w[3]) and not any(w[4]) for w in lost_windows)


def test_beat_packing():
    bits = np.zeros(128, dtype=np.int8)
    rel = np.zeros(128, dtype=np.int8)
    bits[16 + 3] = 1
    rel[16 + 3] = 5
    rel[16 + 15] = 7
    words = detect.beat_words(bits, rel)
    assert len(words) == 8 and words[0] == 0
    assert words[1] == (1 << 3) | (5 << (16 + 9)) | (7 << (16 + 45))


def test_top_assembly():
    rng = np.random.default_rng(14)
    blocks = [random_block(rng) for _ in range(3)]
    bits = np.concatenate([product.bytes_to_bits(b) for b in blocks], axis=1)
    samples = channel(bits, 2.0, rng)
    windows = [detect.partition_windows(samples[8 * p:8 * p + 8], 0xFFFFFFFF, Settings(), 128,
                                        drops=[(640, 768)] if p == 1 else [])
               for p in range(4)]

    # partition 1 lost window 1 of block 0, track 16 never sent window 3 of
    # block 0xFFFFFFFF, and nobody delivered the last block
    windows = [[w for w in part if w[0] != 1] for part in windows]
    windows[2] = [w for w in windows[2] if w[:3] != (0xFFFFFFFF, 3, 0)]
    assembled = top.assemble(windows, 0xFFFFFFFF)
    assert [a[0] for a in assembled] == [0xFFFFFFFF, 0]
    assert assembled[1][3][8:16, 128:256].all() and not assembled[1][3][:8].any()
    assert assembled[0][3][16, 384:].all() and assembled[0][3].sum() == 128

    words, errors, erased = top.run_output(assembled, 2)
    assert errors == [0, 1] and words[:105] == product.output_words(blocks[0])
    assert erased == [64 + 16, 8 * 20]

    words, errors, _ = top.run_output(assembled, 2, excused=1 << 3)
    assert errors == [1, 1]
    lost_block = [(0, a[1], a[2], a[3], False) for a in assembled[:1]]
    words, errors, _ = top.run_output(lost_block, 2)
    assert errors == [1] and words == [0] * 105


# =============================================================================
# Generated cases
# =============================================================================

def test_cases_match_model():
    for name in ('one_block', 'r5_reliable_error'):
        folder = os.path.join(CASES_DIR, name)
        meta = detect.read_hex(os.path.join(folder, 'meta.hex'))
        settings = Settings(meta[2], meta[3], meta[4])
        samples = np.concatenate([detect.read_partition_samples(folder, p) for p in range(4)])
        bits, rel = detect.detect_segments(samples, 128, settings)
        for p in range(4):
            span = slice(8 * p, 8 * p + 8)
            windows = detect.det_windows(bits[span], rel[span], np.zeros_like(bits[span], bool),
                                         np.ones_like(bits[span], bool), meta[1])
            words = [word for window in windows for word in window[4]]
            assert words == detect.read_hex(os.path.join(folder, 'det_p%d.hex' % p))

        data_words = []
        errors = []
        for block in range(meta[0]):
            span = slice(512 * block, 512 * block + 512)
            flags = product.erasure_flags(rel[:, span], np.zeros((32, 512), bool), meta[5], meta[6])
            data, _, error = product.decode_block(product.bits_to_bytes(bits[:, span]), flags)
            data_words.extend(product.output_words(data))
            errors.append(int(error))
        assert data_words == detect.read_hex(os.path.join(folder, 'bm_data.hex'))
        assert errors == detect.read_hex(os.path.join(folder, 'bm_err.hex'))


# =============================================================================
# Runner
# =============================================================================

def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith('test_') and callable(value)]
    selected = sys.argv[1:]
    passed = failed = 0
    for name, function in tests:
        if selected and name not in selected:
            continue
        try:
            function()
            passed += 1
            print('PASS %s' % name)
        except Exception:
            failed += 1
            print('FAIL %s' % name)
            traceback.print_exc()
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == '__main__':
    sys.exit(main())
