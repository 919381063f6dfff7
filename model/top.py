# =============================================================================
# top.py  Block assembly, decoding and bm words
# =============================================================================

import argparse
import sys

import numpy as np

from model import detect, product
from model.detect import BLOCK_SAMPLES, WINDOW_SYMBOLS, BEAT_SYMBOLS, Settings

PARTITIONS = 4


# =============================================================================
# Blocks from det windows
# =============================================================================

def assemble(windows_by_partition, first_block):
    """Bits, rel and lost (32, 512) of every block from the det windows.

    A window that never arrived stays lost, so its bytes are erased. Returns
    a list of (block number, bits, rel, lost, delivered), delivered being
    False for a block of which no partition gave a beat.
    """
    received = {}
    for partition, windows in enumerate(windows_by_partition):
        for block, window, track, flags, words in windows:
            received[(block - first_block) & 0xFFFFFFFF, window, 8 * partition + track] = (flags, words)
    if not received:
        return []

    blocks = []
    for index in range(max(key[0] for key in received) + 1):
        bits = np.zeros((32, BLOCK_SAMPLES), dtype=np.int8)
        rel = np.zeros((32, BLOCK_SAMPLES), dtype=np.int8)
        lost = np.ones((32, BLOCK_SAMPLES), dtype=bool)
        delivered = False
        for (block, window, track), (flags, words) in received.items():
            if block != index:
                continue
            delivered = True
            for k, (flag, word) in enumerate(zip(flags, words)):
                start = window * WINDOW_SYMBOLS + k * BEAT_SYMBOLS
                for j in range(BEAT_SYMBOLS):
                    bits[track, start + j] = (word >> j) & 1
                    rel[track, start + j] = (word >> (16 + 3 * j)) & 7
                lost[track, start:start + BEAT_SYMBOLS] = flag
        blocks.append(((first_block + index) & 0xFFFFFFFF, bits, rel, lost, delivered))
    return blocks


def block_output(bits, rel, lost, erase_thresh, track_en=0xFFFFFFFF, excused=0):
    """The 105 bm words and bm_error of one delivered block."""
    flags = product.erasure_flags(rel, lost, erase_thresh, track_en, excused)
    data, _, error = product.decode_block(product.bits_to_bytes(bits), flags)
    return product.output_words(data), error, int(flags.sum())


def run_output(blocks, erase_thresh, track_en=0xFFFFFFFF, excused=0):
    words = []
    errors = []
    erased = []
    for _, bits, rel, lost, delivered in blocks:
        if delivered:
            block_words, error, count = block_output(bits, rel, lost, erase_thresh, track_en, excused)
        else:
            block_words, error, count = [0] * product.BLOCK_WORDS, True, 0
        words.extend(block_words)
        errors.append(int(error))
        erased.append(count)
    return words, errors, erased


# =============================================================================
# Command line
# =============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(
        prog='python3 -m model.top',
        description='Expected bm words of a case run with known drops, settings and excuses.')
    parser.add_argument('--case', required=True, help='case folder with meta.hex and smp_p*.hex')
    parser.add_argument('--pass-length', type=int, default=128, choices=(64, 128))
    parser.add_argument('--track-en', type=detect.number)
    parser.add_argument('--erase-thresh', type=detect.number)
    parser.add_argument('--excuse', type=int, action='append', default=[], metavar='P',
                        help='partition P is excused for every block')
    parser.add_argument('--drop', action='append', default=[], metavar='P:START:END',
                        help='sample times dropped in every track of partition P')
    parser.add_argument('--split', action='append', default=[], metavar='P:N',
                        help='a segment of partition P ends before sample N without loss')
    parser.add_argument('--stop', type=detect.number, metavar='N',
                        help='every partition stops before sample N')
    parser.add_argument('--out-data', required=True, help='bm_data words, one line a word')
    parser.add_argument('--out-err', required=True, help='bm_error, one line a block')
    args = parser.parse_args(argv)

    meta = detect.read_hex('%s/meta.hex' % args.case)
    settings = Settings(meta[2], meta[3], meta[4])
    erase_thresh = meta[5] if args.erase_thresh is None else args.erase_thresh
    track_en = meta[6] if args.track_en is None else args.track_en
    excused = sum(1 << p for p in set(args.excuse))

    windows = []
    for p in range(PARTITIONS):
        drops = [tuple(int(x, 0) for x in text.split(':')[1:])
                 for text in args.drop if int(text.split(':')[0]) == p]
        splits = [int(text.split(':')[1], 0) for text in args.split if int(text.split(':')[0]) == p]
        samples = detect.read_partition_samples(args.case, p)
        windows.append(detect.partition_windows(samples, meta[1], settings, args.pass_length,
                                                drops, splits, args.stop))

    blocks = assemble(windows, meta[1])
    words, errors, erased = run_output(blocks, erase_thresh, track_en, excused)
    detect.write_hex(args.out_data, words, 32)
    detect.write_hex(args.out_err, errors, 1)
    print('%d blocks, bm_err %s, erased bytes %s' % (len(errors), ''.join(map(str, errors)), erased))
    return 0


if __name__ == '__main__':
    sys.exit(main())
