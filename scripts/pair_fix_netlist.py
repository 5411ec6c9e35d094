#!/usr/bin/env python3
#------------------------------------------------------------------------------
# pair_fix_netlist.py : patched netlist named for a proof against synthesis
#------------------------------------------------------------------------------
"""Writes a copy of a final layout's netlist in which the spare flops that a
metal-only fix uses take the names of their registers in the synthesized
netlist, and the unused spares are dropped. Without a fix's table every spare
but the tie cells is dropped.

The proof of the copy against the synthesized netlist then pairs registers
by name. An unused spare drives nothing, so dropping it changes no output.
The tie cells stay, because the used spares keep the ties of their scan
pins.
A fix's table gives each used spare's register (its first column), and the
synthesized netlist must hold exactly one register whose name starts with
it followed by $.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\S+)(\s+)(\\\S+\s|\S+)(\s*\()", re.S)


def split_statements(text):
    """Module text cut into statements at semicolons outside escaped names."""
    statements = []
    start = 0
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == "\\":
            while index < length and not text[index].isspace():
                index += 1
            continue
        if char == ";":
            statements.append(text[start:index + 1])
            start = index + 1
        index += 1
    statements.append(text[start:])
    return statements


def bare(name):
    """Instance name without the escape and the closing blank."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_table(path):
    used = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 3:
                sys.exit(f"pair_fix_netlist: unread table line: {line.rstrip()}")
            if fields[1].startswith("spare_"):
                used[fields[1]] = fields[0]
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the patched layout")
    parser.add_argument("--synthesis", required=True, help="synthesized netlist of the fixed RTL")
    parser.add_argument("--table", help="a metal-only fix's table of used spares")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    used = read_table(args.table) if args.table else {}
    with open(args.synthesis) as handle:
        registers = [bare(match.group(4)) for match in
                     (INSTANCE.match(statement) for statement in split_statements(handle.read()))
                     if match and "$" in match.group(4)]

    with open(args.netlist) as handle:
        statements = split_statements(handle.read())

    renamed = 0
    dropped = 0
    missing = []
    output = []
    for statement in statements:
        match = INSTANCE.match(statement)
        name = bare(match.group(4)) if match else ""
        if match and name.startswith("spare_"):
            # tie cells stay, since used spares keep some of their ties
            if name not in used and "conb" not in match.group(2):
                dropped += 1
                continue
            if "sdfrtp" in match.group(2):
                partners = [register for register in registers if register.startswith(used[name] + "$")]
                if len(partners) != 1:
                    missing.append(f"{name} ({used[name]}: {len(partners)} registers)")
                    continue
                statement = statement[:match.start(4)] + "\\" + partners[0] + " " + statement[match.end(4):]
                renamed += 1
        output.append(statement)
    if missing:
        sys.exit("pair_fix_netlist: no single synthesized register for " + ", ".join(missing))

    with open(args.output, "w") as handle:
        handle.write("".join(output))
    print(f"pair_fix_netlist: {renamed} used spare flops renamed, {dropped} unused spares dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
