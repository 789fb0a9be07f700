#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],.;:=]")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
MAX_STEPS = 64


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.nets = set()
        self.instances = {}  # name: (cell, {pin: [bit nets, MSB first]})
        self.aliases = {}    # net: net, from assign statements


def strip_name(token):
    return token[1:] if token.startswith("\\") else token


def expand(tokens, widths):
    """Bit nets of a connection expression, MSB first."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
            continue
        name = strip_name(token)
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            close = tokens.index("]", position)
            select = tokens[position + 2:close]
            if ":" in select:
                high, low = int(select[0]), int(select[2])
                step = -1 if high >= low else 1
                bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
            else:
                bits.append(f"{name}[{select[0]}]")
            position = close + 1
            continue
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
        else:
            bits.append(name)
        position += 1
    return bits


def parse(path, modules):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = None
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            module = None
            tokens = tokens[1:]
            if not tokens:
                continue
        keyword = tokens[0]
        if keyword == "module":
            module = Module(strip_name(tokens[1]))
            modules[module.name] = module
            continue
        if module is None:
            continue
        if keyword in ("input", "output", "wire", "inout"):
            width = None
            names = tokens[1:]
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in (strip_name(token) for token in names if token != ","):
                module.nets.add(name)
                if width:
                    module.widths[name] = width
                if keyword == "input":
                    module.inputs.add(name)
                elif keyword == "output":
                    module.outputs.add(name)
            continue
        if keyword == "assign":
            equal = tokens.index("=")
            left = expand(tokens[1:equal], module.widths)
            right = expand(tokens[equal + 1:], module.widths)
            for net, source_net in zip(left, right):
                module.aliases[net] = source_net
            continue
        cell, name = keyword, strip_name(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == "." and position + 2 < len(tokens) and tokens[position + 2] == "(":
                pin = strip_name(tokens[position + 1])
                depth = 0
                end = position + 2
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = expand(tokens[position + 3:end], module.widths)
                position = end + 1
            else:
                position += 1
        module.instances[name] = (cell, pins)


def port_bits(module, ports):
    bits = set()
    for name in ports:
        if name in module.widths:
            high, low = module.widths[name]
            for index in range(min(high, low), max(high, low) + 1):
                bits.add(f"{name}[{index}]")
        else:
            bits.add(name)
    return bits


class Tracer:
    def __init__(self, modules, top):
        self.modules = modules
        self.module = modules[top]
        self.input_bits = port_bits(self.module, self.module.inputs)
        self.drivers = {}
        for name, (cell, pins) in self.module.instances.items():
            if cell in modules:
                outputs = modules[cell].outputs
                for pin, bits in pins.items():
                    if pin in outputs:
                        for index, net in enumerate(reversed(bits)):
                            label = f"{pin}[{index}]" if pin in modules[cell].widths else pin
                            self.drivers[net] = (name, cell, label)
                continue
            for pin in ("Y", "QN", "GCLK", "H", "L"):
                if pin in pins and pins[pin]:
                    self.drivers[pins[pin][0]] = (name, cell, pin)

    def source(self, net):
        """Walks back through buffers and inverters to the first other driver."""
        inversions = 0
        for _ in range(MAX_STEPS):
            net = self.module.aliases.get(net, net)
            if net in self.input_bits:
                return ("port", net, None), inversions
            if net not in self.drivers:
                return ("undriven", net, None), inversions
            name, cell, pin = self.drivers[net]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += bool(INVERTER.match(cell))
                net = self.module.instances[name][1]["A"][0]
                continue
            if SCAN_FLOP.match(cell) and pin == "QN":
                return ("flop", name, None), inversions
            if cell in self.modules:
                return ("block", name, pin), inversions
            return ("cell", f"{name} ({cell}/{pin})", None), inversions
        return ("deep", net, None), inversions

    def pin_net(self, instance, pin):
        cell, pins = self.module.instances[instance]
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            return bits[len(bits) - 1 - int(match.group(2))]
        return pins[pin][0]

    def chain(self, index):
        """Segments from scan_in to scan_out: ('flops', [names]) or ('block', instance, chain)."""
        segments = []
        flops = []
        inversions = 0
        seen = set()
        (kind, name, pin), hops = self.source(f"scan_out[{index}]")
        inversions += hops
        while True:
            if kind == "flop":
                if name in seen:
                    return segments, inversions, f"loop at {name}"
                seen.add(name)
                flops.append(name)
                (kind, name, pin), hops = self.source(self.module.instances[name][1]["SI"][0])
                inversions += hops
                continue
            if kind == "block":
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match:
                    return segments, inversions, f"reaches {name}/{pin}"
                if flops:
                    segments.append(("flops", flops[::-1]))
                    flops = []
                segments.append(("block", name, int(match.group(1))))
                (kind, name, pin), hops = self.source(self.pin_net(name, f"scan_in[{match.group(1)}]"))
                inversions += hops
                continue
            if flops:
                segments.append(("flops", flops[::-1]))
            segments.reverse()
            if kind == "port" and name == f"scan_in[{index}]":
                return segments, inversions, None
            return segments, inversions, f"starts at {kind} {name}"


def scan_flops(module):
    return {name for name, (cell, pins) in module.instances.items() if SCAN_FLOP.match(cell)}


def read_report(path):
    chains = defaultdict(list)
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 2:
                chains[int(fields[0])].append(fields[1].replace("\\[", "[").replace("\\]", "]"))
    return chains


def compare(label, found, expected, errors):
    if found == expected:
        return
    first = next((index for index, (a, b) in enumerate(zip(found, expected)) if a != b), min(len(found), len(expected)))
    errors.append(f"{label}: {len(found)} flops in the netlist, {len(expected)} in the report, first difference at position {first}"
                  f" (netlist {found[first] if first < len(found) else '-'}, report {expected[first] if first < len(expected) else '-'})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", help="module of the hardened block inside the top")
    parser.add_argument("--block-netlist")
    parser.add_argument("--block-report")
    parser.add_argument("--block-chains", type=int)
    parser.add_argument("--max-length", type=int, default=2500)
    parser.add_argument("--cycles-beyond", type=int, default=128)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    modules = {}
    parse(options.netlist, modules)
    report = read_report(options.report)
    errors = []
    lengths = {}
    inverters = {}

    # HARDENED BLOCK
    block_lengths = {}
    block_inverters = {}
    if options.block:
        parse(options.block_netlist, modules)
        block_report = read_report(options.block_report)
        block_tracer = Tracer(modules, options.block)
        block_chained = set()
        for index in range(options.block_chains):
            segments, inversions, error = block_tracer.chain(index)
            found = [name for segment in segments if segment[0] == "flops" for name in segment[1]]
            block_chained.update(found)
            if error:
                errors.append(f"{options.block} chain {index}: {error}")
            compare(f"{options.block} chain {index}", found, block_report.get(index, []), errors)
            block_lengths[index] = len(block_report.get(index, []))
            block_inverters[index] = inversions
            print(f"{options.block} chain {index}: {len(found)} flops traced, {len(block_report.get(index, []))} reported, {inversions} inverters")
        block_missing = scan_flops(block_tracer.module) - block_chained
        if block_missing:
            errors.append(f"{options.block}: {len(block_missing)} scan flops on no chain, first {sorted(block_missing)[0]}")

    # TOP
    tracer = Tracer(modules, options.top)
    block_count = len([cell for cell, pins in tracer.module.instances.values() if cell == options.block])
    chained = set()
    for index in range(options.chains):
        segments, inversions, error = tracer.chain(index)
        if error:
            errors.append(f"{options.top} chain {index}: {error}")
        own = [name for segment in segments if segment[0] == "flops" for name in segment[1]]
        chained.update(own)
        blocks = [segment[1:] for segment in segments if segment[0] == "block"]
        length = len(report.get(index, []))
        if index < block_count * (options.block_chains or 0):
            expected = (f"u_shard{index // options.block_chains}", index % options.block_chains)
            if own or report.get(index) or blocks != [expected]:
                errors.append(f"{options.top} chain {index}: {len(own)} own flops and blocks {blocks}, {expected[0]} chain {expected[1]} alone expected")
            length = block_lengths[expected[1]]
            inversions += block_inverters[expected[1]]
            print(f"{options.top} chain {index}: through {expected[0]} chain {expected[1]}, {length} flops, {inversions} inverters")
        else:
            if blocks:
                errors.append(f"{options.top} chain {index}: passes through {blocks}")
            compare(f"{options.top} chain {index}", own, report.get(index, []), errors)
            print(f"{options.top} chain {index}: {len(own)} flops traced, {length} reported, {inversions} inverters")
        lengths[index] = length
        inverters[index] = inversions
    for index, length in lengths.items():
        if length > options.max_length:
            errors.append(f"{options.top} chain {index}: {length} flops, at most {options.max_length}")
    missing = scan_flops(tracer.module) - chained
    if missing:
        errors.append(f"{options.top}: {len(missing)} scan flops on no chain, first {sorted(missing)[0]}")
    extra = set(report) - set(range(options.chains))
    if extra:
        errors.append(f"report names chains {sorted(extra)} beyond the {options.chains} ports")

    # BENCH PARAMETERS
    # Every flop drives its successor from QN, so a chain of L flops and I
    # inverters returns the pattern inverted when L + I is odd.
    with open(options.out, "w") as header:
        count = options.chains
        header.write(f"localparam int CHAINS = {count};\n")
        header.write(f"localparam int CYCLES = {max(lengths.values()) + options.cycles_beyond};\n")
        header.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(lengths[index]) for index in range(count)) + "};\n")
        header.write("localparam bit INVERT [CHAINS] = '{"
                     + ", ".join(str((lengths[index] + inverters[index]) % 2) for index in range(count)) + "};\n")

    # NAME CLASHES
    # Verilog keeps instances and nets in one name space, so Verilator rejects a
    # net named after an instance. The names are listed ahead of that error.
    for module in modules.values():
        clashes = sorted(module.nets & set(module.instances))
        if clashes:
            print(f"WARNING {module.name}: {len(clashes)} instances share a name with a net: {' '.join(clashes[:8])}")

    for error in errors:
        print(f"CHAIN ERROR {error}")
    if errors:
        print(f"chain trace: {len(errors)} errors")
        return 1
    print(f"chain trace: {options.chains} chains agree with the report, {len(chained)} own flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
