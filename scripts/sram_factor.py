#!/usr/bin/env python3
#------------------------------------------------------------------------------
# sram_factor.py : slow-corner factor of the SRAM macro arcs
#------------------------------------------------------------------------------
import argparse
import math
import os
import re
import statistics
import sys

SRAM_VIEW = "sram_1rw1r_32_256_8_sky130_{}.lib"
SRAM_VIEWS = ["TT_1p8V_25C", "SS_1p8V_25C", "FF_1p8V_25C", "TT_1p7V_25C", "TT_1p9V_25C",
              "TT_1p8V_0C", "TT_1p8V_100C"]
CELL_LIB = "sky130_fd_sc_hd__{}.lib"
TYPICAL = "tt_025C_1v80"
SLOW = "ss_100C_1v60"
HOT = "tt_100C_1v80"

# Cells of the kind that the macros' periphery is built from: decoder gates,
# word line and output drivers, and the input and output registers
PERIPHERY = [
    ("Inverters", ["inv_1", "inv_2", "inv_4"]),
    ("NAND gates", ["nand2_1", "nand2_2", "nand3_1"]),
    ("NOR gates", ["nor2_1", "nor2_2"]),
    ("Buffers", ["buf_2", "buf_4", "buf_8"]),
    ("Flop, clock to Q", ["dfxtp_1"]),
]
FLOP = "dfxtp_1"

# The cells carry a late derate of 1.05 in the constraints, and the macros'
# read access gets the same on top of its factor
CELL_LATE_DERATE = 1.05

# Input slews (ns) and loads (pF) of the comparison, about those of the
# macros' own tables (slews up to 0.04 ns, loads up to 0.028 pF) and one
# step above
SLEWS = [0.01, 0.023, 0.053, 0.122]
LOADS = [0.0015, 0.0044, 0.0129, 0.038]


#------------------------------------------------------------------------------
# Liberty reader
#------------------------------------------------------------------------------
TOKEN = re.compile(r'\s*(?:(\\\n)|(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        if match.group(1) or match.group(2):
            continue
        word = match.group(3) or match.group(4) or match.group(5)
        if word:
            yield word


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups
                if group.kind == kind]


def read_liberty(path):
    with open(path) as handle:
        words = list(tokens(handle.read()))
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(words):
        word = words[index]
        if word == "}":
            stack.pop()
            index += 1
            continue
        following = words[index + 1]
        if following == ":":
            stack[-1].attributes[word] = words[index + 2].strip('"')
            index += 3
            if index < len(words) and words[index] == ";":
                index += 1
            continue
        if following != "(":
            raise ValueError(f"{path}: unexpected '{following}' after '{word}'")
        end = words.index(")", index)
        args = [part.strip('"') for part in words[index + 2:end] if part != ","]
        index = end + 1
        if index < len(words) and words[index] == "{":
            group = Group(word, args)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1].attributes.setdefault(word, args)
            if index < len(words) and words[index] == ";":
                index += 1
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root.groups[0]


def numbers(values):
    if isinstance(values, str):
        values = [values]
    return [float(number) for text in values for number in text.replace("\\", "").split(",")
            if number.strip()]


def table(group, template):
    """Index and value rows of a lookup table, with the template's indices
    where the table has none of its own."""
    first = numbers(group.attributes.get("index_1", template.get("index_1", ["0"])))
    second = numbers(group.attributes.get("index_2", template.get("index_2", ["0"])))
    values = numbers(group.attributes["values"])
    if len(values) == 1:
        return [0.0], [0.0], [[values[0]]]
    rows = [values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
    return first, second, rows


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    for low in range(len(axis) - 1):
        if point <= axis[low + 1] or low == len(axis) - 2:
            return low, low + 1, (point - axis[low]) / (axis[low + 1] - axis[low])


def lookup(lookup_table, first, second):
    index_1, index_2, rows = lookup_table
    low_1, high_1, share_1 = interpolate(index_1, first)
    low_2, high_2, share_2 = interpolate(index_2, second)
    near = rows[low_1][low_2] + (rows[low_1][high_2] - rows[low_1][low_2]) * share_2
    far = rows[high_1][low_2] + (rows[high_1][high_2] - rows[high_1][low_2]) * share_2
    return near + (far - near) * share_1


class Library:
    def __init__(self, path):
        self.path = path
        self.root = read_liberty(path)
        self.templates = {}
        for kind in ("lu_table_template", "power_lut_template"):
            for group in self.root.find(kind):
                self.templates[group.args[0]] = group.attributes
        self.cells = {group.args[0]: group for group in self.root.find("cell")}

    def cell(self, name):
        if name not in self.cells:
            raise KeyError(f"{self.path}: no cell {name}")
        return self.cells[name]

    def arcs(self, cell_name, kinds):
        """Tables of the given kinds of every timing group of a cell, keyed
        by pin, related pin, timing type and table kind."""
        found = {}
        for pin in pins(self.cell(cell_name)):
            for timing in pin.find("timing"):
                related = timing.attributes.get("related_pin", "")
                timing_type = timing.attributes.get("timing_type", "combinational")
                for group in timing.groups:
                    if group.kind in kinds:
                        template = self.templates.get(group.args[0] if group.args else "", {})
                        key = (pin.args[0], related, timing_type, group.kind)
                        found[key] = table(group, template)
        return found


def pins(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins(child)


#------------------------------------------------------------------------------
# Comparisons
#------------------------------------------------------------------------------
DELAYS = ("cell_rise", "cell_fall")
CHECKS = ("rise_constraint", "fall_constraint")


def delay_ratios(slow, typical, cell):
    ratios = []
    slow_arcs = slow.arcs(cell, DELAYS)
    for key, typical_table in typical.arcs(cell, DELAYS).items():
        if key not in slow_arcs or key[2] not in ("combinational", "rising_edge"):
            continue
        for slew in SLEWS:
            for load in LOADS:
                ratios.append(lookup(slow_arcs[key], slew, load) / lookup(typical_table, slew, load))
    if not ratios:
        raise ValueError(f"no delay arc of {cell} in both libraries")
    return ratios


def check_values(library, cell, timing_type):
    values = []
    for key, check_table in library.arcs(cell, CHECKS).items():
        if key[2] != timing_type:
            continue
        for clock_slew in SLEWS:
            for data_slew in SLEWS:
                values.append(lookup(check_table, clock_slew, data_slew))
    if not values:
        raise ValueError(f"no {timing_type} check of {cell} in {library.path}")
    return values


def summary(values):
    return statistics.mean(values), min(values), max(values)


def print_rows(title, header, rows):
    print(title)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()


def main():
    parser = argparse.ArgumentParser(description="Slow-corner factor of the SRAM macro arcs")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref"))
    arguments = parser.parse_args()

    # Views of the related macro
    sram_dir = os.path.join(arguments.kit, "sky130_sram_macros", "lib")
    views = {}
    for view in SRAM_VIEWS:
        library = Library(os.path.join(sram_dir, SRAM_VIEW.format(view)))
        cell = library.cell("sram_1rw1r_32_256_8_sky130")
        views[view] = {
            "read": [value for key, lookup_table in library.arcs(cell.args[0], DELAYS).items()
                     if key[0].startswith("dout") for row in lookup_table[2] for value in row],
            "setup": [value for key, lookup_table in library.arcs(cell.args[0], CHECKS).items()
                      if key[2] == "setup_rising" for row in lookup_table[2] for value in row],
            "hold": [value for key, lookup_table in library.arcs(cell.args[0], CHECKS).items()
                     if key[2] == "hold_rising" for row in lookup_table[2] for value in row],
            "conditions": library.root.find("operating_conditions")[0].attributes,
        }
    typical = views["TT_1p8V_25C"]
    rows = []
    for view in SRAM_VIEWS:
        read = [value / base for value, base in zip(views[view]["read"], typical["read"])]
        mean, low, high = summary(read)
        rows.append([view, f"{statistics.mean(views[view]['read']):.3f}", f"{mean:.3f}",
                     f"{low:.3f}-{high:.3f}",
                     "/".join(f"{value:g}" for value in sorted(set(views[view]["setup"]))),
                     "/".join(f"{value:g}" for value in sorted(set(views[view]["hold"]))),
                     views[view]["conditions"].get("temperature", "?")])
    print_rows("Macro views: read access (clk to dout, ns), setup and hold of the inputs (ns)",
               ["View", "Read mean", "Ratio mean", "Ratio range", "Setup", "Hold", "Header temp"], rows)

    # Voltage term at 1.6 V, quadratic through the 1.7, 1.8 and 1.9 V views
    low_v = statistics.mean(views["TT_1p7V_25C"]["read"]) / statistics.mean(typical["read"])
    high_v = statistics.mean(views["TT_1p9V_25C"]["read"]) / statistics.mean(typical["read"])
    curvature = low_v - 2.0 + high_v
    voltage = low_v + (low_v - 1.0) + curvature
    process = statistics.mean(views["SS_1p8V_25C"]["read"]) / statistics.mean(typical["read"])
    print(f"Macro process term (SS/TT at 1.8 V, 25 C):     {process:.3f}")
    print(f"Macro voltage term (1.6 V, from 1.7/1.8/1.9 V): {voltage:.3f}")
    print()

    # Standard cells
    cell_dir = os.path.join(arguments.kit, "sky130_fd_sc_hd", "lib")
    typical_lib = Library(os.path.join(cell_dir, CELL_LIB.format(TYPICAL)))
    slow_lib = Library(os.path.join(cell_dir, CELL_LIB.format(SLOW)))
    hot_lib = Library(os.path.join(cell_dir, CELL_LIB.format(HOT)))
    rows = []
    slow_all = []
    hot_all = []
    for family, cells in PERIPHERY:
        slow_ratios = []
        hot_ratios = []
        for cell in cells:
            name = "sky130_fd_sc_hd__" + cell
            slow_ratios += delay_ratios(slow_lib, typical_lib, name)
            hot_ratios += delay_ratios(hot_lib, typical_lib, name)
        slow_all += slow_ratios
        hot_all += hot_ratios
        rows.append([family, " ".join(cells), *(f"{value:.3f}" for value in summary(slow_ratios)),
                     f"{statistics.mean(hot_ratios):.3f}"])
    rows.append(["All", "", *(f"{value:.3f}" for value in summary(slow_all)), f"{statistics.mean(hot_all):.3f}"])
    print_rows(f"Standard cell delay, {SLOW} / {TYPICAL} (mean, min, max) and {HOT} / {TYPICAL} (mean)",
               ["Family", "Cells", "Slow mean", "Min", "Max", "Hot mean"], rows)

    flop = "sky130_fd_sc_hd__" + FLOP
    check_ratio = {}
    rows = []
    for timing_type in ("setup_rising", "hold_rising"):
        typical_check = statistics.mean(check_values(typical_lib, flop, timing_type))
        slow_check = statistics.mean(check_values(slow_lib, flop, timing_type))
        check_ratio[timing_type] = slow_check / typical_check
        rows.append([timing_type, f"{typical_check:.3f}", f"{slow_check:.3f}", f"{check_ratio[timing_type]:.3f}"])
    print_rows(f"{FLOP} checks on D, mean over the slews (ns)", ["Check", TYPICAL, SLOW, "Ratio"], rows)

    # Each arc kind takes the larger estimate, rounded up
    temperature = statistics.mean(hot_all)
    from_views = process * voltage * temperature
    from_cells = statistics.mean(slow_all)
    read = math.ceil(max(from_views, from_cells) * 20.0 - 1e-9) / 20.0
    setup = math.ceil(max(1.0, check_ratio["setup_rising"]) * 10.0 - 1e-9) / 10.0
    print(f"Temperature term from the cells ({HOT} / {TYPICAL}): {temperature:.3f}")
    print(f"Read access, macro views (process x voltage x temperature): {from_views:.3f}")
    print(f"Read access, standard cells ({SLOW} / {TYPICAL}): {from_cells:.3f}")
    print(f"Read access factor: {read:.2f}, late derate with the cells' {CELL_LATE_DERATE:.2f}: "
          f"{math.ceil(read * CELL_LATE_DERATE * 100.0 - 1e-9) / 100.0:.2f}")
    print(f"Setup factor: {setup:.1f}")
    print("Hold factor: 1.0 (a scaled hold is more negative, so the typical one is kept)")

if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, ValueError) as error:
        print(f"sram_factor: {error}", file=sys.stderr)
        sys.exit(1)
