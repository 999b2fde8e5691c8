#!/usr/bin/env python3
# ============================================================================
# lef_compare.py: two abstracts of a block, pin by pin and obstruction
# ============================================================================
#
# Compares the macro's class, size, origin and site, each pin's direction,
# use and shapes, and the obstructions, whatever the order in which the
# writer lists pins and shapes. Prints every difference and fails on any.
# --move-pin PIN DX writes a copy of the first LEF with the pin's first
# shape moved by DX um, the check's own fault.

import argparse
import re
import sys


def blocks(text):
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        raise SystemExit("lef_compare: FAIL, no MACRO in a LEF")
    body = macro.group(2)
    parts = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        parts["PIN " + pin.group(1)] = normal(pin.group(2))
    obs = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    parts["OBS"] = normal(obs.group(1)) if obs else []
    head = re.sub(r"^\s*PIN\s+(\S+).*?^\s*END\s+\1\s*$", "", body, flags=re.S | re.M)
    head = re.sub(r"^\s*OBS\b.*?^\s*END\s*$", "", head, flags=re.S | re.M)
    parts["MACRO"] = normal(head)
    return macro.group(1), parts


def normal(text):
    """Statements grouped under the layer that they follow, sorted."""
    statements = [" ".join(s.split()) for s in text.split(";") if s.strip()]
    out = []
    layer = ""
    for statement in statements:
        if statement.startswith("LAYER") or statement.startswith("PORT LAYER"):
            layer = statement
            out.append(statement)
        elif statement.startswith("RECT") or statement.startswith("POLYGON"):
            out.append(layer + " | " + statement)
        else:
            out.append(statement)
    return sorted(out)


def move_pin(text, pin, dx):
    match = re.search(rf"^\s*PIN\s+{re.escape(pin)}(?=\s).*?RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                      text, re.S | re.M)
    if not match:
        raise SystemExit(f"lef_compare: no pin {pin} with a RECT")
    x0, y0, x1, y1 = (float(v) for v in match.groups())
    moved = f"RECT  {x0 + dx:g} {y0:g} {x1 + dx:g} {y1:g}"
    start = match.start(1) - len("RECT") - 2
    start = text.rfind("RECT", 0, match.start(1))
    return text[:start] + moved + text[match.end(4):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("other")
    parser.add_argument("--move-pin", nargs=2, metavar=("PIN", "DX"))
    args = parser.parse_args()
    if args.move_pin:
        text = open(args.reference).read()
        open(args.other, "w").write(move_pin(text, args.move_pin[0], float(args.move_pin[1])))
        return
    name_a, a = blocks(open(args.reference).read())
    name_b, b = blocks(open(args.other).read())
    faults = []
    if name_a != name_b:
        faults.append(f"macro {name_a} against {name_b}")
    for key in sorted(set(a) | set(b)):
        if key not in a or key not in b:
            faults.append(f"{key} is in one LEF only")
        elif a[key] != b[key]:
            only_a = [s for s in a[key] if s not in b[key]][:3]
            only_b = [s for s in b[key] if s not in a[key]][:3]
            faults.append(f"{key} differs: {only_a} against {only_b}")
    pins = sum(1 for key in a if key.startswith("PIN "))
    for fault in faults:
        print(f"lef_compare: {fault}")
    if faults:
        sys.exit(f"lef_compare: FAIL, {len(faults)} differences between {args.reference} and {args.other}")
    print(f"lef_compare: PASS, macro {name_a}: header, {pins} pins and the obstructions are equal")


if __name__ == "__main__":
    main()
