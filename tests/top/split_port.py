#!/usr/bin/env python3
# =============================================================================
# split_port.py  Register port with delayed views of its resets
# =============================================================================

import argparse
import re
import sys

BLOCK_START = "  always @(posedge clk) begin\n    if (rst) begin\n"
BLOCK_END = "\n  end\n"

# The acknowledge registers read the core reset through one delay, and the
# state and every other register of the handshake block through the other.
# A group with no registers takes every register that no other group names.
DEFAULT_SPLIT = ["core_rst", "ack=ack_q,rdata_q,req_level", "state="]


def parse_split(words):
    """SIGNAL GROUP=REG,REG ... as the signal and a list of (group, registers)."""
    if len(words) < 3:
        sys.exit(f"split_port: {' '.join(words)}: a signal and at least two groups are needed")
    groups = []
    for word in words[1:]:
        name, sep, registers = word.partition("=")
        if not sep or not re.fullmatch(r"[a-z]\w*", name):
            sys.exit(f"split_port: {word}: not GROUP=REG,REG")
        groups.append((name, [r for r in registers.split(",") if r]))
    if sum(1 for _, registers in groups if not registers) > 1:
        sys.exit(f"split_port: {words[0]}: more than one group takes the other registers")
    return words[0], groups


def view(block, copies, kept, name):
    """The handshake block reading each split signal from the copies given.
    Registers outside KEPT are written to shadows of this view, so each
    register takes its next value from the view of its own groups."""
    pattern = r"\b(" + "|".join(re.escape(signal) for signal in copies) + r")\b"
    block = re.sub(pattern, lambda match: copies[match.group(1)], block)
    for register in set(re.findall(r"\b(\w+) <=", block)) - set(kept):
        block = re.sub(rf"\b{register} <=", f"{register}_{name} <=", block)
    return block


def main():
    parser = argparse.ArgumentParser(description="Split reset reads of the register port.")
    parser.add_argument("port")
    parser.add_argument("out")
    parser.add_argument("--split", nargs="+", action="append", metavar="WORD",
                        help="SIGNAL GROUP=REG,REG ... GROUP= (a group left empty takes the rest)")
    args = parser.parse_args()
    splits = [parse_split(words) for words in (args.split or [DEFAULT_SPLIT])]

    source = open(args.port).read()
    start = source.find(BLOCK_START)
    if start < 0 or source.find(BLOCK_START, start + 1) >= 0:
        sys.exit("split_port: no single handshake block in the register port")
    end = source.find(BLOCK_END, start) + len(BLOCK_END)
    block = source[start:end]
    registers = sorted(set(re.findall(r"\b(\w+) <=", block)))

    # Group of every register for each signal
    member = {register: [] for register in registers}
    model = ["  // Test model: groups of the handshake registers read the signals\n"
             "  // below through delays of their own, which the testbench sets in ps\n"]
    notes = []
    for signal, groups in splits:
        reads = len(re.findall(rf"\b{re.escape(signal)}\b", block))
        if reads == 0:
            sys.exit(f"split_port: the handshake block never reads {signal}")
        named = [register for _, listed in groups for register in listed]
        missing = sorted(set(r for r in named if r not in registers))
        if missing:
            sys.exit(f"split_port: the handshake block writes no {', '.join(missing)}")
        if len(named) != len(set(named)):
            sys.exit(f"split_port: {signal}: a register is named in two groups")
        rest = [register for register in registers if register not in named]
        for group, listed in groups:
            copy = f"{signal}_{group}"
            if re.search(rf"\b{copy}\b", source):
                sys.exit(f"split_port: {copy} is already a name in the register port")
            for register in listed or rest:
                member[register].append(copy)
            # No change event comes for a reset held from time 0, so each
            # copy starts at the value of its signal.
            model.append(f"  integer split_{copy}_ps = 0;\n"
                         f"  reg     {copy};\n"
                         f"  initial {copy} = {signal};\n"
                         f"  always @({signal}) {copy} <= #(split_{copy}_ps) {signal};\n")
        unplaced = [register for register in registers if len(member[register]) <= len(notes)]
        if unplaced:
            sys.exit(f"split_port: {signal}: no group for {', '.join(unplaced)}")
        notes.append(f"{reads} read{'s' if reads > 1 else ''} of {signal} in groups " +
                     ", ".join(f"{group} ({' '.join(listed or rest)})" for group, listed in groups))

    # One view a combination of groups
    views = {}
    for register in registers:
        views.setdefault(tuple(member[register]), []).append(register)
    names = dict((copies, f"view{number}") for number, copies in enumerate(views))

    # Each shadow takes the width of its register
    widths = dict((register, width) for width, register in
                  re.findall(r"\breg\s+(?:(\[[^\]]+\])\s*)?(\w+)\s*[,;=]", source))
    for register in registers:
        if register not in widths:
            sys.exit(f"split_port: no declaration of {register}")
        for copies, name in names.items():
            if register not in views[copies]:
                width = widths[register] + " " if widths[register] else ""
                model.append(f"  reg {width}{register}_{name};\n")

    split = []
    for copies, kept in views.items():
        signals = dict((signal, copy) for (signal, _), copy in zip(splits, copies))
        split.append(view(block, signals, kept, names[copies]))
    with open(args.out, "w") as out:
        out.write(source[:start] + "".join(model) + "\n" + "\n".join(split) + source[end:])
    print("split_port: " + "; ".join(notes) + f"; {len(views)} views")


if __name__ == "__main__":
    main()
