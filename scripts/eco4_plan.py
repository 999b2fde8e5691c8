#!/usr/bin/env python3
# ============================================================================
# eco4_plan.py: ECO 4's moved pins and reset gate on a routed top
# ============================================================================
#
# Release 2.2 (and 1.5) changes three loads of the return stage's
# registers, with the register names of the routed netlist:
#
# 1. The holding clock gate of the top node (u_node.u_holding_gate) takes
#    commit_load, the D net of u_return.holding_load, instead of its Q.
# 2. The clear of u_return.in_flight takes commit_load instead of
#    holding_load, on the same gate input.
# 3. u_return.commit_request toggles only while u_return.out_start is set:
#    a mux2 selects between the old toggle (A1) and the register's own
#    output (A0) by out_start.
#
# Each load pin of holding_load's Q, through buffers, is followed forward
# through combinational cells to the registers and clock gates that it
# reaches. The pin whose cone reaches in_flight's D alone, and the pin
# whose cone reaches the holding gate's enable alone, take commit_load.
# Every other load must reach neither. commit_request's D must come from
# an xor2 of its own output and holding_load.
#
# Without spare cells the two pins move to commit_load, or the input of a
# buffer of holding_load that serves a pin alone, and one new mux2 takes
# the request's D. With spare cells (--spares) one spare group
# rebuilds each of the two gates with commit_load in place of holding_load
# and takes over their loads, so that holding_load's nets keep their
# wiring: a nor2, nand2 or inv as itself, a nand2b whose inverted input
# held holding_load as an inv and a nand2. The group's mux2 takes the
# request's D. Every net of the change is then routed again on Metal1 to
# Metal5, so none may have wiring on TopMetal1 or TopMetal2. The groups
# are listed nearest the request register first.
#
# The plan fails, and no edit is made, if any of this does not hold.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco3_plan import Failure, read_def, read_liberty, read_netlist  # noqa: E402

HIGH_LAYERS = {"TopMetal1", "TopMetal2", "TopVia1", "TopVia2"}


def plan(args):
    instances = read_netlist(args.netlist)
    cells = read_liberty(args.liberty, {master for master, _ in instances.values()})
    drivers = {}
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            direction = cells.get(master, ({}, True))[0].get(pin, ("", None))[0]
            if direction == "output":
                drivers[net] = (name, pin)
            elif direction == "input":
                loads.setdefault(net, []).append((name, pin))

    def sequential(name):
        master = instances[name][0]
        return master not in cells or cells[master][1]

    def buffer(name):
        master = instances[name][0]
        if sequential(name):
            return False
        outputs = [function for direction, function in cells[master][0].values() if direction == "output"]
        return len(outputs) == 1 and outputs[0] is not None and outputs[0].strip() == "A"

    def output_net(name):
        master, pins = instances[name]
        for pin, (direction, _) in cells[master][0].items():
            if direction == "output" and pin in pins:
                return pins[pin]
        raise Failure(f"{name} has no output net")

    def register(short):
        found = [name for name in instances
                 if name.split('$')[0] == f"u_return.{short}" and sequential(name)]
        if len(found) != 1:
            raise Failure(f"{len(found)} registers named u_return.{short}")
        return found[0]

    def endpoints(name):
        reached = set()
        seen = set()
        frontier = [name]
        while frontier:
            inst = frontier.pop()
            if inst in seen:
                continue
            seen.add(inst)
            for load, pin in loads.get(output_net(inst), []):
                if sequential(load):
                    reached.add((load, pin))
                else:
                    frontier.append(load)
        return reached

    # --- Registers and nets ---------------------------------------------------
    holding = register("holding_load")
    flight = register("in_flight")
    holding_pins = instances[holding][1]
    q_net = holding_pins.get("Q")
    load_net = holding_pins.get("D")
    if not (q_net and load_net):
        raise Failure(f"{holding} lacks Q or D")
    gates = [name for name in instances if name.startswith(f"{args.node}.u_holding_gate.") and sequential(name)]
    if len(gates) != 1:
        raise Failure(f"{len(gates)} holding clock gates under {args.node}")
    clock_gate = gates[0]
    enable_pin = "GATE"

    # --- Loads of holding_load, through buffers ----------------------------------
    copies = [q_net]
    pins = []
    while copies:
        net = copies.pop()
        for name, pin in loads.get(net, []):
            if buffer(name):
                copies.append(output_net(name))
            else:
                pins.append((name, pin, net))

    moves = []
    for name, pin, net in sorted(pins):
        reached = {(name, pin)} if sequential(name) else endpoints(name)
        to_flight = (flight, "D") in reached
        to_gate = (clock_gate, enable_pin) in reached
        if (to_flight or to_gate) and len(reached) != 1:
            raise Failure(f"{name}/{pin} on {net} reaches {sorted(reached)}, more than the one target")
        role = "in_flight" if to_flight else "holding_gate" if to_gate else "kept"
        if role != "kept":
            moves.append((name, pin, net, role))
        print(f"load {name}/{pin} on {net}: {role}, reaches "
              + " ".join(f"{inst}/{p}" for inst, p in sorted(reached)))
    for role in ("in_flight", "holding_gate"):
        if [move[3] for move in moves].count(role) != 1:
            raise Failure(f"{[move[3] for move in moves].count(role)} load pins of {q_net} serve {role}")

    # --- Layers, places and the ring reset net ----------------------------------
    places = {}
    net_layers = None
    if args.def_file:
        _, places, net_layers, _ = read_def(args.def_file, args.tech_lef)

    def high(net):
        if net_layers is None:
            return []
        if net not in net_layers:
            raise Failure(f"net {net} is not in {args.def_file}")
        return sorted(net_layers[net] & HIGH_LAYERS)

    # --- The load term without reset_seen -----------------------------------------
    # commit_load must be a nor of nets of which exactly one follows
    # reset_seen. The clear of in_flight takes the nor of the others, so that
    # reset_seen reaches that clear by one path only.
    seen = register("reset_seen")
    seen_nets = {instances[seen][1].get("Q")}
    for name, _ in loads.get(instances[seen][1].get("Q"), []):
        if not sequential(name) and re.match(r"sg13g2_(inv|buf)_\d+$", instances[name][0]):
            seen_nets.add(output_net(name))
    load_driver = drivers.get(load_net, (None, None))[0]
    if load_driver is None or not re.match(r"sg13g2_nor[234]_\d+$", instances[load_driver][0]):
        raise Failure(f"commit_load {load_net} does not come from a nor")
    load_inputs = [net for pin, net in sorted(instances[load_driver][1].items())
                   if cells[instances[load_driver][0]][0].get(pin, ("", None))[0] == "input"]
    from_seen = [net for net in load_inputs if net in seen_nets]
    others_of_load = [net for net in load_inputs if net not in seen_nets]
    if len(from_seen) != 1:
        raise Failure(f"{load_driver} takes {len(from_seen)} nets of reset_seen")
    print(f"commit_load {load_net}: {load_driver} of {' '.join(load_inputs)}, reset_seen on {from_seen[0]}")

    def term_gate(exclude):
        inputs = [net for net in others_of_load if net != exclude]
        if len(inputs) == 1:
            return ("inv", {"A": inputs[0]})
        if len(inputs) == 2:
            return ("nor2", {"A": inputs[0], "B": inputs[1]})
        raise Failure(f"the load term without reset_seen needs a nor of {len(inputs)} nets")

    # --- Request toggle -----------------------------------------------------------
    request = register("commit_request")
    start = register("out_start")
    request_pins = instances[request][1]
    request_q = request_pins.get("Q")
    toggle = request_pins.get("D")
    start_q = instances[start][1].get("Q")
    if not (request_q and toggle and start_q):
        raise Failure(f"{request} or {start} lacks Q or D")
    driver_name = drivers.get(toggle, (None, None))[0]
    if driver_name is None or not re.match(r"sg13g2_xor2_\d+$", instances[driver_name][0]):
        raise Failure(f"{toggle} at {request}/D does not come from an xor2")
    xor_inputs = sorted(net for pin, net in instances[driver_name][1].items() if pin in ("A", "B"))
    if xor_inputs != sorted([request_q, q_net]):
        raise Failure(f"{driver_name} takes {xor_inputs}, not {request_q} and {q_net}")

    # out_start or a buffered copy of it, nearest the request register
    starts = [start_q]
    for name, _ in loads.get(start_q, []):
        if buffer(name):
            starts.append(output_net(name))

    lines = [f"# ECO 4 plan, written by scripts/eco4_plan.py from {args.netlist}"]
    lines.append(f"register {request}")
    taps = [load_net, request_q]
    lost = [toggle]
    new_loads = {load_net: 0, request_q: 1}

    if not args.spares:
        gates = []
        for name, pin, net, role in moves:
            # A buffer of holding_load that serves this pin alone moves with
            # it, so that the load term does not drive the buffer's wire
            while net != q_net and len(loads.get(net, [])) == 1 and buffer(drivers[net][0]):
                name, pin = drivers[net][0], "A"
                net = instances[name][1]["A"]
            if role == "in_flight":
                master, cell_pins = instances[name]
                others = [n for p, n in cell_pins.items()
                          if cells[master][0].get(p, ("", None))[0] == "input" and p != pin]
                gates.append(term_gate(others[0] if re.match(r"sg13g2_nor2_\d+$", master) else None))
                for net_name in gates[-1][1].values():
                    taps.append(net_name)
                lines.append(f"move {name} {pin} {net} @{len(gates) - 1}")
            else:
                lines.append(f"move {name} {pin} {net} {load_net}")
                new_loads[load_net] += 1
        gates.append(("mux2", {"S": start_q, "A0": request_q, "A1": toggle}))
        new_loads[start_q] = 1
        taps.append(start_q)
    else:
        gates = []
        rebuilt = []
        for name, pin, net, role in moves:
            master, cell_pins = instances[name]
            others = {p: n for p, n in cell_pins.items()
                      if cells[master][0].get(p, ("", None))[0] == "input" and p != pin}
            kind = re.sub(r"^sg13g2_|_\d+$", "", master)
            out = output_net(name)
            if kind == "nor2" and role == "in_flight":
                other = list(others.values())[0]
                gates.append(term_gate(other) + (1,))
                gates.append((kind, dict(others, **{pin: f"@{len(gates) - 1}"})))
            elif kind in ("nor2", "nand2", "inv"):
                gates.append((kind, dict(others, **{pin: load_net})))
            elif kind == "nand2b" and pin == "A_N":
                gates.append(("inv", {"A": load_net}))
                gates.append(("nand2", {"A": f"@{len(gates) - 1}", "B": others["B"]}))
            else:
                raise Failure(f"{name} ({master}) cannot be rebuilt from the spare kinds")
            if role != "in_flight":
                new_loads[load_net] += 1
            for net_name in list(others.values()) + [n for g in gates for n in g[1].values()
                                                       if not n.startswith("@") and n != load_net]:
                if net_name not in taps:
                    taps.append(net_name)
                    new_loads[net_name] = new_loads.get(net_name, 0) + 1
            for load, load_pin in loads.get(out, []):
                rebuilt.append((load, load_pin, out, len(gates) - 1))
            lost.append(out)
            print(f"rebuild {name} ({master}) for {role}: its loads on {out} move to the spare output")
        usable = [net for net in starts if not high(net)]
        if not usable:
            raise Failure("out_start has no copy without wiring above Metal4: " + " ".join(starts))
        gates.append(("mux2", {"S": usable[0], "A0": request_q, "A1": toggle}))
        new_loads[usable[0]] = 1
        taps.append(usable[0])
        for group in (0, 1):
            kinds = [gate[0] for gate in gates if (gate[2] if len(gate) > 2 else 0) == group]
            if len(set(kinds)) != len(kinds):
                raise Failure("one spare group would give one kind twice: " + " ".join(kinds))
        for load, load_pin, out, index in rebuilt:
            lines.append(f"move {load} {load_pin} {out} @{index}")
    for gate in gates:
        word = "gate2" if len(gate) > 2 and gate[2] == 1 else "gate"
        lines.append(f"{word} {gate[0]} " + " ".join(f"{p}={n}" for p, n in sorted(gate[1].items())))
    lines.append(f"move {request} D {toggle} @{len(gates) - 1}")

    for net in lost:
        if high(net):
            raise Failure(f"{net} loses a pin but has wiring on {' '.join(high(net))}")
    taps = list(dict.fromkeys(net for net in taps if net not in lost))
    for net in taps:
        if high(net):
            raise Failure(f"{net} gains a pin but has wiring on {' '.join(high(net))}")
    for net, added in new_loads.items():
        if len(loads.get(net, [])) + added > args.max_fanout:
            raise Failure(f"{net} would pass the fanout limit with {added} new loads")
    for net in taps:
        lines.append(f"tap {net}")

    if args.spares:
        if request not in places:
            raise Failure(f"{request} is not placed in {args.def_file}")
        origin = places[request][1:]
        groups = {}
        for name, (master, x, y) in places.items():
            match = re.match(rf"^({re.escape(args.spare_prefix)}\d+)_(inv|nand2|nor2|mux2)(_1)?$", name)
            if match:
                groups.setdefault(match.group(1), {})[match.group(2)] = (x, y)
        for word, slot in (("group", 0), ("group2", 1)):
            needed = {gate[0] for gate in gates if (gate[2] if len(gate) > 2 else 0) == slot}
            if not needed:
                continue
            ranked = []
            for group, members in groups.items():
                if needed <= set(members):
                    x = sum(members[kind][0] for kind in needed) / len(needed)
                    y = sum(members[kind][1] for kind in needed) / len(needed)
                    ranked.append((abs(x - origin[0]) + abs(y - origin[1]), group))
            ranked.sort()
            if not ranked:
                raise Failure("no spare group holds " + ", ".join(sorted(needed)))
            for distance, group in ranked[:args.groups]:
                lines.append(f"{word} {group} {distance:.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--tech-lef")
    parser.add_argument("--node", default="u_node")
    parser.add_argument("--spares", action="store_true", help="take the gates from one spare group")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--groups", type=int, default=4, help="spare groups listed, nearest first")
    parser.add_argument("--max-fanout", type=int, default=8, help="the library's fanout limit, with the new loads")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.spares and not (args.def_file and args.tech_lef):
        sys.exit("eco4_plan: FAIL, spare groups need --def and --tech-lef")
    try:
        lines = plan(args)
    except Failure as failure:
        sys.exit(f"eco4_plan: FAIL, {failure}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
