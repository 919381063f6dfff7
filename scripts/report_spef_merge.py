#!/usr/bin/env python3
# =============================================================================
# report_spef_merge.py  One flat SPEF from top and partitions
# =============================================================================
# usage: report_spef_merge.py TOP.spef OUT.spef INSTANCE=PARTITION.spef ...
#
# A static timer keeps the parasitics of a net crossing a partition pin on
# the net of the highest level only, so a partition SPEF read with a path
# prefix loses the partition's side of every boundary net. Here each
# boundary net of the top absorbs the partition's net of that pin, joined at
# a node of its own, and every other partition net is renamed under its
# instance.

import re
import sys

# Nodes of the n-th partition net joined to a top net are numbered from
# n times STRIDE, and the joint is the last of them.
JUNCTION = 9_999_999
STRIDE = 10_000_000


class Spef:
    def __init__(self, path):
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = {}
        self.order = []
        self.read(path)

    def read(self, path):
        section = "header"
        net = None
        part = None
        with open(path) as handle:
            for raw in handle:
                line = raw.strip()
                if not line or line.startswith("//"):
                    continue
                if line == "*NAME_MAP":
                    section = "names"
                    continue
                if line == "*PORTS":
                    section = "ports"
                    continue
                if line.startswith("*D_NET"):
                    section = "nets"
                    _, name, total = line.split()[:3]
                    net = {"name": self.expand(name), "total": float(total), "conn": [], "cap": [], "res": []}
                    self.nets[net["name"]] = net
                    self.order.append(net["name"])
                    part = None
                    continue
                if section == "header":
                    self.header.append(line)
                elif section == "names":
                    key, value = line.split(None, 1)
                    self.names[key] = value
                elif section == "ports":
                    fields = line.split()
                    self.ports.append([self.expand(fields[0])] + fields[1:])
                elif section == "nets":
                    if line in ("*CONN", "*CAP", "*RES"):
                        part = line[1:].lower()
                    elif line == "*END":
                        net = None
                        part = None
                    elif net is not None and part == "conn":
                        fields = line.split()
                        net["conn"].append([fields[0], self.expand(fields[1])] + fields[2:])
                    elif net is not None and part in ("cap", "res"):
                        fields = line.split()
                        nodes = 2 if part == "res" or len(fields) == 4 else 1
                        net[part].append([self.expand(node) for node in fields[1:1 + nodes]] + fields[1 + nodes:])

    def expand(self, token):
        if not token.startswith("*"):
            return token
        key, _, rest = token.partition(":")
        name = self.names.get(key)
        if name is None:
            raise ValueError(f"unknown name {key}")
        return f"{name}:{rest}" if rest else name

    def unit(self, keyword):
        for line in self.header:
            if line.startswith(keyword):
                return line.split()[1:]
        return None


def plain(name):
    return name.replace("\\", "")


def main(arguments):
    if len(arguments) < 3:
        print("usage: report_spef_merge.py TOP.spef OUT.spef INSTANCE=PARTITION.spef ...")
        return 2
    top = Spef(arguments[0])
    output = arguments[1]
    partitions = []
    read = {}
    for index, item in enumerate(arguments[2:]):
        instance, _, path = item.partition("=")
        if path not in read:
            read[path] = Spef(path)
        partitions.append((instance, read[path], index))

    for keyword in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
        for instance, spef, _ in partitions:
            if spef.unit(keyword) != top.unit(keyword):
                print(f"FAIL  {instance}: {keyword} {spef.unit(keyword)} differs from the top's {top.unit(keyword)}")
                return 1

    # partition port nets by plain port name
    port_nets = []
    for instance, spef, index in partitions:
        ports = {plain(port[0]) for port in spef.ports}
        port_nets.append({plain(name): net for name, net in spef.nets.items() if plain(name) in ports})

    # port net of a partition -> (top net, node base) once it is absorbed
    absorbed = [{} for _ in partitions]

    def rename(index, instance, node):
        taken = absorbed[index]
        if node in taken:
            top_net, base = taken[node]
            return f"{top_net}:{base + JUNCTION}"
        head, _, tail = node.rpartition(":")
        if head in taken and tail.isdigit():
            top_net, base = taken[head]
            return f"{top_net}:{base + int(tail)}"
        return f"{instance}/{node}"

    def cap_entry(index, instance, item):
        nodes = 2 if len(item) == 3 else 1
        return [rename(index, instance, node) for node in item[:nodes]] + item[nodes:]

    merged = 0
    with open(output, "w") as out:
        for line in top.header:
            out.write(line + "\n")
        out.write("\n*PORTS\n")
        for port in top.ports:
            out.write(" ".join(port) + "\n")

        def write_net(name, total, conn, cap, res):
            out.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
            for entry in conn:
                out.write(" ".join(entry) + "\n")
            out.write("*CAP\n")
            for number, entry in enumerate(cap, 1):
                out.write(f"{number} " + " ".join(entry) + "\n")
            out.write("*RES\n")
            for number, entry in enumerate(res, 1):
                out.write(f"{number} " + " ".join(entry) + "\n")
            out.write("*END\n")

        for name in top.order:
            net = top.nets[name]
            conn = []
            cap = [list(entry) for entry in net["cap"]]
            res = [list(entry) for entry in net["res"]]
            total = net["total"]
            joined = 0
            for entry in net["conn"]:
                pin = entry[1]
                instance, _, pin_name = pin.rpartition(":")
                slot = next((item for item in partitions if item[0] == plain(instance)), None)
                if entry[0] != "*I" or slot is None:
                    conn.append(entry)
                    continue
                instance, spef, index = slot
                joined += 1
                base = STRIDE * joined
                junction = f"{name}:{base + JUNCTION}"
                for group in (cap, res):
                    for item in group:
                        for position, node in enumerate(item):
                            if node == pin:
                                item[position] = junction
                inside = port_nets[index].get(plain(pin_name))
                if inside is None:
                    continue
                absorbed[index][inside["name"]] = (name, base)
                merged += 1
                total += inside["total"]
                for item in inside["conn"]:
                    if item[0] == "*I":
                        conn.append([item[0], f"{instance}/{item[1]}"] + item[2:])
                cap += [cap_entry(index, instance, item) for item in inside["cap"]]
                res += [[rename(index, instance, item[0]), rename(index, instance, item[1])] + item[2:] for item in inside["res"]]
            write_net(name, total, conn, cap, res)

        for instance, spef, index in partitions:
            for name in spef.order:
                if name in absorbed[index]:
                    continue
                net = spef.nets[name]
                conn = [[item[0], f"{instance}/{item[1]}"] + item[2:] for item in net["conn"] if item[0] == "*I"]
                cap = [cap_entry(index, instance, item) for item in net["cap"]]
                res = [[rename(index, instance, item[0]), rename(index, instance, item[1])] + item[2:] for item in net["res"]]
                write_net(f"{instance}/{name}", net["total"], conn, cap, res)

    print(f"spef merge: {len(top.order)} top nets, {merged} partition pins joined, "
          f"{sum(len(spef.order) for _, spef, _ in partitions)} partition nets, into {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
