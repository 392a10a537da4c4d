#!/usr/bin/env python3
"""Tables the hold cells of each level by repairing stage and endpoint class.

Reads the records that each hold repair of the flow writes
(BUILD/LEVEL/reports/hold_STAGE.tsv: the ends under the stage's margin with
their slack before the repair and their startpoint, and each delay cell that
the repair added or sized, with the pin at the end of its chain), and the
final DEF, which gives the delay cells that the layout keeps.

An end's class is taken from its startpoint where that is an input port (by
interface), else from a macro pin at either end, else it is a path between
registers. A cell whose chain ends at no listed end counts as 'inside logic'.

Prints one table a level as reStructuredText. Fails where a record or the
final DEF is missing or a line cannot be read.
"""
import argparse
import os
import re
import sys
from collections import defaultdict

STAGES = ["7_clock", "8_groute", "10_eco", "11_recheck"]

# Interfaces of each level's input ports, by name prefix; the first match wins
INTERFACES = {
    "plp_top": [
        ("scan_in", "scan inputs"),
        ("scan_en", "scan enable"),
        ("hw_", "port inputs: host write stream"),
        ("rp_", "port inputs: replay stream"),
        ("die_busy", "port inputs: die busy"),
        ("pm_", "port inputs: power manager"),
        ("ring_", "port inputs: register ring"),
        ("rst_n", "port inputs: reset"),
    ],
    "plp_slice": [
        ("scan_in", "scan inputs"),
        ("scan_en", "scan enable"),
        ("hw_word", "port inputs: host words"),
        ("rp_word", "port inputs: replay words"),
        ("xi_lane", "slice pins: crossbar"),
        ("xe_col", "slice pins: crossbar"),
        ("cmd_", "slice pins: commands"),
        ("ins_data", "slice pins: insert bus"),
        ("rst_n", "slice pins: core reset"),
    ],
}


def macro_kind(pin):
    return "slice pins" if re.match(r"^u_slice\d+/", pin) else "SRAM pins"


def end_class(level, end, start, start_kind, end_kind):
    if start_kind == "port":
        for prefix, name in INTERFACES[level]:
            if start.startswith(prefix):
                return name
        return "port inputs: other"
    if end_kind == "macro":
        return "into " + macro_kind(end)
    if start_kind == "macro":
        return "from " + macro_kind(start)
    if end_kind == "port":
        return "output ports"
    return "register to register"


def read_record(path, level):
    margin = None
    ends = {}
    cells = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "margin_ps" and len(fields) == 2:
                margin = float(fields[1])
            elif fields[0] == "end" and len(fields) == 6:
                _, end, start, start_kind, end_kind, slack = fields
                ends[end] = (end_class(level, end, start, start_kind, end_kind), float(slack))
            elif fields[0] == "cell" and len(fields) == 5:
                _, name, master, how, chain_end = fields
                # the layout's database escapes brackets in names, the timer does not
                cells.append((name.replace("\\", ""), how, chain_end.replace("\\", "")))
            else:
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
    if margin is None:
        sys.exit(f"{path}: no margin line")
    return margin, ends, cells


def final_delay_cells(path):
    names = set()
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(HB\S*xp67_ASAP7\S*)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                names.add(match.group(1).replace("\\", ""))
    return names


def account(build, level):
    base = os.path.join(build, level)
    final = final_delay_cells(os.path.join(base, "final.def"))
    rows = []
    totals = {"cells": 0, "kept": set()}
    for stage in STAGES:
        path = os.path.join(base, "reports", f"hold_{stage}.tsv")
        if not os.path.exists(path):
            sys.exit(f"{path} is missing: run the layout with the recording hold repair")
        margin, ends, cells = read_record(path, level)
        by_class = defaultdict(lambda: {"ends": 0, "missing": 0, "repaired": set(), "cells": 0, "kept": 0, "worst": None})
        for end, (kind, slack) in ends.items():
            entry = by_class[kind]
            entry["ends"] += 1
            entry["missing"] += slack < 0
            entry["worst"] = slack if entry["worst"] is None else min(entry["worst"], slack)
        for name, _how, chain_end in cells:
            kind = ends[chain_end][0] if chain_end in ends else "inside logic"
            entry = by_class[kind]
            entry["cells"] += 1
            entry["kept"] += name in final
            if name in final:
                totals["kept"].add(name)
            if chain_end in ends:
                entry["repaired"].add(chain_end)
        for kind in sorted(by_class, key=lambda k: (-by_class[k]["cells"], k)):
            entry = by_class[kind]
            rows.append([stage, f"{margin:g}", kind, entry["ends"], entry["missing"], len(entry["repaired"]),
                         entry["cells"], entry["kept"],
                         "-" if entry["worst"] is None else f"{entry['worst']:.1f}"])
            totals["cells"] += entry["cells"]
    return rows, totals, len(final)


def rst_table(rows):
    header = ["stage", "margin (ps)", "class", "ends under margin", "of them missing", "ends given cells",
              "cells in", "cells kept", "worst before (ps)"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("build", help="build folder with the levels' layouts")
    parser.add_argument("--levels", default="plp_slice,plp_top")
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    counts = {}
    for level in args.levels.split(","):
        rows, totals, kept = account(args.build, level)
        counts[level] = kept
        print(f"{level}{' (' + args.title + ')' if args.title else ''}: hold repair put in or sized "
              f"{totals['cells']} delay cells (once for each stage that did), {len(totals['kept'])} of which the "
              f"final layout keeps; it holds {kept} delay cells\n")
        print(rst_table(rows))
        print()
    if "plp_slice" in counts and "plp_top" in counts:
        design = 4 * counts["plp_slice"] + counts["plp_top"]
        print(f"whole design: 4 x {counts['plp_slice']} + {counts['plp_top']} = {design} delay cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
