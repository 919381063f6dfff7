#!/usr/bin/env python3
# =============================================================================
# break_chain.py  Netlist copy with one scan chain broken
# =============================================================================

# Used to see the shift test fail: either the scan inputs of two scan flops
# are swapped, or the scan input of one flop is tied low.

import argparse
import re
import sys

SCAN_INPUT = re.compile(r"(\n\s*SDFHx\d_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\([^;]*?\.SI\()([^()]*)(\))", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--cut", type=int, help="scan flop index to tie low")
    parser.add_argument("--swap", type=int, nargs=2, help="two scan flop indices")
    options = parser.parse_args()

    text = open(options.netlist).read()
    matches = list(SCAN_INPUT.finditer(text))
    edits = {}
    if options.cut is not None:
        edits[options.cut] = "1'b0"
        print(f"cut: {matches[options.cut].group(2)} SI {matches[options.cut].group(3)} tied low")
    if options.swap:
        first, second = options.swap
        edits[first] = matches[second].group(3)
        edits[second] = matches[first].group(3)
        print(f"swap: SI of {matches[first].group(2)} and {matches[second].group(2)}")
    if not edits:
        sys.exit("break_chain: give --cut or --swap")

    pieces = []
    position = 0
    for index in sorted(edits):
        match = matches[index]
        pieces.append(text[position:match.start(3)])
        pieces.append(edits[index])
        position = match.end(3)
    pieces.append(text[position:])
    open(options.out, "w").write("".join(pieces))


if __name__ == "__main__":
    main()
