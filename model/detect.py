# =============================================================================
# detect.py  Soft-output Viterbi detector and det beats
# =============================================================================

import argparse
import sys
from dataclasses import dataclass

import numpy as np

STATES         = 16
DEPTH          = 16
BLOCK_SAMPLES  = 512
WINDOW_SYMBOLS = 128
BEAT_SYMBOLS   = 16
BEATS          = WINDOW_SYMBOLS // BEAT_SYMBOLS
RESET_TARGET   = 0x38C00408


# =============================================================================
# Settings
# =============================================================================

@dataclass(frozen=True)
class Settings:
    target: int = RESET_TARGET
    metric_shift: int = 1
    rel_shift: int = 2


def target_taps(target):
    taps = []
    for j in range(5):
        tap = (target >> (6 * j)) & 63
        taps.append(tap - 64 if tap & 32 else tap)
    return taps


def pack_taps(taps):
    word = 0
    for j, tap in enumerate(taps):
        word |= (tap & 63) << (6 * j)
    return word


def expected_table(target):
    taps = target_taps(target)
    table = np.zeros(32, dtype=np.int64)
    for index in range(32):
        total = 0
        for j in range(5):
            bit = (index >> (4 - j)) & 1
            total += taps[j] * (2 * bit - 1)
        table[index] = min(127, max(-128, total))
    return table


# =============================================================================
# Trellis
# =============================================================================

STATE        = np.arange(STATES)
PREDECESSOR0 = (STATE & 7) << 1
PREDECESSOR1 = PREDECESSOR0 | 1
BRANCH0      = ((STATE >> 3) << 4) | PREDECESSOR0
BRANCH1      = BRANCH0 | 1
NEWEST       = (STATE >> 3).astype(np.int8)


def signed10(value):
    value = value & 1023
    return np.where(value >= 512, value - 1024, value)


def best_state(metrics):
    rows = np.arange(metrics.shape[0])[:, None]
    candidates = np.broadcast_to(STATE, metrics.shape)
    while candidates.shape[1] > 1:
        first = candidates[:, 0::2]
        second = candidates[:, 1::2]
        first_wins = signed10(metrics[rows, first] - metrics[rows, second]) <= 0
        candidates = np.where(first_wins, first, second)
    return candidates[:, 0]


# =============================================================================
# Forward recursion
# =============================================================================

def forward(samples, step_settings):
    """Run ACS and the reliability window over a batch of segments.

    samples is (batch, length). step_settings gives the Settings of every
    step as a list of (first step, Settings) in step order.
    """
    samples = np.asarray(samples, dtype=np.int64)
    batch, length = samples.shape
    rows = np.arange(batch)[:, None]

    decisions = np.zeros((length, batch, STATES), dtype=np.uint8)
    best = np.zeros((length, batch), dtype=np.int64)
    estimate_bit = np.zeros((length, batch), dtype=np.int8)
    estimate_rel = np.zeros((length, batch), dtype=np.int8)

    metrics = np.zeros((batch, STATES), dtype=np.int64)
    window_bit = np.zeros((batch, STATES, DEPTH), dtype=np.int8)
    window_rel = np.zeros((batch, STATES, DEPTH), dtype=np.int8)

    changes = dict(step_settings)
    for n in range(length):
        if n in changes:
            settings = changes[n]
            table = expected_table(settings.target)
            metric_shift = settings.metric_shift
            rel_shift = settings.rel_shift

        # branch metrics
        branch = np.abs(samples[:, n, None] - table[None, :]) >> metric_shift
        branch = np.minimum(63, branch)

        # add, compare, select
        metric0 = (metrics[:, PREDECESSOR0] + branch[:, BRANCH0]) & 1023
        metric1 = (metrics[:, PREDECESSOR1] + branch[:, BRANCH1]) & 1023
        difference = signed10(metric0 - metric1)
        decision = difference > 0
        metrics = np.where(decision, metric1, metric0)
        decisions[n] = decision
        best[n] = best_state(metrics)

        # reliability window
        survivor = np.where(decision, PREDECESSOR1, PREDECESSOR0)
        competitor = np.where(decision, PREDECESSOR0, PREDECESSOR1)
        weight = np.minimum(7, np.abs(difference) >> rel_shift)[:, :, None]
        survivor_bit = window_bit[rows, survivor, :DEPTH - 1]
        survivor_rel = window_rel[rows, survivor, :DEPTH - 1]
        competitor_bit = window_bit[rows, competitor, :DEPTH - 1]
        merged_rel = np.where(survivor_bit != competitor_bit,
                              np.minimum(survivor_rel, weight), survivor_rel)
        window_bit = np.concatenate(
            [np.broadcast_to(NEWEST, (batch, STATES))[:, :, None], survivor_bit], axis=2)
        window_rel = np.concatenate(
            [np.full((batch, STATES, 1), 7, dtype=np.int8), merged_rel.astype(np.int8)], axis=2)

        # soft estimate of sample n - 15
        if n >= DEPTH - 1:
            estimate_bit[n - DEPTH + 1] = window_bit[np.arange(batch), best[n], DEPTH - 1]
            estimate_rel[n - DEPTH + 1] = window_rel[np.arange(batch), best[n], DEPTH - 1]

    return decisions, best, estimate_bit, estimate_rel


# =============================================================================
# Traceback and soft output
# =============================================================================

def traceback(decisions, best, pass_length):
    length, batch = best.shape
    passes = length // pass_length
    bits = np.zeros((length, batch), dtype=np.int8)
    columns = np.arange(batch)

    for k in range(passes):
        source = min(k + 1, passes - 1)
        end = (source + 1) * pass_length - 1
        state = best[end].copy()
        for n in range(end, k * pass_length - 1, -1):
            if n < (k + 1) * pass_length:
                bits[n] = state >> 3
            state = ((state & 7) << 1) | decisions[n, columns, state]
    return bits


def soft_output(bits, estimate_bit, estimate_rel):
    rel = np.where(bits == estimate_bit, estimate_rel, 0).astype(np.int8)
    rel[:DEPTH] = 0
    rel[-DEPTH:] = 0
    return rel


def pass_changes(length, pass_length, settings):
    if isinstance(settings, Settings):
        return [(0, settings)]
    if len(settings) != length // pass_length:
        raise ValueError('one Settings a pass is needed')
    return [(k * pass_length, value) for k, value in enumerate(settings)]


def detect_segments(samples, pass_length, settings=Settings()):
    """Detect a batch of equal segments. Returns (bits, rel) as (batch, length)."""
    samples = np.atleast_2d(samples)
    length = samples.shape[1]
    if length % pass_length or length < 2 * DEPTH:
        raise ValueError('segment length %d does not fit pass %d' % (length, pass_length))
    decisions, best, estimate_bit, estimate_rel = forward(
        samples, pass_changes(length, pass_length, settings))
    bits = traceback(decisions, best, pass_length)
    rel = soft_output(bits, estimate_bit, estimate_rel)
    return bits.T.copy(), rel.T.copy()


def detect_track(segments, pass_length=128, settings=Settings()):
    """Detect a list of segments of one track, one (bits, rel) pair a segment."""
    results = []
    for segment in segments:
        bits, rel = detect_segments(np.asarray(segment)[None, :], pass_length, settings)
        results.append((bits[0], rel[0]))
    return results


# =============================================================================
# Runs with segments and lost sample times
# =============================================================================

def detect_run(samples, segments, lost=None, pass_length=128, settings=Settings()):
    """Detect every track of a run.

    samples is (tracks, length), sample 0 being the first of the run's first
    block. segments[t] lists the (start, end) sample ranges detected as
    segments of track t, lost[t] the ranges reported as lost. settings is a
    Settings, or a function of (track, first sample of the pass) giving one.
    Returns bits, rel and lost masks (tracks, length) and a mask of the
    sample times that are reported at all.
    """
    samples = np.asarray(samples, dtype=np.int64)
    tracks, length = samples.shape
    bits = np.zeros((tracks, length), dtype=np.int8)
    rel = np.zeros((tracks, length), dtype=np.int8)
    lost_mask = np.zeros((tracks, length), dtype=bool)
    covered = np.zeros((tracks, length), dtype=bool)

    # group equal segments so they run as one batch
    groups = {}
    for track in range(tracks):
        for start, end in segments[track]:
            if start % pass_length or (end - start) % pass_length:
                raise ValueError('segment (%d, %d) is off the pass grid' % (start, end))
            if callable(settings):
                per_pass = tuple(settings(track, first)
                                 for first in range(start, end, pass_length))
            else:
                per_pass = settings
            groups.setdefault((start, end, per_pass), []).append(track)
            covered[track, start:end] = True

    for (start, end, per_pass), members in groups.items():
        group_settings = per_pass if isinstance(per_pass, Settings) else list(per_pass)
        group_bits, group_rel = detect_segments(
            samples[members, start:end], pass_length, group_settings)
        bits[members, start:end] = group_bits
        rel[members, start:end] = group_rel

    for track in range(tracks):
        for start, end in (lost[track] if lost else []):
            if covered[track, start:end].any():
                raise ValueError('lost range (%d, %d) overlaps a segment' % (start, end))
            bits[track, start:end] = 0
            rel[track, start:end] = 0
            lost_mask[track, start:end] = True
            covered[track, start:end] = True

    return bits, rel, lost_mask, covered


# =============================================================================
# Det beats
# =============================================================================

def beat_words(bits, rel):
    words = []
    for k in range(len(bits) // BEAT_SYMBOLS):
        word_bits = 0
        word_rel = 0
        for j in range(BEAT_SYMBOLS):
            symbol = k * BEAT_SYMBOLS + j
            word_bits |= int(bits[symbol]) << j
            word_rel |= int(rel[symbol]) << (3 * j)
        words.append((word_rel << 16) | word_bits)
    return words


def det_windows(bits, rel, lost_mask, covered, first_block=0):
    """Windows in order block, window, track, as (block, window, track, lost flags, words).

    Only windows whose every sample time is covered are given. A window that is
    partly covered is a fault of the caller's segment list.
    """
    tracks, length = bits.shape
    windows = []
    for start in range(0, length, WINDOW_SYMBOLS):
        block = (first_block + start // BLOCK_SAMPLES) & 0xFFFFFFFF
        window = (start % BLOCK_SAMPLES) // WINDOW_SYMBOLS
        span = slice(start, start + WINDOW_SYMBOLS)
        for track in range(tracks):
            if not covered[track, span].any():
                continue
            if not covered[track, span].all():
                raise ValueError('window %d of block %d track %d is partly covered'
                                 % (window, block, track))
            words = beat_words(bits[track, span], rel[track, span])
            flags = [bool(lost_mask[track, start + k * BEAT_SYMBOLS]) for k in range(BEATS)]
            windows.append((block, window, track, flags, words))
    return windows


# =============================================================================
# Hex files
# =============================================================================

def read_hex(path):
    with open(path) as handle:
        return [int(line.split()[0], 16) for line in handle
                if line.strip() and not line.startswith('//')]


def write_hex(path, values, digits):
    with open(path, 'w') as handle:
        for value in values:
            handle.write('%0*x\n' % (digits, value))


def read_samples(path):
    words = read_hex(path)
    samples = np.zeros((8, len(words)), dtype=np.int64)
    for n, word in enumerate(words):
        for track in range(8):
            byte = (word >> (8 * track)) & 255
            samples[track, n] = byte - 256 if byte & 128 else byte
    return samples


def read_partition_samples(case_dir, partition):
    return read_samples('%s/smp_p%d.hex' % (case_dir, partition))


def parse_range(text):
    start, end = text.split(':')
    return int(start, 0), int(end, 0)


# =============================================================================
# Command line
# =============================================================================

def partition_windows(samples, first_block, settings, pass_length=128,
                      drops=(), splits=(), stop=None):
    """Det windows of one partition whose every track sees the same drops.

    drops are (start, end) sample ranges lost to every track, splits are
    segment ends without loss (realignment), and stop is the sample before
    which the run stops, the rest of its block then being lost.
    """
    length = samples.shape[1]
    lost = sorted(drops)
    run_end = length
    if stop is not None:
        run_end = stop
        length = -(-stop // BLOCK_SAMPLES) * BLOCK_SAMPLES
        lost.append((stop, length))
    lost = [(start, end) for start, end in lost if end > start]
    cuts = sorted({0, run_end, *splits, *(edge for pair in lost for edge in pair)})
    segments = [(start, end) for start, end in zip(cuts, cuts[1:])
                if end <= run_end and not any(a <= start and end <= b for a, b in lost)]

    tracks = samples.shape[0]
    bits, rel, lost_mask, covered = detect_run(
        samples[:, :length], [segments] * tracks, [lost] * tracks, pass_length, settings)
    return det_windows(bits, rel, lost_mask, covered, first_block)


def number(text):
    return int(text, 0)


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog='python3 -m model.detect',
        description='Expected det beats of one partition for a run with known drops.')
    parser.add_argument('--case', help='case folder with meta.hex and smp_p*.hex')
    parser.add_argument('--partition', type=int, default=0)
    parser.add_argument('--smp', help='sample words to use instead of the case\'s')
    parser.add_argument('--first-block', type=number, help='block number of sample 0')
    parser.add_argument('--target', type=number)
    parser.add_argument('--metric-shift', type=number)
    parser.add_argument('--rel-shift', type=number)
    parser.add_argument('--pass-length', type=int, default=128, choices=(64, 128))
    parser.add_argument('--drop', action='append', default=[], metavar='START:END',
                        help='sample times dropped in every track (ends the segment, lost beats)')
    parser.add_argument('--split', action='append', default=[], type=number, metavar='N',
                        help='a segment ends before sample N without loss')
    parser.add_argument('--stop', type=number, metavar='N',
                        help='the run stops before sample N, the rest of its block is lost')
    parser.add_argument('--out', required=True, help='det beats, one line a beat')
    parser.add_argument('--lost-out', help='det_lost, one line a beat')
    args = parser.parse_args(argv)

    # settings and samples
    meta = [0, 0, RESET_TARGET, 1, 2]
    if args.case:
        meta = read_hex('%s/meta.hex' % args.case)
    elif not args.smp:
        parser.error('--case or --smp is needed')
    first_block = meta[1] if args.first_block is None else args.first_block
    settings = Settings(meta[2] if args.target is None else args.target,
                        meta[3] if args.metric_shift is None else args.metric_shift,
                        meta[4] if args.rel_shift is None else args.rel_shift)
    if args.smp:
        samples = read_samples(args.smp)
    else:
        samples = read_partition_samples(args.case, args.partition)

    windows = partition_windows(samples, first_block, settings, args.pass_length,
                                [parse_range(text) for text in args.drop], args.split, args.stop)

    write_hex(args.out, [word for window in windows for word in window[4]], 16)
    if args.lost_out:
        write_hex(args.lost_out, [int(flag) for window in windows for flag in window[3]], 1)
    print('%d windows, %d lost beats' % (len(windows), sum(sum(w[3]) for w in windows)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
