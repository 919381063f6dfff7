#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  Det beat cases for the top-level unit test
# ============================================================================
"""Writes one folder a scenario with the partitions' det beats, the window
order each stand-in partition follows, and the words, flags and counters that
the top must produce with the stand-in decoder (which corrects nothing)."""

import os
import random
import sys

TRACKS = 32
ROWS = 64
FIRST_BLOCK = 0x00012340
THRESH = 2
MAX_RUNS = 4
# last block of the first run in the runs that start again further back
LAST_OF_RUN = 0x401
SWEEP = ["back_3", "back_4", "back_5", "back_32", "back_0x300",
         "start_0x7ffffff0", "start_0x80000000", "start_0x80000001",
         "start_0xfffffffc", "start_0xfffffffd"]

# --------------------------------------------------------------------------
# Block content
# --------------------------------------------------------------------------


def make_block(rng, low_rel=(), lost=()):
    """Bytes, reliabilities and lost marks of one block.

    low_rel: (track, row) bytes that get one reliability below THRESH.
    lost: (track, window) windows that arrive as lost beats.
    """
    data = [[rng.randrange(256) for _ in range(ROWS)] for _ in range(TRACKS)]
    rel = [[[rng.randrange(THRESH, 8) for _ in range(8)] for _ in range(ROWS)]
           for _ in range(TRACKS)]
    for track, row in low_rel:
        rel[track][row][rng.randrange(8)] = rng.randrange(THRESH)
    for track, window in lost:
        for row in range(16 * window, 16 * window + 16):
            data[track][row] = 0
            rel[track][row] = [0] * 8
    return {"data": data, "rel": rel, "lost": set(lost)}


def byte_erased(block, track, row, track_en, thresh):
    if not (track_en >> track) & 1:
        return True
    if (track, row // 16) in block["lost"]:
        return True
    return min(block["rel"][track][row]) < thresh


def beats(block, track, window):
    """Eight det beats of a window as {det_rel, det_bits}."""
    lines = []
    for k in range(8):
        bits = 0
        rels = 0
        for j in range(16):
            symbol = 16 * k + j
            row = 16 * window + symbol // 8
            bit = (block["data"][track][row] >> (7 - symbol % 8)) & 1
            bits |= bit << j
            rels |= block["rel"][track][row][symbol % 8] << (3 * j)
        lines.append((rels << 16) | bits)
    return lines


def pack_words(byte_at):
    """The 105 output words of a block, byte_at(track, row) giving each byte."""
    stream = [byte_at(track, row) for track in range(30) for row in range(56)]
    words = []
    for w in range(105):
        value = 0
        for i in range(16):
            value |= stream[16 * w + i] << (8 * i)
        words.append(value)
    return words


def out_words(block):
    return pack_words(lambda track, row: 0 if block is None else block["data"][track][row])


def out_masks(silent_tracks):
    return pack_words(lambda track, row: 0 if track in silent_tracks else 0xFF)


def flag_words(block, track_en, thresh, silent_parts):
    """The 16 flag words a block: macro m = 0..7, flag word f = 0..1."""
    words = []
    for m in range(8):
        for f in range(2):
            value = 0
            for half in range(2):
                track = 4 * m + 2 * f + half
                for window in range(4):
                    k = 4 * half + window
                    for j in range(16):
                        row = 16 * window + j
                        if track // 8 in silent_parts:
                            erased = True
                        else:
                            erased = byte_erased(block, track, row, track_en, thresh)
                        if erased:
                            value |= 1 << (16 * k + j)
            words.append(value)
    return words


# --------------------------------------------------------------------------
# Scenarios
# --------------------------------------------------------------------------


def scenario(name, rng):
    """Returns blocks (None = lost), per partition window lists, and controls."""
    numbers = None
    runs = None
    track_en = 0xFFFFFFFF
    thresh = THRESH
    rx_reset = 0
    close = 0
    rerun = 0
    pre_close = None
    silent = set()
    partial = {}
    drops = 0

    if name == "clean":
        blocks = [make_block(rng) for _ in range(4)]
    elif name == "flags":
        blocks = [make_block(rng),
                  make_block(rng, low_rel=[(3, 17), (29, 55), (31, 60)]),
                  make_block(rng, lost=[(11, 2), (12, 2)]),
                  make_block(rng)]
    elif name == "lost":
        blocks = [make_block(rng), None, make_block(rng), make_block(rng),
                  make_block(rng)]
    elif name == "gap":
        blocks = [make_block(rng)] + [None] * 20 + [make_block(rng) for _ in range(3)]
    elif name == "settings":
        blocks = [make_block(rng) for _ in range(3)]
        track_en = 0xFFFFFFFF & ~(1 << 5) & ~(1 << 26)
        thresh = 4
    elif name == "silent":
        blocks = [make_block(rng) for _ in range(6)]
        silent = {3}
        close = 1
        pre_close = 2
    elif name == "rxreset":
        blocks = [make_block(rng) for _ in range(4)]
        silent = {2}
        rx_reset = 1 << 2
    elif name == "long":
        blocks = [make_block(rng, low_rel=[(rng.randrange(32), rng.randrange(64))]
                             if index % 5 == 2 else [])
                  for index in range(20)]
    elif name == "closing":
        blocks = [make_block(rng) for _ in range(3)]
        partial = {2: 2}
        close = 1
        rerun = 1
        pre_close = 2
    elif name == "reset_head" or name.startswith("start_"):
        start = 0x80000010 if name == "reset_head" else int(name[6:], 0)
        blocks = [make_block(rng) for _ in range(2)]
        numbers = [start, (start + 1) & 0xFFFFFFFF]
    elif name == "rerun_head" or name.startswith("back_"):
        back = 0x301 if name == "rerun_head" else int(name[5:], 0)
        start = (LAST_OF_RUN - back) & 0xFFFFFFFF
        blocks = [make_block(rng) for _ in range(4)]
        numbers = [LAST_OF_RUN - 1, LAST_OF_RUN, start, (start + 1) & 0xFFFFFFFF]
        runs = [0, 0, 1, 1]
    else:
        raise SystemExit("unknown scenario " + name)

    if numbers is None:
        numbers = [FIRST_BLOCK + index for index in range(len(blocks))]
    if runs is None:
        runs = [0] * len(blocks)

    windows = {p: [] for p in range(4)}
    for index, block in enumerate(blocks):
        if block is None:
            continue
        number = numbers[index]
        for p in range(4):
            if p in silent:
                continue
            for window in range(partial.get(index, 4)):
                for t in range(8):
                    track = 8 * p + t
                    lost = (track, window) in block["lost"]
                    windows[p].append((number, window, t, int(lost), runs[index],
                                       beats(block, track, window)))
    drops = sum(1 for p in range(4) for w in windows[p] if w[3])
    run_ends = [sum(1 for r in runs if r <= run) for run in range(runs[-1])]
    controls = {"track_en": track_en, "thresh": thresh, "rx_reset": rx_reset, "close": close,
                "rerun": rerun, "pre_close": len(blocks) if pre_close is None else pre_close,
                "drops": drops, "runs": runs[-1] + 1, "run_ends": run_ends}
    return blocks, numbers, windows, silent, partial, controls


def write_case(root, name, seed):
    rng = random.Random(seed)
    blocks, numbers, windows, silent, partial, controls = scenario(name, rng)
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    silent_tracks = {t for t in range(32) if t // 8 in silent}

    for p in range(4):
        with open(os.path.join(folder, "det_p%d.hex" % p), "w") as det, \
             open(os.path.join(folder, "win_p%d.hex" % p), "w") as win:
            win.write("%d\n" % len(windows[p]))
            for number, window, t, lost, run, lines in windows[p]:
                win.write("%08x %x %x %x %x\n" % (number, window, t, lost, run))
                for line in lines:
                    det.write("%016x\n" % line)

    errors = 0
    lost_count = 0
    with open(os.path.join(folder, "bm_data.hex"), "w") as data, \
         open(os.path.join(folder, "bm_mask.hex"), "w") as mask, \
         open(os.path.join(folder, "bm_err.hex"), "w") as err, \
         open(os.path.join(folder, "flags.hex"), "w") as flags:
        for index, block in enumerate(blocks):
            if block is None:
                lost_count += 1
                error = 1
                masks = out_masks(set())
            else:
                partial_windows = partial.get(index, 4)
                for window in range(partial_windows, 4):
                    for track in range(32):
                        block["lost"].add((track, window))
                words = flag_words(block, controls["track_en"], controls["thresh"], silent)
                error = int(any(words))
                for word in words:
                    flags.write("%032x\n" % word)
                masks = out_masks(silent_tracks)
                if partial_windows < 4:
                    masks = out_masks_partial(partial_windows, silent_tracks)
            for word, bits in zip(out_words(block), masks):
                data.write("%032x\n" % (word & bits))
                mask.write("%032x\n" % bits)
            err.write("%x\n" % error)
            errors += error

    with open(os.path.join(folder, "numbers.hex"), "w") as listing:
        for number in numbers:
            listing.write("%08x\n" % number)

    with open(os.path.join(folder, "meta.hex"), "w") as meta:
        for value in (len(blocks), FIRST_BLOCK, 0x38C00408, 1, 2, controls["thresh"],
                      controls["track_en"]):
            meta.write("%08x\n" % value)

    excused = 0
    for p in silent:
        excused |= 1 << p
    # After a gap the first partition back leads the others by the gap, so
    # the rule of four blocks excuses them for lost blocks that none sent
    excused_mask = 0x0 if name == "gap" else 0xF
    with open(os.path.join(folder, "ctrl.hex"), "w") as ctrl:
        for value in (controls["rx_reset"], controls["close"], controls["rerun"],
                      controls["pre_close"], len(blocks), errors, lost_count,
                      controls["drops"], excused, excused_mask, controls["runs"]):
            ctrl.write("%08x\n" % value)
        for value in (controls["run_ends"] + [0] * MAX_RUNS)[:MAX_RUNS - 1]:
            ctrl.write("%08x\n" % value)


def out_masks_partial(windows, silent_tracks):
    """Bytes of windows that never arrived hold whatever the slot held."""
    return pack_words(lambda track, row: 0xFF if row // 16 < windows and track not in silent_tracks else 0)


def main():
    root = sys.argv[1]
    names = sys.argv[2:] or ["clean", "flags", "lost", "silent", "rxreset", "closing", "long", "gap", "settings",
                             "reset_head", "rerun_head"] + SWEEP
    for index, name in enumerate(names):
        write_case(root, name, 1000 + index)


if __name__ == "__main__":
    main()
