# =============================================================================
# expect_drops.py  Expected beats for a run with observed drops
# =============================================================================
# Which units a stalled partition drops depends on timing, so the lost and
# unreported sample times are read back from a first run, checked to agree on
# every track, and the model detects the segments between them.

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..'))

from model import detect  # noqa: E402

BEAT = detect.BEAT_SYMBOLS
WINDOW = detect.WINDOW_SYMBOLS
BLOCK = detect.BLOCK_SAMPLES


def observed_beats(path):
    beats = {}
    counts = {}
    with open(path) as handle:
        for line in handle:
            block, window, track, lost = (int(field) for field in line.split())
            key = (block, window, track)
            beat = counts.get(key, 0)
            counts[key] = beat + 1
            beats[(block, window, track, beat)] = bool(lost)
    return beats


def ranges_of(flags):
    ranges = []
    start = None
    for index, flag in enumerate(flags + [False]):
        if flag and start is None:
            start = index
        elif not flag and start is not None:
            ranges.append((start, index))
            start = None
    return ranges


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--case', required=True)
    parser.add_argument('--pass-length', type=int, required=True)
    parser.add_argument('--observed', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--lost-out', required=True)
    parser.add_argument('--order-out', required=True,
                        help='window place (block * 32 + window * 8 + track) of every beat')
    args = parser.parse_args(argv)

    meta = detect.read_hex(os.path.join(args.case, 'meta.hex'))
    settings = detect.Settings(meta[2], meta[3], meta[4])
    samples = detect.read_partition_samples(args.case, 0)
    length = meta[0] * BLOCK
    beats = observed_beats(args.observed)

    # lost and unreported sample times, the same on every track
    lost = [False] * length
    reported = [False] * length
    for start in range(0, length, BEAT):
        block, offset = divmod(start, BLOCK)
        window, rest = divmod(offset, WINDOW)
        states = [beats.get((block, window, track, rest // BEAT)) for track in range(8)]
        if len(set(states)) != 1:
            print('tracks disagree at sample %d: %s' % (start, states))
            return 1
        reported[start:start + BEAT] = [states[0] is not None] * BEAT
        lost[start:start + BEAT] = [states[0] is True] * BEAT

    lost_ranges = ranges_of(lost)
    kept = [reported[n] and not lost[n] for n in range(length)]
    segments = ranges_of(kept)
    for start, end in segments:
        if start % args.pass_length or end % args.pass_length:
            print('segment %d:%d is off the pass grid' % (start, end))
            return 1

    bits, rel, lost_mask, covered = detect.detect_run(
        samples[:, :length], [segments] * 8, [lost_ranges] * 8, args.pass_length, settings)
    windows = detect.det_windows(bits, rel, lost_mask, covered, meta[1])
    detect.write_hex(args.out, [word for window in windows for word in window[4]], 16)
    detect.write_hex(args.lost_out, [int(flag) for window in windows for flag in window[3]], 1)
    places = [((block - meta[1]) & 0xFFFFFFFF) * 32 + number * 8 + track
              for block, number, track, _, _ in windows]
    detect.write_hex(args.order_out, [place for place in places for _ in range(detect.BEATS)], 8)
    print('segments %s' % segments)
    print('lost %s' % lost_ranges)
    print('%d windows, %d lost beats' % (len(windows), sum(sum(w[3]) for w in windows)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
