# =============================================================================
# gen_top_cases.py  Decoder and realignment cases of the top bench
# =============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model import detect, gen_cases, product, top
from model.detect import BLOCK_SAMPLES
from model.gen_cases import LONG_IMPAIRMENTS, Case, Event, byte_events

CASES_DIR = os.path.dirname(os.path.abspath(__file__))
TRACKS    = 32
HEADER    = '// %s case, written by tests/cases/gen_top_cases.py with the reference model\n'


# =============================================================================
# Decoder case
# =============================================================================

def decoder_case():
    rng = np.random.default_rng(41)
    events = []
    wrong = []

    # block 0: two whole columns, which the rows correct
    events += [Event(6, 0, 0, 64, LONG_IMPAIRMENTS), Event(25, 0, 0, 64, LONG_IMPAIRMENTS)]

    # block 1: three columns of eight erasures
    events += [Event(track, 1, 20, 8, LONG_IMPAIRMENTS) for track in (2, 14, 29)]

    # block 2: rows of three erasures at random rows, which the columns correct
    rows = list(rng.choice(product.DATA_ROWS, 14, replace=False))
    rows += list(rng.choice(np.arange(product.DATA_ROWS, product.ROWS), 5, replace=False))
    for row in sorted(rows):
        tracks = rng.choice(TRACKS, 3, replace=False)
        events += byte_events(2, [(int(track), int(row)) for track in tracks])

    # block 3: rows, then columns, then rows again
    events.append(Event(11, 3, 10, 12, LONG_IMPAIRMENTS))
    others = [0, 4, 19, 23, 27, 31]
    for index, row in enumerate(range(10, 22)):
        events += byte_events(3, [(others[index % 6], row), (others[(index + 3) % 6], row)])

    # block 4: a reliable wrong byte beside one erasure, at every row of a window
    for position in range(16):
        row = 16 * (position % 4) + position
        wrong_track = (5 + 7 * position) % TRACKS
        erased_track = (wrong_track + 11) % TRACKS
        wrong.append((4, row, wrong_track, int(rng.integers(1, 256))))
        events += byte_events(4, [(erased_track, row)])

    # block 5: three columns past their limit
    events += [Event(track, 5, 20, 10, LONG_IMPAIRMENTS) for track in (9, 17, 30)]

    # block 6: eight single erasures
    events += byte_events(6, [(3, 17), (8, 22), (13, 26), (18, 29),
                              (22, 33), (26, 38), (28, 42), (31, 46)])

    return Case('decoder', 7, 0x00000700, 2.0, 41, [0, 0, 0, 0, 1, 1, 0],
                erase_thresh=7, wrong=wrong, events=events)


# =============================================================================
# Realignment case
# =============================================================================

# Segments and lost ranges of the bench's realignment plan with a run stop,
# in sample times from the first sample of stream block 0. Block 2 is cut in
# its third window, block 5 is split between windows 1 and 2, block 7 is
# never sent and the run stops in the third window of block 9.
PLAN_BLOCKS   = 10
PLAN_SEGMENTS = [(0, 2 * 512 + 256), (3 * 512, 5 * 512), (5 * 512, 5 * 512 + 256),
                 (5 * 512 + 256, 7 * 512), (8 * 512, 9 * 512 + 256)]
PLAN_LOST     = [(2 * 512 + 256, 3 * 512), (9 * 512 + 256, 10 * 512)]


def realign_case():
    return Case('realign', PLAN_BLOCKS, 0x00003000, 5.0, 42, [0] * PLAN_BLOCKS)


def plan_output(case, samples):
    bits, rel, lost, covered = detect.detect_run(samples, [PLAN_SEGMENTS] * TRACKS,
                                                 [PLAN_LOST] * TRACKS, 128, case.settings)
    windows = []
    for partition in range(top.PARTITIONS):
        span = slice(8 * partition, 8 * partition + 8)
        windows.append(detect.det_windows(bits[span], rel[span], lost[span], covered[span],
                                          case.first_block))
    blocks = top.assemble(windows, case.first_block)
    return top.run_output(blocks, case.erase_thresh, case.track_en)


# =============================================================================
# Build
# =============================================================================

def mark_generated(case, out_dir):
    folder = os.path.join(out_dir, case.name)
    for name in sorted(os.listdir(folder)):
        if not name.endswith('.hex'):
            continue
        path = os.path.join(folder, name)
        with open(path) as handle:
            text = handle.read()
        with open(path, 'w') as handle:
            handle.write(HEADER % case.name + text)


def build_plan_case(case, out_dir):
    gen_cases.build(case, out_dir)
    folder = os.path.join(out_dir, case.name)
    samples = np.zeros((TRACKS, case.blocks * BLOCK_SAMPLES), dtype=np.int64)
    for partition in range(top.PARTITIONS):
        samples[8 * partition:8 * partition + 8] = detect.read_partition_samples(folder, partition)
    words, errors, erased = plan_output(case, samples)
    if errors != [0, 0, 1, 0, 0, 0, 0, 1, 0, 1]:
        raise RuntimeError('%s: plan bm_err %s' % (case.name, errors))
    detect.write_hex(os.path.join(folder, 'plan_data.hex'), words, 32)
    detect.write_hex(os.path.join(folder, 'plan_err.hex'), errors, 1)
    print('%-18s plan bm_err %s  erased %s' % (case.name, ''.join(map(str, errors)), erased))


def main(argv=None):
    parser = argparse.ArgumentParser(description='Write the decoder and realignment cases.')
    parser.add_argument('--out', default=CASES_DIR, help='folder of the case folders')
    args = parser.parse_args(argv)
    for case, build in ((decoder_case(), gen_cases.build), (realign_case(), build_plan_case)):
        build(case, args.out)
        mark_generated(case, args.out)
    return 0


if __name__ == '__main__':
    sys.exit(main())
