#!/usr/bin/env python3
# =============================================================================
# split_xing.py  Crossing copy with delayed views of the rx reset
# =============================================================================

import re
import sys
from pathlib import Path

# Groups of the split model. The write enables are the rx half's outputs on
# the ring macros' we pins, the request register is named here, and the
# reset signals of each group are found in the RTL.
REQUEST_REGISTER = "rx_req"
RX_HALF = "u_rx"
RESET_HANDSHAKE = "u_rst"
RING_WRITE_PIN = "we"

TOKEN = re.compile(r"\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[A-Za-z_$][\w$]*|<=|==|!=|>=|&&|\|\||>>|<<|\S")
KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "integer", "genvar",
    "parameter", "localparam", "assign", "always", "initial", "begin", "end", "if", "else",
    "case", "endcase", "default", "for", "generate", "endgenerate", "posedge", "negedge", "or",
}


def fail(message):
    sys.exit(f"split_xing: {message}")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def identifiers(text):
    return [word for word in TOKEN.findall(text)
            if re.fullmatch(r"[A-Za-z_]\w*", word) and word not in KEYWORDS]


def matching(text, start, opening, closing):
    """Index just past the bracket that closes the one at START."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == opening:
            depth += 1
        elif text[index] == closing:
            depth -= 1
            if depth == 0:
                return index + 1
    fail(f"unbalanced {opening}{closing}")


def block_end(text, start):
    """Index just past the statement of an always block that begins at START."""
    words = list(re.finditer(r"\b(begin|end)\b|;", text[start:]))
    if not words or words[0].group(0) != "begin":
        return start + text[start:].index(";") + 1
    depth = 0
    for word in words:
        if word.group(0) == "begin":
            depth += 1
        elif word.group(0) == "end":
            depth -= 1
            if depth == 0:
                return start + word.end()
    fail("always block without its end")


class Module:
    """The parts of one module that the split needs, on text without comments."""

    def __init__(self, path):
        self.path = path
        self.text = strip_comments(Path(path).read_text())
        header = re.search(r"\bmodule\s+(\w+)\s*(#\s*\()?", self.text)
        if not header:
            fail(f"{path}: no module")
        self.name = header.group(1)
        position = header.end()
        if header.group(2):
            position = matching(self.text, header.end() - 1, "(", ")")
        ports_start = self.text.index("(", position)
        ports_end = matching(self.text, ports_start, "(", ")")
        self.body_start = self.text.index(";", ports_end) + 1
        self.body_end = self.text.rindex("endmodule")

        self.inputs, self.outputs = set(), set()
        for direction, names in re.findall(r"\b(input|output)\b([^;()]*?)(?=\binput\b|\boutput\b|$)",
                                           self.text[ports_start + 1:ports_end - 1], flags=re.S):
            for name in identifiers(re.sub(r"\[[^\]]*\]", "", names)):
                if name not in ("reg", "wire"):
                    (self.inputs if direction == "input" else self.outputs).add(name)

        body = self.text[self.body_start:self.body_end]
        self.assigns = []
        for match in re.finditer(r"\b(?:assign\s+(\w+)|wire\s*(?:\[[^\]]*\]\s*)?(\w+))\s*=([^;]*);", body):
            self.assigns.append({
                "name": match.group(1) or match.group(2),
                "reads": set(identifiers(match.group(3))),
                "start": self.body_start + match.start(),
                "end": self.body_start + match.end(),
            })
        self.comb = dict((assign["name"], assign) for assign in self.assigns)
        self.unread = len(re.findall(r"\bassign\b", body)) - sum(
            1 for assign in self.assigns if self.text[assign["start"]:assign["end"]].startswith("assign"))

        self.blocks = []
        for match in re.finditer(r"\balways\s*@", body):
            start = self.body_start + match.start()
            sense_start = self.text.index("(", start)
            sense_end = matching(self.text, sense_start, "(", ")")
            end = block_end(self.text, sense_end)
            statement = self.text[sense_end:end]
            registers = {}
            for assignment in re.finditer(r"\b(\w+)\s*(?:\[[^\]]*\]\s*)?<=([^;]*);", statement):
                registers.setdefault(assignment.group(1), set()).update(identifiers(assignment.group(2)))
            conditions = set()
            for condition in re.finditer(r"\bif\s*\(", statement):
                opening = sense_end + condition.end() - 1
                conditions.update(identifiers(self.text[opening:matching(self.text, opening, "(", ")")]))
            self.blocks.append({
                "start": start,
                "end": end,
                "asynchronous": len(re.findall(r"\b(?:posedge|negedge)\b", self.text[sense_start:sense_end])) > 1,
                "registers": registers,
                "conditions": conditions,
            })
        self.register_block = dict((register, block) for block in self.blocks for register in block["registers"])

        self.instances = {}
        for match in re.finditer(r"\b(\w+)\s*(#\s*\()?", body):
            if match.group(1) in KEYWORDS:
                continue
            position = self.body_start + match.end()
            if match.group(2):
                position = matching(self.text, position - 1, "(", ")")
            name = re.match(r"\s*(\w+)\s*\(", self.text[position:])
            if not name or name.group(1) in KEYWORDS:
                continue
            opening = position + name.end() - 1
            connections = self.text[opening:matching(self.text, opening, "(", ")")]
            ports = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections))
            if ports:
                self.instances[name.group(1)] = {"module": match.group(1), "ports": ports}

    def reads(self, register):
        block = self.register_block[register]
        return block["registers"][register] | block["conditions"]


def load_modules(rtl, names):
    """The modules NAMES and those they instantiate, each from its own file."""
    modules, pending = {}, list(names)
    while pending:
        name = pending.pop()
        if name in modules:
            continue
        paths = sorted(Path(rtl).glob(f"*/{name}.v"))
        if len(paths) != 1:
            fail(f"{len(paths)} files for module {name} in {rtl}")
        modules[name] = Module(paths[0])
        if modules[name].name != name:
            fail(f"{paths[0]} holds module {modules[name].name}")
        pending.extend(instance["module"] for instance in modules[name].instances.values())
    return modules


def classify(handshake, modules):
    """Sources of the handshake that an rx reset changes at any time: the
    outputs of instances that clear asynchronously, and registers that do."""
    sources = set()
    for instance in handshake.instances.values():
        module = modules.get(instance["module"])
        if module and any(block["asynchronous"] for block in module.blocks):
            sources.update(net for port, net in instance["ports"].items()
                           if port in module.outputs and re.fullmatch(r"\w+", net))
    for register, block in handshake.register_block.items():
        if block["asynchronous"]:
            sources.add(register)
    return sources


def leaves(module, names):
    """Registers, instance outputs and ports behind NAMES through assignments."""
    found, pending, seen = set(), list(names), set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        if name in module.comb:
            pending.extend(module.comb[name]["reads"])
        else:
            found.add(name)
    return found


def reset_view(module, name, sources, captures):
    """A reset signal of the handshake and the way it reaches its readers."""
    behind = leaves(module, [name])
    if behind & sources:
        return "asynchronous"
    if behind & captures:
        return "registered"
    return None


def replace(text, names, suffix):
    if not names:
        return text
    pattern = r"\b(" + "|".join(re.escape(name) for name in sorted(names)) + r")\b"
    return re.sub(pattern, lambda match: match.group(1) + suffix, text)


def declarations(signals, view):
    return [f"  wire {signal}_{view};\n" for signal in signals]


def delays(signals, view, delay):
    return [f"  split_delay u_{signal}_{view} (\n"
            f"    .in       ({signal}),\n"
            f"    .delay_ps ({delay}),\n"
            f"    .out      ({signal}_{view})\n"
            f"  );\n\n" for signal in signals]


def tidy(text):
    """Blank lines left by the comments, closed up."""
    text = re.sub(r"[ \t]+\n", "\n", text)
    return re.sub(r"\n{3,}", "\n\n", text)


def banner(name, description):
    rule = "// " + "=" * 76 + "\n"
    return f"{rule}// {name}  {description}\n{rule}\n"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: split_xing.py RTL_DIR OUT_DIR")
    modules = load_modules(sys.argv[1], ["sova_xing"])
    out = Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    crossing = modules["sova_xing"]
    for name in (RX_HALF, RESET_HANDSHAKE):
        if name not in crossing.instances:
            fail(f"sova_xing has no instance {name}")
    rx_half = modules[crossing.instances[RX_HALF]["module"]]
    handshake = modules[crossing.instances[RESET_HANDSHAKE]["module"]]
    for module in (rx_half, handshake):
        if module.unread:
            fail(f"{module.path}: {module.unread} assign statements to part of a vector")
    rx_ports = crossing.instances[RX_HALF]["ports"]
    handshake_ports = crossing.instances[RESET_HANDSHAKE]["ports"]

    # ==========================================================================
    # groups
    # ==========================================================================

    handshake_nets = dict((net, port) for port, net in handshake_ports.items() if port in handshake.outputs)
    rx_inputs = sorted(port for port, net in rx_ports.items() if port in rx_half.inputs and net in handshake_nets)
    if not rx_inputs:
        fail("the rx half reads no output of the reset handshake")

    ring_nets = set(instance["ports"][RING_WRITE_PIN] for instance in crossing.instances.values()
                    if RING_WRITE_PIN in instance["ports"])
    enables = sorted(port for port, net in rx_ports.items() if net in ring_nets and port in rx_half.outputs)
    if not enables or len(enables) != len(ring_nets):
        fail("the ring's write enables do not all come from the rx half")

    if REQUEST_REGISTER not in handshake.register_block:
        fail(f"no register {REQUEST_REGISTER} in {handshake.name}")

    # Registers that take a reset source on a plain rx edge and stand between
    # it and the rx half or the request form the capture view.
    sources = classify(handshake, modules)
    rx_nets = dict((port, handshake_nets[rx_ports[port]]) for port in rx_inputs)
    cone = leaves(handshake, rx_nets.values())
    cone |= leaves(handshake, handshake.reads(REQUEST_REGISTER))
    captures = sorted(register for register in cone
                      if register in handshake.register_block
                      and not handshake.register_block[register]["asynchronous"]
                      and leaves(handshake, handshake.reads(register)) <= sources)

    request_reads = sorted(name for name in handshake.reads(REQUEST_REGISTER)
                           if name != REQUEST_REGISTER and reset_view(handshake, name, sources, set(captures)))
    if not request_reads:
        fail(f"{REQUEST_REGISTER} reads no reset signal")

    # ==========================================================================
    # rx half
    # ==========================================================================

    text = rx_half.text
    body = text[rx_half.body_start:rx_half.body_end]
    enable_assigns = [assign for assign in rx_half.assigns if assign["name"] in enables]
    if len(enable_assigns) != len(enables):
        fail("a write enable of the rx half is not a continuous assignment")
    for enable in enables:
        if any(enable in assign["reads"] for assign in rx_half.assigns) or \
           any(enable in block["conditions"] or any(enable in reads for reads in block["registers"].values())
               for block in rx_half.blocks):
            fail(f"the rx half reads its own {enable}")

    # the write enables' cone of assignments, in source order
    needed, pending = set(), list(enables)
    while pending:
        name = pending.pop()
        if name in needed or name not in rx_half.comb:
            continue
        needed.add(name)
        pending.extend(rx_half.comb[name]["reads"])
    enable_view = [assign for assign in rx_half.assigns if assign["name"] in needed]
    renamed = needed - set(enables)

    copies = []
    for assign in enable_view:
        statement = text[assign["start"]:assign["end"]]
        statement = replace(statement, renamed, "_we_view")
        statement = replace(statement, rx_inputs, "_we_view")
        copies.append("  " + statement + "\n")

    # the register view is the module itself, less the enables' assignments
    kept = body
    for assign in sorted(enable_assigns, key=lambda assign: -assign["start"]):
        start = assign["start"] - rx_half.body_start
        kept = kept[:start] + f"// {assign['name']} from the write enable view" + kept[assign["end"] - rx_half.body_start:]
    kept = replace(kept, rx_inputs, "_reg_view")

    model = ["\n\n  // split views\n",
             "  integer split_we_ps  = 0;\n",
             "  integer split_reg_ps = 0;\n\n"]
    model += declarations(rx_inputs, "we_view") + declarations(rx_inputs, "reg_view") + ["\n"]
    model += delays(rx_inputs, "we_view", "split_we_ps")
    model += delays(rx_inputs, "reg_view", "split_reg_ps")
    split_rx = (banner("sova_xing_rx.v", "Split copy of the crossing write side")
                + text[:rx_half.body_start] + "".join(model) + kept.rstrip() + "\n\n"
                + "  // write enable view\n" + "".join(copies) + "\n" + text[rx_half.body_end:])
    (out / "sova_xing_rx.v").write_text(tidy(split_rx))

    # ==========================================================================
    # reset handshake
    # ==========================================================================

    text = handshake.text
    edits = []
    block = handshake.register_block[REQUEST_REGISTER]
    if any(register != REQUEST_REGISTER for register in block["registers"]):
        fail(f"{REQUEST_REGISTER} shares its always block")
    edits.append((block["start"], block["end"], replace(text[block["start"]:block["end"]], request_reads, "_req_view")))

    capture_reads = set()
    for register in captures:
        capture_reads |= set(handshake.reads(register))
    capture_blocks = sorted(set((handshake.register_block[register]["start"], handshake.register_block[register]["end"])
                                for register in captures))
    for start, end in capture_blocks:
        statement = text[start:end]
        for register in captures:
            statement = re.sub(rf"(\b{register}\s*<=)([^;]*);",
                               lambda match: match.group(1) + replace(match.group(2), capture_reads, "_capture_view") + ";",
                               statement)
        edits.append((start, end, statement))
    capture_reads = sorted(capture_reads)

    for start, end, statement in sorted(edits, reverse=True):
        text = text[:start] + statement + text[end:]

    header = ["\n\n  // split views\n",
              "  integer split_req_ps     = 0;\n",
              "  integer split_capture_ps = 0;\n",
              f"  integer split_captures   = {len(captures)};\n\n"]
    header += declarations(request_reads, "req_view") + declarations(capture_reads, "capture_view")
    # The delays read nets declared in the body, so they go at its end.
    model = delays(request_reads, "req_view", "split_req_ps") + delays(capture_reads, "capture_view", "split_capture_ps")
    body_end = text.rindex("endmodule")
    split_rst = (banner("sova_xing_rst.v", "Split copy of the crossing reset handshake")
                 + text[:handshake.body_start] + "".join(header) + text[handshake.body_start:body_end].rstrip()
                 + "\n\n  // split view delays\n" + "".join(model) + text[body_end:])
    (out / "sova_xing_rst.v").write_text(tidy(split_rst))

    # ==========================================================================
    # summary
    # ==========================================================================

    def described(names, nets):
        return ", ".join(f"{name} ({'asynchronous' if leaves(handshake, [nets.get(name, name)]) & sources else 'registered'})"
                         for name in names)

    print(f"split_xing: write enable view: {' '.join(enables)} from {len(enable_view)} assignments, "
          f"reading {described(rx_inputs, rx_nets)}")
    print(f"split_xing: register view: every register of {rx_half.name}, reading {described(rx_inputs, rx_nets)}")
    print(f"split_xing: request view: {REQUEST_REGISTER}, reading {described(request_reads, {})}")
    if captures:
        print(f"split_xing: capture view: {' '.join(captures)}, reading {', '.join(capture_reads)}")
    else:
        print("split_xing: capture view: none")


if __name__ == "__main__":
    main()
