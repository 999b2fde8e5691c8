#!/usr/bin/env python3
# ============================================================================
# strip_ports.py: netlist copy without the named output ports
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.compile(r"(\bmodule\s+%s\s*)\(([^;]*)\)\s*;" % re.escape(args.top))
    match = header.search(text)
    if not match:
        sys.exit(f"strip_ports: module {args.top} not found in {args.netlist}")
    end = text.find("endmodule", match.end())
    if end < 0:
        sys.exit(f"strip_ports: module {args.top} has no end")

    ports = [name.strip() for name in match.group(2).split(",")]
    missing = [name for name in args.port if name not in ports]
    if missing:
        sys.exit(f"strip_ports: {', '.join(missing)} not among the ports of {args.top}")
    kept = [name for name in ports if name not in args.port]
    new_header = f"{match.group(1)}({', '.join(kept)});"

    # The port stays as a wire, so that cell pins on it still connect
    body = text[match.end():end]
    for name in args.port:
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?((?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(name), re.M)
        body, count = declaration.subn(lambda m: f"{m.group(1)}wire {m.group(2)}{name};", body, count=1)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {name} in {args.top}")

    with open(args.output, "w") as result:
        result.write(text[:match.start()] + new_header + body + text[end:])


if __name__ == "__main__":
    main()
