#!/usr/bin/env python3
# =============================================================================
# window_table.py  Table of the partition's M6 bus window tracks
# =============================================================================

import argparse
import math
import os
import re
import sys
import textwrap
from fractions import Fraction

LAYER = 'M6'
TECH_LEF = os.path.join('lef', 'asap7_tech_1x_201209.lef')
PER_ROW = 10
ORIENTS = ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW')
SHOWN = 5

failures = []


class DefError(Exception):
    pass


def fail(text):
    print(f"FAIL  {text}")
    failures.append(text)


def microns(value):
    return f"{float(value):.3f}"


def some(values):
    shown = ', '.join(microns(value) for value in values[:SHOWN])
    return shown + (', ...' if len(values) > SHOWN else '')


# =============================================================================
# Technology LEF
# =============================================================================

def tech_layer(name):
    platform = os.environ.get('PLATFORM_DIR')
    if not platform:
        raise DefError("PLATFORM_DIR is not set, so the technology LEF cannot be found")
    path = os.path.join(platform, TECH_LEF)
    try:
        with open(path) as text:
            content = text.read()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    match = re.search(r'^LAYER %s\s*\n(.*?)^END %s\b' % (name, name), content, re.S | re.M)
    if not match:
        raise DefError(f"{path} has no layer {name}")
    body = re.sub(r'#[^\n]*', '', re.sub(r'"[^"]*"', '""', match.group(1)))

    values = {}
    for statement in body.split(';'):
        words = statement.split()
        if words and words[0] in ('WIDTH', 'PITCH', 'DIRECTION') and words[0] not in values:
            values[words[0]] = words[1:]
    if values.get('DIRECTION') != ['HORIZONTAL']:
        raise DefError(f"{path}: {name} is not a horizontal layer")
    if len(values.get('WIDTH', [])) != 1 or len(values.get('PITCH', [])) not in (1, 2):
        raise DefError(f"{path}: {name} gives no width or no pitch")

    # A pitch of two values is x then y, and a horizontal layer's tracks step in y.
    return Fraction(values['WIDTH'][0]), Fraction(values['PITCH'][-1])


# =============================================================================
# DEF reading
# =============================================================================

def read_def(path, wanted):
    # header values, TRACKS lines and the statements of the wanted sections
    found = {'design': None, 'units': None, 'die': None, 'tracks': [], 'sections': {}}
    section = None
    skipping = None
    statement = []
    start = 0
    try:
        text = open(path)
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    with text:
        for number, line in enumerate(text, 1):
            line = line.strip()

            if skipping:
                if line == f'END {skipping}':
                    skipping = None
                continue

            if section:
                name, count, statements = section
                if line == f'END {name}':
                    if statement:
                        raise DefError(f"{path}:{start}: '{' '.join(statement)}' has no closing ';'")
                    if len(statements) != count:
                        raise DefError(f"{path}:{number}: {name} holds {len(statements)} statements "
                                       f"where its header gives {count}")
                    found['sections'][name] = statements
                    section = None
                    if all(name in found['sections'] for name in wanted):
                        break
                    continue
                if not line:
                    continue
                if not statement:
                    if not line.startswith('- '):
                        raise DefError(f"{path}:{number}: '{line}' cannot be read in {name}")
                    start = number
                statement.append(line)
                if line.endswith(';'):
                    statements.append((start, ' '.join(statement)))
                    statement = []
                continue

            header = re.fullmatch(r'([A-Z]+) (\d+) ;', line)
            if header:
                if header.group(1) in wanted:
                    section = (header.group(1), int(header.group(2)), [])
                else:
                    skipping = header.group(1)
                continue

            keyword = line.split(' ', 1)[0]
            if keyword in ('DESIGN', 'UNITS', 'DIEAREA', 'TRACKS'):
                read_header(path, number, line, keyword, found)

    if section:
        raise DefError(f"{path} ends inside {section[0]}")
    if skipping:
        raise DefError(f"{path} ends inside {skipping}")
    for key, label in (('design', 'DESIGN'), ('units', 'UNITS'), ('die', 'DIEAREA')):
        if found[key] is None:
            raise DefError(f"{path} has no {label} line")
    for name in wanted:
        found['sections'].setdefault(name, [])
    return found


def read_header(path, number, line, keyword, found):
    patterns = {
        'DESIGN': r'DESIGN (\S+) ;',
        'UNITS': r'UNITS DISTANCE MICRONS (\d+) ;',
        'DIEAREA': r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;',
        'TRACKS': r'TRACKS (X|Y) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? LAYER ((?:\S+ )+);',
    }
    match = re.fullmatch(patterns[keyword], line)
    if not match:
        raise DefError(f"{path}:{number}: '{line}' cannot be read")
    if keyword == 'DESIGN':
        found['design'] = match.group(1)
    elif keyword == 'UNITS':
        found['units'] = int(match.group(1))
    elif keyword == 'DIEAREA':
        x0, y0, x1, y1 = (int(value) for value in match.groups())
        found['die'] = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    else:
        axis, begin, count, step, layers = match.groups()
        found['tracks'].append((axis, int(begin), int(count), int(step), layers.split()))


def layer_tracks(found, layer):
    # horizontal tracks of the layer, in DEF units
    tracks = set()
    for axis, begin, count, step, layers in found['tracks']:
        if axis == 'Y' and layer in layers:
            tracks.update(begin + step * index for index in range(count))
    return sorted(tracks)


def points(path, number, tokens, index):
    # the run of ( x y ) points from index on
    found = []
    while index < len(tokens) and tokens[index] == '(':
        if index + 3 >= len(tokens) or tokens[index + 3] != ')' or \
           not all(re.fullmatch(r'-?\d+', token) for token in tokens[index + 1:index + 3]):
            raise DefError(f"{path}:{number}: '{' '.join(tokens)}' cannot be read")
        found.append((int(tokens[index + 1]), int(tokens[index + 2])))
        index += 4
    return found, index


# =============================================================================
# Blockages
# =============================================================================

# options and the number of words each takes
LAYER_OPTIONS = {'SLOTS': 0, 'FILLS': 0, 'PUSHDOWN': 0, 'EXCEPTPGNET': 0,
                 'COMPONENT': 1, 'SPACING': 1, 'DESIGNRULEWIDTH': 1, 'MASK': 1}
PLACEMENT_OPTIONS = {'SOFT': 0, 'PARTIAL': 1, 'PUSHDOWN': 0, 'COMPONENT': 1}


def blockage(path, number, text):
    # (layer or None, options, shapes) of one statement
    tokens = text.split()
    if len(tokens) < 3 or tokens[0] != '-' or tokens[-1] != ';' or tokens[1] not in ('LAYER', 'PLACEMENT'):
        raise DefError(f"{path}:{number}: '{text}' cannot be read")
    layer = tokens[2] if tokens[1] == 'LAYER' else None
    options = LAYER_OPTIONS if layer else PLACEMENT_OPTIONS
    index = 3 if layer else 2
    used = []
    while tokens[index] == '+':
        option = tokens[index + 1]
        if option not in options or index + 2 + options[option] >= len(tokens):
            raise DefError(f"{path}:{number}: '{text}' cannot be read")
        used.append(option)
        index += 2 + options[option]

    shapes = []
    while tokens[index] in ('RECT', 'POLYGON'):
        kind = tokens[index]
        corners, index = points(path, number, tokens, index + 1)
        if kind == 'RECT' and len(corners) != 2 or kind == 'POLYGON' and len(corners) < 3:
            raise DefError(f"{path}:{number}: '{text}' cannot be read")
        shapes.append((kind, corners))
    if not shapes or index != len(tokens) - 1:
        raise DefError(f"{path}:{number}: '{text}' cannot be read")
    return layer, used, shapes


def window_rects(path, statements, layer):
    # [(line, (x0, y0, x1, y1))] of the layer's obstructions
    rects = []
    for number, text in statements:
        name, used, shapes = blockage(path, number, text)
        if name != layer:
            continue
        # Spacing, width and fill options change what a router makes of the
        # shape, and a polygon has no single track, so none is taken as a window.
        odd = [option for option in used if option not in ('PUSHDOWN', 'EXCEPTPGNET', 'COMPONENT', 'MASK')]
        odd += [kind for kind, _ in shapes if kind == 'POLYGON']
        if odd:
            raise DefError(f"{path}:{number}: {layer} obstruction with {', '.join(odd)} cannot be read as a window")
        for _, ((x0, y0), (x1, y1)) in shapes:
            rects.append((number, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    return rects


# =============================================================================
# Components
# =============================================================================

COMPONENT = re.compile(r'- (\S+) (\S+)(?: \+ SOURCE (?:NETLIST|DIST|USER|TIMING))? '
                       r'\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) ;')
COMPONENT_OPTIONS = {'SOURCE': 1, 'WEIGHT': 1, 'REGION': 1, 'EEQMASTER': 1, 'MASKSHIFT': 1,
                     'ROUTEHALO': 3, 'PROPERTY': 2, 'UNPLACED': 0}


def component(path, number, text):
    # (name, master, status, x, y, orient), with None where unplaced
    match = COMPONENT.fullmatch(text)
    if match:
        name, master, status, x, y, orient = match.groups()
        return name, master, status, int(x), int(y), orient

    tokens = text.split()
    if len(tokens) < 4 or tokens[0] != '-' or tokens[-1] != ';':
        raise DefError(f"{path}:{number}: '{text}' cannot be read")
    name, master = tokens[1], tokens[2]
    status = x = y = orient = None
    index = 3
    while tokens[index] == '+':
        option = tokens[index + 1] if index + 1 < len(tokens) else ';'
        if option in ('PLACED', 'FIXED', 'COVER'):
            corner, after = points(path, number, tokens, index + 2)
            if len(corner) != 1 or after >= len(tokens) or tokens[after] not in ORIENTS:
                raise DefError(f"{path}:{number}: '{text}' cannot be read")
            status, (x, y), orient = option, corner[0], tokens[after]
            index = after + 1
        elif option == 'HALO':
            index += 6 + (index + 2 < len(tokens) and tokens[index + 2] == 'SOFT')
        elif option == 'GENERATE':
            index += 3 if index + 3 < len(tokens) and tokens[index + 3] in ('+', ';') else 4
        elif option in COMPONENT_OPTIONS:
            status = 'UNPLACED' if option == 'UNPLACED' else status
            index += 2 + COMPONENT_OPTIONS[option]
        else:
            raise DefError(f"{path}:{number}: '{text}' cannot be read")
        if index >= len(tokens):
            raise DefError(f"{path}:{number}: '{text}' cannot be read")
    if index != len(tokens) - 1:
        raise DefError(f"{path}:{number}: '{text}' cannot be read")
    return name, master, status, x, y, orient


# =============================================================================
# Checks
# =============================================================================

def partition_windows(path, width, pitch):
    level = read_def(path, ['BLOCKAGES'])
    units = level['units']
    tracks = layer_tracks(level, LAYER)
    if not tracks:
        raise DefError(f"{path} has no horizontal {LAYER} tracks")
    steps = sorted({high - low for low, high in zip(tracks, tracks[1:])})
    if steps and steps != [pitch * units]:
        found = ', '.join(microns(Fraction(step, units)) for step in steps)
        fail(f"{level['design']} {LAYER} tracks step by {found} um, the technology LEF's pitch is {microns(pitch)} um")

    on_track = set(tracks)
    die_x0, _, die_x1, _ = level['die']
    narrow, short, off = [], [], []
    windows = set()
    for number, (x0, y0, x1, y1) in window_rects(path, level['sections']['BLOCKAGES'], LAYER):
        centre = Fraction(y0 + y1, 2)
        good = True
        if Fraction(y1 - y0, units) != width:
            narrow.append((number, Fraction(y1 - y0, units)))
            good = False
        if x0 > die_x0 or x1 < die_x1:
            short.append((number, Fraction(x0, units), Fraction(x1, units)))
            good = False
        if centre not in on_track:
            off.append((number, centre / units))
            good = False
        if good:
            windows.add(int(centre))

    if narrow:
        fail(f"{LAYER} window obstructions not {microns(width)} um high: {len(narrow)}, "
             f"first on line {narrow[0][0]} ({microns(narrow[0][1])} um)")
    if short:
        fail(f"{LAYER} window obstructions short of the die's {microns(Fraction(die_x0, units))} "
             f"to {microns(Fraction(die_x1, units))} um: {len(short)}, first on line {short[0][0]} "
             f"(x {microns(short[0][1])} to {microns(short[0][2])} um)")
    if off:
        fail(f"{LAYER} window obstructions not centred on an {LAYER} track: {len(off)}, "
             f"at y {some([y for _, y in off])} um")

    needed = math.ceil(len(tracks) / 3)
    if len(windows) < needed:
        fail(f"{level['design']} keeps {len(windows)} {LAYER} windows on {len(tracks)} tracks, "
             f"at least {needed} (one third) are needed")
    return level, tracks, sorted(windows), needed


def partition_origin(path, level, windows):
    top = read_def(path, ['COMPONENTS'])
    design = level['design']
    placed = {}
    seen = 0
    for number, text in top['sections']['COMPONENTS']:
        name, master, status, x, y, orient = component(path, number, text)
        if master != design:
            continue
        seen += 1
        if status in (None, 'UNPLACED'):
            fail(f"{name} ({design}) is not placed")
        elif orient != 'N':
            fail(f"{name} ({design}) is placed {orient}, windows are read for N only")
        else:
            placed[name] = (Fraction(x, top['units']), Fraction(y, top['units']))
    if not seen:
        fail(f"{top['design']} holds no instance of {design}")
    if not placed:
        return top, placed, None, None

    origins = sorted({y for _, y in placed.values()})
    if len(origins) > 1:
        fail(f"the partitions of {top['design']} stand at different y origins: " +
             ', '.join(f"{name} {microns(y)}" for name, (_, y) in sorted(placed.items())) + " um")
        return top, placed, None, None

    # Each window must land on a top track, or a chip bus cannot follow it.
    origin = origins[0]
    bottom = Fraction(level['die'][1], level['units'])
    grid = {Fraction(track, top['units']) for track in layer_tracks(top, LAYER)}
    off = [origin - bottom + Fraction(window, level['units']) for window in windows]
    off = [y for y in off if y not in grid]
    if off:
        fail(f"windows off the {LAYER} tracks of {top['design']} with the partitions at y "
             f"{microns(origin)} um: {len(off)}, at y {some(off)} um")
    return top, placed, origin, origin - bottom


# =============================================================================
# Table
# =============================================================================

def rows(values):
    # ten centres a row, headed by the numbers of its windows
    lines = []
    for first in range(0, len(values), PER_ROW):
        chunk = values[first:first + PER_ROW]
        lines.append([f"{first + 1}-{first + len(chunk)}"] + [microns(value) for value in chunk])
    widths = [max(len(line[column]) for line in lines if column < len(line))
              for column in range(len(lines[0]))]
    rule = '  '.join('=' * width for width in widths)
    text = [rule]
    for line in lines:
        cells = [line[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(line[1:], widths[1:])]
        text.append('  '.join(cells).rstrip())
    return '\n'.join(text + [rule])


def paragraph(*parts):
    return textwrap.fill(' '.join(parts), width=76)


def names(placed):
    ordered = sorted(placed)
    return ordered[0] if len(ordered) == 1 else ', '.join(ordered[:-1]) + ' and ' + ordered[-1]


def write_table(args, level, top, tracks, windows, placed, origin, shift):
    design = level['design']
    local = [Fraction(window, level['units']) for window in windows]
    banner = '.. ' + '=' * 75
    text = [banner,
            f".. {os.path.basename(args.out)}  {LAYER} bus window tracks of {design}",
            banner,
            ".. Generated by scripts/window_table.py from the run's databases.",
            ".. Do not edit by hand.",
            f".. Partition: {args.partition}",
            f".. Top: {args.top}",
            "",
            paragraph(f"Run {args.run} keeps {len(windows):,} of the {len(tracks):,} {LAYER} tracks of {design}",
                      f"as bus windows, and {names(placed)} stand at y = {microns(origin)} um",
                      f"in {top['design']}."),
            "",
            paragraph(f"The window track centres in the coordinates of {design} are listed",
                      "in um in the following table, ten to a row."),
            "",
            rows(local),
            "",
            paragraph(f"The same tracks in the die coordinates of {top['design']} are listed",
                      "in um in the following table."),
            "",
            rows([shift + value for value in local]),
            ""]
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(text))


def main():
    parser = argparse.ArgumentParser(description=f"Table of the {LAYER} bus window tracks")
    parser.add_argument('--run', required=True, help='name of the run that made the databases')
    parser.add_argument('--out', required=True, help='RST table to write')
    parser.add_argument('partition', help="partition DEF")
    parser.add_argument('top', help="top DEF")
    args = parser.parse_args()
    if not args.run.strip():
        print("FAIL  no run name, set RUN_NAME")
        return 1

    try:
        width, pitch = tech_layer(LAYER)
        level, tracks, windows, needed = partition_windows(args.partition, width, pitch)
        top, placed, origin, shift = partition_origin(args.top, level, windows)
    except DefError as error:
        print(f"FAIL  {error}")
        return 1
    if failures:
        return 1

    write_table(args, level, top, tracks, windows, placed, origin, shift)
    print(f"pass  {len(windows)} {LAYER} windows on {len(tracks)} tracks of {level['design']} "
          f"(at least {needed}), partitions at y {microns(origin)} um in {top['design']}, written to {args.out}")
    return 0


if __name__ == '__main__':
    sys.exit(main())
