#!/usr/bin/env python3
# =============================================================================
# handoff_manifest.py  File list and checksums of a level's hand-off
# =============================================================================

import argparse
import hashlib
import os
import re
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as data:
        for block in iter(lambda: data.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def liberty_corner(path):
    voltage = temperature = None
    with open(path) as text:
        for line in text:
            match = re.match(r'\s*nom_(voltage|temperature)\s*:\s*([-\d.]+)', line)
            if match:
                if match.group(1) == 'voltage':
                    voltage = float(match.group(2))
                else:
                    temperature = float(match.group(2))
            if voltage is not None and temperature is not None:
                return f"{voltage:g} V {temperature:g} C"
            if re.match(r'\s*cell\s*\(', line):
                break
    sys.exit(f"handoff manifest: {path} gives no nominal voltage and temperature")


def rc_sets(rules):
    with open(rules) as text:
        return sum(1 for line in text if re.match(r'DensityModel\s+\d+', line))


def describe(level, name, corners):
    if name.endswith('.lib'):
        corner = name[len(level) + 1:-4]
        return 'Liberty', corner.upper()
    if name.endswith('.sdc'):
        return 'SDC', name[len(level) + 1:-4] + ' mode'
    view = {'.gds': 'GDS', '.lef': 'LEF abstract', '.v': 'netlist', '.spef': 'SPEF'}[os.path.splitext(name)[1]]
    return view, corners if view == 'SPEF' else 'any'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True)
    parser.add_argument('--release', required=True)
    parser.add_argument('--run', required=True)
    parser.add_argument('--database', required=True)
    parser.add_argument('--rules', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('files', nargs='+', help='FILE=SOURCE')
    options = parser.parse_args()

    if not options.run:
        sys.exit(f"handoff manifest: name the run of {options.database}")
    if not options.release:
        sys.exit(f"handoff manifest: name the release of {options.database}")
    sets = rc_sets(options.rules)
    if sets != 1:
        sys.exit(f"handoff manifest: the extraction rules hold {sets} RC sets, so the flow must write a SPEF for each")

    pairs = [entry.split('=', 1) for entry in options.files]
    libs = [os.path.basename(f) for f, _ in pairs if f.endswith('.lib')]
    corners = ', '.join(f[len(options.level) + 1:-4].upper() for f in libs)
    rows = []
    for path, source in pairs:
        name = os.path.basename(path)
        view, corner = describe(options.level, name, corners)
        if view == 'Liberty':
            corner = f"{corner} {liberty_corner(path)}"
        rows.append((name, view, corner, source, sha256(path)))

    database = sha256(options.database)
    widths = [max(len(row[column]) for row in rows + [('File', 'View', 'Corner', 'Source', '')])
              for column in range(4)]
    line = '  '.join('{:<%d}' % width for width in widths) + '  {}'

    with open(options.out + '.tmp', 'w') as out:
        out.write(f"{options.level} hand-off views\n\n")
        out.write(f"Release   {options.release}\n")
        out.write(f"Run       {options.run}\n")
        out.write(f"Database  {options.database}  sha256 {database}\n\n")
        out.write(line.format('File', 'View', 'Corner', 'Source', 'sha256') + '\n')
        for row in rows:
            out.write(line.format(*row) + '\n')
        out.write(f"""
Every file but the SDCs comes from the database above: the netlist, the
SPEF and the DEF that the flow wrote from it, the GDS streamed from that
DEF, and the abstract and Liberty views written from it with the SPEF.

The SPEF serves every corner. The kit's extraction rules
({os.path.basename(options.rules)}) hold one RC set, so the routed database
is extracted once, and the corners differ only in their cell views.

Each Liberty view was written in a session with its corner alone loaded,
from the routed database and the SPEF, under the flow's constraints
({options.level}.sdc, .scan.sdc and .flow.sdc, both modes with scan_en free)
without set_driving_cell. Every clock-to-output arc is therefore that of the
corner named, and no arc holds the delay of a driving cell on the clock port.

The SDC of each mode is the mode file with the project's constraints that it
sources written in place. It still sources the sign-off helper
/opt/signoff/sdc.tcl, which gives at_mean_arrival. The port budgets count
from the register clock pin nearest the mean clock arrival, which is known
only once the clock tree is built. Read the SDC after the netlist, the
Liberty views of one corner and the SPEF, as follows:

    set ::clock_tree_built 1
    read_sdc {options.level}.func.sdc
    set_propagated_clock [all_clocks]

Without ::clock_tree_built the budgets count from the clock edge at the
port, so that inputs gain and outputs lose the clock insertion delay.
""")
    os.replace(options.out + '.tmp', options.out)
    print(f"handoff: {options.level} of run {options.run}, {len(rows)} files listed in {options.out}")


if __name__ == '__main__':
    main()
