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


def layer_spacing(name):
    tech = os.path.join(os.environ['PLATFORM_DIR'], 'lef', 'asap7_tech_1x_201209.lef')
    with open(tech) as text:
        layer = re.search(r'\nLAYER %s\n(.*?)\nEND %s' % (name, name), text.read(), re.S).group(1)
    return round(float(re.search(r'^\s*SPACING\s+([\d.]+)\s*;', layer, re.M).group(1)) * 1000)


def check_lef(folder, level, blockages):
    obstructions = {}
    layer = None
    with open(os.path.join(folder, f"{level}.lef")) as text:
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
    metals = sorted((name for name in obstructions if re.fullmatch(r'M\d+', name)), key=lambda name: int(name[1:]))
    report(metals == [f"M{index}" for index in range(1, len(metals) + 1)],
           f"{level} abstract obstructs {', '.join(metals)}")
    for name in metals:
        rects = sorted(obstructions[name], key=lambda rect: rect[1])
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
        check_lef(folder, level, def_blockages(database))
        check_netlist(folder, level, database)
    print(f"check handoff: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
