#!/usr/bin/env python3
#------------------------------------------------------------------------------
# eco_cone.py : logic cones that a functional ECO adds
#------------------------------------------------------------------------------
"""Compare the netlist of a layout with the synthesized netlist of the
patched RTL and write the cells that the layout must gain, as a Tcl dict for
the ECO stage.

The registers that the patch adds are built with the logic in front of their
data pins. Each net is named by its structure: a port, a register or macro
output, or a gate type over the names of its inputs, through buffers and
inverter pairs. A net of the new netlist whose structure the layout has is
taken from the layout's cell, so only logic that is really new is copied.
The layout's own netlist is read, not the synthesized one that it started
from, because repair renames nothing but may turn a cell's output over (an
inverter that drives the copy of its input after a rebuffering). A patch module, synthesized apart, can join
given pins of the layout, such as the data pins of registers whose function
the RTL patch changes."""

import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"__(s?e?df[a-z]*|dl[a-z]*|sdl[a-z]*)_[0-9]+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_[0-9]+$")
TIE = re.compile(r"__conb_[0-9]+$")
BUFFER = re.compile(r"__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp)_[0-9]+$")
# AND-OR gates, whose inputs A1, A2, ... and B1, B2, ... are alike within
# each group. A multiplexer's A0 and A1 are not.
AND_OR = re.compile(r"__[ao][0-9][0-9a-z]*_[0-9]+$")
SYMMETRIC = re.compile(r"__(and|or|nand|nor|xor|xnor)[2-4]_[0-9]+$")
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
PEER_PINS = CLOCK_PINS | {"RESET_B", "SET_B"}
PORT = re.compile(r"^\s*(input|output)\s+([^;]*);", re.M)
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_lef_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


class Netlist:
    """A flat structural netlist, as synthesis or the layout writes it"""

    def __init__(self, path, outputs):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        with open(path) as handle:
            text = handle.read()
        for match in PORT.finditer(text):
            ports = self.inputs if match.group(1) == "input" else self.outputs
            ports.update(self.port_bits(match.group(2).split()))
        for match in STATEMENT.finditer(text):
            master = match.group(1)
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for connection in CONNECTION.finditer(match.group(3)):
                value = connection.group(2).strip()
                if not value:
                    continue
                if value.startswith("{"):
                    bits = [net_name(bit) for bit in value.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{connection.group(1)}[{len(bits) - 1 - index}]"] = bit
                else:
                    pins[connection.group(1)] = net_name(value)
            self.cells[net_name(match.group(2))] = (master, pins)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    if net in self.driver:
                        sys.exit(f"eco_cone: net {net} has two drivers")
                    self.driver[net] = (name, pin)

    @staticmethod
    def port_bits(words):
        text = " ".join(words).rstrip(";")
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text)
        names = [name.strip() for name in (match.group(3) if match else text).split(",")]
        if not match:
            return names
        high, low = int(match.group(1)), int(match.group(2))
        return [f"{name}[{bit}]" for name in names for bit in range(low, high + 1)]


class Structure:
    """Structural names of nets, as small integers"""

    def __init__(self, netlist, macros, table, names):
        self.netlist = netlist
        self.macros = macros
        self.table = table
        self.names = names
        self.memo = {}

    def is_leaf_cell(self, master):
        return bool(SEQUENTIAL.search(master)) or master in self.macros

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            key, pending = self.key(top)
            if pending:
                stack.extend(pending)
                continue
            if key[0] == "same":
                self.memo[top] = key[1]
            else:
                if key not in self.table:
                    self.table[key] = len(self.names)
                    self.names.append(key)
                self.memo[top] = self.table[key]
            stack.pop()
        return self.memo[net]

    def key(self, net):
        if net in self.netlist.inputs:
            return ("port", net), []
        if net not in self.netlist.driver:
            return ("undriven", net), []
        cell, pin = self.netlist.driver[net]
        master, pins = self.netlist.cells[cell]
        if self.is_leaf_cell(master):
            return ("leaf", cell, pin), []
        if TIE.search(master):
            return ("tie", pin), []
        inputs = [(p, n) for p, n in sorted(pins.items()) if n != net and p != pin
                  and (cell, p) not in self.output_pins(cell)]
        pending = [n for _, n in inputs if n not in self.memo]
        if pending:
            return None, pending
        if BUFFER.search(master) and len(inputs) == 1:
            return ("same", self.memo[inputs[0][1]]), []
        if INVERTER.search(master) and len(inputs) == 1:
            inner = self.names[self.memo[inputs[0][1]]]
            if inner[0] == "not":
                return ("same", inner[1]), []
            return ("not", self.memo[inputs[0][1]]), []
        names = [(p, self.memo[n]) for p, n in inputs]
        if SYMMETRIC.search(master):
            names = sorted(self.memo[n] for _, n in inputs)
        elif not AND_OR.search(master):
            names = tuple(names)
        else:
            groups = defaultdict(list)
            for p, name in names:
                groups[re.sub(r"\d+$", "", p)].append(name)
            names = tuple((group, tuple(sorted(values))) for group, values in sorted(groups.items()))
        function = re.sub(r"_[0-9]+$", "", master)
        return ("gate", function, pin, tuple(names)), []

    def output_pins(self, cell):
        master, pins = self.netlist.cells[cell]
        return {(cell, p) for p in pins if self.netlist.driver.get(pins[p]) == (cell, p)}


def read_patch(netlist, map_path, prefix):
    """Cells of a synthesized patch module and the layout pins of its ports"""
    joins = {}
    with open(map_path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            port, cell, pin = words
            if port.endswith("[*]"):
                base = port[:-3]
                bits = sorted((name for name in netlist.inputs | netlist.outputs
                               if name.startswith(base + "[")), key=lambda n: int(n[len(base) + 1:-1]))
                if not bits:
                    sys.exit(f"eco_cone: the patch has no port {base}")
                for bit in bits:
                    index = bit[len(base) + 1:-1]
                    joins.setdefault(bit, []).append([cell.replace("[*]", f"[{index}]"), pin])
            else:
                joins.setdefault(port, []).append([cell, pin])
    missing = sorted((netlist.inputs | netlist.outputs) - set(joins))
    if missing:
        sys.exit(f"eco_cone: the map joins no pin to patch ports {missing[:4]}")

    def reference(net):
        if net in netlist.inputs:
            return {"pin": joins[net][0]}
        return {"new": prefix + "read_" + net}

    cells = []
    for name, (master, pins) in sorted(netlist.cells.items()):
        cells.append({"name": prefix + "read_" + name, "master": master,
                      "pins": {pin: reference(net) for pin, net in sorted(pins.items())}})
    drives = []
    for port in sorted(netlist.outputs):
        if port in netlist.inputs or port not in netlist.driver:
            sys.exit(f"eco_cone: no cell of the patch drives {port}")
        for cell, pin in joins[port]:
            drives.append({"net": prefix + "read_" + port, "cell": cell, "pin": pin})
    return {"cells": cells, "drives": drives}


def tcl(value):
    """A value as a Tcl word: dicts and lists in braces, None as null"""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(key)} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    if value is None:
        return "null"
    if isinstance(value, bool):
        return "true" if value else "false"
    text = str(value)
    if not text or any(c in text for c in " {}\\\"\n"):
        sys.exit(f"eco_cone: cannot quote {text!r}")
    return "{" + text + "}"


def data_pins(pins):
    return {pin: net for pin, net in pins.items() if pin not in CLOCK_PINS}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", help="netlist of the layout that the ECO changes")
    parser.add_argument("new", help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--patch", help="synthesized patch module, placed between layout pins")
    parser.add_argument("--patch-map", help="layout pins of the patch module's ports")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    outputs = read_lef_outputs(args.lef)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    macros = set(args.macro)
    table = {}
    names = []
    old_structure = Structure(old, macros, table, names)
    new_structure = Structure(new, macros, table, names)

    # every net of the layout by its structure
    old_by_name = defaultdict(list)
    for net, (cell, pin) in old.driver.items():
        master = old.cells[cell][0]
        if TIE.search(master):
            continue
        old_by_name[old_structure.of(net)].append([cell, pin])
    for net in old.inputs:
        old_by_name.setdefault(old_structure.of(net), [])

    # registers that the patch adds; those whose function it changes take
    # the patch module
    added = sorted(cell for cell, (master, _) in new.cells.items()
                   if SEQUENTIAL.search(master) and cell not in old.cells)
    # copies of clock gates are the clock tree's, not the RTL's
    removed = sorted(cell for cell, (master, _) in old.cells.items()
                     if SEQUENTIAL.search(master) and not CLOCK_GATE.search(master) and cell not in new.cells)
    if removed:
        sys.exit(f"eco_cone: the patch removes registers, such as {removed[:3]}")

    # the new logic in front of them, back to nets that the old netlist has
    cells = {}
    refs = {}

    def reference(net):
        if net in refs:
            return refs[net]
        structure = new_structure.of(net)
        if net in new.inputs:
            ref = {"port": net}
        elif structure in old_by_name and old_by_name[structure]:
            ref = {"old": old_by_name[structure]}
        elif net in new.driver and new.driver[net][0] in new.cells and \
                SEQUENTIAL.search(new.cells[new.driver[net][0]][0]) and new.driver[net][0] in added:
            ref = {"new": args.prefix + "net_" + net}
        elif net not in new.driver:
            sys.exit(f"eco_cone: net {net} of the new netlist has no driver")
        else:
            cell, pin = new.driver[net]
            master, pins = new.cells[cell]
            if SEQUENTIAL.search(master) or master in macros:
                sys.exit(f"eco_cone: {cell}/{pin} is in the new netlist only")
            ref = {"new": args.prefix + "net_" + net}
            refs[net] = ref
            cells[cell] = None
            connections = {}
            for p, n in sorted(pins.items()):
                if (cell, p) in new_structure.output_pins(cell):
                    connections[p] = {"new": args.prefix + "net_" + n}
                else:
                    connections[p] = reference(n)
            cells[cell] = {"name": args.prefix + cell, "master": master, "pins": connections}
        refs[net] = ref
        return ref

    sys.setrecursionlimit(100000)
    registers = []
    for cell in added:
        master, pins = new.cells[cell]
        connections = {}
        for pin, net in sorted(pins.items()):
            if pin in outputs[master]:
                connections[pin] = {"new": args.prefix + "net_" + net}
            elif pin in PEER_PINS:
                connections[pin] = None
            else:
                connections[pin] = reference(net)
        registers.append({"name": cell, "master": master, "pins": connections})

    # clock and reset peers: old registers whose pin has the same structure,
    # so that the stage can hang a new register on the nearest one's net
    for register in registers:
        master, pins = new.cells[register["name"]]
        for pin in PEER_PINS & set(pins):
            register["pins"][pin] = {"peers": f"{pin}:{new_structure.of(pins[pin])}"}
    wanted = {ref["peers"] for register in registers for ref in register["pins"].values() if "peers" in ref}
    peers = defaultdict(list)
    for cell, (master, pins) in old.cells.items():
        if not SEQUENTIAL.search(master):
            continue
        for pin in PEER_PINS & set(pins):
            key = f"{pin}:{old_structure.of(pins[pin])}"
            if key in wanted:
                peers[key].append(cell)
    for key in wanted:
        if not peers.get(key):
            sys.exit(f"eco_cone: no old register has a pin like {key}")

    patch = {"cells": [], "drives": []}
    if args.patch:
        patch = read_patch(Netlist(args.patch, outputs), args.patch_map, args.prefix)

    report = {
        "patch": patch,
        "added": added,
        "registers": registers,
        "cells": [cells[name] for name in sorted(cells)],
        "peers": {key: sorted(value) for key, value in peers.items()},
    }
    with open(args.output, "w") as handle:
        for key in sorted(report):
            handle.write(f"{key} {tcl(report[key])}\n")
    masters = defaultdict(int)
    for cell in cells.values():
        masters[cell["master"]] += 1
    print(f"eco_cone: {len(added)} registers and {len(cells)} logic cells added, "
          f"{len(patch['cells'])} patch cells")


if __name__ == "__main__":
    main()
