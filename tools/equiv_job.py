#!/usr/bin/env python3
# =============================================================================
# equiv_job.py  eqcheck job and netlist copy for one level
# =============================================================================

import argparse
import gzip
import os
import re
import sys


def drop_ports(text, top, ports):
    module = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    if not module:
        sys.exit("equiv_job: no module %s in the netlist" % top)
    header_end = text.index(");", module.end())
    header = text[module.end():header_end]
    body = text[header_end:]

    for port in ports:
        header, count = re.subn(r"(,\s*)?\b%s\b(\s*,)?" % re.escape(port),
                                lambda match: "," if match.group(1) and match.group(2) else "",
                                header, count=1)
        if count != 1:
            sys.exit("equiv_job: port %s is not in the module header" % port)

        # The port becomes a wire, so that its drivers stay in the netlist.
        body, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+%s\s*;" % re.escape(port),
                              r"\1wire\2 %s;" % port, body, count=1, flags=re.M)
        if count != 1:
            sys.exit("equiv_job: no output declaration of %s" % port)

    return text[:module.end()] + header + body


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN")
SWAPS = {"AND": "OR", "OR": "AND", "NAND": "NOR", "NOR": "NAND", "XOR": "XNOR",
         "XNOR": "XOR", "AO": "OA", "OA": "AO", "AOI": "OAI", "OAI": "AOI"}


def library_cells(libraries):
    cells = set()
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as text:
            cells.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", text.read(), re.M))
    return cells


def swapped(cell, cells):
    match = re.match(r"(AOI|OAI|AND|NAND|NOR|XNOR|XOR|AO|OA|OR)(\d+)(x\w*?)(_ASAP7_75t_\w+)$", cell)
    if not match:
        return None
    family, inputs, drive, suffix = match.groups()
    other = SWAPS[family] + inputs
    if other + drive + suffix in cells:
        return other + drive + suffix
    choices = sorted(name for name in cells
                     if name.startswith(other + "x") and name.endswith(suffix))
    return choices[0] if choices else None


def mutate(text, port, cells):
    instances = []
    drivers = {}
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        instances.append((match, pins))
        for pin in OUTPUT_PINS:
            if pin in pins:
                drivers[pins[pin]] = len(instances) - 1

    # Walk back through buffers, and through a register to its D pin, to the
    # first logic gate, so that the change shows within a clock or two.
    net = port
    for _ in range(64):
        if net not in drivers:
            sys.exit("equiv_job: no driver of %s on the way back from %s" % (net, port))
        match, pins = instances[drivers[net]]
        cell = match.group(1)
        if re.match(r"(BUF|INV|HB)", cell):
            net = pins["A"]
        elif re.match(r"(SDF|DFF)", cell):
            net = pins["D"]
        else:
            break
    else:
        sys.exit("equiv_job: no logic gate found behind %s" % port)

    replacement = swapped(cell, cells)
    if not replacement:
        sys.exit("equiv_job: no swap for %s %s" % (cell, match.group(2).strip()))
    print("mutant: %s %s, behind %s, is now %s"
          % (cell, match.group(2).strip(), port, replacement))
    return text[:match.start(1)] + replacement + text[match.end(1):]


def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--mutate", metavar="PORT")
    args = parser.parse_args()

    for hints in args.hints:
        if not os.path.isdir(hints):
            sys.exit("equiv_job: no hints in %s (run synthesis first)" % hints)
    for library in args.lib:
        if not os.path.isfile(library):
            sys.exit("equiv_job: no library %s" % library)

    # eqcheck refuses links on the path and inputs in its own folder.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs, exist_ok=True)

    # Netlist copy
    with open(args.netlist) as source:
        text = source.read()
    text = drop_ports(text, args.top, args.drop_port)
    if args.mutate:
        text = mutate(text, args.mutate, library_cells(args.lib))
    with open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(text)

    # Job
    # Reads past the end of an array are x in the reference and any value in
    # the netlist, so an x of the reference may take any value.
    constants = ", ".join(args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: %s" % quoted(os.path.realpath(library) for library in args.lib),
        "mode: replace",
        "golden_x: dont_care",
        "coarse_cells: true",
        "clock: %s" % quoted(args.clock),
        "control_rule: off",
        "constants: {%s}" % constants.replace("=", ": "),
        "hints: %s" % quoted(os.path.realpath(hints) for hints in args.hints),
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.wall,
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
