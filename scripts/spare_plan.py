#!/usr/bin/env python3
#------------------------------------------------------------------------------
# spare_plan.py : spare cell groups of kariba_dlr
#------------------------------------------------------------------------------
"""Writes the spare cell plan that the layout's spare stage places.

Reads the floorplan DEF (rows, taps, macros, blockages and regions, before
any standard cell is placed) and a placed DEF of the same floorplan, whose
units show where fixes are likeliest and how far each cell lies from the
nearest group. Spare cells in the placed DEF are not counted as logic. Prints the plan's figures and writes the plan as a table of
groups and cells.
"""

import argparse
import bisect
import math
import re
import sys

#------------------------------------------------------------------------------
# Group contents
#------------------------------------------------------------------------------
PREFIX = "sky130_fd_sc_hd__"

# Type name, master, count per group. The order is the order in the rows.
MIX = [
    ("sdfrtp",  "sdfrtp_1",  4),
    ("sdlclkp", "sdlclkp_1", 1),
    ("mux2",    "mux2_1",    2),
    ("nand2",   "nand2_1",   3),
    ("conb",    "conb_1",    1),
    ("nor2",    "nor2_1",    3),
    ("and2",    "and2_1",    1),
    ("or2",     "or2_1",     1),
    ("xor2",    "xor2_1",    1),
    ("xnor2",   "xnor2_1",   1),
    ("a21oi",   "a21oi_1",   2),
    ("o21ai",   "o21ai_1",   2),
    ("a22oi",   "a22oi_1",   1),
    ("o22ai",   "o22ai_1",   1),
    ("conb",    "conb_1",    1),
    ("inv",     "inv_1",     3),
    ("buf",     "buf_2",     2),
    ("buf8",    "buf_8",     1),
    ("diode",   "diode_2",   2),
]

TIE_TYPE = "conb"
TIE_PIN = "LO"

# Input pins by master. Every input is tied low, which holds a spare flop
# in reset with its clock stopped and its scan enable off. The diodes wait
# on the tie net for a fix whose new wire breaks the antenna rule.
INPUTS = {
    "sdfrtp_1":  ["CLK", "D", "SCD", "SCE", "RESET_B"],
    "sdlclkp_1": ["CLK", "GATE", "SCE"],
    "mux2_1":    ["A0", "A1", "S"],
    "nand2_1":   ["A", "B"],
    "nor2_1":    ["A", "B"],
    "and2_1":    ["A", "B"],
    "or2_1":     ["A", "B"],
    "xor2_1":    ["A", "B"],
    "xnor2_1":   ["A", "B"],
    "a21oi_1":   ["A1", "A2", "B1"],
    "o21ai_1":   ["A1", "A2", "B1"],
    "inv_1":     ["A"],
    "buf_2":     ["A"],
    "a22oi_1":   ["A1", "A2", "B1", "B2"],
    "o22ai_1":   ["A1", "A2", "B1", "B2"],
    "diode_2":   ["DIODE"],
    "buf_8":     ["A"],
    "conb_1":    [],
}

#------------------------------------------------------------------------------
# Group footprint and grid
#------------------------------------------------------------------------------
GROUP_ROWS = 3
GROUP_WIDTH = 44.16          # um, 96 sites
BASE_PITCH_X = 300.0         # um
BASE_PITCH_Y = 300.0
DENSE_PITCH = 200.0          # um, over the units where fixes are likeliest
DENSE_CLEARANCE = 130.0      # um from any other group
SEARCH_STEP = 10.0           # um, when a grid point is blocked
SEARCH_REACH = 150.0

# Keep-outs in um beyond each macro (its channel), lane capture region and
# soft blockage
MACRO_CHANNEL = 80.0
CAPTURE_REGION = re.compile(r"_capture$")
REGION_MARGIN = 20.0
BLOCKAGE_MARGIN = 0.0

# Largest Manhattan distance in um from a logic cell to the nearest spare of
# each type, over all cells and over the dense units' cells, and the
# distance that the share of near cells is counted within. At ss and the
# 0.75 ns slew limit, buf_8 drives about 1,800 um of met3 and buf_2 about
# 580 um, so a fix reaches either bound through the group's buffers.
LARGEST_DISTANCE = 1200.0
UNIT_DISTANCE = 350.0
NEAR_DISTANCE = 400.0

# Units where fixes are likeliest, by instance name
DENSE_UNITS = [
    ("AHB slave", r"^u_ahb\."),
    ("register block", r"^u_regs\."),
    ("ion detector control", r"^g_detector\[0\]\.u_detector\.[^.]+$"),
    ("electron detector control", r"^g_detector\[1\]\.u_detector\.[^.]+$"),
    ("ion merger", r"^g_detector\[0\]\.u_detector\.u_merger\."),
    ("electron merger", r"^g_detector\[1\]\.u_detector\.u_merger\."),
    ("ion gatherer", r"^g_detector\[0\]\.u_detector\.u_gatherer\."),
    ("electron gatherer", r"^g_detector\[1\]\.u_detector\.u_gatherer\."),
]
# Share of a unit's cells inside the box that the dense groups cover
UNIT_QUANTILE = 0.10

# Cells that a fix never connects, left out of the distance figure
NOT_LOGIC = re.compile(r"__(tapvpwrvgnd|fill|decap|diode)_")


#------------------------------------------------------------------------------
# Reading
#------------------------------------------------------------------------------
def read_lef_sizes(path):
    sizes = {}
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro is not None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Rows, components, blockages and regions of a DEF, in um."""
    design = {"rows": [], "components": [], "blockages": [], "regions": {}, "units": 1000}
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(stripped.split()[3])
            words = stripped.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "BLOCKAGES", "REGIONS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] == "ROW" and section is None:
                design["rows"].append(stripped)
                continue
            if section is None:
                continue
            pending += " " + stripped
            if not stripped.endswith(";"):
                continue
            record, pending = pending.strip(), ""
            if section == "COMPONENTS":
                design["components"].append(record)
            elif section == "BLOCKAGES":
                design["blockages"].append(record)
            elif section == "REGIONS":
                design["regions"][record.split()[1]] = record
    scale = float(design["units"])

    rows = []
    for record in design["rows"]:
        words = record.split()
        rows.append({"name": words[1], "x": int(words[3]) / scale, "y": int(words[4]) / scale,
                     "orient": words[5], "count": int(words[7]), "step": int(words[11]) / scale})
    components = []
    for record in design["components"]:
        words = record.split()
        name, master = unescape(words[1]), words[2]
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
        if match is None:
            components.append({"name": name, "master": master, "placed": False})
            continue
        components.append({"name": name, "master": master, "placed": True, "status": match.group(1),
                           "x": int(match.group(2)) / scale, "y": int(match.group(3)) / scale,
                           "orient": match.group(4)})
    blockages = []
    for record in design["blockages"]:
        if "PLACEMENT" not in record:
            continue
        numbers = [int(value) / scale for value in re.findall(r"-?\d+", record.split("RECT", 1)[1])]
        blockages.append(tuple(numbers[:4]))
    regions = {}
    for name, record in design["regions"].items():
        numbers = [int(value) / scale for value in re.findall(r"-?\d+", record.split(None, 2)[2])]
        regions[name] = tuple(numbers[:4])
    return rows, components, blockages, regions


#------------------------------------------------------------------------------
# Geometry
#------------------------------------------------------------------------------
def expand(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


class Floorplan:
    def __init__(self, rows, components, blockages, regions, sizes):
        self.rows = sorted(rows, key=lambda row: (row["y"], row["x"]))
        self.row_height = sizes[PREFIX + "inv_1"][1]
        self.by_index = {}
        for row in self.rows:
            self.by_index.setdefault(self.row_index(row["y"]), []).append(row)
        self.site = self.rows[0]["step"]
        self.sizes = sizes
        self.keepouts = []
        self.occupied = {}
        for component in components:
            if not component["placed"]:
                continue
            width, height = sizes.get(component["master"], (None, None))
            if width is None:
                raise SystemExit(f"spare_plan: no LEF size for {component['master']}")
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
            if height > self.row_height + 1e-6:
                self.keepouts.append(("macro " + component["name"], expand(box, MACRO_CHANNEL)))
            self.occupy(box)
        for box in blockages:
            self.keepouts.append(("blockage", expand(box, BLOCKAGE_MARGIN)))
        for name, box in regions.items():
            if CAPTURE_REGION.search(name):
                self.keepouts.append(("region " + name, expand(box, REGION_MARGIN)))
        self.core = (min(row["x"] for row in rows), min(row["y"] for row in rows),
                     max(row["x"] + row["count"] * row["step"] for row in rows),
                     max(row["y"] for row in rows) + self.row_height)

    def row_index(self, y):
        return int(round(y / self.row_height))

    def occupy(self, box):
        first = self.row_index(box[1])
        last = self.row_index(box[3]) - 1
        for index in range(first, last + 1):
            self.occupied.setdefault(index, []).append((box[0], box[2]))

    def rows_at(self, y):
        return self.by_index.get(self.row_index(y), [])

    def free(self, x0, x1, y):
        index = self.row_index(y)
        if not any(row["x"] - 1e-6 <= x0 and x1 <= row["x"] + row["count"] * row["step"] + 1e-6
                   for row in self.rows_at(y)):
            return False
        return all(x1 <= left + 1e-6 or right <= x0 + 1e-6 for left, right in self.occupied.get(index, []))

    def clear_of_keepouts(self, box):
        return all(not overlaps(box, keepout) for _, keepout in self.keepouts)


#------------------------------------------------------------------------------
# One group
#------------------------------------------------------------------------------
def group_cells():
    cells = []
    counters = {}
    for type_name, master, count in MIX:
        for _ in range(count):
            index = counters.get(type_name, 0)
            counters[type_name] = index + 1
            cells.append((type_name, index, PREFIX + master))
    return cells


def fit_group(plan, x, y):
    """Legal places for one group with its lower left corner at (x, y), or None."""
    site = plan.site
    x = math.floor(x / site + 1e-9) * site
    y = round(y / plan.row_height) * plan.row_height
    box = (x, y, x + GROUP_WIDTH, y + GROUP_ROWS * plan.row_height)
    if not plan.clear_of_keepouts(box):
        return None
    if box[0] < plan.core[0] or box[2] > plan.core[2] or box[1] < plan.core[1] or box[3] > plan.core[3]:
        return None
    places = []
    row = 0
    cursor = x
    for type_name, index, master in group_cells():
        width = plan.sizes[master][0]
        padding = site if type_name == TIE_TYPE else 0.0
        while True:
            if row >= GROUP_ROWS:
                return None
            row_y = y + row * plan.row_height
            left = cursor + padding
            right = left + width
            if right + padding > x + GROUP_WIDTH + 1e-6:
                row += 1
                cursor = x
                continue
            if plan.free(left - padding, right + padding, row_y):
                break
            cursor += site
        rows = plan.rows_at(row_y)
        places.append({"type": type_name, "index": index, "master": master,
                       "x": round(left, 3), "y": round(row_y, 3), "orient": rows[0]["orient"],
                       "width": width})
        cursor = right + padding
    return places


def place_group(plan, x, y):
    """Searches outward from (x, y) for a clear footprint."""
    offsets = [(0.0, 0.0)]
    steps = int(SEARCH_REACH / SEARCH_STEP)
    for ring in range(1, steps + 1):
        for dx in range(-ring, ring + 1):
            for dy in range(-ring, ring + 1):
                if max(abs(dx), abs(dy)) == ring:
                    offsets.append((dx * SEARCH_STEP, dy * SEARCH_STEP))
    offsets.sort(key=lambda offset: (abs(offset[0]) + abs(offset[1]), offset))
    for dx, dy in offsets:
        places = fit_group(plan, x + dx, y + dy)
        if places is not None:
            return places
    return None


def commit_group(plan, places):
    for place in places:
        plan.occupy((place["x"], place["y"], place["x"] + place["width"], place["y"] + plan.row_height))


#------------------------------------------------------------------------------
# Distances
#------------------------------------------------------------------------------
def centre(plan, component):
    width, height = plan.sizes[component["master"]]
    return component["x"] + width / 2, component["y"] + height / 2


def largest_distance(plan, components, points):
    """Largest Manhattan distance from a component's centre to the nearest point."""
    points = sorted(points)
    xs = [point[0] for point in points]
    worst, worst_cell, far = 0.0, None, 0
    for component in components:
        x, y = centre(plan, component)
        best = math.inf
        start = bisect.bisect_left(xs, x)
        for step in range(len(xs) + 1):
            searched = False
            for index in (start + step, start - step - 1):
                if 0 <= index < len(xs) and abs(xs[index] - x) < best:
                    searched = True
                    best = min(best, abs(xs[index] - x) + abs(points[index][1] - y))
            if not searched and (start + step >= len(xs) or abs(xs[start + step] - x) >= best) \
                    and (start - step - 1 < 0 or abs(xs[start - step - 1] - x) >= best):
                break
        if best > worst:
            worst, worst_cell = best, component["name"]
        if best > NEAR_DISTANCE:
            far += 1
    return worst, worst_cell, far


def nearest(points, x, y):
    best = math.inf
    for px, py in points:
        best = min(best, abs(px - x) + abs(py - y))
    return best


#------------------------------------------------------------------------------
# Plan file
#------------------------------------------------------------------------------
# One line a group and a line a cell, in whitespace-separated columns, which
# the layout's Tcl and the spare report read alike
def write_plan(args, groups, cells, figures, distances, unit_boxes, unit_distances):
    lines = [
        "# spare_plan.txt : spare cell groups of kariba_dlr",
        "# Generated by scripts/spare_plan.py from the floorplan of the layout and",
        f"# the placed layout of {args.source or 'an earlier release'}. Edit the script, not this file.",
        "#",
        f"# groups {figures['groups']}, cells {figures['cells']}, area {figures['spare_area_um2']:.1f} um2,"
        f" {figures['spare_share_pct']:.2f}% of {figures['logic_area_um2']:.0f} um2 of logic,"
        f" largest tie fanout {figures['largest_tie_fanout']}",
    ]
    lines.append(f"# bound largest_distance {LARGEST_DISTANCE:.0f} unit_distance {UNIT_DISTANCE:.0f} um")
    for type_name, figure in distances.items():
        lines.append(f"# largest distance {type_name} {figure['largest_um']:.1f} um, {figure['far']} of"
                     f" {figures['logic_cells']} cells beyond {NEAR_DISTANCE:.0f} um")
    for (label, count, box), (_, distance, own), (_, pattern) in zip(unit_boxes, unit_distances, DENSE_UNITS):
        lines.append(f"# unit {label.replace(' ', '_')} cells {count} box {box[0]:.1f} {box[1]:.1f} {box[2]:.1f}"
                     f" {box[3]:.1f} largest distance {distance:.1f} um pattern {pattern} own cells {own:.1f} um")
    lines.append("#")
    lines.append("# group NAME ZONE X Y")
    lines.append("# cell NAME GROUP TYPE MASTER X Y ORIENT TIE_NET TIE_CELL TIE_PIN INPUTS")
    for group in groups:
        lines.append(f"group {group['name']} {group['zone'].replace(' ', '_')} {group['x']:.3f} {group['y']:.3f}")
    for cell in cells:
        if "tie" in cell:
            tie = cell["tie"]
            tail = f"{tie['net']} {tie['cell']} {tie['pin']} {','.join(tie['inputs'])}"
        else:
            tail = "- - - -"
        lines.append(f"cell {cell['name']} {cell['group']} {cell['type']} {cell['master']} {cell['x']:.3f}"
                     f" {cell['y']:.3f} {cell['orient']} {tail}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF before placement, with taps")
    parser.add_argument("--placed", required=True, help="placed DEF of the same floorplan")
    parser.add_argument("--lef", required=True, action="append", help="cell or macro LEF, repeated")
    parser.add_argument("--output", required=True)
    parser.add_argument("--source", default="", help="what the placed DEF is, for the plan's header")
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        sizes.update(read_lef_sizes(path))
    rows, components, blockages, regions = read_def(args.floorplan)
    plan = Floorplan(rows, components, blockages, regions, sizes)
    _, placed, _, _ = read_def(args.placed)
    logic = [component for component in placed
             if component["placed"] and component["master"].startswith(PREFIX)
             and not NOT_LOGIC.search(component["master"]) and not component["name"].startswith("spare_")]

    # Dense share over the units, placed first
    groups = []
    unit_boxes = []
    for label, pattern in DENSE_UNITS:
        regex = re.compile(pattern)
        points = [centre(plan, component) for component in logic if regex.search(component["name"])]
        if not points:
            raise SystemExit(f"spare_plan: no placed cell of {label}")
        xs = sorted(point[0] for point in points)
        ys = sorted(point[1] for point in points)
        low = int(UNIT_QUANTILE * (len(points) - 1))
        high = int((1 - UNIT_QUANTILE) * (len(points) - 1))
        box = (xs[low], ys[low], xs[high], ys[high])
        unit_boxes.append((label, len(points), box))
        columns = max(1, int(round((box[2] - box[0]) / DENSE_PITCH)) + 1)
        lines = max(1, int(round((box[3] - box[1]) / DENSE_PITCH)) + 1)
        for line in range(lines):
            for column in range(columns):
                x = box[0] + (column * (box[2] - box[0]) / (columns - 1) if columns > 1 else (box[2] - box[0]) / 2)
                y = box[1] + (line * (box[3] - box[1]) / (lines - 1) if lines > 1 else (box[3] - box[1]) / 2)
                centres = [(group["places"][0]["x"] + GROUP_WIDTH / 2, group["places"][0]["y"]) for group in groups]
                if nearest(centres, x, y) < DENSE_CLEARANCE:
                    continue
                places = place_group(plan, x - GROUP_WIDTH / 2, y)
                if places is None:
                    continue
                if nearest(centres, places[0]["x"] + GROUP_WIDTH / 2, places[0]["y"]) < DENSE_CLEARANCE:
                    continue
                commit_group(plan, places)
                groups.append({"zone": label, "places": places})

    # Base grid over the core's box, each point moved to the nearest clear
    # footprint and left out near a dense group
    x0, y0, x1, y1 = plan.core
    columns = int(math.floor((x1 - x0) / BASE_PITCH_X))
    lines = int(math.floor((y1 - y0) / BASE_PITCH_Y))
    margin_x = (x1 - x0 - columns * BASE_PITCH_X) / 2 + BASE_PITCH_X / 2
    margin_y = (y1 - y0 - lines * BASE_PITCH_Y) / 2 + BASE_PITCH_Y / 2
    for line in range(lines):
        for column in range(columns):
            x = x0 + margin_x + column * BASE_PITCH_X - GROUP_WIDTH / 2
            y = y0 + margin_y + line * BASE_PITCH_Y
            places = place_group(plan, x, y)
            if places is None:
                continue
            centres = [(group["places"][0]["x"] + GROUP_WIDTH / 2, group["places"][0]["y"]) for group in groups]
            if nearest(centres, places[0]["x"] + GROUP_WIDTH / 2, places[0]["y"]) < DENSE_CLEARANCE:
                continue
            commit_group(plan, places)
            groups.append({"zone": "grid", "places": places})

    # Names by 50 um bins of the lower left corner
    names = set()
    cells = []
    plan_groups = []
    for group in groups:
        x = min(place["x"] for place in group["places"])
        y = min(place["y"] for place in group["places"])
        name = "g%02d_%02d" % (int(x // 50), int(y // 50))
        if name in names:
            raise SystemExit(f"spare_plan: two groups named {name}")
        names.add(name)
        plan_groups.append({"name": name, "zone": group["zone"], "x": round(x, 3), "y": round(y, 3)})
        ties = [place for place in group["places"] if place["type"] == TIE_TYPE]
        # the first cells in row order take the first tie cell
        share = math.ceil(sum(len(INPUTS[place["master"][len(PREFIX):]]) for place in group["places"]) / len(ties))
        tie_counts = [0] * len(ties)
        for place in group["places"]:
            cell = {"name": f"spare_{name}_{place['type']}_{place['index']}", "group": name,
                    "type": place["type"], "master": place["master"],
                    "x": place["x"], "y": place["y"], "orient": place["orient"]}
            inputs = INPUTS[place["master"][len(PREFIX):]]
            if inputs:
                tie = ties[0] if tie_counts[0] + len(inputs) <= share else ties[1]
                tie_counts[ties.index(tie)] += len(inputs)
                cell["tie"] = {"net": f"spare_{name}_tie_{tie['index']}",
                               "cell": f"spare_{name}_{TIE_TYPE}_{tie['index']}", "pin": TIE_PIN,
                               "inputs": inputs}
            cells.append(cell)

    # Figures
    spare_area = sum(sizes[cell["master"]][0] * sizes[cell["master"]][1] for cell in cells)
    logic_area = sum(sizes[component["master"]][0] * sizes[component["master"]][1] for component in logic)
    distances = {}
    for type_name in dict.fromkeys(type_name for type_name, _, _ in MIX):
        points = [(cell["x"] + sizes[cell["master"]][0] / 2, cell["y"] + sizes[cell["master"]][1] / 2)
                  for cell in cells if cell["type"] == type_name]
        worst, worst_cell, far = largest_distance(plan, logic, points)
        distances[type_name] = {"largest_um": round(worst, 1), "cell": worst_cell, "far": far}
    unit_distances = []
    tie_points = [(cell["x"], cell["y"]) for cell in cells if cell["type"] == TIE_TYPE]
    for (label, _, box), (_, pattern) in zip(unit_boxes, DENSE_UNITS):
        members = [component for component in logic
                   if box[0] <= centre(plan, component)[0] <= box[2] and box[1] <= centre(plan, component)[1] <= box[3]]
        worst, _, _ = largest_distance(plan, members, tie_points)
        regex = re.compile(pattern)
        own, _, _ = largest_distance(plan, [component for component in logic if regex.search(component["name"])],
                                     tie_points)
        unit_distances.append((label, worst, own))

    tie_loads = {}
    for cell in cells:
        if "tie" in cell:
            tie_loads[cell["tie"]["net"]] = tie_loads.get(cell["tie"]["net"], 0) + len(cell["tie"]["inputs"])

    result = {
        "groups": len(plan_groups),
        "cells": len(cells),
        "spare_area_um2": round(spare_area, 1),
        "logic_area_um2": round(logic_area, 1),
        "spare_share_pct": round(100 * spare_area / logic_area, 2),
        "largest_tie_fanout": max(tie_loads.values()),
        "logic_cells": len(logic),
    }
    write_plan(args, plan_groups, cells, result, distances, unit_boxes, unit_distances)

    figures = result
    print(f"spare plan: {figures['groups']} groups ({sum(1 for g in plan_groups if g['zone'] == 'grid')} on the grid), "
          f"{figures['cells']} cells, {figures['spare_area_um2']:.0f} um2, "
          f"{figures['spare_share_pct']:.2f}% of {figures['logic_area_um2']:.0f} um2 of logic")
    print(f"spare plan: largest tie fanout {figures['largest_tie_fanout']}")
    for type_name, figure in distances.items():
        figure = dict(figure)
        print(f"spare plan: {type_name:8s} largest distance {figure['largest_um']:7.1f} um ({figure['cell']}),"
              f" {figure['far']} cells beyond {NEAR_DISTANCE:.0f} um")
    for (label, count, box), (_, distance, own) in zip(unit_boxes, unit_distances):
        print(f"spare plan: unit {label}: {count} cells, box {box[0]:.0f} {box[1]:.0f} {box[2]:.0f} {box[3]:.0f},"
              f" largest distance {distance:.0f} um in the box, {own:.0f} um over its own cells")
    misses = [name for name, figure in distances.items() if figure["largest_um"] > LARGEST_DISTANCE]
    misses += [label for label, distance, _ in unit_distances if distance > UNIT_DISTANCE]
    if misses:
        print(f"spare plan: distance bound missed for {', '.join(misses)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
