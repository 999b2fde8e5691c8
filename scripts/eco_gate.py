#!/usr/bin/env python3
# ============================================================================
# eco_gate.py: find the net of a register-level term in a netlist
# ============================================================================

import argparse
import itertools
import re
import sys


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty(paths, masters):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name not in masters or name in cells:
                continue
            body = block_at(text, match.end() - 1)
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            sequential = re.search(r'\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(', body) is not None
            cells[name] = (pins, sequential)
    return cells


def block_at(text, start):
    depth = 0
    for at in range(start, len(text)):
        if text[at] == '{':
            depth += 1
        elif text[at] == '}':
            depth -= 1
            if depth == 0:
                return text[start + 1:at]
    raise ValueError("unbalanced Liberty group")


# Liberty expressions: ! and ' negate, * or a space is AND, ^ is XOR, + or |
# is OR
def evaluate(expression, values):
    tokens = re.findall(r"\w+|[!'*+^|&()]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == '!':
            value = 1 - primary()
        elif token == '(':
            value = disjunction()
            if take() != ')':
                raise ValueError(f"cannot read {expression}")
        elif token in ('0', '1'):
            value = int(token)
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def conjunction():
        value = primary()
        while peek() not in (None, ')', '+', '|', '^'):
            if peek() in ('*', '&'):
                take()
            value &= primary()
        return value

    def exclusive():
        value = conjunction()
        while peek() == '^':
            take()
            value ^= conjunction()
        return value

    def disjunction():
        value = exclusive()
        while peek() in ('+', '|'):
            take()
            value |= exclusive()
        return value

    result = disjunction()
    if peek() is not None:
        raise ValueError(f"cannot read {expression}")
    return result


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith('\\') else name


def read_netlist(path):
    text = open(path).read()
    instances = {}
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;', re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()\s]*)\s*\)', body):
            if net.strip():
                pins[pin] = unescape(net)
        instances[unescape(name)] = (master, pins)
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--input", action="append", required=True,
                        help="a name of the term for a register's output, such as 'f=u_return.in_flight'")
    parser.add_argument("--term", required=True, help="the term in Liberty's syntax over the names of --input")
    parser.add_argument("--load", action="append", required=True,
                        help="a register whose D input the term feeds")
    parser.add_argument("--gate-input", required=True, help="the register whose output gates the term")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    cells = read_liberty(args.liberty, {master for master, _ in instances.values()})

    drivers = {}
    loads = {}
    for name, (master, pins) in instances.items():
        cell_pins = cells.get(master, ({}, True))[0]
        for pin, net in pins.items():
            direction = cell_pins.get(pin, ("", None))[0]
            if direction == "output":
                drivers[net] = (name, pin)
            elif direction == "input":
                loads.setdefault(net, []).append((name, pin))

    def combinational(name):
        master = instances[name][0]
        return master in cells and not cells[master][1]

    def register(prefix):
        found = [name for name, (master, pins) in instances.items()
                 if name.split('$')[0] == prefix and master in cells and cells[master][1]]
        if len(found) != 1:
            sys.exit(f"eco_gate: {len(found)} registers named {prefix}")
        pins = instances[found[0]][1]
        outputs = [pins[pin] for pin, (direction, _) in cells[instances[found[0]][0]][0].items()
                   if direction == "output" and pin in pins]
        if len(outputs) != 1:
            sys.exit(f"eco_gate: register {found[0]} has {len(outputs)} outputs")
        return found[0], outputs[0]

    # Term inputs
    names = {}
    for word in args.input:
        name, prefix = word.split('=', 1)
        names[name] = register(prefix)[1]
    support_wanted = set(names.values())

    # Fan-in cone of each load register's D input
    cone = set()
    stack = []
    load_registers = []
    for prefix in args.load:
        name, _ = register(prefix)
        load_registers.append(name)
        stack.append(instances[name][1]["D"])
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        driver = drivers.get(net)
        if driver and combinational(driver[0]):
            master, pins = instances[driver[0]]
            for pin, (direction, _) in cells[master][0].items():
                if direction == "input" and pin in pins:
                    stack.append(pins[pin])

    # Support and function of each net in the cone
    support = {}

    def support_of(net):
        if net in support:
            return support[net]
        driver = drivers.get(net)
        if not driver or not combinational(driver[0]):
            support[net] = frozenset([net])
        else:
            master, pins = instances[driver[0]]
            inputs = [pins[pin] for pin, (direction, _) in cells[master][0].items()
                      if direction == "input" and pin in pins]
            support[net] = frozenset().union(*[support_of(each) for each in inputs]) if inputs else frozenset()
        return support[net]

    def value_of(net, values, memo):
        if net in values:
            return values[net]
        if net not in memo:
            name, pin = drivers[net]
            master, pins = instances[name]
            function = cells[master][0][pin][1]
            inputs = {each: value_of(pins[each], values, memo)
                      for each, (direction, _) in cells[master][0].items() if direction == "input" and each in pins}
            memo[net] = evaluate(function, inputs)
        return memo[net]

    order = sorted(names)

    def matches(net, inverted):
        if support_of(net) != support_wanted:
            return False
        for bits in itertools.product((0, 1), repeat=len(order)):
            wanted = evaluate(args.term, dict(zip(order, bits))) ^ inverted
            values = {names[name]: bit for name, bit in zip(order, bits)}
            if value_of(net, values, {}) != wanted:
                return False
        return True

    # Nets of the term and of its complement, through buffers and inverters
    polarity = {}
    for net in cone:
        if matches(net, 0):
            polarity[net] = 1
        elif matches(net, 1):
            polarity[net] = -1
    if 1 not in polarity.values():
        sys.exit("eco_gate: no net in the load registers' cones carries the term")

    def output_net(name):
        master, pins = instances[name]
        outputs = [pins[pin] for pin, (direction, _) in cells.get(master, ({}, True))[0].items()
                   if direction == "output" and pin in pins]
        return outputs[0] if len(outputs) == 1 else None

    # The nets where the term leaves its own buffers and inverters
    frontier = []
    for net in sorted(polarity):
        outside = [(name, pin) for name, pin in loads.get(net, [])
                   if not (combinational(name) and output_net(name) in polarity)]
        if not outside:
            continue
        if polarity[net] < 0:
            sys.exit(f"eco_gate: the complement of the term on {net} feeds {outside[0][0]}/{outside[0][1]}")
        frontier.append((net, outside))

    # Every load must lie in a load register's cone
    for net, outside in frontier:
        for name, pin in outside:
            master, pins = instances[name]
            if not combinational(name) or output_net(name) not in cone:
                sys.exit(f"eco_gate: net {net} also feeds {name}/{pin}, outside the load registers' cones")

    # The nets that the term's own logic drives, ahead of any buffer or
    # inverter, carry it to every load
    roots = []
    for net in sorted(polarity):
        driver = drivers.get(net)
        master, pins = instances[driver[0]]
        inputs = [pins[pin] for pin, (direction, _) in cells[master][0].items() if direction == "input" and pin in pins]
        if not any(each in polarity for each in inputs):
            if polarity[net] < 0:
                sys.exit(f"eco_gate: the term's logic drives only its complement, on {net}")
            roots.append((net, loads.get(net, [])))

    gate_name, gate_net = register(args.gate_input)
    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/eco_gate.py from {args.netlist}\n")
        out.write(f"# term {args.term} of {' '.join(args.input)}\n")
        out.write(f"# loads {' '.join(load_registers)}\n")
        out.write(f"gate_input {gate_net} {gate_name}\n")
        for option, nets in (("root", roots), ("loads", frontier)):
            for net, outside in nets:
                out.write(f"net {option} {net} {len(outside)}\n")
                for name, pin in outside:
                    out.write(f"load {net} {name} {pin}\n")
    print(f"eco_gate: {len(polarity)} nets carry the term or its complement;",
          "from its logic", ", ".join(f"{net} ({len(outside)} loads)" for net, outside in roots) + ";",
          "to its loads", ", ".join(f"{net} ({len(outside)} loads)" for net, outside in frontier))


if __name__ == "__main__":
    main()
