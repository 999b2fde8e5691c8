#!/usr/bin/env python3
# ============================================================================
# eco_cone.py: fan-in cones of changed registers for an ECO
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
SUFFIX = re.compile(r"\$_\w+_$")
LIB_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
LIB_PIN = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)")
LIB_DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty and netlist readers
# ----------------------------------------------------------------------------

def output_pins(liberty_paths):
    outputs = {}
    for path in liberty_paths:
        cell = pin = None
        for line in Path(path).read_text().splitlines():
            match = LIB_CELL.match(line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = LIB_PIN.match(line)
            if match:
                pin = match.group(1)
                continue
            match = LIB_DIRECTION.match(line)
            if match and cell and pin and match.group(1) == "output":
                outputs[cell].add(pin)
    return outputs


def plain(name):
    name = name[1:] if name.startswith("\\") else name
    return name.replace("\\", "")


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    instances = {}
    assigns = {}
    ports = set()
    position = 0
    keywords = {"module", "endmodule", "wire", "input", "output", "inout", "supply0", "supply1"}
    while position < len(tokens):
        word = tokens[position]
        if word in ("input", "output", "inout", "wire", "module"):
            end = tokens.index(";", position)
            if word in ("input", "output", "inout"):
                names = [plain(item) for item in tokens[position + 1:end] if item not in "[]:," and not item.isdigit()]
                ports.update(names)
            position = end + 1
            continue
        if word == "assign":
            end = tokens.index(";", position)
            equal = tokens.index("=", position)
            assigns[net_name(tokens[position + 1:equal])] = net_name(tokens[equal + 1:end])
            position = end + 1
            continue
        if word == "endmodule" or word in keywords:
            position += 1
            continue
        # cell instance: master name ( .PIN(net), ... );
        master, name = word, plain(tokens[position + 1])
        if tokens[position + 2] != "(":
            raise Failure(f"cannot read the netlist near {master} {name}")
        end = tokens.index(";", position)
        body = tokens[position + 3:end - 1]
        pins = {}
        index = 0
        while index < len(body):
            if body[index] == ".":
                pin = body[index + 1]
                close = index + 3
                depth = 1
                while depth:
                    if body[close] == "(":
                        depth += 1
                    elif body[close] == ")":
                        depth -= 1
                    close += 1
                pins[pin] = net_name(body[index + 3:close - 1])
                index = close
            else:
                index += 1
        instances[name] = (master, pins)
        position = end + 1
    return instances, assigns, ports


def net_name(words):
    if not words:
        return None
    if len(words) == 1:
        word = words[0]
        if re.match(r"\d+'[bB][01]$", word):
            return "const:" + word[-1]
        return plain(word)
    if len(words) == 4 and words[1] == "[" and words[3] == "]":
        return f"{plain(words[0])}[{words[2]}]"
    # Concatenations reach only block pins, which no cone enters
    return "concat:" + "".join(words)


def base(name):
    return SUFFIX.sub("", name)


# ----------------------------------------------------------------------------
# Cone
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the fan-in cones of changed registers of a new netlist, "
                                     "with their inputs named by the registers of the old one.")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--old", required=True, help="netlist of the database that the ECO edits")
    parser.add_argument("--liberty", required=True, action="append", help="Liberty file of the cells")
    parser.add_argument("--register", required=True, action="append",
                        help="changed register, by its name without the synthesis suffix")
    parser.add_argument("--block", action="append", default=[], help="master of a hardened block")
    parser.add_argument("--prefix", default="eco1_", help="prefix of the copied cells and nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        outputs = output_pins(args.liberty)
        new_cells, assigns, ports = read_netlist(args.new)
        old_cells, _, _ = read_netlist(args.old)
    except (Failure, OSError, ValueError) as error:
        print(f"eco_cone: cannot run: {error}")
        return 2

    blocks = set(args.block)
    drivers = {}
    for name, (master, pins) in new_cells.items():
        if master not in outputs:
            print(f"eco_cone: cannot run: no Liberty cell {master}")
            return 2
        for pin, net in pins.items():
            if pin not in outputs[master] or not net:
                continue
            if net.startswith("concat:"):
                bits = [plain(word) for word in re.findall(r"\\\S+|[\w$.\[\]]+", net[len("concat:"):])]
                for index, bit in enumerate(bits):
                    drivers[bit] = (name, f"{pin}[{len(bits) - 1 - index}]")
            else:
                drivers[net] = (name, pin)

    flops = {name for name, (master, _) in new_cells.items() if re.search(r"_s?df\w+_\d+$", master)}
    old_flops = {base(name): name for name, (master, _) in old_cells.items() if re.search(r"_s?df\w+_\d+$", master)}
    new_flops = {base(name): name for name in flops}
    roots = []
    for register in args.register:
        if register not in new_flops:
            print(f"eco_cone: FAIL, no register {register} in {args.new}")
            return 1
        roots.append(register)

    lines = [f"# Generated by scripts/eco_cone.py from {args.new} against {args.old}"]
    copied = {}
    boundary = {}

    def source(net):
        while net in assigns:
            net = assigns[net]
        if net is None:
            raise Failure("an unconnected input in a cone")
        if net.startswith("const:"):
            return net
        if net.startswith("concat:"):
            raise Failure(f"a cone reaches the concatenation {net}")
        if net in boundary:
            return boundary[net]
        if net not in drivers:
            if net in ports:
                boundary[net] = f"port:{net}"
                return boundary[net]
            raise Failure(f"the net {net} has no driver")
        cell, pin = drivers[net]
        master, pins = new_cells[cell]
        if master in blocks:
            if cell not in old_cells:
                raise Failure(f"the block {cell} is not in the old netlist")
            boundary[net] = f"old:{cell}:{pin}"
            return boundary[net]
        if cell in flops:
            register = base(cell)
            if register in roots and register not in old_flops:
                boundary[net] = f"new:{register}:{pin}"
            elif register in old_flops:
                boundary[net] = f"old:{old_flops[register]}:{pin}"
            else:
                raise Failure(f"the register {register} of a cone is not in the old netlist")
            return boundary[net]
        if cell not in copied:
            copied[cell] = f"{args.prefix}{len(copied)}"
            inputs = {pin_name: source(pin_net) for pin_name, pin_net in sorted(pins.items())
                      if pin_name not in outputs[master]}
            lines.append(f"cell {copied[cell]} {master}")
            for pin_name, spec in inputs.items():
                lines.append(f"input {copied[cell]} {pin_name} {spec}")
        boundary[net] = f"cell:{copied[cell]}:{pin}"
        return boundary[net]

    try:
        for register in roots:
            cell = new_flops[register]
            master, pins = new_cells[cell]
            spec = source(pins["D"])
            old = old_flops.get(register, "-")
            lines.append(f"register {register} {old} {master} D {spec}")
    except Failure as error:
        print(f"eco_cone: FAIL, {error}")
        return 1

    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"eco_cone: {len(copied)} cells in the cones of {len(roots)} registers, "
          f"{sum(1 for spec in boundary.values() if not spec.startswith('cell:'))} inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
