#!/usr/bin/env python3
import argparse
import json
import re
import sys

KIT_CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<vt>SL|L|R)$")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def count(report):
    with open(report) as handle:
        by_type = json.load(handle)["design"]["num_cells_by_type"]
    figures = {"cells": 0, "logic": 0, "flops": 0, "async": 0, "macros": 0, "LVT": 0, "SLVT": 0, "RVT": 0}
    for cell, number in by_type.items():
        kit = KIT_CELL.match(cell)
        if cell.startswith("fakeram_"):
            figures["macros"] += number
        if not kit:
            continue
        base = kit["base"]
        figures["cells"] += number
        figures[VT_NAMES[kit["vt"]]] += number
        if not re.match(r"(BUF|HB|TIE)", base):
            figures["logic"] += number
        if base.startswith(("SDF", "DFF")):
            figures["flops"] += number
        if base.startswith("DFFASR"):
            figures["async"] += number
    return figures


def main():
    parser = argparse.ArgumentParser(description="Cell counts and Vt shares from Yosys stat -json reports.")
    parser.add_argument("reports", nargs="+", help="LABEL=PATH of a stat.json")
    arguments = parser.parse_args()

    columns = ["netlist", "cells", "logic", "flops", "async", "macros", "SLVT %"]
    rows = []
    for entry in arguments.reports:
        label, _, path = entry.rpartition("=")
        figures = count(path)
        if not figures["cells"]:
            sys.exit(f"{path}: no kit cells counted")
        share = 100.0 * figures["SLVT"] / figures["cells"]
        rows.append([label, figures["cells"], figures["logic"], figures["flops"], figures["async"], figures["macros"], f"{share:.1f}"])

    widths = [max(len(str(row[index])) for row in rows + [columns]) for index in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(name).ljust(width) for name, width in zip(columns, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
