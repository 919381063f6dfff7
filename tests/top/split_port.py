#!/usr/bin/env python3
# =============================================================================
# split_port.py  Register port with two delayed views of its core reset
# =============================================================================

import re
import sys

BLOCK_START = "  always @(posedge clk) begin\n    if (rst) begin\n"
BLOCK_END = "\n  end\n"

# The acknowledge registers read the core reset through one delay, and the
# state and every other register of the handshake block through the other.
ACK_REGISTERS = ["ack_q", "rdata_q", "req_level"]


def view(block, reset, kept, name):
    """The handshake block reading the reset as RESET. Registers outside KEPT
    are written to shadows of this view, so each register takes its next
    value from the view of its own group."""
    block = re.sub(r"\bcore_rst\b", reset, block)
    for register in set(re.findall(r"\b(\w+) <=", block)) - set(kept):
        block = re.sub(rf"\b{register} <=", f"{register}_{name} <=", block)
    return block


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: split_port.py PORT.v OUT.v")
    source = open(sys.argv[1]).read()

    start = source.find(BLOCK_START)
    if start < 0 or source.find(BLOCK_START, start + 1) >= 0:
        sys.exit("split_port: no single handshake block in the register port")
    end = source.find(BLOCK_END, start) + len(BLOCK_END)
    block = source[start:end]

    reads = len(re.findall(r"\bcore_rst\b", block))
    if reads == 0:
        sys.exit("split_port: the handshake block never reads core_rst")
    registers = sorted(set(re.findall(r"\b(\w+) <=", block)))
    missing = [register for register in ACK_REGISTERS if register not in registers]
    if missing:
        sys.exit(f"split_port: the handshake block writes no {', '.join(missing)}")
    states = [register for register in registers if register not in ACK_REGISTERS]

    # Each shadow takes the width of its register
    widths = dict((register, width) for width, register in
                  re.findall(r"\breg\s+(?:(\[[^\]]+\])\s*)?(\w+)\s*[,;=]", source))
    shadows = []
    for register, name in [(r, "ack_view") for r in states] + [(r, "state_view") for r in ACK_REGISTERS]:
        if register not in widths:
            sys.exit(f"split_port: no declaration of {register}")
        shadows.append(f"  reg {widths[register] + ' ' if widths[register] else ''}{register}_{name};\n")

    model = (
        "  // Test model: the state and the acknowledge registers read core_rst\n"
        "  // through delays of their own, which the testbench sets in ps\n"
        "  integer split_state_ps = 0;\n"
        "  integer split_ack_ps = 0;\n"
        "  reg     core_rst_state = 1'b0;\n"
        "  reg     core_rst_ack = 1'b0;\n"
        + "".join(shadows) +
        "\n"
        "  always @(core_rst) core_rst_state <= #(split_state_ps) core_rst;\n"
        "  always @(core_rst) core_rst_ack <= #(split_ack_ps) core_rst;\n"
        "\n"
    )
    split = (view(block, "core_rst_state", states, "state_view") + "\n"
             + view(block, "core_rst_ack", ACK_REGISTERS, "ack_view"))
    with open(sys.argv[2], "w") as out:
        out.write(source[:start] + model + split + source[end:])
    print(f"split_port: {reads} reads of core_rst, state view for {' '.join(states)}, "
          f"acknowledge view for {' '.join(ACK_REGISTERS)}")


if __name__ == "__main__":
    main()
