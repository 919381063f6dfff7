#!/usr/bin/env python3
# =============================================================================
# check_handoff.py  Read back the hand-off views of each level
# =============================================================================

import argparse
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


def layer_spacing(name):
    tech = os.path.join(os.environ['PLATFORM_DIR'], 'lef', 'asap7_tech_1x_201209.lef')
    with open(tech) as text:
        layer = re.search(r'\nLAYER %s\n(.*?)\nEND %s' % (name, name), text.read(), re.S).group(1)
    return round(float(re.search(r'^\s*SPACING\s+([\d.]+)\s*;', layer, re.M).group(1)) * 1000)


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


def check_lef(folder, level, blockages, bus=None):
    # bus names a layer whose windows are checked on their own
    width, height, obstructions = lef_obstructions(os.path.join(folder, f"{level}.lef"))
    metals = sorted((name for name in obstructions if re.fullmatch(r'M\d+', name)), key=lambda name: int(name[1:]))
    report(metals == [f"M{index}" for index in range(1, len(metals) + 1)],
           f"{level} abstract obstructs {', '.join(metals)}")
    for name in metals:
        rects = sorted(obstructions[name], key=lambda rect: rect[1])
        if name == bus:
            continue
        if name not in blockages:
            report(rects == [(0, 0, width, height)], f"{level} {name} blocked over the whole die, {len(rects)} shapes")
            continue
        full_width = all(rect[0] == 0 and rect[2] == width for rect in rects)
        edges = [0] + [edge for rect in rects for edge in (rect[1], rect[3])] + [height]
        windows = [(low, high) for low, high in zip(edges[0::2], edges[1::2]) if high > low]
        # A window is the kept track and the layer's spacing on both sides,
        # cut at the die edge. Kept tracks on neighbouring pitches share one
        # window.
        spacing = layer_spacing(name)
        tracks = sorted((rect[1], rect[3]) for rect in blockages[name])
        wanted = []
        for low, high in tracks:
            low, high = max(0, low - spacing), min(height, high + spacing)
            if wanted and low <= wanted[-1][1]:
                wanted[-1] = (wanted[-1][0], max(wanted[-1][1], high))
            else:
                wanted.append((low, high))
        wrong = len(set(windows) - set(wanted))
        closed = len(set(wanted) - set(windows))
        report(full_width and windows == wanted,
               f"{level} {name} windows {len(windows)} of {len(wanted)} for {len(tracks)} kept tracks with {spacing} nm "
               f"on both sides, {wrong} of another size or place, {closed} closed")


# =============================================================================
# Bus windows of a level that holds partitions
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


def def_layer_shapes(path, layer):
    # {(xMin, yMin, xMax, yMax): owner} of the level's own shapes on the layer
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
    for rect in def_blockages(path).get(layer, []):
        found.append((rect, 'top obstruction'))
    return found


def partition_bus(handoff, name):
    # the layer that the partition's view leaves windows on
    view = lef_obstructions(os.path.join(handoff, name, f"{name}.lef"))[2]
    return max((layer for layer in view if re.fullmatch(r'M\d+', layer)), key=lambda layer: len(view[layer]))


def check_windows(folder, level, handoff, database, placements, bus):
    die_width, die_height, obstructions = lef_obstructions(os.path.join(folder, f"{level}.lef"))

    # The partition's windows are the gaps between its full-width obstructions.
    views = {}
    for name in sorted(set(placement[1] for placement in placements)):
        width, height, view = lef_obstructions(os.path.join(handoff, name, f"{name}.lef"))
        edges = [0] + [edge for rect in sorted(view[bus], key=lambda rect: rect[1]) for edge in (rect[1], rect[3])] + [height]
        views[name] = (width, height, [(low, high) for low, high in zip(edges[0::2], edges[1::2]) if high > low])
    band = layer_width(bus) // 2 + layer_spacing(bus)

    # window track -> partitions (x span) whose view leaves it open
    windows = {}
    turned = [placement[0] for placement in placements if placement[4] != 'N']
    report(not turned, f"{level} {len(placements)} partitions placed in N" + (f", not {turned}" if turned else ""))
    for instance, master, x, y, orient in placements:
        width, height, openings = views[master]
        for track in def_tracks(database, bus):
            if any(y + low <= track - band and track + band <= y + high for low, high in openings):
                windows.setdefault(track, []).append((instance, x, x + width))
    report(bool(windows), f"{level} {len(windows)} {bus} window tracks in the partitions' views")

    # Open spans of each window track in the level's abstract
    rects = obstructions.get(bus, [])
    def lef_open(track):
        return free_spans(0, die_width, [(r[0], r[2]) for r in rects if r[1] < track + band and r[3] > track - band])
    opened = {track: lef_open(track) for track in windows}

    shut = [(track, instance) for track, spans in windows.items() for instance, x0, x1 in spans
            if not any(low <= x0 and x1 <= high for low, high in opened[track])]
    report(not shut, f"{level} every window open over its partition in the abstract"
           + (f", {len(shut)} closed, first at y {shut[0][0] / 1000:.3f} um over {shut[0][1]}" if shut else ""))

    # Nothing else may be open: between the windows' bands the obstructions
    # must cover the die.
    bands = merge([(track - band, track + band) for track in windows])
    gaps = free_spans(0, die_height, bands)
    leaks = []
    for low, high in gaps:
        cuts = sorted({low, high} | {edge for r in rects for edge in (r[1], r[3]) if low < edge < high})
        for bottom, top in zip(cuts, cuts[1:]):
            spans = free_spans(0, die_width, [(r[0], r[2]) for r in rects if r[1] <= bottom and r[3] >= top])
            if spans:
                leaks.append((bottom, top))
    report(not leaks, f"{level} {bus} blocked outside the windows"
           + (f", open from y {leaks[0][0] / 1000:.3f} to {leaks[0][1] / 1000:.3f} um and {len(leaks) - 1} more" if leaks else ""))

    # The abstract must open exactly what the routed shapes leave free.
    shapes = [(shape, owner) for shape, owner in def_layer_shapes(database, bus)
              if shape[3] > min(windows) - band and shape[1] < max(windows) + band]
    over = []
    under = []
    for track in sorted(windows):
        closing = [(shape, owner) for shape, owner in shapes if shape[1] < track + band and shape[3] > track - band]
        free = free_spans(0, die_width, [(shape[0], shape[2]) for shape, owner in closing])
        for shape, owner in closing:
            if any(low < shape[2] and shape[0] < high for low, high in opened[track]):
                over.append((track, owner))
                break
        if free != opened[track] and not any(t == track for t, _ in over):
            under.append(track)
    report(not over, f"{level} no window opened over the level's own {bus} shapes"
           + (f", {len(over)} tracks, first at y {over[0][0] / 1000:.3f} um over the {over[0][1]}" if over else ""))
    report(not under, f"{level} no window closed where the level's shapes leave it free"
           + (f", {len(under)} tracks, first at y {under[0] / 1000:.3f} um" if under else ""))

    through = sum(1 for track in windows if opened[track] == [(0, die_width)])
    print(f"      {through} of {len(windows)} windows run from die edge to die edge, "
          f"{len(windows) - through} are cut by the level's shapes")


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
        if placements:
            bus = partition_bus(options.handoff, placements[0][1])
            check_lef(folder, level, def_blockages(database), bus)
            check_windows(folder, level, options.handoff, database, placements, bus)
        else:
            check_lef(folder, level, def_blockages(database))
        check_netlist(folder, level, database)
    print(f"check handoff: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
