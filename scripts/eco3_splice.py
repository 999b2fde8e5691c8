#!/usr/bin/env python3
# ============================================================================
# eco3_splice.py: the change's wiring into the edited DEF
# ============================================================================
#
# flow/eco3/route.tcl routes the nets of ECO 3 in a scratch session whose
# other wiring is held, and writes a DEF with only their wiring. This script
# takes each of those nets' entries from that DEF into the edited DEF, in
# place of the edited DEF's own, and keeps every other line of the edited
# DEF as it is. It fails if a net is missing from either DEF, if the two
# entries connect different pins, or if a routed entry has no wiring.

import argparse
import re
import sys

ENTRY = re.compile(r"^\s*-\s+(\S+)")
PINS = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def net_entries(lines):
    """Line ranges of the NETS section's entries, by net name."""
    entries = {}
    inside = False
    start = name = None
    for index, line in enumerate(lines):
        if re.match(r"^NETS\s+\d+\s*;", line):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if name is None:
            match = ENTRY.match(line)
            if match:
                name, start = match.group(1), index
        if name is not None and line.rstrip().endswith(";"):
            entries[name.replace("\\", "")] = (start, index + 1)
            name = None
    return entries


def connections(text):
    head = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|USE|SOURCE|WEIGHT|PROPERTY)", text, maxsplit=1)[0]
    return sorted(PINS.findall(head.split(None, 2)[2] if len(head.split(None, 2)) > 2 else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("--nets", required=True, help="the nets of the change, separated by spaces")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edited = open(args.edited).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    edited_entries = net_entries(edited)
    routed_entries = net_entries(routed)
    replacements = {}
    for name in args.nets.split():
        if name not in edited_entries or name not in routed_entries:
            sys.exit(f"eco3_splice: FAIL, net {name} is missing from a DEF")
        old = "".join(edited[slice(*edited_entries[name])])
        new = "".join(routed[slice(*routed_entries[name])])
        if connections(old) != connections(new):
            sys.exit(f"eco3_splice: FAIL, net {name} connects other pins in the two DEFs")
        if "ROUTED" not in new and len(connections(new)) > 1:
            sys.exit(f"eco3_splice: FAIL, net {name} has no wiring in {args.routed}")
        replacements[edited_entries[name][0]] = (edited_entries[name][1], new)

    out = []
    index = 0
    while index < len(edited):
        if index in replacements:
            end, text = replacements[index]
            out.append(text)
            index = end
            continue
        out.append(edited[index])
        index += 1
    with open(args.out, "w") as handle:
        handle.write("".join(out))
    print(f"eco3_splice: {len(replacements)} nets take their wiring from {args.routed}")


if __name__ == "__main__":
    main()
