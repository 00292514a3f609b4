#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# CELL CLASSES
# A chain passes through scan flops (SI in, QN or Q out), buffers and
# inverters. Any other cell on the way ends the trace as a break.
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[A-Z]+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_[A-Z]+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_[A-Z]+$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.S | re.X)


class NetlistError(Exception):
    pass


def tokens(text, path):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute"):
            result.append(match.group())
    return result


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}  # pin name: list of bit nets, most significant first
        if SCAN_FLOP.match(master):
            self.kind = "flop"
        elif BUFFER.match(master):
            self.kind = "buffer"
        elif INVERTER.match(master):
            self.kind = "inverter"
        else:
            self.kind = "other"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    # Bit names of a declared port or wire, most significant first.
    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, words, path):
        self.words = words
        self.path = path
        self.position = 0

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None or (expected is not None and word != expected):
            raise NetlistError(f"{self.path}: expected '{expected}', found '{word}' at token {self.position}")
        self.position += 1
        return word

    def modules(self):
        result = {}
        while self.peek() is not None:
            word = self.take()
            if word == "module":
                module = self.module()
                result[module.name] = module
        return result

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    # One expression of a connection or an assignment, as bit nets.
    def expression(self, module):
        word = self.peek()
        if word == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if word == ")":
            return []
        word = self.take()
        if re.match(r"^\d*'", word):
            size, value = word.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                bits = list(digits)
            else:
                radix = {"h": 16, "o": 8, "d": 10}[base]
                number = int(digits, radix)
                bits = list(bin(number)[2:])
            width = int(size) if size else len(bits)
            bits = (["0"] * width + bits)[-width:]
            return [f"<{bit}>" for bit in bits]
        if re.match(r"^\d+$", word):
            return [f"<{bit}>" for bit in bin(int(word))[2:].zfill(32)]
        name = word
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: module {module.name} has parameters; a flat netlist is expected")
        self.take("(")
        while self.peek() != ")":
            word = self.take()
            if word != ",":
                module.ports.append(word)
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.take()
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assignment of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module)

    def instance(self, module):
        master = self.take()
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                word = self.take()
                depth += {"(": 1, ")": -1}.get(word, 0)
                if depth == 0:
                    break
        instance = Instance(master, self.take())
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_netlists(paths):
    modules = {}
    first = None
    for path in paths:
        text = Path(path).read_text()
        found = Parser(tokens(text, path), path).modules()
        if first is None and found:
            first = next(iter(found))
        modules.update(found)
    return modules, first


# CONNECTIVITY
# Nets joined by assignments are one net, named by a representative.
class Connectivity:
    def __init__(self, module, modules):
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in module.assigns:
            a, b = find(left), find(right)
            if a != b:
                # Constants stay representatives, so a tied net is seen as one.
                if a.startswith("<"):
                    a, b = b, a
                parent[a] = b
        self.find = find

        self.loads = {}
        self.output_ports = {}
        self.scan_flops = []
        for port in module.ports:
            if module.directions.get(port) == "output":
                for bit in module.bits(port):
                    self.output_ports.setdefault(find(bit), []).append(bit)
        for instance in module.instances:
            child = modules.get(instance.master)
            for pin, nets in instance.pins.items():
                if child is not None:
                    direction = child.directions.get(pin)
                    pin_bits = child.bits(pin)
                    if len(pin_bits) != len(nets):
                        raise NetlistError(f"{instance.name}: {len(nets)} nets on {len(pin_bits)}-bit pin {pin}")
                    if direction == "input":
                        for pin_bit, net in zip(pin_bits, nets):
                            self.loads.setdefault(find(net), []).append((instance, pin_bit))
                elif instance.kind in ("buffer", "inverter") and pin == "A" \
                        or instance.kind == "flop" and pin == "SI":
                    self.loads.setdefault(find(nets[0]), []).append((instance, pin))
            if instance.kind == "flop":
                self.scan_flops.append(instance)

    def net(self, instance, pin):
        nets = instance.pins.get(pin)
        return self.find(nets[0]) if nets else None


def port_index(bit):
    match = re.match(r"^(.*)\[(\d+)\]$", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, None)


# The part of a chain from a scan input port bit to a scan output port bit
# of one module.
class Segment:
    def __init__(self):
        self.flops = []
        self.inverting = 0
        self.buffers = 0
        self.end = None
        self.error = None


class Tracer:
    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.connectivity = {}
        self.segments = {}
        self.chained = {}

    def connect(self, module):
        if module.name not in self.connectivity:
            self.connectivity[module.name] = Connectivity(module, self.modules)
            self.chained[module.name] = set()
        return self.connectivity[module.name]

    # Everything that the net reaches through buffers and inverters.
    def reach(self, connectivity, start):
        ends = []
        pending = [(start, 0, 0)]
        seen = set()
        while pending:
            net, inverting, buffers = pending.pop()
            if net in seen or net.startswith("<"):
                continue
            seen.add(net)
            for bit in connectivity.output_ports.get(net, []):
                if port_index(bit)[0] == self.scan_out:
                    ends.append(("port", bit, inverting, buffers))
            for instance, pin in connectivity.loads.get(net, []):
                if instance.kind == "flop":
                    ends.append(("flop", instance, inverting, buffers))
                elif instance.kind in ("buffer", "inverter"):
                    output = connectivity.net(instance, "Y")
                    if output is not None:
                        pending.append((output, inverting + (instance.kind == "inverter"), buffers + 1))
                elif port_index(pin)[0] == self.scan_in:
                    ends.append(("block", (instance, pin), inverting, buffers))
        return ends

    def trace(self, module, start_bit):
        key = (module.name, start_bit)
        if key in self.segments:
            return self.segments[key]
        segment = Segment()
        self.segments[key] = segment
        connectivity = self.connect(module)
        net = connectivity.find(start_bit)
        visited = set()
        while True:
            ends = self.reach(connectivity, net)
            if not ends:
                segment.error = f"broken after {len(segment.flops)} flops: net {net} reaches no scan flop or {self.scan_out}"
                return segment
            if len(ends) > 1:
                names = ", ".join(describe(end) for end in ends[:4])
                segment.error = f"forks after {len(segment.flops)} flops at net {net}: {names}"
                return segment
            kind, target, inverting, buffers = ends[0]
            segment.inverting += inverting
            segment.buffers += buffers
            if kind == "port":
                segment.end = target
                return segment
            if kind == "flop":
                if target.name in visited:
                    segment.error = f"loops back to {target.name}"
                    return segment
                visited.add(target.name)
                self.chained[module.name].add(target.name)
                segment.flops.append(target.name)
                if "QN" in target.pins:
                    net = connectivity.net(target, "QN")
                    segment.inverting += 1
                else:
                    net = connectivity.net(target, "Q")
                if net is None:
                    segment.error = f"broken at {target.name}: its output is unconnected"
                    return segment
                continue
            instance, pin = target
            child = self.modules[instance.master]
            inner = self.trace(child, pin)
            if inner.error:
                segment.error = f"inside {instance.name} from {pin}: {inner.error}"
                return segment
            segment.flops.extend(f"{instance.name}/{flop}" for flop in inner.flops)
            segment.inverting += inner.inverting
            segment.buffers += inner.buffers
            name, index = port_index(inner.end)
            nets = instance.pins.get(name)
            bits = child.bits(name)
            if not nets or inner.end not in bits:
                segment.error = f"{instance.name}: {inner.end} is not connected"
                return segment
            net = connectivity.find(nets[bits.index(inner.end)])


def describe(end):
    kind, target, _, _ = end
    if kind == "flop":
        return target.name
    if kind == "block":
        return f"{target[0].name}/{target[1]}"
    return target


# SIMULATION BENCH
# The bench shifts a different pseudo-random pattern through every chain at
# once and compares each output bit with the input bit taken the chain's
# length earlier, complemented where the chain inverts an odd number of times.
def write_bench(path, module, chains, clocks, highs, netlist):
    cycles = max(len(chain[1].flops) for chain in chains) + 64
    lines = [
        f"// Generated by flow/checks/scan_chains.py from {netlist}; do not edit.",
        "`timescale 1ns / 1ps",
        "",
        "module scan_shift_tb;",
        "",
        "  localparam real PERIOD = 10.0;",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int PORT [CHAINS] = '{{{', '.join(str(port_index(chain[0])[1]) for chain in chains)}}};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(len(chain[1].flops)) for chain in chains)}}};",
        f"  localparam bit INVERT [CHAINS] = '{{{', '.join(str(chain[1].inverting % 2) for chain in chains)}}};",
        "",
        "  logic shift_clk = 1'b0;",
        "  always #(PERIOD / 2) shift_clk = ~shift_clk;",
        "",
    ]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        width = len(module.bits(port))
        if direction == "output":
            lines.append(f"  wire [{width - 1}:0] {port};")
            connections.append(f".{port}({port})")
        elif port in clocks:
            connections.append(f".{port}(shift_clk)")
        elif port == "scan_in":
            lines.append(f"  logic [{width - 1}:0] scan_in = '0;")
            connections.append(".scan_in(scan_in)")
        elif port in highs:
            connections.append(f".{port}({{{width}{{1'b1}}}})")
        else:
            connections.append(f".{port}({width}'d0)")
    lines += ["", f"  {module.name} dut ("]
    lines += [f"    {text}," for text in connections[:-1]] + [f"    {connections[-1]}", "  );", ""]
    lines += [
        "  bit pattern [CHAINS][CYCLES];",
        "  int compared [CHAINS];",
        "  int wrong [CHAINS];",
        "  int failures = 0;",
        "",
        "  initial begin",
        "    logic [31:0] state;",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      state = 32'h9e3779b9 ^ (32'(c + 1) * 32'h85ebca6b);",
        "      for (int n = 0; n < CYCLES; n++) begin",
        "        state ^= state << 13;",
        "        state ^= state >> 17;",
        "        state ^= state << 5;",
        "        pattern[c][n] = state[0];",
        "      end",
        "    end",
        "",
        "    for (int n = 0; n < CYCLES; n++) begin",
        "      for (int c = 0; c < CHAINS; c++)",
        "        scan_in[PORT[c]] = pattern[c][n];",
        "      @(posedge shift_clk);",
        "      @(negedge shift_clk);",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        if (n >= LENGTH[c] - 1) begin",
        "          logic expected;",
        "          expected = pattern[c][n - LENGTH[c] + 1] ^ INVERT[c];",
        "          compared[c]++;",
        "          if (scan_out[PORT[c]] !== expected) begin",
        "            wrong[c]++;",
        "            failures++;",
        "            if (wrong[c] <= 3)",
        "              $error(\"chain %0d: scan_out[%0d] %b after %0d shifts, expected %b\", c, PORT[c],",
        "                     scan_out[PORT[c]], n + 1, expected);",
        "          end",
        "        end",
        "      end",
        "    end",
        "",
        "    for (int c = 0; c < CHAINS; c++)",
        "      $display(\"SHIFT chain %0d: %0d flops, %0d bits compared, %0d wrong\", PORT[c], LENGTH[c], compared[c], wrong[c]);",
        "    if (failures != 0)",
        "      $display(\"SCAN SHIFT FAIL: %0d wrong bits\", failures);",
        "    else",
        "      $display(\"SCAN SHIFT PASS: %0d chains, %0d shifts\", CHAINS, CYCLES);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write a shift bench.")
    parser.add_argument("netlists", nargs="+", help="netlist files; the first module of the first is the top")
    parser.add_argument("--top", help="top module (default: the first module of the first file)")
    parser.add_argument("--chains", type=int, required=True, help="number of chains expected")
    parser.add_argument("--max-length", type=int, default=1000, help="longest chain allowed, in flops")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clock", action="append", default=[], help="input driven by the shift clock")
    parser.add_argument("--high", action="append", default=[], help="input held at 1 (scan_en and scan_mode are)")
    parser.add_argument("--report", help="write the chain table here as well")
    parser.add_argument("--bench", help="write the shift bench here")
    args = parser.parse_args()

    try:
        modules, first = read_netlists(args.netlists)
        top = modules.get(args.top or first)
        if top is None:
            raise NetlistError(f"no module {args.top or first}")
        tracer = Tracer(modules, args.scan_in, args.scan_out)
        tracer.connect(top)
        inputs = top.bits(args.scan_in) if args.scan_in in top.directions else []
        chains = [(bit, tracer.trace(top, bit)) for bit in sorted(inputs, key=lambda bit: port_index(bit)[1])]
    except (NetlistError, OSError) as error:
        print(f"SCAN CHAINS FAIL: {error}")
        return 1

    problems = []
    if len(chains) != args.chains:
        problems.append(f"{len(chains)} {args.scan_in} bits, expected {args.chains} chains")
    rows = [f"{'chain':>5}  {'flops':>6}  {'inverting':>9}  {'buffers':>7}  {'end':<14}  first and last flop"]
    for bit, segment in chains:
        index = port_index(bit)[1]
        if segment.error:
            problems.append(f"chain {index}: {segment.error}")
        elif segment.end != f"{args.scan_out}[{index}]":
            problems.append(f"chain {index}: ends at {segment.end}")
        elif not segment.flops:
            problems.append(f"chain {index}: holds no flop")
        elif len(segment.flops) > args.max_length:
            problems.append(f"chain {index}: {len(segment.flops)} flops, more than {args.max_length}")
        ends = f"{segment.flops[0]} .. {segment.flops[-1]}" if segment.flops else "-"
        rows.append(f"{index:>5}  {len(segment.flops):>6}  {segment.inverting:>9}  {segment.buffers:>7}  "
                    f"{str(segment.end or 'none'):<14}  {ends}")

    # Scan flops that no chain passes through, counted in every module traced.
    for name, connectivity in tracer.connectivity.items():
        missing = [flop.name for flop in connectivity.scan_flops if flop.name not in tracer.chained[name]]
        if missing:
            problems.append(f"{name}: {len(missing)} scan flops on no chain, such as {missing[0]}")

    total = sum(len(segment.flops) for _, segment in chains)
    longest = max((len(segment.flops) for _, segment in chains), default=0)
    verdict = "FAIL" if problems else "PASS"
    text = "\n".join(rows + problems +
                     [f"SCAN CHAINS {verdict}: {len(chains)} chains, {total} flops, longest {longest}"])
    print(text)
    if args.report:
        Path(args.report).write_text(text + "\n")
    if problems:
        return 1
    if args.bench:
        write_bench(args.bench, top, chains, set(args.clock), set(args.high) | {"scan_en", "scan_mode"},
                    args.netlists[0])
    return 0


if __name__ == "__main__":
    sys.exit(main())
