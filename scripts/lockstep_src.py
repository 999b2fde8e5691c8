#!/usr/bin/env python3
# ============================================================================
# lockstep_src.py: copies a source set with prefixed module names
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# Cells and macros of the kit keep their names, so that both copies share
# the kit's models
KIT_NAME = re.compile(r"^(sg13g2_|RM_IHPSG13_)")

KEYWORDS = set("""
    alias always always_comb always_ff always_latch and assert assign assume automatic before begin bind bins
    binsof bit break buf bufif0 bufif1 byte case casex casez cell chandle class clocking cmos config const
    constraint context continue cover covergroup coverpoint cross deassign default defparam design disable
    dist do edge else end endcase endclass endclocking endconfig endfunction endgenerate endgroup endinterface
    endmodule endpackage endprimitive endprogram endproperty endspecify endsequence endtable endtask enum event
    expect export extends extern final first_match for force foreach forever fork forkjoin function generate
    genvar highz0 highz1 if iff ifnone ignore_bins illegal_bins import incdir include initial inout input
    inside instance int integer interface intersect join join_any join_none large liblist library local
    localparam logic longint macromodule matches medium modport module nand negedge new nmos nor
    noshowcancelled not notif0 notif1 null or output package packed parameter pmos posedge primitive priority
    program property protected pull0 pull1 pulldown pullup pulsestyle_ondetect pulsestyle_onevent pure rand
    randc randcase randsequence rcmos real realtime ref reg release repeat return rnmos rpmos rtran rtranif0
    rtranif1 scalared sequence shortint shortreal showcancelled signed small solve specify specparam static
    string strong0 strong1 struct super supply0 supply1 table tagged task this throughout time timeprecision
    timeunit tran tranif0 tranif1 tri tri0 tri1 triand trior trireg type typedef union unique unique0 unsigned
    use uwire var vectored virtual void wait wait_order wand weak0 weak1 while wildcard wire with within wor
    xnor xor
""".split())

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<directive>`[A-Za-z_][A-Za-z0-9_]*)
  | (?P<based>'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<escaped>\\\S+)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<system>\$[A-Za-z0-9_$]+)
  | (?P<number>[0-9][0-9_.]*)
  | (?P<other>.)
""", re.S | re.X)

# ----------------------------------------------------------------------------
# Parsing
# ----------------------------------------------------------------------------


class RenameError(Exception):
    pass


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise RenameError(f"{path}:{line}: cannot read the text here")
        tokens.append([match.lastgroup, match.group()])
        position = match.end()
    return tokens


def significant(tokens):
    return [index for index, (kind, _) in enumerate(tokens) if kind not in ("space", "comment")]


def line_of(tokens, index):
    return 1 + sum(value.count("\n") for _, value in tokens[:index])


def declared_modules(tokens, path):
    names = []
    order = significant(tokens)
    for position, index in enumerate(order):
        kind, value = tokens[index]
        if kind == "directive" and value == "`define":
            raise RenameError(f"{path}:{line_of(tokens, index)}: macros are not renamed")
        if kind == "escaped":
            raise RenameError(f"{path}:{line_of(tokens, index)}: escaped name {value} is not renamed")
        if kind == "ident" and value in ("module", "macromodule", "interface", "package", "program"):
            name_index = order[position + 1]
            if tokens[name_index][0] != "ident":
                raise RenameError(f"{path}:{line_of(tokens, index)}: {value} without a plain name")
            if value != "module":
                raise RenameError(f"{path}:{line_of(tokens, index)}: {value} {tokens[name_index][1]} "
                                  "is not renamed")
            names.append(tokens[name_index][1])
    return names


def rename(tokens, path, modules, prefix):
    """Prefixes declarations, instantiations and end labels of the modules."""
    order = significant(tokens)
    renamed = set()
    for position, index in enumerate(order):
        kind, value = tokens[index]
        if kind != "ident" or value in KEYWORDS:
            continue
        before = tokens[order[position - 1]][1] if position > 0 else ""
        after = [tokens[i] for i in order[position + 1:position + 3]]
        header = before in ("module", "macromodule")
        end_label = before == ":" and position > 1 and tokens[order[position - 2]][1] == "endmodule"
        instance = len(after) == 2 and (after[0][1] == "#" or (after[0][0] == "ident" and after[0][1] not in KEYWORDS
                                                                  and after[1][1] == "("))
        instance = instance and before != "."
        if value in modules:
            if not (header or end_label or instance):
                raise RenameError(f"{path}:{line_of(tokens, index)}: module name {value} used "
                                  "where it cannot be renamed")
            tokens[index][1] = prefix + value
            renamed.add(value)
        elif instance and not KIT_NAME.match(value):
            raise RenameError(f"{path}:{line_of(tokens, index)}: instance of {value}, "
                              "which is neither a module of the set nor a kit cell")
    return renamed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Copy a source set with every module name prefixed.")
    parser.add_argument("--prefix", required=True, help="prefix of every module, such as r12_")
    parser.add_argument("--out", required=True, type=Path, help="folder of the renamed copies")
    parser.add_argument("files", nargs="+", type=Path, help="sources, in compile order")
    args = parser.parse_args()

    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", args.prefix):
        sys.exit(f"lockstep_src: prefix {args.prefix!r} is no name")

    try:
        parsed = []
        modules = {}
        for path in args.files:
            tokens = tokenize(path.read_text(), path)
            for name in declared_modules(tokens, path):
                if name in modules:
                    raise RenameError(f"{path}: module {name} is also declared in {modules[name]}")
                if KIT_NAME.match(name):
                    raise RenameError(f"{path}: module {name} has the name of a kit cell")
                modules[name] = path
            parsed.append((path, tokens))
        if not modules:
            raise RenameError("no module found")

        renamed = set()
        for path, tokens in parsed:
            renamed |= rename(tokens, path, modules, args.prefix)
        missing = sorted(set(modules) - renamed)
        if missing:
            raise RenameError("modules left unrenamed: " + " ".join(missing))
    except (OSError, RenameError) as error:
        sys.exit(f"lockstep_src: {error}")

    args.out.mkdir(parents=True, exist_ok=True)
    for old in args.out.glob("*.sv"):
        old.unlink()
    written = []
    for path, tokens in parsed:
        target = args.out / path.name
        if target in written:
            sys.exit(f"lockstep_src: two sources named {path.name}")
        banner = f"// Generated by scripts/lockstep_src.py from {path}, modules prefixed {args.prefix}\n"
        target.write_text(banner + "".join(value for _, value in tokens))
        written.append(target)
    (args.out / "files.f").write_text("// Generated by scripts/lockstep_src.py\n" +
                                      "".join(f"{target}\n" for target in written))
    (args.out / "modules.txt").write_text(
        "# Generated by scripts/lockstep_src.py\n" +
        "".join(f"{name} {args.prefix}{name} {modules[name]}\n" for name in sorted(modules)))
    print(f"lockstep_src: {len(modules)} modules of {len(written)} files prefixed {args.prefix} in {args.out}")


if __name__ == "__main__":
    main()
