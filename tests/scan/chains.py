#!/usr/bin/env python3
# =============================================================================
# chains.py  Scan chains traced through a placed netlist
# =============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "SN", "CON"}
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)


def parse_range(text):
    chains = []
    for item in text.split(","):
        bits, clock = item.split(":")
        if "-" in bits:
            first, last = (int(value) for value in bits.split("-"))
        else:
            first = last = int(bits)
        chains.append((clock, list(range(first, last + 1))))
    return chains


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

class Netlist:

    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.ports = {}
        self.widths = {}
        text = open(path).read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                self.declare(declaration)
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise SystemExit(f"chains: cannot read statement: {statement[:80]}")
            cell, name, connections = match.groups()
            name = name.lstrip("\\")
            self.cells[name] = cell
            pins = {}
            for pin, value in CONNECTION.findall(connections):
                for index, net in self.expand(value):
                    key = pin if index is None else f"{pin}[{index}]"
                    pins[key] = net
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def declare(self, match):
        kind, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if msb is None:
                bits = [name]
            else:
                low, high = sorted((int(msb), int(lsb)))
                bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
                self.widths[name] = (int(msb), int(lsb))
            if kind != "wire":
                for bit in bits:
                    self.ports[bit] = kind

    def expand(self, value):
        value = value.strip()
        if not value:
            return []
        if value.startswith("{"):
            nets = [net.strip().lstrip("\\").strip() for net in value[1:-1].split(",")]
            count = len(nets)
            return [(count - 1 - position, net) for position, net in enumerate(nets)]
        net = value.lstrip("\\").strip()
        if net in self.widths:
            msb, lsb = self.widths[net]
            step = -1 if msb >= lsb else 1
            bits = range(msb, lsb + step, step)
            return [(position, f"{net}[{bit}]")
                    for position, bit in zip(range(abs(msb - lsb), -1, -1), bits)]
        return [(None, net)]

    # -------------------------------------------------------------------------
    # Clock roots
    # -------------------------------------------------------------------------

    def clock_root(self, net):
        for _ in range(64):
            if self.ports.get(net) == "input":
                return net
            if net not in self.driver:
                return None
            instance, _pin = self.driver[net]
            pins = self.pins[instance]
            net = pins.get("CLK", pins.get("A"))
            if net is None:
                return None
        return None

    # -------------------------------------------------------------------------
    # One hop along a chain
    # -------------------------------------------------------------------------

    def next_stop(self, net, block_cell):
        """Scan input, block pin or output port reached through buffers."""
        stops = []
        inverters = {}
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversion = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "output" and net.startswith("scan_out["):
                stops.append(("port", net, None))
                inverters[("port", net)] = inversion
            for instance, pin in self.loads.get(net, []):
                cell = self.cells[instance]
                if cell.startswith(("BUF", "INV")) and pin == "A":
                    output = self.pins[instance].get("Y")
                    if output is not None:
                        pending.append((output, inversion ^ cell.startswith("INV")))
                elif cell.startswith("SDFH") and pin == "SI":
                    stops.append(("flop", instance, None))
                    inverters[("flop", instance)] = inversion
                elif cell == block_cell and pin.startswith("scan_in["):
                    stops.append(("block", instance, pin))
                    inverters[("block", instance)] = inversion
        return stops, inverters


# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

def trace(netlist, bit, block_cell, block_chains, limit):
    """Follow scan_in[bit] to a scan output; give length, parity and trouble."""
    net = f"scan_in[{bit}]"
    flops = []
    parity = 0
    for _ in range(limit + 1):
        stops, inverters = netlist.next_stop(net, block_cell)
        if len(stops) != 1:
            names = ", ".join(stop[1] for stop in stops[:4]) or "nothing"
            return flops, parity, f"net {net} reaches {names}"
        kind, instance, pin = stops[0]
        parity ^= inverters[(kind, instance)]
        if kind == "port":
            if instance != f"scan_out[{bit}]":
                return flops, parity, f"ends at {instance}"
            return flops, parity, None
        if kind == "flop":
            if instance in flops:
                return flops, parity, f"loops at {instance}"
            flops.append(instance)
            parity ^= 1
            net = netlist.pins[instance].get("QN")
        else:
            index = int(pin[len("scan_in["):-1])
            if index not in block_chains:
                return flops, parity, f"enters {instance} {pin}, which has no traced chain"
            length, inner = block_chains[index]
            flops.extend(f"{instance}.chain{index}.{step}" for step in range(length))
            parity ^= inner
            net = netlist.pins[instance].get(f"scan_out[{index}]")
        if net is None:
            return flops, parity, "open scan output"
    return flops, parity, "longer than the limit"


def expected_lengths(netlist, groups):
    """Equal cuts of each clock root's flops, the remainder on the last chain."""
    count = defaultdict(int)
    for instance, cell in netlist.cells.items():
        if cell.startswith("SDFH"):
            count[netlist.clock_root(netlist.pins[instance].get("CLK"))] += 1
    lengths = {}
    for clock, bits in groups:
        total = count.pop(clock, 0)
        length = math.ceil(total / len(bits))
        for position, bit in enumerate(bits):
            lengths[bit] = max(0, min(length, total - position * length))
    return lengths, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="bits:clock,...")
    parser.add_argument("--block", default="", help="hard block cell name")
    parser.add_argument("--block-chains", default="", help="chain file of the block")
    parser.add_argument("--limit", type=int, default=2000)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    netlist = Netlist(options.netlist)
    groups = parse_range(options.chains)
    lengths, stray = expected_lengths(netlist, groups)

    block_chains = {}
    if options.block_chains:
        for line in open(options.block_chains):
            bit, length, parity = (int(value) for value in line.split())
            block_chains[bit] = (length, parity)

    passed = failed = 0
    owner = {}
    rows = []

    def result(ok, text):
        nonlocal passed, failed
        print(("PASS " if ok else "FAIL ") + text)
        if ok:
            passed += 1
        else:
            failed += 1

    # own chains
    for clock, bits in groups:
        for bit in bits:
            flops, parity, trouble = trace(netlist, bit, options.block, block_chains,
                                           options.limit)
            for flop in flops:
                owner.setdefault(flop, []).append(bit)
            ok = trouble is None and len(flops) == lengths[bit] and len(flops) <= options.limit
            detail = trouble or f"{len(flops)} flops, expected {lengths[bit]}"
            result(ok, f"trace chain {bit} ({clock}): {detail}, parity {parity}")
            rows.append((bit, lengths[bit], parity ^ (len(flops) + lengths[bit]) % 2))

    # chains through hard blocks
    if options.block:
        blocks = sorted(name for name, cell in netlist.cells.items() if cell == options.block)
        for order, block in enumerate(blocks):
            for index in sorted(block_chains):
                bit = len(block_chains) * order + index
                flops, parity, trouble = trace(netlist, bit, options.block, block_chains,
                                               options.limit)
                expected = block_chains[index][0]
                through = all(flop.startswith(f"{block}.chain{index}.") for flop in flops)
                ok = trouble is None and through and len(flops) == expected
                detail = trouble or f"{len(flops)} flops, expected {expected} in {block}"
                if trouble is None and not through:
                    detail += ", through the wrong block chain"
                result(ok, f"trace chain {bit} (block): {detail}, parity {parity}")
                rows.append((bit, expected, parity ^ (len(flops) + expected) % 2))

    # every scan flop on exactly one chain
    scan_flops = [name for name, cell in netlist.cells.items() if cell.startswith("SDFH")]
    missing = [name for name in scan_flops if name not in owner]
    shared = [name for name, bits in owner.items() if len(bits) > 1]
    detail = f"{len(scan_flops)} scan flops, {len(missing)} on no chain, {len(shared)} on two"
    if stray:
        detail += f", clock roots without chains {dict(stray)}"
    result(not missing and not shared and not stray, detail)

    # The shift test expects the planned lengths, so that a chain that still
    # shifts but is shorter than planned fails there too.
    with open(options.out, "w") as handle:
        for bit, length, parity in sorted(rows):
            handle.write(f"{bit} {length} {parity}\n")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
