#!/usr/bin/env python3
# =============================================================================
# check_handoff.py  Read back the hand-off views of each level
# =============================================================================

import argparse
import bisect
import os
import re
import sys
from collections import Counter

from handoff_manifest import sha256

CORNERS = ('ss', 'tt', 'ff')
MODES = ('func', 'shift')
# FF must be clearly faster: the kit's FF cells run at about 0.6 of SS, and
# a view written with SS loaded beside it gives a ratio of 1.
FF_RATIO = 0.8

failures = []


def report(ok, text):
    print(f"{'pass' if ok else 'FAIL'}  {text}")
    if not ok:
        failures.append(text)


# =============================================================================
# Manifest
# =============================================================================

def check_manifest(folder, level):
    expected = {f"{level}{suffix}" for suffix in ('.gds', '.lef', '.v', '.spef')}
    expected |= {f"{level}_{corner}.lib" for corner in CORNERS}
    expected |= {f"{level}.{mode}.sdc" for mode in MODES}
    with open(os.path.join(folder, 'manifest.txt')) as text:
        lines = text.read().splitlines()
    run = next((line.split()[1] for line in lines if line.startswith('Run ') and len(line.split()) > 1), '')
    report(bool(run), f"{level} manifest names run '{run}'")
    release = next((line.split()[1] for line in lines if line.startswith('Release ') and len(line.split()) > 1), '')
    report(bool(release), f"{level} manifest names release '{release}'")

    header = next(index for index, line in enumerate(lines) if line.startswith('File '))
    listed = {}
    for line in lines[header + 1:]:
        if not line.strip():
            break
        columns = re.split(r'\s{2,}', line.strip())
        listed[columns[0]] = columns[-1]
    present = set(os.listdir(folder)) - {'manifest.txt'}
    report(set(listed) == expected == present,
           f"{level} manifest lists {len(listed)} files, folder holds {len(present)}, {len(expected)} expected")
    wrong = [name for name, digest in listed.items()
             if name in present and sha256(os.path.join(folder, name)) != digest]
    report(not wrong, f"{level} checksums of {len(listed)} files" + (f", wrong: {wrong}" if wrong else ""))


# =============================================================================
# Liberty
# =============================================================================

def clock_arcs(path):
    # {(pin, clock, type, early or late, rise or fall): first table entry}
    arcs = {}
    pin = arc = None
    with open(path) as text:
        for line in text:
            match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
            if match:
                pin = match.group(1)
                continue
            if re.match(r'\s*timing\(\)\s*\{', line):
                arc = {'side': 'late'}
                continue
            if arc is None:
                continue
            match = re.match(r'\s*(related_pin|timing_type)\s*:\s*"?([^";]+)"?\s*;', line)
            if match:
                arc[match.group(1)] = match.group(2)
            elif re.match(r'\s*sdf_cond\s*:', line):
                arc['side'] = 'early'
            match = re.match(r'\s*(cell_rise|cell_fall)\s*\(', line)
            if match:
                arc['table'] = match.group(1)
            match = re.match(r'\s*values\("\s*([-\d.eE+]+)', line)
            if match and 'table' in arc and arc.get('timing_type') in ('rising_edge', 'falling_edge'):
                key = (pin, arc['related_pin'], arc['timing_type'], arc['side'], arc.pop('table'))
                arcs[key] = float(match.group(1))
    return arcs


def check_liberty(folder, level, example):
    arcs = {corner: clock_arcs(os.path.join(folder, f"{level}_{corner}.lib")) for corner in CORNERS}
    common = set(arcs['ss']) & set(arcs['tt']) & set(arcs['ff'])
    report(len(common) > 0 and all(len(found) == len(common) for found in arcs.values()),
           f"{level} clock-to-output arcs: {len(common)} in every corner")
    if not common:
        return
    ratios = sorted((arcs['ff'][key] / arcs['ss'][key], key) for key in common)
    slow = [key for ratio, key in ratios if ratio > FF_RATIO]
    report(not slow, f"{level} FF/SS of every arc from {ratios[0][0]:.2f} to {ratios[-1][0]:.2f}, limit {FF_RATIO}"
           + (f", {len(slow)} over, first {slow[0]}" if slow else ""))
    order = [key for key in common if not arcs['ff'][key] < arcs['tt'][key] < arcs['ss'][key]]
    report(not order, f"{level} FF < TT < SS on every arc" + (f", not on {order[0]}" if order else ""))
    for key in sorted(common):
        if key[0] == example and key[3] == 'late' and key[4] == 'cell_rise':
            print(f"      {example} from {key[1]}, late rise, first entry: "
                  + ", ".join(f"{corner.upper()} {arcs[corner][key]:.1f} ps" for corner in CORNERS))


def check_view_sdc(build, level):
    with open(os.path.join(build, level, 'abstract', 'view.sdc')) as text:
        driving = [line for line in text if line.lstrip().startswith('set_driving_cell')]
    report(not driving, f"{level} timing view SDC holds no set_driving_cell")


# =============================================================================
# LEF abstract
# =============================================================================

def def_section(path, name):
    # the header's count, then each line of the section
    with open(path) as text:
        for line in text:
            if line.startswith(name + ' '):
                yield int(line.split()[1])
                break
        else:
            yield 0
            return
        for line in text:
            if line.startswith('END ' + name):
                return
            yield line


def def_blockages(path):
    # routing blockages by layer, in database units
    found = {}
    lines = def_section(path, 'BLOCKAGES')
    next(lines)
    for line in lines:
        match = re.match(r'\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)
        if match:
            found.setdefault(match.group(1), []).append(tuple(int(v) for v in match.groups()[1:]))
    return found


def tech_layer(name):
    tech = os.path.join(os.environ['PLATFORM_DIR'], 'lef', 'asap7_tech_1x_201209.lef')
    with open(tech) as text:
        return re.search(r'\nLAYER %s\n(.*?)\nEND %s' % (name, name), text.read(), re.S).group(1)


def layer_width(name):
    return round(float(re.search(r'^\s*WIDTH\s+([\d.]+)\s*;', tech_layer(name), re.M).group(1)) * 1000)


def lef_obstructions(path):
    # size and obstructions by layer, in nm
    obstructions = {}
    layer = None
    with open(path) as text:
        content = text.read()
    width, height = (round(float(v) * 1000) for v in re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', content).groups())
    obs = content[content.index('\n  OBS'):]
    for line in obs.splitlines():
        match = re.match(r'\s*LAYER\s+(\S+)\s*;', line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r'\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;', line)
        if match and layer:
            obstructions.setdefault(layer, []).append(tuple(round(float(v) * 1000) for v in match.groups()))
    return width, height, obstructions


def lef_layer_shapes(path, layer):
    # size and [(rect, owner)] of the pins and obstructions on one layer, in nm
    with open(path) as text:
        content = text.read()
    width, height = (round(float(v) * 1000) for v in re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', content).groups())
    found = []
    owner = current = None
    for line in content.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == 'PIN' and len(words) == 2:
            owner = f"pin {words[1]}"
        elif words[0] == 'OBS':
            owner = 'obstruction'
        elif words[0] == 'LAYER':
            current = words[1]
            if current == layer and words[2:] != [';']:
                sys.exit(f"check handoff: {path} gives {layer} with '{' '.join(words[2:])}', which is not read")
        elif words[0] == 'END':
            current = None
        elif current == layer and owner:
            match = re.fullmatch(r'\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*', line)
            if not match:
                sys.exit(f"check handoff: {path} holds '{line.strip()}' on {layer}, which is not read")
            found.append((tuple(round(float(v) * 1000) for v in match.groups()), owner))
    return width, height, found


def check_lef(folder, level, blockages, bus=None):
    # bus names a layer whose windows are checked on their own
    width, height, obstructions = lef_obstructions(os.path.join(folder, f"{level}.lef"))
    metals = sorted((name for name in obstructions if re.fullmatch(r'M\d+', name)), key=lambda name: int(name[1:]))
    report(metals == [f"M{index}" for index in range(1, len(metals) + 1)],
           f"{level} abstract obstructs {', '.join(metals)}")
    for name in metals:
        if name == bus or name in blockages:
            continue
        rects = obstructions[name]
        report(rects == [(0, 0, width, height)], f"{level} {name} blocked over the whole die, {len(rects)} shapes")


# =============================================================================
# Shapes of the bus layer in the database
# =============================================================================

def merge(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return [tuple(span) for span in merged]


def free_spans(low, high, closed):
    spans = []
    for start, end in merge(closed):
        if start > low:
            spans.append((low, min(start, high)))
        low = max(low, end)
    if low < high:
        spans.append((low, high))
    return [span for span in spans if span[1] > span[0]]


def def_statements(path, name):
    # each statement of a section, joined across its lines
    lines = def_section(path, name)
    next(lines)
    statement = []
    for line in lines:
        statement.append(line.strip())
        if line.rstrip().endswith(';'):
            yield ' '.join(statement)
            statement = []


def def_tracks(path, layer):
    with open(path) as text:
        for line in text:
            match = re.match(r'TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER %s ;' % layer, line)
            if match:
                start, count, step = (int(v) for v in match.groups())
                return [start + step * index for index in range(count)]
            if line.startswith('COMPONENTS'):
                break
    return []


def def_placements(path, masters):
    found = []
    for statement in def_statements(path, 'COMPONENTS'):
        match = re.match(r'- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)', statement)
        if match and match.group(2) in masters:
            found.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
    return found


def via_rects(path, layer):
    # the layer's rectangles of every via of the kit and of the DEF
    vias = {}
    tech = os.path.join(os.environ['PLATFORM_DIR'], 'lef', 'asap7_tech_1x_201209.lef')
    with open(tech) as text:
        for name, body in re.findall(r'\nVIA (\S+).*?\n(.*?)\nEND \1', text.read(), re.S):
            layers = re.findall(r'LAYER (\S+) ;\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;', body)
            vias[name] = ([tuple(round(float(v) * 1000) for v in rect) for name_, *rect in layers if name_ == layer],
                          [name_ for name_, *rect in layers if re.fullmatch(r'M\d+', name_)])
    for statement in def_statements(path, 'VIAS'):
        name = statement.split()[1]
        if 'VIARULE' in statement:
            if re.search(r'\+ (ORIGIN|OFFSET|PATTERN)', statement):
                sys.exit(f"check handoff: via {name} has an offset or pattern, which is not read")
            fields = dict(re.findall(r'\+ (\w+) ([^+;]+)', statement))
            bottom, cut, top = fields['LAYERS'].split()
            cut_x, cut_y = (int(v) for v in fields['CUTSIZE'].split())
            space_x, space_y = (int(v) for v in fields['CUTSPACING'].split())
            enclosure = [int(v) for v in fields['ENCLOSURE'].split()]
            rows, columns = (int(v) for v in fields['ROWCOL'].split())
            array_x = columns * cut_x + (columns - 1) * space_x
            array_y = rows * cut_y + (rows - 1) * space_y
            rects = []
            for metal, (grow_x, grow_y) in ((bottom, enclosure[0:2]), (top, enclosure[2:4])):
                if metal == layer:
                    half_x, half_y = array_x // 2 + grow_x, array_y // 2 + grow_y
                    rects.append((-half_x, -half_y, array_x - array_x // 2 + grow_x, array_y - array_y // 2 + grow_y))
            vias[name] = (rects, [bottom, top])
        else:
            rects = [tuple(int(v) for v in rect) for name_, *rect in
                     re.findall(r'\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', statement) if name_ == layer]
            metals = re.findall(r'\+ RECT (M\d+) ', statement)
            vias[name] = (rects, sorted(set(metals), key=lambda m: int(m[1:])))
    return vias


def path_shapes(tokens, layer, width, vias, special):
    # shapes on the layer of the paths after ROUTED, in DEF units
    shapes = []
    current = None
    point = None
    index = 0
    wide = width
    while index < len(tokens):
        token = tokens[index]
        if token in ('ROUTED', 'FIXED', 'COVER', 'NEW', 'NOSHIELD'):
            current = tokens[index + 1]
            point = None
            index += 2
            wide = width
            if special and index < len(tokens) and re.fullmatch(r'\d+', tokens[index]):
                wide = int(tokens[index])
                index += 1
            continue
        if current is None:
            index += 1
            continue
        if token == '(':
            end = tokens.index(')', index)
            values = tokens[index + 1:end]
            x = point[0] if values[0] == '*' else int(values[0])
            y = point[1] if values[1] == '*' else int(values[1])
            extension = int(values[2]) if len(values) > 2 else (0 if special else wide // 2)
            if point is not None and current == layer:
                # each end grows by its own extension
                (low, low_grow), (high, high_grow) = sorted([(point[:2], point[2]), ((x, y), extension)])
                if low[1] == high[1]:
                    shapes.append((low[0] - low_grow, y - wide // 2, high[0] + high_grow, y + wide - wide // 2))
                else:
                    shapes.append((x - wide // 2, low[1] - low_grow, x + wide - wide // 2, high[1] + high_grow))
            point = (x, y, extension)
            index = end + 1
            continue
        if token == 'RECT' and tokens[index + 1] == '(':
            dx0, dy0, dx1, dy1 = (int(v) for v in tokens[index + 2:index + 6])
            if current == layer:
                shapes.append((point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1))
            index += 7
            continue
        if token == 'VIRTUAL':
            point = None
            index += 1
            continue
        if token in vias:
            rects, metals = vias[token]
            shapes.extend((point[0] + r[0], point[1] + r[1], point[0] + r[2], point[1] + r[3]) for r in rects)
            if current in metals and len(metals) == 2:
                current = metals[1] if current == metals[0] else metals[0]
            index += 1
            if index < len(tokens) and tokens[index] == 'DO':
                sys.exit(f"check handoff: via array of {token} is not read")
            continue
        if token == ';' or token == '+' and index + 1 < len(tokens) and tokens[index + 1] not in ('SHAPE', 'MASK', 'ROUTED', 'FIXED', 'COVER'):
            current = None
        if token == 'MASK':
            index += 1
        index += 1
    return shapes


def def_layer_shapes(path, layer, blockages=True):
    # [((xMin, yMin, xMax, yMax), owner)] of the level's own shapes on the layer
    width = layer_width(layer)
    vias = via_rects(path, layer)
    names = {name for name, (rects, metals) in vias.items() if rects}
    found = []
    for section, special in (('SPECIALNETS', True), ('NETS', False)):
        for statement in def_statements(path, section):
            if f' {layer} ' not in statement and not any(name in statement for name in names):
                continue
            tokens = statement.replace('(', ' ( ').replace(')', ' ) ').split()
            net = tokens[1]
            found.extend((shape, f"{'strap' if special else 'wire'} of {net}")
                         for shape in path_shapes(tokens, layer, width, vias, special))
            if special:
                for rect in re.findall(r'\+ RECT %s \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)' % layer, statement):
                    found.append((tuple(int(v) for v in rect), f"strap of {net}"))
    for statement in def_statements(path, 'PINS'):
        if f'LAYER {layer} ' not in statement:
            continue
        name = statement.split()[1]
        for port in statement.split('+ PORT')[1:] or [statement]:
            rects = re.findall(r'\+ LAYER %s (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)' % layer, port)
            if not rects:
                continue
            place = re.search(r'\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', port)
            if place.group(3) != 'N':
                sys.exit(f"check handoff: pin {name} stands in {place.group(3)}, only N is read")
            x, y = int(place.group(1)), int(place.group(2))
            found.extend(((x + int(r[0]), y + int(r[1]), x + int(r[2]), y + int(r[3])), f"pin {name}") for r in rects)
    for statement in def_statements(path, 'FILLS'):
        if re.match(r'- LAYER %s ' % layer, statement):
            if 'POLYGON' in statement:
                sys.exit(f"check handoff: a fill polygon on {layer} is not read")
            found.extend((tuple(int(v) for v in rect), 'fill') for rect in
                         re.findall(r'RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', statement))
        elif statement.startswith('- VIA ') and statement.split()[2] in names:
            sys.exit(f"check handoff: fill via {statement.split()[2]} on {layer} is not read")
    if blockages:
        for rect in def_blockages(path).get(layer, []):
            found.append((rect, 'top obstruction'))
    return found


def partition_bus(handoff, name):
    # the layer that the partition's view leaves windows on
    view = lef_obstructions(os.path.join(handoff, name, f"{name}.lef"))[2]
    return max((layer for layer in view if re.fullmatch(r'M\d+', layer)), key=lambda layer: len(view[layer]))


# =============================================================================
# Spacing rule of the bus layer
# =============================================================================

def nanometres(microns):
    return round(float(microns) * 1000)


def spacing_rule(name):
    # width, minimum spacing and the parallel-run table of the layer, in nm
    layer = tech_layer(name)
    body = re.sub(r'#[^\n]*', '', re.sub(r'"[^"]*"', '""', layer))
    rule = {'width': None, 'minimum': None, 'lengths': [0], 'widths': [0], 'table': [[0]]}
    tables = 0
    for statement in body.split(';'):
        words = statement.split()
        if not words:
            continue
        if words[0] == 'WIDTH' and len(words) == 2:
            rule['width'] = nanometres(words[1])
        elif words[0] == 'SPACING':
            if len(words) != 2 or rule['minimum'] is not None:
                sys.exit(f"check handoff: {name} has 'SPACING {' '.join(words[1:])}', which the window rule does not read")
            rule['minimum'] = nanometres(words[1])
        elif words[0] == 'SPACINGTABLE':
            if words[1:2] != ['PARALLELRUNLENGTH'] or tables:
                sys.exit(f"check handoff: {name} has a SPACINGTABLE {' '.join(words[1:2])}, which the window rule does not read")
            tables += 1
            text = ' '.join(words[2:])
            lengths, *rows = text.split('WIDTH')
            rule['lengths'] = [nanometres(v) for v in lengths.split()]
            rule['widths'] = [nanometres(row.split()[0]) for row in rows]
            rule['table'] = [[nanometres(v) for v in row.split()[1:]] for row in rows]
            if any(len(row) != len(rule['lengths']) for row in rule['table']):
                sys.exit(f"check handoff: {name} spacing table rows do not match its {len(rule['lengths'])} run lengths")
    if rule['width'] is None or rule['minimum'] is None:
        sys.exit(f"check handoff: {name} gives no width or no minimum spacing")

    # End-of-line and corner rules are left out: the window rule asks only
    # the spacing by width and parallel run. Any other spacing property
    # would change that, so it stops the check.
    rule['left_out'] = []
    for prop, text in re.findall(r'PROPERTY\s+(\S+)\s+"([^"]*)"', layer):
        if not re.search(r'SPACING|KEEPOUT', prop):
            continue
        statements = [s.split() for s in text.split(';') if s.strip()]
        if prop in ('LEF58_CORNERSPACING', 'LEF58_EOLKEEPOUT') or \
           prop == 'LEF58_SPACING' and all(words[2:3] == ['ENDOFLINE'] for words in statements):
            rule['left_out'].append(prop)
        else:
            sys.exit(f"check handoff: {name} has property {prop}, which the window rule does not read")
    rule['reach'] = max([rule['minimum']] + [value for row in rule['table'] for value in row])
    return rule


def rule_spacing(rule, width, run):
    # the table's entry for the last width and run length exceeded
    width = max(width, rule['width'])
    row = max([index for index, limit in enumerate(rule['widths']) if width > limit], default=0)
    column = max([index for index, limit in enumerate(rule['lengths']) if run > limit], default=0)
    return max(rule['minimum'], rule['table'][row][column])


# =============================================================================
# Window geometry
# =============================================================================

def group_boxes(rects):
    # bounding box of the group of rects, touching or overlapping, that holds each
    parent = list(range(len(rects)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    active = []
    for index in sorted(range(len(rects)), key=lambda index: rects[index][1]):
        x0, y0, x1, y1 = rects[index]
        active = [other for other in active if rects[other][3] >= y0]
        for other in active:
            if rects[other][0] <= x1 and x0 <= rects[other][2]:
                parent[root(other)] = root(index)
        active.append(index)
    boxes = {}
    for index, rect in enumerate(rects):
        box = boxes.get(root(index), rect)
        boxes[root(index)] = (min(box[0], rect[0]), min(box[1], rect[1]), max(box[2], rect[2]), max(box[3], rect[3]))
    return [boxes[root(index)] for index in range(len(rects))]


def wire_edges(rule):
    # a chip wire of the minimum width centred on a track at 0
    return -(rule['width'] // 2), rule['width'] - rule['width'] // 2


def fitting_tracks(tracks, rects, height, rule):
    # tracks on which a chip wire fits across the whole level with the
    # minimum spacing to every rect
    low, high = wire_edges(rule)
    closed = []
    for y0, y1 in sorted((rect[1] - high - rule['minimum'], rect[3] - low + rule['minimum']) for rect in rects):
        if closed and y0 < closed[-1][1]:
            closed[-1][1] = max(closed[-1][1], y1)
        else:
            closed.append([y0, y1])
    starts = [span[0] for span in closed]
    found = []
    for track in tracks:
        if track + low < 0 or track + high > height:
            continue
        index = bisect.bisect_left(starts, track) - 1
        if index < 0 or track >= closed[index][1]:
            found.append(track)
    return found


def judge_windows(windows, shapes, rule):
    # window -> (shortfall, owner, rect, width, distance, spacing) of the shape
    # furthest inside its spacing, and the nearest thin and wide distances
    low, high = wire_edges(rule)
    boxes = group_boxes([rect for rect, owner in shapes])
    breaks = {}
    nearest = {}
    for (rect, owner), box in zip(shapes, boxes):
        width = max(rule['width'], min(box[2] - box[0], box[3] - box[1]))
        spacing = rule_spacing(rule, width, box[2] - box[0])
        start = bisect.bisect_left(windows, rect[1] - high - rule['reach'])
        end = bisect.bisect_right(windows, rect[3] - low + rule['reach'])
        for track in windows[start:end]:
            distance = max(rect[1] - (track + high), (track + low) - rect[3])
            kind = 'wide' if spacing > rule['minimum'] else 'thin'
            nearest.setdefault(track, {})
            nearest[track][kind] = min(nearest[track].get(kind, distance), distance)
            shortfall = spacing - distance
            if shortfall > 0 and shortfall > breaks.get(track, (0,))[0]:
                breaks[track] = (shortfall, owner, rect, width, distance, spacing)
    return breaks, nearest


def uncovered(spans, first, second):
    # pieces (y0, y1, x0, x1, owner) of the first shapes' area within the y
    # spans that the second shapes leave open
    pieces = []
    queues = [sorted(first, key=lambda shape: shape[0][1]), sorted(second, key=lambda shape: shape[0][1])]
    active = [[], []]
    positions = [0, 0]
    for low, high in sorted(spans):
        for side in (0, 1):
            queue = queues[side]
            while positions[side] < len(queue) and queue[positions[side]][0][1] < high:
                active[side].append(queue[positions[side]])
                positions[side] += 1
            active[side] = [shape for shape in active[side] if shape[0][3] > low]
        inside = [[shape for shape in active[side] if shape[0][1] < high] for side in (0, 1)]
        edges = sorted({low, high} | {min(max(edge, low), high) for side in (0, 1)
                                      for rect, owner in inside[side] for edge in (rect[1], rect[3])})
        for bottom, top in zip(edges, edges[1:]):
            covering = [[shape for shape in inside[side] if shape[0][1] <= bottom and shape[0][3] >= top]
                        for side in (0, 1)]
            closed = [(rect[0], rect[2]) for rect, owner in covering[1]]
            for start, end in merge((rect[0], rect[2]) for rect, owner in covering[0]):
                for x0, x1 in free_spans(start, end, closed):
                    owner = next(owner for rect, owner in covering[0] if rect[0] < x1 and rect[2] > x0)
                    pieces.append((bottom, top, x0, x1, owner))
    return pieces


def tracks_near(windows, pieces, band):
    # windows whose keep band meets a piece, with the first piece
    found = {}
    for piece in pieces:
        start = bisect.bisect_right(windows, piece[0] - band)
        end = bisect.bisect_left(windows, piece[1] + band)
        for track in windows[start:end]:
            found.setdefault(track, piece)
    return found


# =============================================================================
# Bus windows
# =============================================================================
# A window is a track of the bus layer on which a chip wire of the minimum
# width, across the whole level, keeps the technology's spacing table from
# every shape of the level's abstract. The abstract leaves each window's
# keep band open (half the wire and the table's largest spacing on both
# sides), shows the level's real shapes inside it and blocks the rest.

def check_rule(level, bus, rule, windows, band_tracks, die, shapes, real):
    width, height = die
    low, high = wire_edges(rule)
    band = high + rule['reach']
    if rule['left_out']:
        print(f"      {bus} rules left out of the window rule: {', '.join(rule['left_out'])}")

    breaks, nearest = judge_windows(windows, shapes, rule)
    first = min(breaks) if breaks else None
    text = f"{level} {bus} window rule kept on {len(windows) - len(breaks)} of {len(windows)} windows, {len(breaks)} break it"
    if first is not None:
        shortfall, owner, rect, shape_width, distance, spacing = breaks[first]
        where = f"at {distance} nm" if distance >= 0 else "over the wire"
        text += (f", first at y {first / 1000:.3f} um: {owner} {shape_width} nm wide {where}, {spacing} nm needed"
                 f" (x {rect[0] / 1000:.3f} to {rect[2] / 1000:.3f} um)")
    report(bool(windows) and not breaks, text)
    limits = sum(1 for track in windows if track not in breaks
                 and nearest.get(track, {}).get('thin') == rule['minimum'] and nearest[track].get('wide') == rule['reach'])
    print(f"      {limits} windows keep the rule at its limits, thin metal at {rule['minimum']} nm "
          f"and wide metal at {rule['reach']} nm")

    bands = merge([(max(0, track - band), min(height, track + band)) for track in band_tracks])
    leaks = uncovered(free_spans(0, height, bands), [((0, 0, width, height), 'die')], shapes)
    report(not leaks, f"{level} {bus} blocked outside the windows' {band} nm keep bands"
           + (f", open from y {leaks[0][0] / 1000:.3f} to {leaks[0][1] / 1000:.3f} um and {len(leaks) - 1} more" if leaks else ""))

    # Inside the keep bands the abstract must show exactly the level's metal.
    over = tracks_near(band_tracks, uncovered(bands, real, shapes), band)
    under = tracks_near(band_tracks, uncovered(bands, shapes, real), band)
    text = f"{level} no window opened over the level's own {bus} shapes"
    if over:
        track = min(over)
        text += f", {len(over)} tracks, first at y {track / 1000:.3f} um over the {over[track][4]}"
    report(not over, text)
    text = f"{level} no window closed where the level's shapes leave it free"
    if under:
        track = min(under)
        piece = under[track]
        text += (f", {len(under)} tracks, first at y {track / 1000:.3f} um by the {piece[4]}"
                 f" from x {piece[2] / 1000:.3f} to {piece[3] / 1000:.3f} um")
    report(not under, text)


def check_kept_windows(folder, level, database, bus, blockages):
    # The database keeps each window as an obstruction of the minimum width
    # across the die. Any other obstruction is shown as it is.
    rule = spacing_rule(bus)
    width, height, shapes = lef_layer_shapes(os.path.join(folder, f"{level}.lef"), bus)
    markers = [rect for rect in blockages if rect[3] - rect[1] == rule['width'] and rect[0] <= 0 and rect[2] >= width]
    kept = sorted((rect[1] + rect[3]) // 2 for rect in markers)
    found = fitting_tracks(def_tracks(database, bus), [rect for rect, owner in shapes], height, rule)
    closed = sorted(set(kept) - set(found))
    others = len(set(found) - set(kept))
    report(not closed, f"{level} {bus} windows found on {len(found)} tracks for {len(kept)} kept tracks, "
           f"{len(closed)} closed" + (f", first at y {closed[0] / 1000:.3f} um" if closed else ""))
    if others:
        print(f"      {others} tracks besides the kept ones are free as well")
    real = def_layer_shapes(database, bus, blockages=False)
    real.extend((rect, 'obstruction') for rect in blockages if rect not in markers)
    check_rule(level, bus, rule, found, kept, (width, height), shapes, real)


def check_windows(folder, level, handoff, database, placements, bus):
    rule = spacing_rule(bus)
    die_width, die_height, shapes = lef_layer_shapes(os.path.join(folder, f"{level}.lef"), bus)
    views = {name: lef_layer_shapes(os.path.join(handoff, name, f"{name}.lef"), bus)
             for name in sorted(set(placement[1] for placement in placements))}

    # Windows of the partitions' views, on the top's tracks
    turned = [placement[0] for placement in placements if placement[4] != 'N']
    report(not turned, f"{level} {len(placements)} partitions placed in N" + (f", not {turned}" if turned else ""))
    tracks = def_tracks(database, bus)
    windows = set()
    real = def_layer_shapes(database, bus)
    for instance, master, x, y, orient in placements:
        width, height, view = views[master]
        inside = fitting_tracks([track - y for track in tracks], [rect for rect, owner in view], height, rule)
        windows |= {track + y for track in inside}
        real.extend(((r[0] + x, r[1] + y, r[2] + x, r[3] + y), f"{owner} of {instance}") for r, owner in view)
    windows = sorted(windows)
    report(bool(windows), f"{level} {len(windows)} {bus} window tracks in the partitions' views")

    through = fitting_tracks(windows, [rect for rect, owner in shapes], die_height, rule)
    closed = sorted(set(windows) - set(through))
    text = f"{level} every window open from die edge to die edge in the abstract, {len(through)} of {len(windows)}"
    if closed:
        low, high = wire_edges(rule)
        track = closed[0]
        owner = next((owner for rect, owner in shapes
                      if rect[1] < track + high + rule['minimum'] and rect[3] > track + low - rule['minimum']), 'die edge')
        text += f", first closed at y {track / 1000:.3f} um by the {owner}"
    report(not closed, text)
    check_rule(level, bus, rule, windows, windows, (die_width, die_height), shapes, real)


# =============================================================================
# Netlist against the database
# =============================================================================

def def_components(path):
    found = {}
    lines = def_section(path, 'COMPONENTS')
    count = next(lines)
    for line in lines:
        match = re.match(r'\s*- (\S+) (\S+)', line)
        if match:
            found[match.group(1).replace('\\', '')] = match.group(2)
    return count, found


def netlist_instances(path):
    found = {}
    keywords = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule'}
    with open(path) as text:
        for line in text:
            match = re.match(r'\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', line)
            if match and match.group(1) not in keywords:
                found[match.group(2).lstrip('\\').replace('\\', '')] = match.group(1)
    return found


def check_netlist(folder, level, database):
    count, components = def_components(database)
    instances = netlist_instances(os.path.join(folder, f"{level}.v"))
    report(count == len(components), f"{level} database lists {count} instances, {len(components)} read")
    missing = Counter(components[name] for name in set(components) - set(instances))
    extra = set(instances) - set(components)
    other = [name for name in set(instances) & set(components) if instances[name] != components[name]]
    # A netlist writer may leave out fill and taps, which have no signal pin.
    physical = all(re.match(r'(FILLER|TAPCELL|DECAP)', master) for master in missing)
    report(not extra and not other and physical,
           f"{level} netlist {len(instances)} instances against {len(components)} in the database, "
           f"{sum(missing.values())} in the database only ({', '.join(sorted(missing)) or 'none'})"
           + (f", {len(extra)} not in the database" if extra else "")
           + (f", {len(other)} of another master" if other else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--build', default='build', help='folder of the levels\' databases')
    parser.add_argument('handoff')
    parser.add_argument('levels', nargs='+')
    options = parser.parse_args()
    examples = {'sova_chan': 'det_valid', 'sova_top': 'bm_valid'}
    for level in options.levels:
        folder = os.path.join(options.handoff, level)
        database = os.path.join(options.build, level, 'final.def')
        check_manifest(folder, level)
        check_liberty(folder, level, examples.get(level, ''))
        check_view_sdc(options.build, level)
        placements = def_placements(database, [name for name in options.levels if name != level])
        blockages = def_blockages(database)
        if placements:
            bus = partition_bus(options.handoff, placements[0][1])
            check_lef(folder, level, blockages, bus)
            check_windows(folder, level, options.handoff, database, placements, bus)
        else:
            check_lef(folder, level, blockages)
            for bus, rects in sorted(blockages.items()):
                check_kept_windows(folder, level, database, bus, rects)
        check_netlist(folder, level, database)
    print(f"check handoff: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
