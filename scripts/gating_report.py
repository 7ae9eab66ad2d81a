#!/usr/bin/env python3
"""Clock gating of one level, measured on its synthesized netlist.

We trace the clock pin of every flop and memory back through buffers and
inverters to a clock gate's GCLK or to a clock port, and group the flops
into RTL registers with the register record. Every group of 8 bits or more
that runs free must match a row of the reason files, and every row must
match a group that runs free. Exit 0 only when both hold and every clock
traces; anything else, an unreadable input included, is exit 1.

    scripts/gating_report.py --level acq_bank --netlist synth.v \\
        --record registers.tsv --reasons acq_bank.free.tsv --out gating.txt
"""
import argparse
import re
import sys
from collections import defaultdict

CLOCKS = ("core_clk", "hclk")
MIN_BITS = 8

KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx|HB\dx|INVx|CKINVDCx)\w*_ASAP7_75t_\w+$")
MEMORY = re.compile(r"^fakeram\w*$")
INDICES = re.compile(r"(\[[^\]]*\])+$")
BEHAVIOURAL = {"always", "initial", "reg", "logic", "integer", "parameter", "localparam", "defparam",
               "generate", "function", "task", "supply0", "supply1", "tri", "module"}

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)


class Unparsed(Exception):
    pass


def tokens(text):
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind != "space":
            yield kind, value[1:] if kind == "escaped" else value, line
        line += value.count("\n")
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise Unparsed(f"line {line}: {text[position:position + 40].splitlines()[0]!r}")


class Netlist:
    """One flat module: ports, assigns and cells with named connections."""

    def __init__(self, path):
        with open(path) as stream:
            self.stream = tokens(stream.read())
        self.peeked = None
        self.module = None
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.aliases = {}
        self.parse()

    def next(self):
        if self.peeked is not None:
            token, self.peeked = self.peeked, None
            return token
        return next(self.stream, ("end", "", 0))

    def peek(self):
        if self.peeked is None:
            self.peeked = self.next()
        return self.peeked

    def expect(self, value):
        kind, text, line = self.next()
        if text != value or kind not in ("symbol", "name"):
            raise Unparsed(f"line {line}: {value!r} expected, {text!r} found")

    def identifier(self):
        kind, text, line = self.next()
        if kind not in ("name", "escaped"):
            raise Unparsed(f"line {line}: a name expected, {text!r} found")
        return text, line

    def parse(self):
        while self.peek()[0] != "end":
            kind, text, line = self.next()
            if text != "module" or kind != "name":
                raise Unparsed(f"line {line}: {text!r} outside a module")
            if self.module is not None:
                raise Unparsed(f"line {line}: a second module, the netlist must be flat")
            self.module, _ = self.identifier()
            self.header()
            self.body()

    def header(self):
        self.expect("(")
        while True:
            self.identifier()
            kind, text, line = self.next()
            if text == ")":
                break
            if text != ",":
                raise Unparsed(f"line {line}: {text!r} in the port list")
        self.expect(";")

    def body(self):
        while True:
            kind, text, line = self.next()
            if kind == "end":
                raise Unparsed(f"module {self.module} has no endmodule")
            if kind == "name" and text == "endmodule":
                return
            if kind == "name" and text in ("input", "output", "inout", "wire"):
                self.declaration(text)
            elif kind == "name" and text == "assign":
                self.assign()
            elif kind == "name" and text in BEHAVIOURAL:
                raise Unparsed(f"line {line}: {text!r} has no place in a gate netlist")
            elif kind in ("name", "escaped"):
                self.cell(text, line)
            else:
                raise Unparsed(f"line {line}: {text!r} starts no statement")

    def bits(self, name, width):
        if width is None:
            return [name]
        high, low = width
        step = 1 if high >= low else -1
        return [f"{name}[{bit}]" for bit in range(high, low - step, -step)]

    def declaration(self, direction):
        width = None
        if self.peek()[1] == "[":
            self.next()
            high = int(self.number())
            self.expect(":")
            low = int(self.number())
            self.expect("]")
            width = (high, low)
        if self.peek()[1] in BEHAVIOURAL:
            raise Unparsed(f"line {self.peek()[2]}: {self.peek()[1]!r} has no place in a gate netlist")
        while True:
            name, _ = self.identifier()
            if direction in ("input", "inout"):
                self.inputs.update(self.bits(name, width))
            if direction in ("output", "inout"):
                self.outputs.update(self.bits(name, width))
            kind, text, line = self.next()
            if text == ";":
                return
            if text != ",":
                raise Unparsed(f"line {line}: {text!r} in a declaration")

    def number(self):
        kind, text, line = self.next()
        if kind != "number":
            raise Unparsed(f"line {line}: a number expected, {text!r} found")
        return text

    def expression(self):
        """A connection as a list of bits; constants stay as their text."""
        kind, text, line = self.peek()
        if text == ")":
            return []
        self.next()
        if kind == "constant":
            return [text]
        if text == "{":
            bits = []
            while True:
                bits += self.expression()
                kind, text, line = self.next()
                if text == "}":
                    return bits
                if text != ",":
                    raise Unparsed(f"line {line}: {text!r} in a concatenation")
        if kind not in ("name", "escaped"):
            raise Unparsed(f"line {line}: {text!r} is not a net")
        if self.peek()[1] != "[":
            return [text]
        self.next()
        high = int(self.number())
        kind, symbol, line = self.next()
        if symbol == "]":
            return [f"{text}[{high}]"]
        if symbol != ":":
            raise Unparsed(f"line {line}: {symbol!r} in a bit select")
        low = int(self.number())
        self.expect("]")
        return self.bits(text, (high, low))

    def assign(self):
        target = self.expression()
        self.expect("=")
        source = self.expression()
        kind, text, line = self.next()
        if text != ";" or len(target) != len(source):
            raise Unparsed(f"line {line}: assign of {len(source)} bits to {len(target)}")
        for bit, driver in zip(target, source):
            self.aliases[bit] = driver

    def cell(self, kind, line):
        name, _ = self.identifier()
        self.expect("(")
        pins = {}
        while True:
            symbol, text, at = self.next()
            if text == ")":
                break
            if text != ".":
                raise Unparsed(f"line {at}: cell {name} has a connection by position")
            pin, _ = self.identifier()
            self.expect("(")
            pins[pin] = self.expression()
            self.expect(")")
            if self.peek()[1] == ",":
                self.next()
        self.expect(";")
        if name in self.cells:
            raise Unparsed(f"line {line}: cell {name} appears twice")
        self.cells[name] = (kind, pins)


class Tracer:
    """Follows a clock net to its root: (gates nearest first, port, inversions)."""

    def __init__(self, netlist, clocks):
        self.netlist = netlist
        self.clocks = clocks
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (kind, pins) in netlist.cells.items():
            for pin, bits in pins.items():
                for bit in bits:
                    self.loads[bit].append(f"{name}/{pin}")
            if CLOCK_GATE.match(kind):
                output = pins.get("GCLK", [])
            elif BUFFER.match(kind):
                output = pins.get("Y", [])
            else:
                continue
            if len(output) == 1:
                self.drivers.setdefault(output[0], []).append(name)
        self.found = {}

    def trace(self, bits):
        if len(bits) != 1:
            return None, f"clock pin connects {len(bits)} bits"
        net = bits[0]
        if net in self.found:
            return self.found[net]
        gates = []
        inversions = 0
        seen = set()
        start = net
        while True:
            if net in seen:
                result = None, f"clock net {start} runs in a loop at {net}"
                break
            seen.add(net)
            if net in self.netlist.aliases:
                net = self.netlist.aliases[net]
                continue
            if net in self.netlist.inputs:
                if net in self.clocks:
                    result = (tuple(gates), net, inversions), None
                else:
                    result = None, f"clock net {start} reaches port {net}, which is not a clock"
                break
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                others = ", ".join(self.loads.get(net, [])[:4]) or "nothing"
                what = "several buffers or gates" if drivers else "no buffer, inverter, clock gate or clock port"
                where = start if net == start else f"{start} reaches {net}, which"
                result = None, f"clock net {where} is driven by {what} (on it: {others})"
                break
            kind, pins = self.netlist.cells[drivers[0]]
            if CLOCK_GATE.match(kind):
                gates.append(drivers[0])
                bits = pins.get("CLK", [])
            else:
                if kind.startswith(("INV", "CKINV")):
                    inversions += 1
                bits = pins.get("A", [])
            if len(bits) != 1:
                result = None, f"clock net {start} reaches {drivers[0]}, whose input connects {len(bits)} bits"
                break
            net = bits[0]
        self.found[start] = result
        return result


def read_record(path, faults):
    """Kept register bits: (source, instance) in the record's order."""
    kept = []
    removed = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 6:
                faults.append(("unparsed", f"{path}:{number}: {len(fields)} columns, not 6"))
                continue
            source, fate, instance = fields[:3]
            if fate == "removed" and instance == "-":
                removed += 1
            elif instance == "-":
                faults.append(("unparsed", f"{path}:{number}: {source} is {fate} with no flop"))
            else:
                kept.append((source, fate, instance, fields[5]))
    return kept, removed


def read_reasons(paths, faults):
    reasons = []
    for path in paths:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                line = line.rstrip("\n")
                if not line.strip() or line.lstrip().startswith("#"):
                    continue
                pattern, _, reason = line.partition("\t")
                if not pattern.strip() or not reason.strip():
                    faults.append(("unparsed", f"{path}:{number}: not a pattern, a tab and a reason"))
                    continue
                reasons.append((f"{path}:{number}", pattern.strip(), reason.strip(), glob(pattern.strip())))
    return reasons


def glob(pattern):
    """Only * and ? are wildcards, since register names hold brackets."""
    parts = ("." if char == "?" else ".*" if char == "*" else re.escape(char) for char in pattern)
    return re.compile("".join(parts) + r"\Z")


def unit_of(group):
    unit = group.rpartition(".")[0]
    return unit or "(level)"


def two_levels(unit):
    return ".".join(unit.split(".")[:2])


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    numeric = [all(isinstance(row[column], int) for row in rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).rjust(width) if right else str(cell).ljust(width)
                 for cell, width, right in zip(row, widths, numeric)]
        lines.append("  " + "  ".join(cells).rstrip())
    return lines


def classify(netlist):
    gates, registers, memories, blocks = {}, {}, {}, {}
    for name, (kind, pins) in netlist.cells.items():
        if CLOCK_GATE.match(kind):
            gates[name] = pins.get("CLK", [])
        elif KIT_CELL.search(kind):
            if "CLK" in pins:
                registers[name] = pins["CLK"]
        elif MEMORY.match(kind):
            memories[name] = (kind, {"clk": pins.get("clk", [])})
        else:
            blocks[name] = (kind, {pin: bits for pin, bits in pins.items() if "clk" in pin.lower()})
    return gates, registers, memories, blocks


def trace_all(tracer, clock_pins, what, faults):
    traced = {}
    for name, bits in clock_pins.items():
        result, problem = tracer.trace(bits)
        if problem:
            faults.append(("untraced clock", f"{what} {name}: {problem}"))
        else:
            traced[name] = result
    return traced


def macro_rows(tracer, macros, what, faults):
    rows = []
    for name, (kind, pins) in sorted(macros.items(), key=lambda item: natural(item[0])):
        for pin, bits in sorted(pins.items()):
            result, problem = tracer.trace(bits)
            if problem:
                faults.append(("untraced clock", f"{what} {name}/{pin}: {problem}"))
                continue
            chain, root, _ = result
            rows.append([f"{name}/{pin}", kind, root, chain[0] if chain else "free"])
    return rows


def measure(args, faults):
    netlist = Netlist(args.netlist)
    kept, removed = read_record(args.record, faults)
    reasons = read_reasons(args.reasons, faults)
    tracer = Tracer(netlist, args.clocks)
    gates, registers, memories, blocks = classify(netlist)

    # clock of every flop and gate
    clock_of = trace_all(tracer, registers, "flop", faults)
    gate_root = {name: result[1] for name, result in trace_all(tracer, gates, "clock gate", faults).items()}

    # flops into register groups
    groups = defaultdict(lambda: {"gated": 0, "free": 0, "gates": set(), "clocks": set()})
    behind = defaultdict(lambda: [0, set()])
    recorded = set()
    disagreements = []
    flops = []
    for source, fate, instance, detail in kept:
        if instance not in registers:
            faults.append(("record", f"{source} is held by {instance}, which is no flop of the netlist"))
            continue
        recorded.add(instance)
        if instance not in clock_of:
            continue
        chain, root, inversions = clock_of[instance]
        name = INDICES.sub("", source)
        group = groups[name]
        group["gated" if chain else "free"] += 1
        group["clocks"].add(root)
        if chain:
            group["gates"].add(chain[0])
            behind[chain[0]][0] += 1
            behind[chain[0]][1].add(name)
        flops.append([source, instance, chain[0] if chain else "-", root, "inverted" if inversions % 2 else "-"])

        # The record's detail is the synthesis tool's own claim, so it is
        # compared and never used.
        named = [word for word in re.split(r"[\s,;()]+", detail) if word in gates]
        if (chain[0] if chain else None) not in (named or [None]):
            disagreements.append(f"{instance}: netlist {chain[0] if chain else 'free'}, record {detail!r}")
    for name in sorted(set(registers) - recorded, key=natural):
        faults.append(("record", f"flop {name} has no row in the register record"))

    free = {name: group for name, group in groups.items() if not group["gated"]}
    partly = {name: group for name, group in groups.items() if group["gated"] and group["free"]}

    # reasons against the groups that run free
    explained = {}
    used = set()
    for name in sorted(list(free) + list(partly), key=natural):
        for place, pattern, reason, match in reasons:
            if match.match(name):
                used.add(place)
                explained.setdefault(name, reason)
    for place, pattern, reason, match in reasons:
        if place not in used:
            faults.append(("stale reason", f"{place}: {pattern} matches no free group"))

    if args.flops:
        with open(args.flops, "w") as stream:
            stream.write("# written by scripts/gating_report.py\n# source\tinstance\tgate\tclock\tpolarity\n")
            stream.writelines("\t".join(row) + "\n" for row in flops)

    # report
    report = [f"Clock gating of {netlist.module}", ""]
    report.append(f"netlist   {args.netlist}")
    report.append(f"record    {args.record} ({len(kept)} bits kept, {removed} removed)")
    report += [f"reasons   {path}" for path in args.reasons]

    report += ["", "Registers (bits)", ""]
    units = defaultdict(lambda: [0, 0])
    for name, group in groups.items():
        unit = units[two_levels(unit_of(name))]
        unit[0] += group["gated"]
        unit[1] += group["free"]
    rows = [[unit, gated, free_bits, gated + free_bits]
            for unit, (gated, free_bits) in sorted(units.items(), key=lambda item: natural(item[0]))]
    gated = sum(row[1] for row in rows)
    free_bits = sum(row[2] for row in rows)
    rows.append(["all", gated, free_bits, gated + free_bits])
    report += table(rows, ["unit", "gated", "free", "total"])

    report += ["", "Clocks", ""]
    rows = []
    for clock in args.clocks:
        counted = [sum(group[state] for group in groups.values() if clock in group["clocks"])
                   for state in ("gated", "free")]
        rows.append([clock, sum(1 for root in gate_root.values() if root == clock)] + counted)
    report += table(rows, ["clock", "gates", "gated bits", "free bits"])
    inverted = sum(1 for row in flops if row[4] == "inverted")
    if inverted:
        report.append(f"\n  {inverted} flops see an inverted clock")

    report += ["", "Clock gates", ""]
    rows = [[name, gate_root.get(name, "?"), behind[name][0], len(behind[name][1])]
            for name in sorted(gates, key=natural)]
    report += table(rows, ["gate", "clock", "bits", "groups"]) if rows else ["  none"]

    report += ["", "Memories", ""]
    rows = macro_rows(tracer, memories, "memory", faults)
    report += table(rows, ["memory pin", "macro", "clock", "gate"]) if rows else ["  none"]
    if blocks:
        report += ["", "Blocks", ""]
        rows = macro_rows(tracer, blocks, "block", faults)
        report += table(rows, ["block pin", "block", "clock", "gate"]) if rows else ["  no clock pins"]

    report += ["", f"Free groups of {args.min_bits} bits or more, and those with a reason", ""]
    rows = []
    small = [0, 0]
    for name, group in sorted(free.items(), key=lambda item: natural(item[0])):
        if group["free"] < args.min_bits and name not in explained:
            small[0] += 1
            small[1] += group["free"]
            continue
        if name not in explained:
            faults.append(("no reason", f"{name} runs free ({group['free']} bits) and no reason matches it"))
        rows.append([name, group["free"], explained.get(name, "NO REASON")])
    report += table(rows, ["group", "bits", "reason"]) if rows else ["  none"]
    report.append(f"\n  {small[0]} smaller free groups ({small[1]} bits) need no reason")

    # A partly gated group still clocks its free bits on every edge, so it
    # needs a reason as a free group does.
    report += ["", "Partly gated groups", ""]
    rows = []
    for name, group in sorted(partly.items(), key=lambda item: natural(item[0])):
        if group["gated"] + group["free"] >= args.min_bits and name not in explained:
            faults.append(("no reason", f"{name} is partly gated ({group['free']} of "
                           f"{group['gated'] + group['free']} bits free) and no reason matches it"))
        rows.append([name, group["gated"], group["free"], ", ".join(sorted(group["gates"])),
                     explained.get(name, "-")])
    report += table(rows, ["group", "gated", "free", "gates", "reason"]) if rows else ["  none"]

    report += ["", "Register record", ""]
    checked = len(flops)
    report.append(f"  the detail column agrees with the netlist for {checked - len(disagreements)} of {checked} bits")
    report += [f"  differs: {line}" for line in disagreements[:20]]
    if len(disagreements) > 20:
        report.append(f"  and {len(disagreements) - 20} more")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, one flat module")
    parser.add_argument("--record", required=True, help="register record of synthesis")
    parser.add_argument("--reasons", action="append", default=[], help="PATTERN<TAB>REASON rows; repeatable")
    parser.add_argument("--out", required=True, help="the report")
    parser.add_argument("--flops", help="table of every flop with its gate and clock")
    parser.add_argument("--clock", dest="clocks", action="append", help=f"clock port (default {', '.join(CLOCKS)})")
    parser.add_argument("--min-bits", type=int, default=MIN_BITS)
    args = parser.parse_args()
    args.clocks = tuple(args.clocks or CLOCKS)

    faults = []
    try:
        if not args.reasons:
            raise OSError("no reason file given")
        report = measure(args, faults)
    except OSError as error:
        report = [f"Clock gating of {args.level}", ""]
        faults.append(("missing input", f"{error.filename}: {error.strerror}" if error.filename else str(error)))
    except Unparsed as error:
        report = [f"Clock gating of {args.level}", ""]
        faults.append(("unparsed", f"{args.netlist}: {error}"))

    report.append("")
    report += [f"FAULT {kind}: {detail}" for kind, detail in faults]
    if faults:
        report.append(f"GATING FAIL {args.level}: {len(faults)} fault{'s' if len(faults) > 1 else ''}")
    else:
        report.append(f"GATING PASS {args.level}")
    text = "\n".join(report) + "\n"
    print(text, end="")
    try:
        with open(args.out, "w") as stream:
            stream.write(text)
    except OSError as error:
        print(f"GATING FAIL {args.level}: report not written: {error}")
        return 1
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
