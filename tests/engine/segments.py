# =============================================================================
# segments.py  Unit lists and expected windows for segment runs
# =============================================================================

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import detect
from model.detect import BLOCK_SAMPLES, Settings

# =============================================================================
# Scenarios
# =============================================================================

# Ranges are in units of one pass (128 or 64 sample times), so that one
# scenario fits both pass lengths. Each entry is (drops, splits, stop).
# Splits at P = 64 fall on even slots only. A realignment always starts a
# block, and the engine closes the window of a segment's last even slot with
# its second half lost, so a split at an odd slot would give that window twice.
SCENARIOS = {
    128: {
        'realign':   ([], [5, 12], None),
        'drop':      ([(9, 10)], [], None),
        'stop':      ([], [], 13),
        'late':      ([(0, 2)], [], None),
        'mixed':     ([(3, 4), (7, 9), (10, 11)], [16, 19], 22),
        'lone':      ([(5, 6), (7, 8)], [9, 10], 11),
    },
    64: {
        'realign':   ([], [10, 16, 24], None),
        'drop_odd':  ([(10, 11)], [], None),
        'drop_even': ([(11, 12)], [], None),
        'drop_two':  ([(19, 21)], [], None),
        'stop_even': ([], [], 25),
        'stop_odd':  ([], [], 26),
        'late':      ([(0, 3)], [], None),
        'mixed':     ([(4, 5), (6, 7), (13, 16), (22, 23)], [8, 30], 41),
        'lone':      ([(2, 3), (4, 5), (9, 10), (11, 12)], [], 31),
    },
}


def read_meta(case):
    return detect.read_hex(os.path.join(case, 'meta.hex'))


def units(length, pass_length, drops, splits, stop):
    """Received units as (first sample, pass_first, seg_end after)."""
    lost = set()
    for start, end in drops:
        lost.update(range(start, end))
    count = length // pass_length if stop is None else stop
    cuts = set(splits)
    received = [u for u in range(count) if u not in lost]
    result = []
    for position, u in enumerate(received):
        first = position == 0 or received[position - 1] != u - 1 or u in cuts
        nxt = received[position + 1] if position + 1 < len(received) else None
        last = nxt is None or nxt != u + 1 or nxt in cuts
        result.append((u * pass_length, first, last))
    return result


# =============================================================================
# Files
# =============================================================================

def write(case, partition, engines, index, scenario, out):
    pass_length = 128 if engines >= 4 else 64
    drops, splits, stop = SCENARIOS[pass_length][scenario]
    meta = read_meta(case)
    settings = Settings(meta[2], meta[3], meta[4])
    samples = detect.read_partition_samples(case, partition)
    length = samples.shape[1]

    windows = detect.partition_windows(
        samples, meta[1], settings, pass_length,
        [(a * pass_length, b * pass_length) for a, b in drops],
        [n * pass_length for n in splits],
        None if stop is None else stop * pass_length)

    # whole lost windows come from the scheduler, not from the engine
    beats = []
    for block, window, track, flags, words in windows:
        if track % engines != index or all(flags):
            continue
        for k, word in enumerate(words):
            beats.append((track << 108) | (block << 76) | (window << 72) |
                         (int(flags[k]) << 68) | (int(k == 7) << 64) | word)

    unit_list = units(length, pass_length, drops, splits, stop)

    os.makedirs(out, exist_ok=True)
    detect.write_hex(os.path.join(out, 'expected.hex'), [len(beats)] + beats, 28)
    detect.write_hex(os.path.join(out, 'units.hex'),
                     [len(unit_list)] + [(int(f) << 20) | (int(e) << 16) | s
                                         for s, f, e in unit_list], 6)
    return len(beats), len(unit_list)


def main():
    parser = argparse.ArgumentParser(description='Segment run files for tb_segment.')
    parser.add_argument('--case', required=True)
    parser.add_argument('--partition', type=int, default=0)
    parser.add_argument('--engines', type=int, required=True)
    parser.add_argument('--index', type=int, required=True)
    parser.add_argument('--scenario')
    parser.add_argument('--list', action='store_true', help='print the scenario names')
    parser.add_argument('--out')
    args = parser.parse_args()
    pass_length = 128 if args.engines >= 4 else 64
    if args.list:
        print(' '.join(SCENARIOS[pass_length]))
        return 0
    beats, unit_count = write(args.case, args.partition, args.engines, args.index,
                              args.scenario, args.out)
    print('%s: %d units, %d beats' % (args.scenario, unit_count, beats))
    return 0


if __name__ == '__main__':
    sys.exit(main())
