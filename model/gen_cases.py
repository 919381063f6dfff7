# =============================================================================
# gen_cases.py  Test case generator for tests/cases
# =============================================================================

import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np

if __package__ in (None, ''):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import detect, product, top
from model.detect import BLOCK_SAMPLES, Settings

ROOT         = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR    = os.path.join(ROOT, 'tests', 'cases')
PARTITIONS   = 4
TRACKS       = 32
SEARCH_LIMIT = 200

# impairment kinds tried in turn, noise bursts by deviation, dropouts by gain
SHORT_IMPAIRMENTS = [('burst', 15), ('burst', 10), ('drop', 0.3), ('drop', 0.5)]
LONG_IMPAIRMENTS  = [('burst', 20), ('burst', 30), ('burst', 15)]


# =============================================================================
# Case descriptions
# =============================================================================

@dataclass
class Event:
    track: int
    block: int
    first_row: int
    rows: int
    kinds: list = field(default_factory=lambda: SHORT_IMPAIRMENTS)


@dataclass
class Case:
    name: str
    blocks: int
    first_block: int
    sigma: float
    seed: int
    expect_error: list
    erase_thresh: int = 2
    det64: bool = False
    exact_flags: bool = False
    wrong: list = field(default_factory=list)
    events: list = field(default_factory=list)
    settings: Settings = Settings()
    track_en: int = 0xFFFFFFFF


def byte_events(block, placements):
    return [Event(track, block, row, 1) for track, row in placements]


CASES = [
    Case('clean', 4, 0x00000100, 2.0, 11, [0] * 4, det64=True, exact_flags=True),
    Case('one_block', 1, 0x00000040, 2.0, 12, [0], exact_flags=True),
    Case('noisy', 6, 0x00001000, 6.0, 13, [0] * 6, det64=True),
    Case('r5_reliable_error', 2, 0x00000200, 2.0, 14, [1, 1],
         erase_thresh=7, exact_flags=True,
         wrong=[(0, 30, 5, 0x5A), (1, 40, 17, 0xC3)],
         events=byte_events(0, [(12, 30), (21, 30)])),
    Case('r6_eight_erasures', 1, 0x00000300, 2.0, 15, [0],
         erase_thresh=7, exact_flags=True,
         events=byte_events(0, [(0, 17), (1, 22), (2, 26), (3, 29),
                                (4, 33), (5, 38), (6, 42), (7, 46)])),
    Case('capability', 3, 0x00000400, 2.0, 16, [0, 0, 1],
         erase_thresh=7, exact_flags=True,
         events=[Event(6, 0, 0, 64, LONG_IMPAIRMENTS),
                 Event(25, 0, 0, 64, LONG_IMPAIRMENTS),
                 Event(2, 1, 20, 8, LONG_IMPAIRMENTS),
                 Event(14, 1, 20, 8, LONG_IMPAIRMENTS),
                 Event(29, 1, 20, 8, LONG_IMPAIRMENTS),
                 Event(9, 2, 20, 10, LONG_IMPAIRMENTS),
                 Event(17, 2, 20, 10, LONG_IMPAIRMENTS),
                 Event(30, 2, 20, 10, LONG_IMPAIRMENTS)]),
    Case('long', 24, 0x00002000, 5.0, 17, [0] * 24),
    Case('misaligned', 4, 0xFFFFFFFE, 2.0, 18, [0] * 4, exact_flags=True),
    Case('settings', 2, 0x00000500, 7.0, 19, [0, 0], det64=True,
         settings=Settings(detect.pack_taps([10, 20, 4, -18, -12]), 2, 1)),
    Case('track_disabled', 2, 0x00000600, 2.0, 20, [0, 0], exact_flags=True,
         track_en=0xFFFFDFFF),
]


# =============================================================================
# Write channel
# =============================================================================

def recorded_blocks(case, rng):
    user = rng.integers(0, 256, (case.blocks, product.DATA_ROWS, product.DATA_TRACKS))
    written = np.array([product.encode_block(u) for u in user])
    recorded = written.copy()
    for block, row, track, value in case.wrong:
        recorded[block, row, track] ^= value
    return written, recorded


def target_signal(bits, taps):
    levels = 2 * np.asarray(bits, dtype=np.int64) - 1
    history = np.concatenate([-np.ones((levels.shape[0], 4), dtype=np.int64), levels], axis=1)
    length = levels.shape[1]
    return sum(taps[j] * history[:, 4 - j:4 - j + length] for j in range(5))


def track_samples(case, track, signal, variant):
    rng = np.random.default_rng([case.seed, track, variant])
    noisy = signal + rng.normal(0.0, case.sigma, signal.shape)

    for event in case.events:
        if event.track != track:
            continue
        kind, level = event.kinds[variant % len(event.kinds)]
        start = event.block * BLOCK_SAMPLES + 8 * event.first_row
        end = start + 8 * event.rows
        if kind == 'burst':
            noisy[start:end] += rng.normal(0.0, level, end - start)
        else:
            noisy[start:end] = signal[start:end] * level + (noisy[start:end] - signal[start:end])

    return np.clip(np.round(noisy), -128, 127).astype(np.int64)


# =============================================================================
# Acceptance of one track
# =============================================================================

def expected_flags(case, track):
    rows = case.blocks * product.ROWS
    flags = np.zeros(rows, dtype=bool)
    flags[:2] = True
    flags[-2:] = True
    if not (case.track_en >> track) & 1:
        flags[:] = True
    for event in case.events:
        if event.track == track:
            first = event.block * product.ROWS + event.first_row
            flags[first:first + event.rows] = True
    return flags


def track_problems(case, track, recorded_bits, bits, rel):
    least = rel.reshape(-1, 8).min(axis=1)
    flags = (least < case.erase_thresh) | (not (case.track_en >> track) & 1)
    wrong = (bits != recorded_bits).reshape(-1, 8).any(axis=1)
    problems = []
    if (wrong & ~flags).any():
        problems.append('unflagged detection error')
    expected = expected_flags(case, track)
    if (expected & ~flags).any():
        problems.append('intended erasure not flagged')
    if case.exact_flags and (flags & ~expected).any():
        problems.append('erasure outside the intended bytes')
    return problems


def detect_tracks(case, recorded_bits, signal):
    """Samples and P = 128 detection of every track, each track's noise
    redrawn until the track meets the case's rules."""
    settings = case.settings
    samples = np.array([track_samples(case, t, signal[t], 0) for t in range(TRACKS)])
    bits, rel = detect.detect_segments(samples, 128, settings)
    variants = [0] * TRACKS

    for track in range(TRACKS):
        variant = 0
        while track_problems(case, track, recorded_bits[track], bits[track], rel[track]):
            variant += 1
            if variant > SEARCH_LIMIT:
                raise RuntimeError('%s: no acceptable noise for track %d' % (case.name, track))
            samples[track] = track_samples(case, track, signal[track], variant)
            track_bits, track_rel = detect.detect_segments(samples[track:track + 1], 128, settings)
            bits[track] = track_bits[0]
            rel[track] = track_rel[0]
        variants[track] = variant

    return samples, bits, rel, variants


# =============================================================================
# Files
# =============================================================================

def sample_words(samples, partition):
    words = np.zeros(samples.shape[1], dtype=np.uint64)
    for t in range(8):
        byte = (samples[8 * partition + t] & 255).astype(np.uint64)
        words |= byte << np.uint64(8 * t)
    return [int(word) for word in words]


def det_words(case, bits, rel, partition):
    span = slice(8 * partition, 8 * partition + 8)
    lost = np.zeros(bits[span].shape, dtype=bool)
    covered = np.ones(bits[span].shape, dtype=bool)
    windows = detect.det_windows(bits[span], rel[span], lost, covered, case.first_block)
    return [word for window in windows for word in window[4]]


def decode_run(case, bits, rel):
    data_words = []
    errors = []
    erased = []
    lost = np.zeros((TRACKS, BLOCK_SAMPLES), dtype=bool)
    for block in range(case.blocks):
        span = slice(block * BLOCK_SAMPLES, (block + 1) * BLOCK_SAMPLES)
        words, error, count = top.block_output(bits[:, span], rel[:, span], lost,
                                               case.erase_thresh, case.track_en)
        data_words.extend(words)
        errors.append(int(error))
        erased.append(count)
    return data_words, errors, erased


def write_case(case, folder, samples, bits, rel, bits64, rel64, written, data_words, errors):
    os.makedirs(folder, exist_ok=True)
    settings = case.settings
    meta = [case.blocks, case.first_block, settings.target, settings.metric_shift,
            settings.rel_shift, case.erase_thresh, case.track_en]
    detect.write_hex(os.path.join(folder, 'meta.hex'), meta, 8)

    for p in range(PARTITIONS):
        detect.write_hex(os.path.join(folder, 'smp_p%d.hex' % p), sample_words(samples, p), 16)
        detect.write_hex(os.path.join(folder, 'det_p%d.hex' % p), det_words(case, bits, rel, p), 16)
        if case.det64:
            detect.write_hex(os.path.join(folder, 'det64_p%d.hex' % p),
                             det_words(case, bits64, rel64, p), 16)

    original = [word for block in written for word in product.output_words(block)]
    detect.write_hex(os.path.join(folder, 'bm_data.hex'), data_words, 32)
    detect.write_hex(os.path.join(folder, 'bm_err.hex'), errors, 1)
    detect.write_hex(os.path.join(folder, 'orig.hex'), original, 32)


def folder_size(folder):
    return sum(os.path.getsize(os.path.join(folder, name)) for name in os.listdir(folder))


# =============================================================================
# Case checks
# =============================================================================

def check_case(case, written, recorded, bits, rel, data_words, errors):
    if errors != case.expect_error:
        raise RuntimeError('%s: bm_err %s, expected %s' % (case.name, errors, case.expect_error))

    size = product.BLOCK_WORDS
    for block, error in enumerate(errors):
        words = data_words[block * size:(block + 1) * size]
        if not error and words != product.output_words(written[block]):
            raise RuntimeError('%s: block %d decoded wrong without bm_err' % (case.name, block))

    # written-wrong bytes must be decided as recorded and with confidence
    for block, row, track, _ in case.wrong:
        span = slice(block * BLOCK_SAMPLES + 8 * row, block * BLOCK_SAMPLES + 8 * row + 8)
        byte = int((bits[track, span] * (1 << np.arange(7, -1, -1))).sum())
        if byte != recorded[block, row, track] or byte == written[block, row, track]:
            raise RuntimeError('%s: wrong byte %d/%d/%d not decided as recorded'
                               % (case.name, block, row, track))
        if rel[track, span].min() < case.erase_thresh:
            raise RuntimeError('%s: wrong byte %d/%d/%d is flagged' % (case.name, block, row, track))


def build(case, out_dir, verbose=True):
    rng = np.random.default_rng(case.seed)
    written, recorded = recorded_blocks(case, rng)
    recorded_bits = np.concatenate([product.bytes_to_bits(b) for b in recorded], axis=1)
    signal = target_signal(recorded_bits, detect.target_taps(case.settings.target))

    samples, bits, rel, variants = detect_tracks(case, recorded_bits, signal)
    if case.det64:
        bits64, rel64 = detect.detect_segments(samples, 64, case.settings)
    else:
        bits64, rel64 = None, None

    data_words, errors, erased = decode_run(case, bits, rel)
    check_case(case, written, recorded, bits, rel, data_words, errors)

    folder = os.path.join(out_dir, case.name)
    write_case(case, folder, samples, bits, rel, bits64, rel64, written, data_words, errors)

    # P = 64 symbols that differ, and whether the bm words would
    note = ''
    if case.det64:
        differs = int((bits64 != bits).sum() + (rel64 != rel).sum())
        same_bm = decode_run(case, bits64, rel64)[:2] == (data_words, errors)
        note = '  P=64: %d symbols differ, bm %s' % (differs, 'same' if same_bm else 'differs')

    size = folder_size(folder)
    if verbose:
        print('%-18s %8d bytes  bm_err %s  erased %s  bit errors %d  tracks redrawn %d%s'
              % (case.name, size, ''.join(map(str, errors)), erased,
                 int((bits != recorded_bits).sum()), sum(1 for v in variants if v), note))
    return size


# =============================================================================
# Command line
# =============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description='Write the test cases of tests/cases.')
    parser.add_argument('--out', default=CASES_DIR, help='folder of the case folders')
    parser.add_argument('cases', nargs='*', help='case names (all when none)')
    args = parser.parse_args(argv)

    names = [case.name for case in CASES]
    for name in args.cases:
        if name not in names:
            parser.error('unknown case %s' % name)
    total = 0
    for case in CASES:
        if not args.cases or case.name in args.cases:
            total += build(case, args.out)
    print('total %d bytes' % total)
    return 0


if __name__ == '__main__':
    sys.exit(main())
