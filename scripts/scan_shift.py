#!/usr/bin/env python3
# ============================================================================
# scan_shift.py: trace and flush the scan chains of a netlist
# ============================================================================

import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

PATTERN_BITS = 256
PERIOD_NS = 20

PASS_THROUGH = re.compile(r"_(buf|inv|dlygate\w*)_\d+$")
INVERTING = re.compile(r"_inv_\d+$")
PLAIN_FLOP = re.compile(r"_df\w+_\d+$")


class Missing(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # name -> (direction, msb, lsb) or (direction, None, None)
        self.order = []
        self.buses = {}      # declared name -> (msb, lsb)
        self.instances = []  # (cell, name, {pin bit: net})
        self.assigns = []

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise ValueError("unexpected end of netlist")
        if expected is not None and token != expected:
            raise ValueError(f"expected '{expected}', found '{token}' at token {self.at}")
        self.at += 1
        return token

    def range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            width = int(token.split("'")[0])
            return [token] * width
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{token}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{token}[{first}]"]
        if token in module.buses:
            msb, lsb = module.buses[token]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
        return [token]


def read_netlists(paths):
    modules = {}
    for path in paths:
        reader = Reader(tokens_of(Path(path).read_text()))
        while reader.peek() is not None:
            if reader.take() != "module":
                continue
            module = Module(reader.take())
            body = []
            while reader.peek() != "endmodule":
                body.append(reader.take())
            reader.take("endmodule")
            parse_module(module, body)
            modules[module.name] = module
    return modules


def parse_module(module, body):
    reader = Reader(body)
    if reader.peek() == "(":
        while reader.take() != ")":
            pass
    reader.take(";")

    # Declarations come first, so bus widths are known for the instances.
    statements = []
    while reader.peek() is not None:
        start = reader.at
        depth = 0
        while True:
            token = reader.take()
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            elif token == ";" and depth == 0:
                break
        statements.append(body[start:reader.at])

    for statement in statements:
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire"):
            parts = Reader(statement[1:])
            msb, lsb = parts.range()
            while parts.peek() not in (";", None):
                name = parts.take()
                if name == ",":
                    continue
                if msb is not None:
                    module.buses[name] = (msb, lsb)
                if keyword != "wire":
                    module.ports[name] = (keyword, msb, lsb)
                    module.order.append(name)

    for statement in statements:
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire"):
            continue
        parts = Reader(statement)
        if keyword == "assign":
            parts.take()
            left = parts.expression(module)
            parts.take("=")
            right = parts.expression(module)
            module.assigns += list(zip(left, right))
            continue
        cell = parts.take()
        if parts.peek() == "#":
            parts.take()
            depth = 0
            while True:
                token = parts.take()
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
        name = parts.take()
        parts.take("(")
        pins = {}
        while parts.peek() != ")":
            if parts.peek() == ",":
                parts.take()
                continue
            parts.take(".")
            pin = parts.take()
            parts.take("(")
            bits = [] if parts.peek() == ")" else parts.expression(module)
            parts.take(")")
            pins[pin] = bits
        module.instances.append((cell, name, pins))


# ----------------------------------------------------------------------------
# Cell pins
# ----------------------------------------------------------------------------

def cell_directions(model_files):
    directions = {}
    for path in model_files:
        current = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*module\s+(\S+?)\s*\(", line)
            if found:
                current = directions.setdefault(found.group(1), {})
                continue
            found = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", line)
            if found and current is not None:
                direction, _, msb, lsb, names = found.groups()
                for pin in names.split(","):
                    if msb is None:
                        current[pin.strip()] = (direction, [pin.strip()])
                    else:
                        step = -1 if int(msb) >= int(lsb) else 1
                        bits = [f"{pin.strip()}[{index}]" for index in range(int(msb), int(lsb) + step, step)]
                        current[pin.strip()] = (direction, bits)
    return directions


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Graph:
    def __init__(self, module, modules, directions):
        self.module = module
        self.modules = modules
        self.directions = directions
        self.alias = {}
        for left, right in module.assigns:
            self.join(left, right)

        self.loads = defaultdict(list)
        self.drivers = {}
        for index, (cell, name, pins) in enumerate(module.instances):
            child = modules.get(cell)
            for pin, bits in pins.items():
                if not bits:
                    continue
                if child is not None:
                    if pin not in child.ports:
                        raise ValueError(f"{name}: {cell} has no port {pin}")
                    direction = child.ports[pin][0]
                    pin_bits = child.port_bits(pin)
                elif cell in directions:
                    if pin not in directions[cell]:
                        raise ValueError(f"{name}: {cell} has no pin {pin}")
                    direction, pin_bits = directions[cell][pin]
                else:
                    raise Missing(f"no model of cell {cell} (instance {name})")
                if len(bits) != len(pin_bits):
                    raise ValueError(f"{name}.{pin}: {len(bits)} bits for {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, bits):
                    net = self.find(net)
                    if direction == "output":
                        self.drivers[net] = (index, pin_bit)
                    else:
                        self.loads[net].append((index, pin_bit))
        self.port_nets = {}
        for port in module.order:
            for bit in module.port_bits(port):
                self.port_nets[bit] = self.find(bit)
        self.output_ports = defaultdict(list)
        for port in module.order:
            if module.ports[port][0] == "output":
                for bit in module.port_bits(port):
                    self.output_ports[self.find(bit)].append(bit)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def net_of(self, index, pin_bit):
        cell, name, pins = self.module.instances[index]
        pin = pin_bit.split("[")[0]
        child = self.modules.get(cell)
        bits = child.port_bits(pin) if child is not None else self.directions[cell][pin][1]
        return self.find(pins[pin][bits.index(pin_bit)])


def plain_name(name):
    return name.lstrip("\\")


def is_scan_flop(pins):
    return "SCD" in pins and "SCE" in pins


def is_latch(cell, pins):
    return ("GATE_N" in pins or "GATE" in pins) and "D" in pins and "GCLK" not in pins


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

class Chain:
    def __init__(self):
        self.flops = 0
        self.members = []
        self.latches = 0
        self.inverted = False
        self.segments = []
        self.end = None


def next_links(graph, net):
    """Chain pins reached from a net through buffers and inverters."""
    found = []
    seen = set()
    stack = [(net, False)]
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for bit in graph.output_ports.get(net, []):
            if bit.startswith("scan_out["):
                found.append(("port", bit, inverted))
        for index, pin_bit in graph.loads.get(net, []):
            cell, name, pins = graph.module.instances[index]
            if cell in graph.modules:
                if pin_bit.startswith("scan_in["):
                    found.append(("block", (index, pin_bit), inverted))
            elif is_scan_flop(pins):
                if pin_bit == "SCD":
                    found.append(("flop", index, inverted))
            elif is_latch(cell, pins):
                if pin_bit == "D":
                    found.append(("latch", index, inverted))
            elif PASS_THROUGH.search(cell) and len(pins) == 2:
                output = [pin for pin in pins if pin != pin_bit][0]
                stack.append((graph.net_of(index, output), inverted ^ bool(INVERTING.search(cell))))
    return found


def trace(graphs, module_name, bit, cache):
    key = (module_name, bit)
    if key in cache:
        return cache[key]
    graph = graphs[module_name]
    chain = Chain()
    net = graph.port_nets[bit]
    last = bit
    visited = set()
    while True:
        links = next_links(graph, net)
        if not links:
            chain.end = f"stops after {chain.flops} flops, at the output of {last}"
            break
        if len(links) > 1:
            places = ", ".join(describe(graph, link) for link in links)
            chain.end = f"forks after {chain.flops} flops, at the output of {last} to {places}"
            break
        kind, target, inverted = links[0]
        chain.inverted ^= inverted
        if kind == "port":
            chain.end = target
            break
        if kind == "block":
            index, pin_bit = target
            cell, name, _ = graph.module.instances[index]
            inner = trace(graphs, cell, pin_bit, cache)
            if not inner.end.startswith("scan_out["):
                chain.end = f"{name}: {inner.end}"
                break
            chain.flops += inner.flops
            chain.members += [f"{plain_name(name)}/{member}" for member in inner.members]
            chain.latches += inner.latches
            chain.inverted ^= inner.inverted
            chain.segments.append((name, inner.flops))
            net = graph.net_of(index, inner.end)
            last = f"{name}.{inner.end}"
            continue
        if target in visited:
            chain.end = f"loops back at {graph.module.instances[target][1]}"
            break
        visited.add(target)
        if kind == "flop":
            chain.flops += 1
            chain.members.append(plain_name(graph.module.instances[target][1]))
        else:
            chain.latches += 1
        net = graph.net_of(target, "Q")
        last = graph.module.instances[target][1]
    cache[key] = chain
    return chain


def describe(graph, link):
    kind, target, _ = link
    if kind == "port":
        return f"port {target}"
    if kind == "block":
        return f"{graph.module.instances[target[0]][1]}.{target[1]}"
    return f"{kind} {graph.module.instances[target][1]}"


def count_flops(graphs, module_name):
    """Scan flops and plain flops below a module."""
    scan = plain = 0
    for cell, name, pins in graphs[module_name].module.instances:
        if cell in graphs:
            inner_scan, inner_plain = count_flops(graphs, cell)
            scan += inner_scan
            plain += inner_plain
        elif is_scan_flop(pins):
            scan += 1
        elif PLAIN_FLOP.search(cell):
            plain += 1
    return scan, plain


# ----------------------------------------------------------------------------
# Chain contents
# ----------------------------------------------------------------------------

def clocked_flops(graphs, module_name, bit, cache):
    """Scan flops whose clock pin a port bit reaches through buffers,
    inverters, clock gates and blocks, by hierarchical name."""
    key = (module_name, bit)
    if key in cache:
        return cache[key]
    graph = graphs[module_name]
    found = set()
    seen = set()
    stack = [graph.port_nets[bit]]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for index, pin_bit in graph.loads.get(net, []):
            cell, name, pins = graph.module.instances[index]
            name = plain_name(name)
            if cell in graph.modules:
                found |= {f"{name}/{flop}" for flop in clocked_flops(graphs, cell, pin_bit, cache)}
            elif is_scan_flop(pins):
                if pin_bit == "CLK":
                    found.add(name)
            elif "GCLK" in pins and pin_bit == "CLK":
                stack.append(graph.net_of(index, "GCLK"))
            elif PASS_THROUGH.search(cell) and len(pins) == 2:
                output = [pin for pin in pins if pin != pin_bit][0]
                stack.append(graph.net_of(index, output))
    cache[key] = found
    return found


def chain_range(word, chains):
    """Chain indices of 'N' or 'FIRST-LAST'."""
    found = re.fullmatch(r"(\d+)(?:-(\d+))?", word)
    if not found:
        raise ValueError(f"'{word}' is not a chain or a range of chains")
    first = int(found.group(1))
    last = int(found.group(2) or first)
    if not first <= last < chains:
        raise ValueError(f"chains {word} are not within 0-{chains - 1}")
    return list(range(first, last + 1))


def chain_label(bits):
    return f"chain {bits[0]}" if len(bits) == 1 else f"chains {bits[0]}-{bits[-1]}"


def register_of(instance):
    """Instance name without the synthesis suffix of its cell."""
    return instance.split("$")[0]


def check_contents(args, graphs, chains):
    """Clock, register and balance rules of the chains. Returns the failure
    lines and the pass lines."""
    failures = []
    passes = []
    owner = {member: bit for bit, chain in enumerate(chains) for member in chain.members}
    cache = {}
    for word in args.clock_chain:
        found = re.fullmatch(r"([\d-]+):(\w+)", word)
        if not found:
            raise ValueError(f"--clock-chain {word} is not CHAINS:CLOCK")
        bits = chain_range(found.group(1), args.chains)
        clock = found.group(2)
        if clock not in graphs[args.top].port_nets:
            raise ValueError(f"--clock-chain {word}: {args.top} has no port {clock}")
        clocked = clocked_flops(graphs, args.top, clock, cache)
        if not clocked:
            raise ValueError(f"--clock-chain {word}: {clock} reaches no scan flop")
        held = {member for bit in bits for member in chains[bit].members}
        label = chain_label(bits)
        off = sorted(clocked - held)
        foreign = sorted(held - clocked)
        if off:
            failures.append(f"{label}: FAIL, {len(off)} of the {len(clocked)} {clock} scan flops not on "
                            f"{'it' if len(bits) == 1 else 'them'}, such as {off[0]}")
        if foreign:
            failures.append(f"{label}: FAIL, {len(foreign)} flops not clocked by {clock}, such as {foreign[0]}")
        passes.append(f"{label}: PASS, exactly the {len(clocked)} {clock} scan flops")

    for word in args.on_chain:
        found = re.fullmatch(r"(\d+):(\S+)", word)
        if not found or int(found.group(1)) >= args.chains:
            raise ValueError(f"--on-chain {word} is not CHAIN:REGISTER with a chain below {args.chains}")
        bit = int(found.group(1))
        register = found.group(2)
        places = sorted({index for member, index in owner.items() if register in (member, register_of(member))})
        if places == [bit]:
            passes.append(f"chain {bit}: PASS, {register} on it")
        elif places:
            failures.append(f"chain {bit}: FAIL, {register} on chain {', '.join(map(str, places))} instead")
        else:
            failures.append(f"chain {bit}: FAIL, {register} not on it")

    for word in args.spread:
        found = re.fullmatch(r"([\d-]+):(\d+)", word)
        if not found:
            raise ValueError(f"--spread {word} is not CHAINS:FLOPS")
        bits = chain_range(found.group(1), args.chains)
        limit = int(found.group(2))
        lengths = [chains[bit].flops for bit in bits]
        spread = max(lengths) - min(lengths)
        text = f"{min(lengths)} to {max(lengths)} flops, spread {spread}, at most {limit}"
        if spread > limit:
            failures.append(f"{chain_label(bits)}: FAIL, {text}")
        else:
            passes.append(f"{chain_label(bits)}: PASS, {text}")
    return failures, passes


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def write_bench(folder, top, chains, cycles):
    clocks = [port for port in top.order if top.ports[port][0] == "input" and port.endswith("clk")]
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for clock in clocks:
        lines.append(f"  logic {clock};")
    width = len(chains)
    lines += [
        f"  logic [{width - 1}:0] scan_in;",
        f"  wire  [{width - 1}:0] scan_out;",
        f"  logic [{width - 1}:0] pattern [{cycles}];",
        "  integer trace;",
        "",
        f"  {top.name} dut (",
    ]
    connections = []
    for port in top.order:
        direction = top.ports[port][0]
        if port in clocks or port in ("scan_in", "scan_out"):
            value = port
        elif direction != "input":
            value = ""
        elif port in ("scan_en", "test_mode") or port.endswith("rst_n"):
            value = "'1"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    clocks_high = " ".join(f"{clock} = 1'b1;" for clock in clocks)
    clocks_low = " ".join(f"{clock} = 1'b0;" for clock in clocks)
    half = PERIOD_NS // 2
    lines += [
        "  );",
        "",
        "  // The clocks fall once before the first shift, so that every clock gate",
        "  // has latched its test enable. Inputs change after the falling edge, and",
        "  // the outputs are read a quarter period before the rising edge, once the",
        "  // lockup latches have passed the last flops' values.",
        "  initial begin",
        "    $readmemb(\"pattern.mem\", pattern);",
        "    trace = $fopen(\"trace.txt\", \"w\");",
        f"    {clocks_high}",
        f"    #{half} {clocks_low}",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      scan_in = pattern[cycle];",
        f"      #{half // 2} $fwrite(trace, \"%b %b\\n\", scan_in, scan_out);",
        f"      #{half - half // 2} {clocks_high}",
        f"      #{half} {clocks_low}",
        "    end",
        "    $fclose(trace);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    (folder / "scan_shift_tb.sv").write_text("\n".join(lines) + "\n")


def write_pattern(folder, width, cycles, seed):
    generator = random.Random(seed)
    rows = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    text = "".join("".join(str(row[chain]) for chain in reversed(range(width))) + "\n" for row in rows)
    (folder / "pattern.mem").write_text(text)
    return rows


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def read_trace(path, width, cycles):
    if not path.exists():
        raise Missing(f"the simulation wrote no {path}")
    outputs = []
    for line in path.read_text().split("\n"):
        if not line.strip():
            continue
        _, seen = line.split()
        if len(seen) != width:
            raise Missing(f"unreadable trace line '{line}'")
        outputs.append([seen[width - 1 - chain] for chain in range(width)])
    if len(outputs) != cycles:
        raise Missing(f"the trace holds {len(outputs)} cycles of {cycles}")
    return outputs


def arrival(rows, outputs, chain, inverted):
    """Shift count after which the pattern appears unchanged, or None."""
    cycles = len(rows)
    for delay in range(1, cycles - PATTERN_BITS + 1):
        if all(outputs[cycle][chain] == str(rows[cycle - delay][chain] ^ inverted)
               for cycle in range(delay, delay + PATTERN_BITS)):
            return delay
    return None


# ----------------------------------------------------------------------------
# Expected lengths
# ----------------------------------------------------------------------------

def expected_lengths(args, modules, directions):
    """Each chain's expected flops, the reference's count and the change, or
    an empty list without a reference."""
    changes = {}
    for word in args.longer:
        found = re.fullmatch(r"(\d+):(-?\d+)", word)
        if not found or int(found.group(1)) >= args.chains:
            raise ValueError(f"--longer {word} is not CHAIN:FLOPS with a chain below {args.chains}")
        changes[int(found.group(1))] = int(found.group(2))
    if not args.reference:
        if changes:
            raise ValueError("--longer needs a --reference")
        return []
    for path in args.reference:
        if not Path(path).is_file():
            raise Missing(f"missing reference {path}")
    reference = dict(modules)
    reference.update(read_netlists(args.reference))
    if args.top not in reference:
        raise Missing(f"no module {args.top} in the reference")
    graphs = {name: Graph(module, reference, directions) for name, module in reference.items()}
    cache = {}
    expected = []
    for bit in range(args.chains):
        chain = trace(graphs, args.top, f"scan_in[{bit}]", cache)
        if chain.end != f"scan_out[{bit}]":
            raise ValueError(f"chain {bit} of the reference is broken: scan_in[{bit}] {chain.end}")
        expected.append((chain.flops + changes.get(bit, 0), chain.flops, changes.get(bit, 0)))
    return expected


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and flush them in simulation.")
    parser.add_argument("--top", required=True, help="module whose chains are checked")
    parser.add_argument("--netlist", required=True, action="append", help="netlist file, repeated for each level")
    parser.add_argument("--models", required=True,
                        help="simulation arguments for the cell and macro models; the files among them give the pins")
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--sim", required=True, help="simulator command; files.f and --top follow")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reference", action="append", default=[],
                        help="netlist whose chains, traced the same way, give the expected lengths; "
                             "the modules that it lacks come from --netlist")
    parser.add_argument("--longer", action="append", default=[], metavar="CHAIN:FLOPS",
                        help="a chain expected that many flops longer than in the reference")
    parser.add_argument("--clock-chain", action="append", default=[], metavar="CHAINS:CLOCK",
                        help="chains (N or FIRST-LAST) that hold exactly the scan flops clocked from that port")
    parser.add_argument("--on-chain", action="append", default=[], metavar="CHAIN:REGISTER",
                        help="a register, named without the synthesis suffix, that must be on the chain")
    parser.add_argument("--spread", action="append", default=[], metavar="CHAINS:FLOPS",
                        help="most by which the lengths of the chains FIRST-LAST may differ")
    args = parser.parse_args()

    started = time.time()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("trace.txt", "sim.log"):
        (folder / stale).unlink(missing_ok=True)

    model_words = shlex.split(args.models)
    model_files = [Path(word) for word in model_words if word.endswith(".v")]
    try:
        for path in args.netlist + model_files:
            if not Path(path).is_file():
                raise Missing(f"missing input {path}")
        directions = cell_directions(model_files)
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise Missing(f"no module {args.top} in {' '.join(args.netlist)}")
        graphs = {name: Graph(module, modules, directions) for name, module in modules.items()}
        expected = expected_lengths(args, modules, directions)
    except (Missing, ValueError, OSError) as error:
        print(f"scan_shift: cannot run: {error}")
        return 2

    # Chains from the netlist
    top = modules[args.top]
    cache = {}
    chains = [trace(graphs, args.top, f"scan_in[{bit}]", cache) for bit in range(args.chains)]
    failed = False
    for bit, chain in enumerate(chains):
        if chain.end != f"scan_out[{bit}]":
            print(f"chain {bit}: FAIL, scan_in[{bit}] {chain.end}")
            failed = True
    if expected:
        for bit, chain in enumerate(chains):
            flops, reference, extra = expected[bit]
            if chain.flops != flops:
                more = f" + {extra}" if extra else ""
                print(f"chain {bit}: FAIL, {chain.flops} flops where {flops} are expected (reference {reference}{more})")
                failed = True
    contents = []
    if args.clock_chain or args.on_chain or args.spread:
        try:
            failures, contents = check_contents(args, graphs, chains)
        except ValueError as error:
            print(f"scan_shift: cannot run: {error}")
            return 2
        for line in failures:
            print(line)
            failed = True
    chained = sum(chain.flops for chain in chains)
    total, plain = count_flops(graphs, args.top)
    if chained != total:
        print(f"scan flops: FAIL, {chained} of {total} on the chains")
        failed = True
    if plain:
        print(f"scan flops: FAIL, {plain} flops without scan")
        failed = True
    if failed:
        return 1

    # Flush
    longest = max(chain.flops for chain in chains)
    cycles = longest + PATTERN_BITS + 8
    rows = write_pattern(folder, args.chains, cycles, args.seed)
    write_bench(folder, top, chains, cycles)
    words = [str(Path(word).resolve()) if word.endswith(".v") else word for word in model_words]
    words += [str(Path(path).resolve()) for path in args.netlist]
    words.append(str((folder / "scan_shift_tb.sv").resolve()))
    (folder / "files.f").write_text("".join(f"{word}\n" for word in words))
    command = shlex.split(args.sim) + ["-f", "files.f", "--top", "scan_shift_tb"]
    simulated = time.time()
    with open(folder / "sim.log", "w") as log:
        result = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    simulated = time.time() - simulated
    if result.returncode != 0:
        print(f"scan_shift: the simulation ended with {result.returncode}, see {folder / 'sim.log'}")
        return 2
    try:
        outputs = read_trace(folder / "trace.txt", args.chains, cycles)
    except (Missing, ValueError) as error:
        print(f"scan_shift: cannot judge: {error}")
        return 2

    for bit, chain in enumerate(chains):
        shifts = arrival(rows, outputs, bit, int(chain.inverted))
        parts = " + ".join(f"{name} {flops}" for name, flops in chain.segments)
        own = chain.flops - sum(flops for _, flops in chain.segments)
        layout = f" (own {own} + {parts})" if parts else ""
        polarity = ", inverted" if chain.inverted else ""
        if shifts == chain.flops:
            verdict = "PASS"
        else:
            verdict = "FAIL"
            failed = True
        seen = "never arrived" if shifts is None else f"arrived after {shifts} shifts"
        print(f"chain {bit}: {verdict} {chain.flops} flops{layout}, {chain.latches} latches{polarity}, "
              f"{PATTERN_BITS} bits {seen}")
    if expected:
        changes = "".join(f", chain {bit} {extra:+d}" for bit, (_, _, extra) in enumerate(expected) if extra)
        print(f"chain lengths: PASS, as in the reference{changes}")
    for line in contents:
        print(line)
    print(f"scan flops: {total}, all on the chains; {cycles} shifts simulated in {simulated:.0f} s, "
          f"{time.time() - started:.0f} s in all")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
