#!/usr/bin/env python3
#------------------------------------------------------------------------------
# lane_table.py : per-lane capture table from the clock report
#------------------------------------------------------------------------------
import argparse
import hashlib
import math
import os
import sys
import textwrap

LANES = 4

# Corner of the clock report's session, and the full corner name
CORNERS = [("ss", "ss_100C_1v60"), ("ff", "ff_n40C_1v95")]

# Column, figure key, limit and whether the limit is a floor
COLUMNS = [
    ("Setup rise", "lane{lane}_setup_rise_ns", 0.0, True),
    ("Setup fall", "lane{lane}_setup_fall_ns", 0.0, True),
    ("Hold rise", "lane{lane}_hold_rise_ns", 0.0, True),
    ("Hold fall", "lane{lane}_hold_fall_ns", 0.0, True),
    ("Insertion", "lane_clk{lane}_insertion_ns", 1.5, False),
    ("Spread", "lane{lane}_spread_ns", 0.25, False),
    ("Mismatch", "lane{lane}_mismatch_ns", 0.6, False),
    ("Port skew", "lane{lane}_port_skew_ns", 0.5, False),
]
COUNTS = ["lane{lane}_capture_flops", "lane{lane}_port_registers"]


class TableError(Exception):
    pass


def read_figures(path):
    figures = {}
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TableError(f"figures: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 2:
            raise TableError(f"{path}:{number}: '{line}' is not a key and a value")
        try:
            value = float(fields[1])
        except ValueError:
            raise TableError(f"{path}:{number}: '{fields[1]}' is not a number")
        if not math.isfinite(value):
            raise TableError(f"{path}:{number}: '{fields[1]}' is not a finite number")
        figures[fields[0]] = value
    return figures


def file_hash(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise TableError(f"layout: {error}")
    return digest.hexdigest()


def paragraph(text):
    return textwrap.wrap(text, width=76) + [""]


def table(header, rows):
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, help="clock report figures, read as FILE.ss and FILE.ff")
    parser.add_argument("--layout", required=True, help="the DEF that the clock report read")
    parser.add_argument("--run", default="", help="run number of the layout")
    parser.add_argument("--commit", default="", help="commit of the scripts and layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    failures = []
    try:
        figures = {short: read_figures(f"{args.figures}.{short}") for short, _ in CORNERS}
        layout_hash = file_hash(args.layout)
    except TableError as error:
        print(f"FAIL  {error}")
        print("LANE REPORT FAIL")
        return 1

    # Figures and verdicts
    sections = []
    for short, corner in CORNERS:
        rows = [["Limit"] + [(">= " if floor else "<= ") + f"{limit:g}" for _, _, limit, floor in COLUMNS] + [""]]
        for lane in range(LANES):
            row = [str(lane)]
            missed = []
            for title, key, limit, floor in COLUMNS:
                name = key.format(lane=lane)
                if name not in figures[short]:
                    failures.append(f"lane{lane} {corner}: {name} missing")
                    row.append("missing")
                    missed.append(title.lower())
                    continue
                value = figures[short][name]
                ok = value >= limit if floor else value <= limit
                row.append(f"{value:.3f}" if ok else f"{value:.3f} *")
                if not ok:
                    missed.append(title.lower())
                    failures.append(f"lane{lane} {corner}: {title.lower()} {value:.3f} ns against {limit:g}")
            for key in COUNTS:
                if key.format(lane=lane) not in figures[short]:
                    failures.append(f"lane{lane} {corner}: {key.format(lane=lane)} missing")
            row.append("PASS" if not missed else "FAIL")
            rows.append(row)
            verdict = "PASS" if not missed else "FAIL"
            detail = ", ".join(missed) if missed else "every figure within its limit"
            print(f"{verdict}  lane{lane} {corner:<22} {detail}")
        sections.append((short, corner, rows))

    # Document
    commit = args.commit or "not given"
    run = args.run or "not numbered"
    flops = figures["ss"].get("lane0_capture_flops", 0)
    registers = figures["ss"].get("lane0_port_registers", 0)
    lines = [
        ".. " + "-" * 77,
        f".. {os.path.basename(args.output)} : lane capture slack and skew by corner",
        ".. " + "-" * 77,
        "",
        "Lane capture report",
        "===================",
        "",
    ]
    lines += paragraph(
        "Each lane is captured by its own lane_clk on both edges, with the data and frame pins valid "
        "2.2 ns either side of each edge. This report gives the capture slack and the clock figures of "
        "every lane at the slow and fast corners, on the routed layout with extracted parasitics. It is "
        "generated by ``scripts/lane_table.py`` from the figures of ``scripts/clock_report.tcl``, which "
        "times each corner in a session of its own, and is written again by ``make lane-report``. It is "
        "not edited by hand.")
    lines += paragraph("The layout and scripts that the figures come from are listed below.")
    lines += table(["Item", "Value"], [
        ["Run", run],
        ["Commit", commit],
        ["Layout", f"``{args.layout}``"],
        ["Layout sha256", layout_hash[:16]],
        ["Parasitics", "extracted with the kit's max rules at ss and min rules at ff"],
    ])

    header = ["Lane"] + [title for title, _, _, _ in COLUMNS] + ["Result"]
    for number, (short, corner, rows) in enumerate(sections, 1):
        title = f"{number}  {corner}"
        lines += ["", title, "-" * len(title), "",
                  f"The table below gives each lane's figures at {corner} in ns. A figure",
                  "marked with an asterisk misses its limit.", ""]
        lines += table(header, rows)

    number = len(sections) + 1
    title = f"{number}  Figures"
    lines += ["", title, "-" * len(title), ""]
    lines += paragraph(
        f"Rise and fall name the lane_clk edge that a capture flop samples on. Each lane has {int(flops)} "
        "capture flops on its two edges. Slack is the worst setup or hold slack from the lane's pins to "
        "those flops under the functional constraints. Insertion is the latest clock arrival at any flop "
        "of the lane's tree. Spread is the range of the capture flops' clock arrivals, each taken midway "
        "between early and late. Mismatch is the largest difference between the data delay from a pin "
        "to a flop and the clock delay from the lane_clk pin to the same flop, late against late and "
        "early against early.")
    lines += paragraph(
        "Port skew is the largest distance of a port register's clock arrival from the mean over all "
        f"flops of the lane clock, as sign-off counts it, over {int(registers)} port registers per lane "
        "(the capture flops and the last flop of the lane's scan chain). The lane input delays count "
        "from the lane_clk pin, not from that mean, so port skew does not enter the capture slack.")

    number += 1
    title = f"{number}  Misses"
    lines += [title, "-" * len(title), ""]
    if failures:
        lines += ["The figures below miss their limits.", ""]
        lines += [f"- {failure}" for failure in failures]
    else:
        lines += ["Every figure is within its limit."]
    lines.append("")

    try:
        with open(args.output, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines))
    except OSError as error:
        print(f"FAIL  output: {error}")
        print("LANE REPORT FAIL")
        return 1

    print(f"INFO  table written to {args.output}")
    print(f"LANE REPORT {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
