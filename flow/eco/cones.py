#!/usr/bin/env python3
"""Functional patch of the later revision: the fan-in cones of every register
and output whose cone differs between the base and the revised synthesis.

    flow/eco/cones.py BASE_SYNTH_DIR ECO_SYNTH_DIR PATCH

Both folders hold synth.v and registers.tsv. Registers pair by their RTL
name, gates and nets pair by nothing. A cone's endpoint counts as changed
when it is new, when it reads a new register, or when it no longer reads
a port that its base cone reads. The patch lists, a line each and tab-separated:

    cell      NAME MASTER            a gate of a copied cone
    register  NAME MASTER            a register that the base lacks
    pin       NAME PIN NET           a pin of a new gate or register
    endpoint  INSTANCE PIN NET       a pin of the base that takes a copied cone
    output    PORT NET               an output port that takes a copied cone

A NET is new|ID for a net of the patch, port|NAME for an input port,
out|INSTANCE|PIN for an output pin of a register, clock gate or bank.
Instance names are the base's where the register exists there.
"""
import re
import sys
from collections import defaultdict

BOUNDARY = re.compile(r"^(DFF|SDF|ICG|acq_bank|fakeram)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def tokens(text):
    """Identifiers (escaped ones without their backslash), numbers and punctuation."""
    pattern = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+)|(\S)")
    for match in pattern.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield escaped
        elif word is not None:
            yield word
        elif number is not None:
            yield number
        else:
            yield mark


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = defaultdict(dict)
        self.drivers = {}
        self.widths = {}
        self.inputs = []
        self.outputs = []
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.index("endmodule")]
        for statement in body.split(";"):
            words = list(tokens(statement))
            if not words:
                continue
            if words[0] in ("input", "output", "wire"):
                self.declare(words)
            else:
                self.instance(words)
        for name, pins in self.pins.items():
            for pin, bits in pins.items():
                if self.is_output(name, pin):
                    for bit in bits:
                        self.drivers[bit] = (name, pin)

    def declare(self, words):
        kind = words[0]
        width = None
        rest = words[1:]
        if rest and rest[0] == "[":
            high, low = int(rest[1]), int(rest[3])
            width = (high, low)
            rest = rest[5:]
        for name in [word for word in rest if word != ","]:
            bits = [name] if width is None else [f"{name}[{index}]" for index in range(width[1], width[0] + 1)]
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)
            self.widths[name] = width

    def instance(self, words):
        master, name = words[0], words[1]
        self.cells[name] = master
        index = words.index("(") + 1
        while index < len(words):
            if words[index] != ".":
                index += 1
                continue
            pin = words[index + 1]
            depth = 0
            start = index + 2
            end = start
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            self.connect(name, pin, words[start + 1:end])
            index = end + 1

    def connect(self, name, pin, expression):
        bits = []
        position = 0
        while position < len(expression):
            word = expression[position]
            if word in "{},":
                position += 1
                continue
            if position + 3 < len(expression) and expression[position + 1] == "[" and expression[position + 3] == "]":
                bits.append(f"{word}[{expression[position + 2]}]")
                position += 4
                continue
            width = self.widths.get(word)
            if width is not None:
                bits.extend(f"{word}[{index}]" for index in range(width[0], width[1] - 1, -1))
            else:
                bits.append(word)
            position += 1
        if len(bits) == 1:
            self.pins[name][pin] = bits
        else:
            # buses of a bank pin, most significant bit first
            for offset, bit in enumerate(bits):
                self.pins[name][f"{pin}[{len(bits) - 1 - offset}]"] = [bit]

    def is_output(self, name, pin):
        master = self.cells[name]
        if master == "acq_bank":
            return pin.split("[")[0].startswith(("rec_", "scan_out"))
        return pin in OUTPUT_PINS

    def is_boundary(self, name):
        return bool(BOUNDARY.match(self.cells[name]))

    def endpoints(self):
        """Inputs of registers, clock gates and banks, and output ports, each with its net."""
        found = {}
        for name, pins in self.pins.items():
            if not self.is_boundary(name):
                continue
            for pin, bits in pins.items():
                if self.is_output(name, pin) or pin in ("CLK", "core_clk", "SE", "SI") or pin.startswith("scan_"):
                    continue
                found[("pin", name, pin)] = bits[0]
        for port in self.outputs:
            if not port.startswith("scan_out"):
                found[("port", port)] = port
        return found

    def leaf(self, net):
        """The boundary that drives a net, or None for a gate's net."""
        if net in self.inputs:
            return ("port", net)
        driver = self.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        if self.is_boundary(driver[0]):
            return ("out",) + driver
        return None


def supports(netlist, nets):
    """Boundary leaves that each net reads, through gates."""
    memo = {}

    def support(net):
        if net in memo:
            return memo[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            leaf = netlist.leaf(current)
            if leaf is not None:
                memo[current] = frozenset([leaf])
                continue
            name, _ = netlist.drivers[current]
            inputs = [bits[0] for pin, bits in netlist.pins[name].items() if not netlist.is_output(name, pin)]
            if expanded:
                memo[current] = frozenset().union(*(memo[bit] for bit in inputs))
            else:
                stack.append((current, True))
                stack.extend((bit, False) for bit in inputs if bit not in memo)
        return memo[net]

    return {key: support(net) for key, net in nets.items()}


def read_registers(folder):
    """Instance name to RTL register name, from the synthesis record."""
    names = {}
    for line in open(f"{folder}/registers.tsv"):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            names[fields[2]] = fields[0]
    return names


def main():
    base_folder, eco_folder, patch_file = sys.argv[1:]
    base = Netlist(f"{base_folder}/synth.v")
    eco = Netlist(f"{eco_folder}/synth.v")

    # register instances of the revision under the base's names
    base_by_register = {register: name for name, register in read_registers(base_folder).items()}
    eco_registers = read_registers(eco_folder)
    rename = {}
    for name, register in eco_registers.items():
        rename[name] = base_by_register.get(register, name)
    for name in eco.cells:
        if eco.is_boundary(name) and name not in rename:
            rename[name] = name

    def in_base(key):
        return key[:1] + tuple(rename.get(part, part) for part in key[1:2]) + key[2:]

    def base_leaf(leaf):
        if leaf[0] == "out":
            return ("out", rename.get(leaf[1], leaf[1]), leaf[2])
        return leaf

    eco_ends = eco.endpoints()
    base_ends = base.endpoints()
    eco_support = supports(eco, eco_ends)
    base_support = supports(base, base_ends)

    new_names = {name for name in eco_registers if rename[name] not in base.cells}
    changed = []
    new_registers = []
    for key in sorted(eco_ends):
        target = in_base(key)
        if key[0] == "pin" and key[1] in eco_registers and target[1] not in base.cells:
            if key[1] not in new_registers:
                new_registers.append(key[1])
            changed.append(key)
            continue
        if target not in base_ends:
            sys.exit(f"cones: {target} of the revision has no counterpart in the base")
        # Synthesis shares logic differently from run to run, so a cone may
        # read more or fewer registers with the same function. Only a cone
        # that reads a new register, or drops a port, has changed.
        reads = {base_leaf(leaf) for leaf in eco_support[key]}
        if any(leaf[0] == "out" and leaf[1] in new_names for leaf in reads) \
                or any(leaf[0] == "port" for leaf in set(base_support[target]) - reads):
            changed.append(key)
    undriven = {leaf for key in changed for leaf in eco_support[key] if leaf[0] == "undriven"}
    if undriven:
        sys.exit(f"cones: undriven nets in changed cones: {sorted(undriven)[:5]}")

    # gates of the changed cones, found back from each endpoint's net
    gates = {}
    nets = {}
    stack = [eco_ends[key] for key in changed]
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        leaf = eco.leaf(net)
        if leaf is not None:
            nets[net] = leaf
            continue
        nets[net] = None
        name, _ = eco.drivers[net]
        gates[name] = eco.cells[name]
        for pin, bits in eco.pins[name].items():
            if not eco.is_output(name, pin):
                stack.append(bits[0])

    def reference(net):
        leaf = nets.get(net) or eco.leaf(net)
        if leaf is None:
            return f"new|{net}"
        if leaf[0] == "port":
            return f"port|{leaf[1]}"
        return f"out|{rename.get(leaf[1], leaf[1])}|{leaf[2]}"

    with open(patch_file, "w") as stream:
        print(f"# generated by flow/eco/cones.py from {base_folder} and {eco_folder}", file=stream)
        for name in sorted(gates):
            print(f"cell\t{name}\t{gates[name]}", file=stream)
        for name in new_registers:
            print(f"register\t{name}\t{eco.cells[name]}", file=stream)
        for name in sorted(gates) + new_registers:
            for pin, bits in sorted(eco.pins[name].items()):
                if pin == "CLK" or (name in new_registers and eco.is_output(name, pin)):
                    continue
                print(f"pin\t{name}\t{pin}\t{reference(bits[0])}", file=stream)
        for key in changed:
            if key[0] == "port":
                print(f"output\t{key[1]}\t{reference(eco_ends[key])}", file=stream)
            elif key[1] not in new_registers:
                print(f"endpoint\t{rename[key[1]] if key[1] in rename else key[1]}\t{key[2]}\t{reference(eco_ends[key])}",
                      file=stream)

    print(f"cones: {len(changed)} endpoints changed ({len(new_registers)} new registers), "
          f"{len(gates)} gates copied")
    kinds = defaultdict(int)
    for key in changed:
        kinds[key[0] if key[0] == "port" else key[1].split(".")[0]] += 1
    for kind, count in sorted(kinds.items()):
        print(f"cones:   {count:5d} {kind}")


if __name__ == "__main__":
    main()
