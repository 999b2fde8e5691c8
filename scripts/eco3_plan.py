#!/usr/bin/env python3
# ============================================================================
# eco3_plan.py: ECO 3's term, cut and tap points on a routed level
# ============================================================================
#
# Release 2.1 sets bit 10 of NODE_ID's read value, so that out_data[2] of a
# ring node takes D | T, with T the high byte of a read of address 0x0F:
#
#   A  address_q == 0x0F
#   H  in_valid_q & !in_start_q & framed & next_index == 2 & access_q & !write_q
#   T  A & H
#
# The script reads a netlist written from the routed DEF, with the DEF's
# net names, and the DEF itself, and plans the change before any edit:
#
# 1. Trace. Every net whose support lies inside the 15 packet registers is
#    evaluated over all 2^15 of their values at once (one bit of a Python
#    integer a value). The fan-in of out_data[2]'s D input is listed, with
#    the nets that carry A, H or T or their complements.
# 2. Layers. A net whose wiring has a shape or via above Metal4 can be
#    neither cut nor tapped, since its wiring must stay as it is.
# 3. Cut. Each input pin of the D cone, down to three gates, is a cut point
#    if its net passes the layer rule and the pin taking G ? K : old, for
#    a select G of T, A or H and a constant K, gives D | T in 3,072 lanes
#    of random values of the cone's inputs (a third of them at T = 1, a
#    third with the address at 0x0F). A select weaker than T serves where
#    the cone already gates the pin with the rest of T.
# 4. Term. The select, or its complement, is built from the
#    group's inv, nand2 and nor2, each kind at most once, on tapped nets that pass
#    the layer rule; a mux2 then gives the pin its new value. The fewest
#    gates win, then the shortest taps from the cut pin (to the nearest pin
#    or wire point of each tapped net), then the shallowest cut. A tapped
#    net must stay within the library's fanout limit of 8 with its new loads.
# 5. Groups. Spare groups whose needed gates are unused, nearest the cut
#    pin first. The round takes the first that routes clean.
#
# The plan fails, and no edit is made, if no cut point or no term serves.

import argparse
import itertools
import random
import re
import sys

REGISTERS = ["address_q[%d]" % bit for bit in range(8)] + \
    ["in_valid_q", "in_start_q", "framed", "next_index[0]", "next_index[1]", "access_q", "write_q"]
HIGH_LAYERS = {"Metal5", "TopMetal1", "TopMetal2", "Via4", "TopVia1", "TopVia2"}


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty and netlist
# ----------------------------------------------------------------------------

def block_at(text, start):
    depth = 0
    for at in range(start, len(text)):
        if text[at] == '{':
            depth += 1
        elif text[at] == '}':
            depth -= 1
            if depth == 0:
                return text[start + 1:at]
    raise Failure("unbalanced Liberty group")


def read_liberty(path, masters):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if name not in masters:
            continue
        body = block_at(text, match.end() - 1)
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = block_at(body, pin.end() - 1)
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
        sequential = re.search(r'\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(', body) is not None
        cells[name] = (pins, sequential)
    return cells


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


def def_name(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# DEF: placements and the layers of each net's wiring
# ----------------------------------------------------------------------------

def read_via_layers(tech_lef, def_text):
    layers = {}
    text = open(tech_lef).read()
    for match in re.finditer(r'^VIA\s+(\S+).*?^END\s+\1', text, re.S | re.M):
        layers[match.group(1)] = set(re.findall(r'^\s*LAYER\s+(\S+)\s*;', match.group(0), re.M))
    section = re.search(r'^VIAS\s+\d+\s*;(.*?)^END VIAS', def_text, re.S | re.M)
    if section:
        for entry in section.group(1).split(';'):
            name = re.search(r'-\s+(\S+)', entry)
            if not name:
                continue
            found = re.search(r'\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)', entry)
            if found:
                layers[name.group(1)] = set(found.groups())
            else:
                layers[name.group(1)] = set(re.findall(r'\+\s*(?:RECT|POLYGON)\s+(\S+)', entry))
    return layers


def read_def(path, tech_lef):
    text = open(path).read()
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M).group(1))
    via_layers = read_via_layers(tech_lef, text)
    places = {}
    section = re.search(r'^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS', text, re.S | re.M).group(1)
    for entry in section.split(';'):
        match = re.search(r'-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', entry, re.S)
        if match:
            places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units,
                                                        int(match.group(4)) / units)
    net_layers = {}
    wire_points = {}
    section = re.search(r'^NETS\s+\d+\s*;(.*?)^END NETS', text, re.S | re.M).group(1)
    for entry in section.split(';\n'):
        match = re.search(r'-\s+(\S+)', entry)
        if not match:
            continue
        used = set()
        for token in re.findall(r'(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)', entry):
            used.add(token)
        for token in re.findall(r'\)\s+([A-Za-z]\w*)', entry):
            if token in via_layers:
                used |= via_layers[token]
        name = match.group(1).replace("\\", "")
        net_layers[name] = used
        wire_points[name] = [(int(x) / units, int(y) / units)
                             for x, y in re.findall(r'\(\s*(-?\d+)\s+(-?\d+)', entry.split('+', 1)[-1])]
    return units, places, net_layers, wire_points


# ----------------------------------------------------------------------------
# Bit-parallel Liberty functions
# ----------------------------------------------------------------------------

def evaluate(expression, values, mask):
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
            value = mask ^ primary()
        elif token == '(':
            value = disjunction()
            if take() != ')':
                raise Failure(f"cannot read {expression}")
        elif token == '0':
            value = 0
        elif token == '1':
            value = mask
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = mask ^ value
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
        raise Failure(f"cannot read {expression}")
    return result


def variable(index, count):
    value = 0
    for assignment in range(1 << count):
        if assignment >> index & 1:
            value |= 1 << assignment
    return value


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

def plan(args):
    instances = read_netlist(args.netlist)
    cells = read_liberty(args.liberty, {master for master, _ in instances.values()})
    units, places, net_layers, wire_points = read_def(args.def_file, args.tech_lef)
    drivers = {}
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            direction = cells.get(master, ({}, True))[0].get(pin, ("", None))[0]
            if direction == "output":
                drivers[net] = (name, pin)
            elif direction == "input":
                loads.setdefault(net, []).append((name, pin))

    def combinational(name):
        master = instances[name][0]
        return master in cells and not cells[master][1]

    def register(short):
        prefix = f"{args.node}.{short}"
        found = [name for name, (master, _) in instances.items()
                 if name.split('$')[0] == prefix and master in cells and cells[master][1]]
        if len(found) != 1:
            raise Failure(f"{len(found)} registers named {prefix}")
        return found[0]

    def where(name):
        if name not in places:
            raise Failure(f"{name} is not placed in {args.def_file}")
        return places[name][1:]

    def high(net):
        if net not in net_layers:
            raise Failure(f"net {net} is not in {args.def_file}")
        return sorted(net_layers[net] & HIGH_LAYERS)

    # --- 1. Trace --------------------------------------------------------------
    count = len(REGISTERS)
    mask = (1 << (1 << count)) - 1
    known = {}
    register_nets = {}
    for index, short in enumerate(REGISTERS):
        name = register(short)
        net = instances[name][1].get("Q")
        if net is None:
            raise Failure(f"register {name} has no Q")
        register_nets[short] = (name, net)
        known[net] = variable(index, count)
    frontier = list(known)
    while frontier:
        next_frontier = []
        for net in frontier:
            for name, _ in loads.get(net, []):
                master, pins = instances[name]
                cell_pins, sequential = cells.get(master, ({}, True))
                if sequential:
                    continue
                inputs = {pin: pins[pin] for pin, (direction, _) in cell_pins.items()
                          if direction == "input" and pin in pins}
                if not all(each in known for each in inputs.values()):
                    continue
                for pin, (direction, function) in cell_pins.items():
                    if direction != "output" or pin not in pins or pins[pin] in known or function is None:
                        continue
                    known[pins[pin]] = evaluate(function, {p: known[n] for p, n in inputs.items()}, mask)
                    next_frontier.append(pins[pin])
        frontier = next_frontier

    var = {short: known[register_nets[short][1]] for short in REGISTERS}
    address = mask
    for bit in range(8):
        address &= var[f"address_q[{bit}]"] if (0x0F >> bit) & 1 else mask ^ var[f"address_q[{bit}]"]
    high_byte = var["in_valid_q"] & (mask ^ var["in_start_q"]) & var["framed"] & var["next_index[1]"] \
        & (mask ^ var["next_index[0]"]) & var["access_q"] & (mask ^ var["write_q"])
    term = address & high_byte
    not_term = mask ^ term
    labels = {"A": address, "H": high_byte, "T": term}

    lines = [f"# Generated by scripts/eco3_plan.py from {args.netlist} and {args.def_file}",
             f"# node {args.node}: {len(known)} nets have support inside the 15 packet registers"]
    for short in REGISTERS:
        lines.append(f"# register {short}: {register_nets[short][0]} drives {register_nets[short][1]}")
    for net, value in sorted(known.items()):
        for label, wanted in labels.items():
            for polarity, text in ((wanted, label), (mask ^ wanted, "!" + label)):
                if value == polarity:
                    driver = drivers.get(net, ("-", "-"))
                    lines.append(f"# carries {text}: {net} from {driver[0]}/{driver[1]}"
                                 f" ({instances.get(driver[0], ('-',))[0]}), {len(loads.get(net, []))} loads,"
                                 f" above Metal4: {' '.join(high(net)) or 'none'}")

    out_register = register("out_data[2]")
    d_net = instances[out_register][1].get("D")
    if d_net is None:
        raise Failure(f"{out_register} has no D input")
    lines.append(f"# out_data[2]: {out_register}, D on {d_net}")

    # Cone of D to depth 3, each gate with its inputs
    cone_pins = [(out_register, "D", d_net, 0)]
    cone_nets = {}
    stack = [(d_net, 1)]
    while stack:
        net, depth = stack.pop()
        if net in cone_nets:
            continue
        cone_nets[net] = depth
        driver = drivers.get(net)
        if not driver or not combinational(driver[0]):
            continue
        master, pins = instances[driver[0]]
        inputs = [(pin, pins[pin]) for pin, (direction, _) in cells[master][0].items()
                  if direction == "input" and pin in pins]
        lines.append(f"# cone {depth}: {net} = {master} {driver[0]}"
                     f" ({', '.join(f'{pin} {each}' for pin, each in inputs)})")
        if depth <= 3:
            for pin, each in inputs:
                cone_pins.append((driver[0], pin, each, depth))
                stack.append((each, depth + 1))

    # --- 3. Cut points --------------------------------------------------------
    # Lanes of random values of the cone's inputs: a third with the packet
    # registers at T = 1, a third with them at random, a third with the
    # address at 0x0F and the rest at random
    rng = random.Random(3)
    width = 3 * 1024
    all_ones = (1 << width) - 1
    third = (1 << 1024) - 1
    lanes_t, lanes_random, lanes_address = third, third << 1024, third << 2048
    s_values = {}
    for bit in range(8):
        fixed = lanes_t | lanes_address if (0x0F >> bit) & 1 else 0
        s_values[register_nets[f"address_q[{bit}]"][1]] = fixed | (rng.getrandbits(width) & lanes_random)
    for short, level in (("in_valid_q", 1), ("in_start_q", 0), ("framed", 1), ("next_index[1]", 1),
                         ("next_index[0]", 0), ("access_q", 1), ("write_q", 0)):
        s_values[register_nets[short][1]] = (lanes_t if level else 0) | \
            (rng.getrandbits(width) & (lanes_random | lanes_address))
    leaves = {}

    def value_at(net, forced, memo):
        if net in s_values:
            return s_values[net]
        if net in memo:
            return memo[net]
        driver = drivers.get(net)
        if not driver or not combinational(driver[0]):
            if net not in leaves:
                leaves[net] = rng.getrandbits(width)
            return leaves[net]
        name, pin = driver
        master, pins = instances[name]
        inputs = {}
        for each, (direction, _) in cells[master][0].items():
            if direction == "input" and each in pins:
                inputs[each] = forced[(name, each)] if (name, each) in forced else value_at(pins[each], forced, {} if forced else memo)
        value = evaluate(cells[master][0][pin][1], inputs, all_ones)
        if not forced:
            memo[net] = value
        return value

    # The terms over the lanes
    plain_memo = {}
    lane_a = all_ones
    for bit in range(8):
        v = s_values[register_nets[f"address_q[{bit}]"][1]]
        lane_a &= v if (0x0F >> bit) & 1 else all_ones ^ v
    lane_h = s_values[register_nets["in_valid_q"][1]] & (all_ones ^ s_values[register_nets["in_start_q"][1]]) \
        & s_values[register_nets["framed"][1]] & s_values[register_nets["next_index[1]"][1]] \
        & (all_ones ^ s_values[register_nets["next_index[0]"][1]]) & s_values[register_nets["access_q"][1]] \
        & (all_ones ^ s_values[register_nets["write_q"][1]])
    lane_terms = {"T": lane_a & lane_h, "A": lane_a, "H": lane_h}
    d_plain = value_at(d_net, {}, plain_memo)
    wanted_d = d_plain | lane_terms["T"]

    # A cut point with select G and constant K serves if the pin taking
    # G ? K : old gives D | T in every lane
    cuts = []
    for inst, pin, net, depth in cone_pins:
        too_high = high(net)
        old = value_at(net, {}, plain_memo)
        serving = []
        for select in ("T", "A", "H"):
            g = lane_terms[select]
            for constant in (0, 1):
                new = (g if constant else 0) | (old & ~g & all_ones)
                if inst == out_register:
                    d_new = new
                else:
                    d_new = value_at(d_net, {(inst, pin): new}, {})
                if d_new == wanted_d:
                    serving.append((select, constant))
        lines.append(f"# cut point {inst}/{pin} on {net}, depth {depth}: "
                     + (", ".join(f"{select} ? {constant} : old" for select, constant in serving) or "serves no select")
                     + f"; above Metal4: {' '.join(too_high) or 'none'}; {len(loads.get(net, []))} loads")
        if serving and not too_high:
            for select, constant in serving:
                cuts.append((depth, inst, pin, net, select, constant))
    if not cuts:
        raise Failure("no cut point of out_data[2]'s D cone has its wiring on Metal1 to Metal4")

    # --- 4. Term ---------------------------------------------------------------
    def distance_from(net, x0, y0):
        points = [where(name) for name, _ in loads.get(net, [])]
        if net in drivers:
            points.append(where(drivers[net][0]))
        points += wire_points.get(net, [])
        return min(abs(x - x0) + abs(y - y0) for x, y in points)

    # Each tapped net's support among the 15 registers
    var_masks = [variable(index, count) for index in range(count)]

    def support(value):
        found = set()
        for index, bits in enumerate(var_masks):
            step = 1 << index
            if ((value & ~bits & mask) << step) != (value & bits):
                found.add(index)
        return found

    address_vars = set(range(8))
    control_vars = set(range(8, count))
    low_nets = [net for net in known if not high(net)]
    supports = {net: support(known[net]) for net in low_nets}
    value = {net: known[net] for net in low_nets}

    # Ways to build F or !F with at most two of inv, nand2 and nor2, each
    # once, on nets whose support lies in F's: (polarity, gates, taps),
    # polarity 1 for F. A gate's input '@k' is gate k's output.
    def pieces(wanted, variables, near):
        nets = sorted((net for net in low_nets if supports[net] <= variables),
                      key=lambda net: distance_from(net, *near))[:args.candidates]
        found = []

        def note(result, gates, taps):
            if result == wanted:
                found.append((1, gates, taps))
            elif result == mask ^ wanted:
                found.append((0, gates, taps))

        for net in nets:
            note(value[net], [], [net])
        ones = {}
        for x, y in itertools.combinations(nets, 2):
            both = mask ^ (value[x] & value[y])
            either = mask ^ (value[x] | value[y])
            note(both, [("nand2", {"A": x, "B": y})], [x, y])
            note(either, [("nor2", {"A": x, "B": y})], [x, y])
            ones[("nand2", x, y)] = both
            ones[("nor2", x, y)] = either
        for x in nets:
            inverted = mask ^ value[x]
            note(inverted, [("inv", {"A": x})], [x])
            for y in nets:
                if x != y:
                    note(mask ^ (inverted & value[y]), [("inv", {"A": x}), ("nand2", {"A": "@0", "B": y})], [x, y])
                    note(mask ^ (inverted | value[y]), [("inv", {"A": x}), ("nor2", {"A": "@0", "B": y})], [x, y])
        # A nand2 or nor2 behind the other kind
        for (kind, x, y), first in ones.items():
            if (first & wanted) not in (0, wanted) and ((mask ^ first) & wanted) not in (0, wanted):
                continue
            other = "nor2" if kind == "nand2" else "nand2"
            for z in nets:
                result = mask ^ (first & value[z]) if other == "nand2" else mask ^ (first | value[z])
                note(result, [(kind, {"A": x, "B": y}), (other, {"A": "@0", "B": z})], [x, y, z])
        return found

    def shift(gates, by):
        return [(kind, {pin: (f"@{int(net[1:]) + by}" if net.startswith("@") else net) for pin, net in pins.items()})
                for kind, pins in gates]

    def realizations(select, near):
        """(gates, taps, select net, polarity 1 for the select's function)"""
        out = []
        if select == "A":
            for polarity, gates, taps in pieces(address, address_vars, near):
                out.append((gates, taps, f"@{len(gates) - 1}" if gates else taps[0], polarity))
        elif select == "H":
            for polarity, gates, taps in pieces(high_byte, control_vars, near):
                out.append((gates, taps, f"@{len(gates) - 1}" if gates else taps[0], polarity))
        else:
            for net in low_nets:
                if value[net] == term:
                    out.append(([], [net], net, 1))
                elif value[net] == not_term:
                    out.append(([], [net], net, 0))
            for pa, gates_a, taps_a in pieces(address, address_vars, near):
                for ph, gates_h, taps_h in pieces(high_byte, control_vars, near):
                    out_a = f"@{len(gates_a) - 1}" if gates_a else taps_a[0]
                    gates = list(gates_a) + shift(gates_h, len(gates_a))
                    out_h = f"@{len(gates) - 1}" if gates_h else taps_h[0]
                    taps = taps_a + taps_h
                    n = len(gates)
                    if pa == 1 and ph == 1:
                        out.append((gates + [("nand2", {"A": out_a, "B": out_h})], taps, f"@{n}", 0))
                    elif pa == 0 and ph == 0:
                        out.append((gates + [("nor2", {"A": out_a, "B": out_h})], taps, f"@{n}", 1))
                    elif pa == 1:
                        out.append((gates + [("inv", {"A": out_a}), ("nor2", {"A": f"@{n}", "B": out_h})],
                                    taps, f"@{n + 1}", 1))
                    else:
                        out.append((gates + [("inv", {"A": out_a}), ("nand2", {"A": f"@{n}", "B": out_h})],
                                    taps, f"@{n + 1}", 0))
        return out

    def net_value(net, gates):
        values = []
        for kind, pins in gates:
            inputs = {pin: (values[int(n[1:])] if n.startswith("@") else value[n]) for pin, n in pins.items()}
            if kind == "inv":
                values.append(mask ^ inputs["A"])
            elif kind == "nand2":
                values.append(mask ^ (inputs["A"] & inputs["B"]))
            else:
                values.append(mask ^ (inputs["A"] | inputs["B"]))
        return values[int(net[1:])] if net.startswith("@") else value[net]

    functions = {"T": term, "A": address, "H": high_byte}
    options = []
    for depth, cut_inst, cut_pin, cut_net, select, constant in cuts:
        near = where(cut_inst)
        g = functions[select]
        for gates, taps, select_net, polarity in realizations(select, near):
            kinds = [kind for kind, _ in gates] + ["mux2"]
            if len(kinds) != len(set(kinds)):
                continue
            if net_value(select_net, gates) != (g if polarity else mask ^ g):
                raise Failure(f"a realization of {select} does not evaluate to it")
            # Where the select holds, the mux passes a net that is K there
            fitting = [f"@{k}" for k in range(len(gates))] + list(dict.fromkeys(taps))
            fitting = [net for net in fitting if net_value(net, gates) & g == (g if constant else 0)]
            extra = []
            if fitting:
                other = select_net if select_net in fitting else fitting[0]
            else:
                wanted_nets = [net for net in low_nets if value[net] & g == (g if constant else 0)]
                if not wanted_nets:
                    continue
                other = min(wanted_nets, key=lambda net: distance_from(net, *near))
                extra = [other]
            mux = {"S": select_net, "A0": cut_net, "A1": other} if polarity else \
                {"S": select_net, "A1": cut_net, "A0": other}
            all_taps = list(dict.fromkeys(taps + extra))
            # Each tapped net stays within the library's fanout limit with
            # its new loads, and the cut net loses one load and gains one
            added = {}
            for kind, pins in gates + [("mux2", mux)]:
                for net in pins.values():
                    if not net.startswith("@"):
                        added[net] = added.get(net, 0) + 1
            added[cut_net] = added.get(cut_net, 0) - 1
            if any(len(loads.get(net, [])) + count > args.max_fanout for net, count in added.items()):
                continue
            cost = (len(kinds), sum(distance_from(net, *near) for net in all_taps), depth)
            options.append((cost, depth, cut_inst, cut_pin, cut_net, select, constant, gates + [("mux2", mux)],
                            all_taps))
    if not options:
        raise Failure("no term from one group's inv, nand2, nor2 and mux2 on nets with wiring on Metal1 to Metal4")
    options.sort(key=lambda option: option[0])
    for option in options[:args.show]:
        cost, depth, inst, pin, net, select, constant, gates, taps = option
        lines.append(f"# option: {len(gates)} gates, {cost[1]:.1f} um of taps, cut {inst}/{pin} on {net},"
                     f" {select} ? {constant} : old; "
                     + "; ".join(f"{kind} " + " ".join(f"{p}={n}" for p, n in sorted(pins.items())) for kind, pins in gates))
    _, depth, cut_inst, cut_pin, cut_net, select, constant, gates, taps = options[0]
    cut_x, cut_y = where(cut_inst)

    def distance(net):
        return distance_from(net, cut_x, cut_y)

    # --- 5. Groups --------------------------------------------------------------
    needed = [kind for kind, _ in gates]
    groups = {}
    for name, (master, x, y) in places.items():
        match = re.match(rf"^({re.escape(args.spare_prefix)}\d+)_(inv|nand2|nor2|mux2)(_1)?$", name)
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = (name, master, x, y)
    ranked = []
    for group, members in groups.items():
        if any(kind not in members for kind in needed):
            continue
        x = sum(members[kind][2] for kind in needed) / len(needed)
        y = sum(members[kind][3] for kind in needed) / len(needed)
        ranked.append((abs(x - cut_x) + abs(y - cut_y), group))
    ranked.sort()
    if not ranked:
        raise Failure("no spare group holds " + ", ".join(needed))

    lines.append(f"# chosen cut: {cut_inst}/{cut_pin} on {cut_net}, taking {select} ? {constant} : old")
    lines.append(f"# term: {len(gates)} spare gates, taps {' '.join(dict.fromkeys(taps))}")
    lines.append(f"register {out_register}")
    lines.append(f"cut {cut_net} {cut_inst} {cut_pin} {constant}")
    for net in dict.fromkeys(taps):
        lines.append(f"tap {net} {distance(net):.1f}")
    for kind, pins in gates:
        lines.append(f"gate {kind} " + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())))
    for dist, group in ranked[:args.groups]:
        lines.append(f"group {group} {dist:.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--node", required=True, help="the ring node's instance prefix, such as u_node")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--candidates", type=int, default=80, help="tap candidates, nearest first")
    parser.add_argument("--groups", type=int, default=4, help="spare groups listed, nearest first")
    parser.add_argument("--show", type=int, default=8, help="term options listed, best first")
    parser.add_argument("--max-fanout", type=int, default=8, help="the library's fanout limit, with the new loads")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        lines = plan(args)
    except Failure as failure:
        sys.exit(f"eco3_plan: FAIL, {failure}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("# cone")))


if __name__ == "__main__":
    main()
