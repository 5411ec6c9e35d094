#!/usr/bin/env python3
#------------------------------------------------------------------------------
# outline_extract.py : outline, rows, macros and pins of a released DEF
#------------------------------------------------------------------------------
"""Writes the die, rows, tracks, macros and pins of a final DEF as a DEF of its
own.

The sign-off configuration compares a new layout's outline, pins, pin order
and ports with this extract. The macros are kept because the comparison
reads the extract as a netlist, which must hold some cell; the standard
cells and the wiring are left out. The input must have the given sha256, so that the
extract names the release that it stands for.
"""

import argparse
import hashlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sha256", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.def_file, "rb") as handle:
        content = handle.read()
    digest = hashlib.sha256(content).hexdigest()
    if digest != args.sha256:
        sys.exit(f"OUTLINE FAIL  {args.def_file} has sha256 {digest}, not {args.sha256}")
    lines = content.decode().splitlines()

    # Header statements up to the first section
    header = []
    for line in lines:
        if re.match(r"(VIAS|REGIONS|COMPONENTS|PINS)\b", line):
            break
        if re.match(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA|ROW|TRACKS|GCELLGRID)\b", line):
            header.append(line)

    # Pins section as written
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"PINS \d+ ;", line))
        end = next(i for i, line in enumerate(lines) if line.startswith("END PINS"))
    except StopIteration:
        sys.exit(f"OUTLINE FAIL  {args.def_file} has no PINS section")
    pins = lines[start:end + 1]

    # Macros, the only components kept
    macros = [line for line in lines if re.match(r"\s+- \S+ sky130_sram_\S+ \+ (FIXED|PLACED)", line)]
    if not macros:
        sys.exit(f"OUTLINE FAIL  {args.def_file} has no macro")

    # The supply nets that the pins name
    special = sorted(set(re.findall(r"\+ NET (\S+) \+ SPECIAL", "\n".join(pins))))

    rows = sum(1 for line in header if line.startswith("ROW "))
    if not any(line.startswith("DIEAREA") for line in header) or rows == 0:
        sys.exit(f"OUTLINE FAIL  {args.def_file} has no DIEAREA or no rows")

    with open(args.output, "w") as out:
        out.write(f"# Outline, rows, tracks, macros and pins of {args.release}, written by\n")
        out.write(f"# scripts/outline_extract.py from its final DEF (sha256 {digest}).\n")
        out.write("# Generated file: do not edit.\n")
        out.write("\n".join(header) + "\n")
        out.write(f"COMPONENTS {len(macros)} ;\n")
        out.write("\n".join(macros) + "\nEND COMPONENTS\n")
        out.write("\n".join(pins) + "\n")
        out.write(f"SPECIALNETS {len(special)} ;\n")
        for net in special:
            use = "GROUND" if "GND" in net else "POWER"
            out.write(f"- {net} + USE {use} ;\n")
        out.write("END SPECIALNETS\nNETS 0 ;\nEND NETS\nEND DESIGN\n")

    count = sum(1 for line in pins if line.lstrip().startswith("- "))
    print(f"OUTLINE PASS  {args.output}: {rows} rows, {len(macros)} macros, {count} pins, "
          f"{len(special)} supply nets of {args.release}")


if __name__ == "__main__":
    main()
