#!/usr/bin/env python3
#------------------------------------------------------------------------------
# spare_report.py : spare cell groups of a layout against the plan
#------------------------------------------------------------------------------
"""Lists the spare cell groups of a DEF and checks them against the plan.

Every planned spare must be present on its master, place and orientation
and fixed there, every input must be on its group's tie net, no output may
drive a net, and no functional pin may sit on a tie net. The largest
distance from a logic cell to the nearest spare of each type is measured
against the plan's bounds. Exits 1 on any miss.

With --used, the spares of a metal-only fix are read from its ECO table. Each
pin that the table lists must be on exactly the table's net, and the pins it
does not list keep their planned ties.

An unused spare output may sit on a net of its own, named after the spare
and its pin, that reaches no other pin. With --stubs every unused output
must: its net's wiring must hold a contact from li1 to met1 on the pin and a
met1 stub from that contact. The technology LEF must then be among --lef.
"""

import argparse
import math
import re
import sys

#------------------------------------------------------------------------------
# Reading
#------------------------------------------------------------------------------
PREFIX = "sky130_fd_sc_hd__"
METALS = ("li1", "met1", "met2", "met3", "met4", "met5")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
NOT_LOGIC = re.compile(r"__(tapvpwrvgnd|fill|decap|diode)_")


def read_plan(path):
    plan = {"groups": {}, "cells": {}, "bounds": {}, "units": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                if words[1:3] == ["bound", "largest_distance"]:
                    plan["bounds"] = {"largest": float(words[3]), "unit": float(words[5])}
                elif len(words) > 15 and words[1] == "unit" and words[14] == "pattern":
                    plan["units"].append((words[2], [float(value) for value in words[6:10]], re.compile(words[15])))
                continue
            if words[0] == "group" and len(words) == 5:
                plan["groups"][words[1]] = {"zone": words[2], "x": float(words[3]), "y": float(words[4])}
            elif words[0] == "cell" and len(words) == 12:
                name, group, type_name, master, x, y, orient, net, tie_cell, tie_pin, inputs = words[1:]
                plan["cells"][name] = {
                    "group": group, "type": type_name, "master": master, "x": float(x), "y": float(y),
                    "orient": orient, "net": None if net == "-" else net,
                    "tie_cell": tie_cell, "tie_pin": tie_pin,
                    "inputs": [] if inputs == "-" else inputs.split(","),
                }
            else:
                raise SystemExit(f"spare_report: unread plan line: {line.rstrip()}")
    if not plan["bounds"] or not plan["cells"]:
        raise SystemExit("spare_report: the plan has no bounds or no cells")
    return plan


def read_lef(path, masters, vias):
    """Size, pins and li1 pin shapes of each macro in a LEF, and the layers of its vias."""
    macro = None
    pin = None
    via = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if macro is None and words[0] == "VIA" and len(words) > 1:
                via = words[1]
                vias[via] = []
                continue
            if via is not None:
                if words[0] == "LAYER":
                    vias[via].append(words[1].rstrip(";"))
                elif words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = None
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters.setdefault(macro, {"size": None, "inputs": [], "outputs": [], "li1": {}})
            elif macro is None:
                continue
            elif pin is not None and words[0] == "LAYER":
                layer = words[1].rstrip(";")
            elif pin is not None and words[0] == "RECT" and layer == "li1":
                masters[macro]["li1"].setdefault(pin["name"], []).append([float(value) for value in words[1:5]])
            elif words[0] == "SIZE":
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                layer = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1].rstrip(";")
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                if pin["use"] not in ("POWER", "GROUND"):
                    if pin["direction"] == "INPUT":
                        masters[macro]["inputs"].append(pin["name"])
                    elif pin["direction"] in ("OUTPUT", "INOUT"):
                        masters[macro]["outputs"].append(pin["name"])
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None


def unescape(name):
    return name.replace("\\", "")


def read_wiring(text, via_layers):
    """Contacts (via, x, y) and segments (layer, x1, y1, x2, y2) of a net's routing."""
    vias = []
    segments = []
    match = re.search(r"\+ (?:ROUTED|FIXED|COVER) (.*?)(?: \+ (?!ROUTED|FIXED|COVER)[A-Z]+ |;\s*$)", text)
    if not match:
        return vias, segments
    for path in match.group(1).split(" NEW "):
        tokens = re.findall(r"\( [^)]*\)|\S+", path)
        layer = tokens[0]
        x = y = None
        skip = False
        for token in tokens[1:]:
            if skip:
                skip = False
            elif token in ("RECT", "VIRTUAL", "MASK", "TAPERRULE"):
                skip = True
            elif token in ("ROUTED", "FIXED", "COVER", "TAPER") or token in ORIENTS:
                continue
            elif token.startswith("("):
                values = token.strip("() ").split()
                next_x = x if values[0] == "*" else int(values[0])
                next_y = y if values[1] == "*" else int(values[1])
                if x is not None and (next_x, next_y) != (x, y):
                    segments.append((layer, x, y, next_x, next_y))
                x, y = next_x, next_y
            else:
                vias.append((token, x, y))
                others = [name for name in via_layers.get(token, []) if name in METALS and name != layer]
                layer = others[0] if others else None
    return vias, segments


def read_def(path, via_layers):
    components = {}
    nets = {}
    pins_of = {}
    wiring = {}
    section = None
    record = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            words = stripped.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS", "VIAS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            record += " " + stripped
            if not stripped.endswith(";"):
                continue
            record, text = "", record.strip()
            if section == "VIAS":
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
                via_layers[text.split()[1]] = re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text) \
                    + (list(layers.groups()) if layers else [])
            elif section == "COMPONENTS":
                fields = text.split()
                name = unescape(fields[1])
                match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                components[name] = {"master": fields[2], "status": match.group(1) if match else "UNPLACED",
                                    "x": int(match.group(2)) if match else None,
                                    "y": int(match.group(3)) if match else None,
                                    "orient": match.group(4) if match else None}
            else:
                name = unescape(text.split()[1])
                head = text.split(" + ")[0]
                connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
                nets[name] = connections
                for inst, pin in connections:
                    pins_of.setdefault(inst, {})[pin] = name
                if name.startswith("spare_") and len(connections) == 1:
                    wiring[name] = text
    return components, nets, pins_of, wiring


def on_pin(component, master, pin, x, y, scale):
    """Whether a contact cut centred at (x, y) in DEF units lies on the pin's li1."""
    width, height = master["size"]
    half = 0.085
    local_x = x / scale - component["x"] / scale
    local_y = y / scale - component["y"] / scale
    orient = component["orient"]
    if orient in ("S", "FN"):
        local_x = width - local_x
    if orient in ("S", "FS"):
        local_y = height - local_y
    if orient not in ("N", "S", "FN", "FS"):
        return False
    rects = master["li1"].get(pin, [])
    corners = [(local_x + dx, local_y + dy) for dx in (-half, half) for dy in (-half, half)]
    return all(any(x1 - 1e-6 <= cx <= x2 + 1e-6 and y1 - 1e-6 <= cy <= y2 + 1e-6 for x1, y1, x2, y2 in rects)
               for cx, cy in corners)


def check_stub(component, master, pin, text, via_layers, scale):
    """Empty if the stub net's wiring holds a contact on the pin and a met1 stub from it, else the miss."""
    vias, segments = read_wiring(text, via_layers)
    contacts = [(x, y) for via, x, y in vias if "mcon" in via_layers.get(via, [])]
    if not contacts:
        return "no contact from li1 to met1"
    contacts = [(x, y) for x, y in contacts if on_pin(component, master, pin, x, y, scale)]
    if not contacts:
        return "contact off the pin's li1"
    for layer, x1, y1, x2, y2 in segments:
        if layer == "met1" and ((x1, y1) in contacts or (x2, y2) in contacts):
            return ""
    return "contact without a met1 stub"


def read_used(path):
    """Fix cell, instance and pin nets of each line of an ECO table."""
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            items = [word.split("=", 1) for word in words[2:]]
            if not items or any(len(item) != 2 or not item[0] or not item[1] for item in items):
                raise SystemExit(f"spare_report: unread table line: {line.rstrip()}")
            lines.append((words[0], unescape(words[1]), [(pin, unescape(net)) for pin, net in items]))
    if not lines:
        raise SystemExit(f"spare_report: {path} lists no cell")
    return lines


def read_leakage(path, masters):
    """cell_leakage_power of the named cells, in the library's unit."""
    leakage = {}
    cell = None
    unit = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*leakage_power_unit\s*:\s*"?(\d+)(\w+)"?', line)
            if match:
                unit = match.groups()
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
            match = re.match(r"\s*cell_leakage_power\s*:\s*([-\d.eE+]+)", line)
            if match and cell in masters:
                leakage[cell] = float(match.group(1))
    return leakage, unit


#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", required=True, action="append")
    parser.add_argument("--liberty", help="typical Liberty, for the spares' leakage")
    parser.add_argument("--used", metavar="TABLE", help="ECO table of the spares that a fix uses")
    parser.add_argument("--stubs", action="store_true", help="every unused spare output must have its contact and stub")
    args = parser.parse_args()

    plan = read_plan(args.plan)
    masters = {}
    via_layers = {}
    for path in args.lef:
        read_lef(path, masters, via_layers)
    components, nets, pins_of, wiring = read_def(args.def_file, via_layers)
    scale = 1000.0
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
                break

    faults = []

    # Spares of the fix
    used = {}
    fix_nets = set()
    rewires = 0
    if args.used:
        for fix_cell, instance, connections in read_used(args.used):
            fix_nets.update(net for pin, net in connections)
            if not instance.startswith("spare_"):
                rewires += 1
                continue
            if instance in used:
                faults.append(f"{instance} is used twice in the fix table")
                continue
            pins = dict(connections)
            if len(pins) != len(connections):
                faults.append(f"{instance} lists a pin twice in the fix table")
            used[instance] = {"fix": fix_cell, "pins": pins}
        for name, record in used.items():
            if name not in plan["cells"]:
                faults.append(f"{name} is used by {record['fix']} but not in the plan")
    tie_nets = {cell["net"] for cell in plan["cells"].values() if cell["net"]}
    stub_outputs = []

    # Presence, master and place
    for name, cell in plan["cells"].items():
        component = components.get(name)
        if component is None:
            faults.append(f"{name} missing")
            continue
        if component["master"] != cell["master"]:
            faults.append(f"{name} is {component['master']}, planned {cell['master']}")
        if component["status"] != "FIXED":
            faults.append(f"{name} is {component['status']}, not FIXED")
        if component["x"] != round(cell["x"] * scale) or component["y"] != round(cell["y"] * scale) \
                or component["orient"] != cell["orient"]:
            faults.append(f"{name} at ({component['x'] / scale}, {component['y'] / scale}) {component['orient']},"
                          f" planned ({cell['x']}, {cell['y']}) {cell['orient']}")
    for name in components:
        if name.startswith("spare_") and name not in plan["cells"]:
            faults.append(f"{name} is not in the plan")

    # Inputs on the group's tie net, outputs free, tie nets spare-only. A pin
    # that the fix table lists must be on the table's net instead.
    for name, cell in plan["cells"].items():
        if name not in components:
            continue
        master = masters.get(cell["master"])
        if master is None:
            faults.append(f"{name}: no LEF for {cell['master']}")
            continue
        connected = pins_of.get(name, {})
        listed = used.get(name, {}).get("pins", {})
        for pin in listed:
            if pin not in master["inputs"] and pin not in master["outputs"]:
                faults.append(f"{name}/{pin} of the fix table is no pin of {cell['master']}")
        for pin in master["inputs"]:
            net = connected.get(pin)
            if pin in listed:
                if net != listed[pin]:
                    where = "open" if net is None else f"still on tie net {net}" if net in tie_nets else f"on {net}"
                    faults.append(f"{name}/{pin} {where}, the fix table lists {listed[pin]}")
            elif net is None:
                faults.append(f"{name}/{pin} floating")
            elif net != cell["net"]:
                faults.append(f"{name}/{pin} on {net}, planned {cell['net']}")
        for pin in master["outputs"]:
            net = connected.get(pin)
            if pin in listed:
                if net != listed[pin]:
                    where = "open" if net is None else f"drives {net}"
                    faults.append(f"{name}/{pin} {where}, the fix table lists {listed[pin]}")
                continue
            if cell["type"] == "conb" and net in tie_nets:
                continue
            if net is None:
                stub_outputs.append((name, pin, None))
            elif net == f"{name}_{pin}" and nets.get(net) == [(name, pin)]:
                stub_outputs.append((name, pin, check_stub(components[name], master, pin, wiring[net], via_layers, scale)))
            else:
                faults.append(f"{name}/{pin} drives {net}")
        for pin, net in listed.items():
            if net in tie_nets:
                faults.append(f"{name}/{pin}: the fix table lists tie net {net}")
    for net in sorted(tie_nets):
        connections = nets.get(net)
        if connections is None:
            faults.append(f"tie net {net} missing")
            continue
        drivers = [(inst, pin) for inst, pin in connections if inst in plan["cells"] and plan["cells"][inst]["type"] == "conb"]
        if len(drivers) != 1:
            faults.append(f"tie net {net} has {len(drivers)} tie cells")
        for inst, pin in connections:
            if inst == "PIN" or not inst.startswith("spare_"):
                faults.append(f"tie net {net} reaches functional pin {inst}/{pin}")
            elif plan["cells"].get(inst, {}).get("group") != net.split("_")[1] + "_" + net.split("_")[2]:
                faults.append(f"tie net {net} reaches {inst} of another group")
    for name, connected in pins_of.items():
        if name.startswith("spare_"):
            listed = used.get(name, {}).get("pins", {})
            for pin, net in connected.items():
                if pin in listed or net in tie_nets or net == f"{name}_{pin}" and nets[net] == [(name, pin)]:
                    continue
                if net in fix_nets and name not in used:
                    faults.append(f"{name}/{pin} on fix net {net}, but the fix table does not use the spare")
                elif net in fix_nets:
                    faults.append(f"{name}/{pin} on fix net {net}, but the fix table does not list the pin")
                else:
                    faults.append(f"{name}/{pin} on functional net {net}")

    # Groups
    print("Spare groups of the layout")
    print()
    print(f"{'Group':8s} {'Zone':30s} {'x (um)':>9s} {'y (um)':>9s} {'Cells':>6s} {'Present':>8s}")
    for group, record in plan["groups"].items():
        members = [name for name, cell in plan["cells"].items() if cell["group"] == group]
        present = sum(1 for name in members if name in components)
        print(f"{group:8s} {record['zone']:30s} {record['x']:9.2f} {record['y']:9.2f} {len(members):6d} {present:8d}")
    print()

    mix = {}
    for cell in plan["cells"].values():
        if cell["group"] == next(iter(plan["groups"])):
            mix[cell["master"]] = mix.get(cell["master"], 0) + 1
    print("Cell mix of each group: " + ", ".join(f"{count} {master[len(PREFIX):]}" for master, count in mix.items()))

    present = [name for name in plan["cells"] if name in components]
    area = sum(masters[plan["cells"][name]["master"]]["size"][0] * masters[plan["cells"][name]["master"]]["size"][1]
               for name in present)
    logic = []
    logic_area = 0.0
    for name, component in components.items():
        if name.startswith("spare_") or not component["master"].startswith(PREFIX) \
                or NOT_LOGIC.search(component["master"]) or component["x"] is None:
            continue
        width, height = masters[component["master"]]["size"]
        logic.append((component["x"] / scale + width / 2, component["y"] / scale + height / 2, name))
        logic_area += width * height
    print(f"Spare cells: {len(present)} of {len(plan['cells'])} in {len(plan['groups'])} groups, "
          f"{area:.1f} um2, {100 * area / logic_area:.2f}% of {logic_area:.0f} um2 of logic in {len(logic)} cells")

    if args.liberty:
        leakage, unit = read_leakage(args.liberty, {cell["master"] for cell in plan["cells"].values()})
        missing = {cell["master"] for cell in plan["cells"].values()} - set(leakage)
        if missing:
            faults.append(f"no leakage in the Liberty for {sorted(missing)}")
        else:
            total = sum(leakage[plan["cells"][name]["master"]] for name in present)
            print(f"Spare leakage at the Liberty's corner: {total * float(unit[0]):.3f} {unit[1]} "
                  f"(the sum of the cells' cell_leakage_power)")

    # Spares of the fix
    if args.used:
        print()
        print(f"Spares used by the fix in {args.used}")
        print()
        width = max([len("Fix cell")] + [len(record["fix"]) for record in used.values()])
        print(f"{'Fix cell':{width}s}  {'Spare':24s} {'Group':8s} Type")
        by_type = {}
        by_group = {}
        for name, record in used.items():
            cell = plan["cells"].get(name, {"group": "-", "type": "-"})
            print(f"{record['fix']:{width}s}  {name:24s} {cell['group']:8s} {cell['type']}")
            by_type[cell["type"]] = by_type.get(cell["type"], 0) + 1
            by_group[cell["group"]] = by_group.get(cell["group"], 0) + 1
        print()
        print(f"Used spares: {len(used)}, by type " + ", ".join(f"{type_name} {count}" for type_name, count in by_type.items()))
        print("Used spares by group: " + ", ".join(f"{group} {count}" for group, count in by_group.items()))
        print(f"Table lines that rewire other cells, not checked here: {rewires}")

    # Distances
    print()
    if args.used:
        print(f"Distances by type count the {sum(1 for name in present if name not in used)} unused spares only, "
              f"since a used spare is no longer available")
    print(f"{'Type':8s} {'Largest distance (um)':>22s} {'Bound (um)':>11s}  Farthest cell")
    types = list(dict.fromkeys(cell["type"] for cell in plan["cells"].values()))
    for type_name in types:
        points = []
        for name, cell in plan["cells"].items():
            if cell["type"] == type_name and name in components and name not in used:
                width, height = masters[cell["master"]]["size"]
                points.append((components[name]["x"] / scale + width / 2, components[name]["y"] / scale + height / 2))
        if not points:
            faults.append(f"no spare of type {type_name}")
            continue
        worst, farthest = 0.0, ""
        for x, y, name in logic:
            best = min(abs(px - x) + abs(py - y) for px, py in points)
            if best > worst:
                worst, farthest = best, name
        ok = worst <= plan["bounds"]["largest"]
        print(f"{type_name:8s} {worst:22.1f} {plan['bounds']['largest']:11.0f}  {farthest}{'' if ok else '  MISS'}")
        if not ok:
            faults.append(f"{type_name}: largest distance {worst:.1f} um over {plan['bounds']['largest']:.0f}")

    # Dense units, from the ties (one per group half)
    ties = [(components[name]["x"] / scale, components[name]["y"] / scale)
            for name, cell in plan["cells"].items() if cell["type"] == "conb" and name in components]
    print()
    if args.used:
        print("Unit distances measure to each group half's tie cell, used or not, since a used conb_1 keeps its tie")
    # The bound holds in each unit's box. Over the unit's own cells, some of
    # which the placer puts at far macro pins, the figure is only printed.
    print(f"{'Unit':32s} {'In its box (um)':>16s} {'Bound (um)':>11s} {'Own cells (um)':>15s}")
    if not plan["units"]:
        faults.append("the plan names no dense unit")
    for label, box, pattern in plan["units"]:
        members = [(x, y) for x, y, name in logic if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        worst = max((min(abs(px - x) + abs(py - y) for px, py in ties) for x, y in members), default=math.inf)
        own = max((min(abs(px - x) + abs(py - y) for px, py in ties) for x, y, name in logic if pattern.search(name)),
                  default=math.inf)
        ok = worst <= plan["bounds"]["unit"]
        print(f"{label:32s} {worst:16.1f} {plan['bounds']['unit']:11.0f} {own:15.1f}{'' if ok else '  MISS'}")
        if not ok:
            faults.append(f"unit {label}: largest distance {worst:.1f} um over {plan['bounds']['unit']:.0f}")

    # Nearest ungated core_clk leaf of each group, where a fix clocks a
    # spare flop
    leaves = []
    for name, component in components.items():
        if re.match(r"^core_clk_leaf_\d+$", name) and component["x"] is not None:
            leaves.append((component["x"] / scale, component["y"] / scale))
    if leaves:
        reach = sorted(min(abs(x - group["x"]) + abs(y - group["y"]) for x, y in leaves)
                       for group in plan["groups"].values())
        print()
        print(f"Nearest ungated core_clk leaf of a group: median {reach[len(reach) // 2]:.0f} um, "
              f"largest {reach[-1]:.0f} um, {sum(1 for value in reach if value > 130)} groups beyond 130 um")

    # Contacts and stubs of the unused outputs
    stubbed = sum(1 for name, pin, problem in stub_outputs if problem == "")
    print()
    print(f"Unused spare outputs with a contact from li1 to met1 and a met1 stub: {stubbed} of {len(stub_outputs)}")
    if args.stubs:
        for name, pin, problem in stub_outputs:
            if problem is None:
                faults.append(f"{name}/{pin} has no stub net {name}_{pin}")
            elif problem:
                faults.append(f"{name}/{pin}: {problem}")

    print()
    for fault in faults[:40]:
        print(f"FAULT {fault}")
    if len(faults) > 40:
        print(f"FAULT ... {len(faults) - 40} more")
    if faults:
        print(f"SPARES FAIL  {len(faults)} faults in {args.def_file}")
        return 1
    if args.used:
        print(f"SPARES PASS  {len(present)} spare cells in {len(plan['groups'])} groups as planned, {len(used)} of them "
              f"used as {args.used} lists, in {args.def_file}")
        return 0
    print(f"SPARES PASS  {len(present)} spare cells in {len(plan['groups'])} groups as planned in {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
