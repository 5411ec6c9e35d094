#!/usr/bin/env python3
#------------------------------------------------------------------------------
# spare_faults.py : planted faults for the spare report
#------------------------------------------------------------------------------
"""Plants faults in copies of a DEF and runs the spare report on each.

Each copy must fail the report with the fault's own message: one spare input
left floating, one spare removed, one spare moved by a site, one spare
output joined to a functional net, one spare resized, one spare left free
to move, and one functional input joined to a spare tie net. With the ECO
table of a fix, these faults take unused spares, and two more are planted:
one listed input of a used spare put back on its tie net, and one input of
an unused spare joined to a net of the fix. Where the report checks the
stubs of unused outputs, one more spare output loses its contact and stub.
"""

import argparse
import os
import re
import subprocess
import sys

# Outputs of the spare mix, so that a listed pin can be told from an input
# without the LEF
OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO"}


def read_used(path):
    """Pins and nets of each spare that the ECO table uses, as the DEF spells them."""
    used = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#") or not words[1].startswith("spare_"):
                continue
            used[words[1]] = dict(word.split("=", 1) for word in words[2:])
    return used


def plant(text, kind, cell, pin, net=None):
    """Returns the DEF text with one fault planted."""
    if kind == "floating":
        changed = re.sub(r" \( %s %s \)" % (re.escape(cell), pin), "", text, count=1)
    elif kind == "removed":
        changed = re.sub(r"\n\s+- %s \S+ [^;]*;" % re.escape(cell), "", text, count=1)
        changed = re.sub(r" \( %s \S+ \)" % re.escape(cell), "", changed)
    elif kind == "moved":
        changed = re.sub(r"(\n\s+- %s \S+ [^;]*?\( )(\d+)" % re.escape(cell),
                         lambda match: match.group(1) + str(int(match.group(2)) + 460), text, count=1)
    elif kind == "functional":
        # the spare's output leaves its stub net, if any, and joins the first
        # signal net of the design
        text = re.sub(r" \( %s %s \)" % (re.escape(cell), pin), "", text)
        match = re.search(r"\nNETS \d+ ;\n\s+- (\S+) ((?:\( [^)]+\) )+)", text)
        changed = text[:match.end(2)] + "( %s %s ) " % (cell, pin) + text[match.end(2):]
    elif kind == "no_stub":
        # the stub net keeps its pin and loses its wiring
        changed = re.sub(r"(\n\s+- %s_%s \( %s %s \)[^;]*?)\s*\+ ROUTED [^;]*;" % ((re.escape(cell), pin) * 2),
                         r"\1 ;", text, count=1)
    elif kind == "tie_load":
        # the first functional cell's input joins the spare's tie net
        match = re.search(r"\n\s+- (%s_tie_\d+) ((?:\( [^)]+\) )+)" % re.escape(cell.rsplit("_", 2)[0]), text)
        changed = text[:match.end(2)] + "( %s ) " % pin + text[match.end(2):]
    elif kind == "resized":
        changed = re.sub(r"(\n\s+- %s sky130_fd_sc_hd__nand2_)1 " % re.escape(cell), r"\g<1>2 ", text, count=1)
    elif kind == "unfixed":
        changed = re.sub(r"(\n\s+- %s \S+ [^;]*?\+ )FIXED" % re.escape(cell), r"\1PLACED", text, count=1)
    elif kind in ("still_tied", "fix_net"):
        # the pin leaves its net and joins the given one
        start = text.index("\nNETS ")
        nets, removed = re.subn(r" \( %s %s \)" % (re.escape(cell), pin), "", text[start:], count=1)
        nets, added = re.subn(r"(\n\s+- %s )" % re.escape(net), lambda match: match.group(1) + "( %s %s ) " % (cell, pin),
                              nets, count=1)
        changed = text[:start] + nets if removed and added else text
    else:
        raise ValueError(kind)
    if changed == text:
        raise SystemExit(f"spare_faults: could not plant {kind} on {cell}")
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--work", required=True, help="folder for the planted copies")
    parser.add_argument("--used", metavar="TABLE", help="ECO table of the spares that a fix uses, passed to the report")
    parser.add_argument("report", nargs=argparse.REMAINDER, help="the report's command, without --def")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    used = read_used(args.used) if args.used else {}
    spares = [name for name in re.findall(r"\n\s+- (spare_\S+_sdfrtp_0) ", text) if name not in used]
    buffers = [name for name in re.findall(r"\n\s+- (spare_\S+_buf_0) ", text) if name not in used]
    gates = [name for name in re.findall(r"\n\s+- (spare_\S+_nand2_0) ", text) if name not in used]
    match = re.search(r"\n\s+- \S+ \( (\S+ A) \)", text[text.index("\nNETS "):])
    functional = match.group(1) if match else None
    if not spares or not buffers or not gates or functional is None:
        print("FAULTS FAIL  no spare flop, buffer or NAND2 in the DEF")
        return 1
    cases = [
        ("floating", spares[0], "D", None, f"{spares[0]}/D floating"),
        ("removed", spares[-1], None, None, f"{spares[-1]} missing"),
        ("moved", buffers[0], None, None, f"{buffers[0]} at ("),
        ("functional", buffers[-1], "X", None, f"{buffers[-1]}/X drives"),
        ("resized", gates[0], None, None, f"{gates[0]} is sky130_fd_sc_hd__nand2_2"),
        ("unfixed", gates[-1], None, None, f"{gates[-1]} is PLACED"),
        ("tie_load", spares[0], functional, None, f"tie net {spares[0].rsplit('_', 2)[0]}_tie_"),
    ]

    # Stubs of unused outputs
    if "--stubs" in args.report:
        stubbed = [(name, pin) for name, pin in re.findall(r"\n\s+- (spare_\S+)_(\w+) \( \1 \2 \) [^;]*\+ ROUTED ", text)
                   if name not in used]
        if not stubbed:
            print("FAULTS FAIL  no spare output with a stub in the DEF")
            return 1
        name, pin = stubbed[0]
        cases.append(("no_stub", name, pin, None, f"{name}/{pin}: no contact"))

    # Faults of a fix
    if args.used:
        tie_pins = {match.group(1): re.findall(r"\( (\S+) (\S+) \)", match.group(2))
                    for match in re.finditer(r"\n\s+- (spare_g\d+_\d+_tie_\d+) ((?:\( [^)]+\)\s*)+)", text)}
        tie_of = {inst: net for net, connections in tie_pins.items() for inst, pin in connections}
        tied = [(name, pin) for name, pins in used.items() if name in tie_of for pin in pins if pin not in OUTPUTS]
        driving = [(name, pin) for name, pins in used.items() for pin in pins if pin in OUTPUTS and pin != "HI"]
        if not tied or not driving:
            print("FAULTS FAIL  the fix table has no used spare with a tied pin and a listed input, or none that drives a net")
            return 1
        name, pin = tied[0]
        cases.append(("still_tied", name, pin, tie_of[name], f"{name}/{pin} still on tie net {tie_of[name]}"))
        name, pin = driving[0]
        group = name.rsplit("_", 2)[0]
        free = [(inst, free_pin) for net, connections in tie_pins.items() if net.startswith(group + "_tie_")
                for inst, free_pin in connections if inst not in used and "_conb_" not in inst]
        if not free:
            print(f"FAULTS FAIL  no unused spare of {group} on a tie net")
            return 1
        cases.append(("fix_net", free[0][0], free[0][1], used[name][pin], f"{free[0][0]}/{free[0][1]} on fix net"))

    os.makedirs(args.work, exist_ok=True)
    command = args.report[1:] if args.report[:1] == ["--"] else args.report
    if args.used:
        command = command + ["--used", args.used]
    failures = 0
    for kind, cell, pin, net, expected in cases:
        path = os.path.join(args.work, f"{kind}.def")
        with open(path, "w") as handle:
            handle.write(plant(text, kind, cell, pin, net))
        result = subprocess.run(command + ["--def", path], capture_output=True, text=True)
        caught = result.returncode == 1 and any(line.startswith("FAULT " + expected) for line in result.stdout.splitlines())
        print(f"{'CAUGHT' if caught else 'MISSED'}  {kind:10s} {cell}{'/' + pin if pin and kind != 'tie_load' else ''}")
        failures += not caught
    if failures:
        print(f"FAULTS FAIL  {failures} of {len(cases)} planted faults passed the spare report")
        return 1
    print(f"FAULTS PASS  the spare report failed on each of {len(cases)} planted faults")
    return 0


if __name__ == "__main__":
    sys.exit(main())
