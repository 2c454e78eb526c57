"""Scan chains of a gate-level netlist.

trace: follows each chain back from scan_out[N], through buffers, inverters and scan flops (SI to QN), to the
port that feeds it, and the clock pin of each flop back to a clock port. Writes the table that the flush bench
reads (chain, clock, length, inversion parity) and prints one line for each chain. Exits 1 if a chain does not
start at its own scan_in, if a flop is on two chains or on none, or if a chain's flops are not all on one
shift clock; the table is written in every case, so that the simulation runs on what the netlist holds.

cut: writes a copy of the netlist in which the scan input of one flop, in the middle of one chain, is tied
to scan_en instead of the previous flop's output.
"""

import argparse
import re
import sys

SHIFT_CLOCKS = ["core_clk", "cfg_clk"]
CHAINS = 16

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(CKINV|INV)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")


def output_pins(model_files):
    """Output pins of each cell, from the cell models (ANSI or not)."""
    outputs = {}
    for path in model_files:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for name, body in re.findall(r"\bmodule\s+([A-Za-z_][A-Za-z0-9_$]*)(.*?)\bendmodule\b", text, re.S):
            pins = set()
            for declaration in re.findall(r"\boutput\b([^;)]*)", body):
                for item in declaration.split(","):
                    if re.search(r"\b(input|inout)\b", item):
                        break
                    words = re.findall(r"[A-Za-z_][A-Za-z0-9_$]*", item)
                    if words:
                        pins.add(words[-1])
            outputs[name] = pins
    return outputs


class Netlist:
    """The top module of a flat netlist: ports, assigns and instances with their pin connections."""

    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", "", self.text, flags=re.S))
        self.position = 0
        self.inputs = set()
        self.outputs = set()
        self.assigns = {}
        self.instances = {}
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, token):
        found = self.next()
        if found != token:
            raise SystemExit(f"scan chains: netlist parse: expected '{token}', found '{found}'")

    def name(self, token):
        return token[1:] if token.startswith("\\") else token

    def reference(self):
        """A net, a bit of a bus, a constant or a concatenation: a list of net names."""
        token = self.next()
        if token == "{":
            nets = []
            while True:
                nets.extend(self.reference())
                if self.next() == "}":
                    return nets
        if token[0].isdigit():
            return [token]
        net = self.name(token)
        if self.peek() == "[":
            self.next()
            index = self.next()
            if self.peek() == ":":
                raise SystemExit("scan chains: netlist parse: part selects are not read")
            self.expect("]")
            net = f"{net}[{index}]"
        return [net]

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            self.expect(":")
            low = int(self.next())
            self.expect("]")
            width = (high, low)
        while True:
            base = self.name(self.next())
            if width is None:
                names = [base]
            else:
                step = 1 if width[0] >= width[1] else -1
                names = [f"{base}[{bit}]" for bit in range(width[1], width[0] + step, step)]
            if kind == "input":
                self.inputs.update(names)
            elif kind == "output":
                self.outputs.update(names)
            if self.next() == ";":
                return

    def parse(self):
        self.expect("module")
        self.module = self.name(self.next())
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "wire", "inout"):
                self.declaration(token)
            elif token == "assign":
                left = self.reference()
                self.expect("=")
                right = self.reference()
                self.expect(";")
                for net_left, net_right in zip(left, right):
                    self.assigns[net_left] = net_right
            else:
                cell = token
                raw = self.next()
                self.expect("(")
                pins = {}
                while self.peek() != ")":
                    self.expect(".")
                    pin = self.next()
                    self.expect("(")
                    nets = self.reference() if self.peek() != ")" else []
                    self.expect(")")
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for bit, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{bit}]"] = net
                    if self.peek() == ",":
                        self.next()
                self.expect(")")
                self.expect(";")
                self.instances[self.name(raw)] = (cell, raw, pins)


class Tracer:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.driver = {}
        missing = set()
        for name, (cell, _, pins) in netlist.instances.items():
            if cell not in outputs:
                missing.add(cell)
                continue
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs[cell]:
                    self.driver[net] = (name, pin)
        if missing:
            raise SystemExit(f"scan chains: no model for {', '.join(sorted(missing))}")

    def source(self, net):
        """The next cell output or port behind a net, through assigns: ('port', name) or ('pin', inst, pin)."""
        seen = set()
        while net in self.netlist.assigns and net not in seen:
            seen.add(net)
            net = self.netlist.assigns[net]
        if net in self.driver:
            return ("pin",) + self.driver[net]
        if net in self.netlist.inputs:
            return ("port", net)
        return ("none", net)

    def clock(self, flop):
        """The clock port behind a flop's CLK pin, through buffers, inverters and clock gates."""
        net = self.netlist.instances[flop][2].get("CLK")
        for _ in range(200):
            if net is None:
                return "unconnected"
            found = self.source(net)
            if found[0] == "port":
                return found[1]
            if found[0] == "none":
                return f"undriven net {found[1]}"
            cell, _, pins = self.netlist.instances[found[1]]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = pins.get("A")
            elif CLOCK_GATE.match(cell) and found[2] == "GCLK":
                net = pins.get("CLK")
            else:
                return f"{cell} {found[1]}"
        return "loop"

    def chain(self, number):
        """Flops of one chain in shift order, the inverters on its path, and where it starts."""
        flops = []
        inverters = 0
        net = f"scan_out[{number}]"
        seen = set()
        while True:
            found = self.source(net)
            if found[0] == "port":
                origin = found[1]
                break
            if found[0] == "none":
                origin = f"undriven net {found[1]}"
                break
            name, pin = found[1], found[2]
            if name in seen:
                origin = f"loop at {name}"
                break
            seen.add(name)
            cell, _, pins = self.netlist.instances[name]
            if BUFFER.match(cell) and pin == "Y":
                net = pins.get("A")
            elif INVERTER.match(cell) and pin == "Y":
                inverters += 1
                net = pins.get("A")
            elif SCAN_FLOP.match(cell) and pin == "QN":
                flops.append(name)
                net = pins.get("SI")
            else:
                origin = f"{cell} {name} pin {pin}"
                break
            if net is None:
                origin = f"unconnected input of {name}"
                break
        flops.reverse()
        return flops, inverters, origin


def trace(arguments):
    netlist = Netlist(arguments.netlist)
    tracer = Tracer(netlist, output_pins(arguments.models))
    problems = []
    owner = {}
    rows = []
    for number in range(CHAINS):
        flops, inverters, origin = tracer.chain(number)
        clocks = sorted({tracer.clock(flop) for flop in flops})
        clock = clocks[0] if len(clocks) == 1 else "+".join(clocks) or "none"
        if origin != f"scan_in[{number}]":
            problems.append(f"chain {number} starts at {origin}, not at scan_in[{number}]")
        if len(clocks) != 1 or clock not in SHIFT_CLOCKS:
            problems.append(f"chain {number} is clocked by {clock}, not by one shift clock")
        for flop in flops:
            if flop in owner:
                problems.append(f"flop {flop} is on chains {owner[flop]} and {number}")
            owner[flop] = number
        parity = (len(flops) + inverters) % 2
        print(f"scan trace: chain {number:2d} from {origin}, {len(flops)} flops, {inverters} inverters, "
              f"clock {clock}, parity {'inverting' if parity else 'non-inverting'}")
        clock_index = SHIFT_CLOCKS.index(clock) if clock in SHIFT_CLOCKS else -1
        rows.append(f"{number} {clock_index} {len(flops)} {parity}")
    scan_flops = [name for name, (cell, _, _) in netlist.instances.items() if SCAN_FLOP.match(cell)]
    off_chain = [name for name in scan_flops if name not in owner]
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops are on no chain, first {off_chain[0]}")
    print(f"scan trace: {len(owner)} of {len(scan_flops)} scan flops on the {CHAINS} chains")
    with open(arguments.table, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    for problem in problems:
        print(f"scan trace FAIL: {problem}")
    print(f"scan trace: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


def cut(arguments):
    netlist = Netlist(arguments.netlist)
    tracer = Tracer(netlist, output_pins(arguments.models))
    flops, _, _ = tracer.chain(arguments.chain)
    if len(flops) < 3:
        raise SystemExit(f"scan chains: chain {arguments.chain} has {len(flops)} flops, too few to cut")
    target = flops[len(flops) // 2]
    cell, raw, pins = netlist.instances[target]
    header = re.compile(re.escape(cell) + r"\s+" + re.escape(raw) + r"\s*\(")
    match = header.search(netlist.text)
    if match is None:
        raise SystemExit(f"scan chains: instance {target} not found in the netlist text")
    end = netlist.text.index(";", match.end())
    body = netlist.text[match.end():end]
    cut_body, count = re.subn(r"\.SI\s*\(\s*[^)]*\)", ".SI(scan_en)", body)
    if count != 1:
        raise SystemExit(f"scan chains: {target} has {count} SI connections")
    with open(arguments.out, "w") as handle:
        handle.write(netlist.text[:match.end()] + cut_body + netlist.text[end:])
    print(f"scan cut: chain {arguments.chain}, flop {len(flops) // 2} of {len(flops)} ({target}): "
          f"SI moved from {pins['SI']} to scan_en")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    trace_command = commands.add_parser("trace")
    trace_command.add_argument("netlist")
    trace_command.add_argument("table")
    trace_command.add_argument("models", nargs="+")
    trace_command.set_defaults(run=trace)
    cut_command = commands.add_parser("cut")
    cut_command.add_argument("netlist")
    cut_command.add_argument("out")
    cut_command.add_argument("chain", type=int)
    cut_command.add_argument("models", nargs="+")
    cut_command.set_defaults(run=cut)
    arguments = parser.parse_args()
    sys.exit(arguments.run(arguments))


if __name__ == "__main__":
    main()
