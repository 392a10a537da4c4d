#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
COLUMNS = ("internal", "switching", "leakage", "total")
NUMBER = r"([-+0-9.eE]+)"


def fail(message):
    sys.exit(f"power_table: {message}")


def read_report(path):
    groups = {}
    for line in path.read_text().splitlines():
        match = re.match(rf"^\s*({'|'.join(GROUPS)})\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s", line + " ")
        if match:
            try:
                groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
            except ValueError:
                fail(f"{path}: unreadable figures in '{line.strip()}'")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        fail(f"{path}: no line for {', '.join(missing)}")
    for group, values in groups.items():
        if not all(math.isfinite(value) and value >= 0.0 for value in values):
            fail(f"{path}: {group} has a figure that is negative or not finite")
    return groups


def read_instances(path, excluded):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["instance", "cell", "macro"]:
        fail(f"{path}: no header")
    total = [0.0] * 4
    left_out = [0.0] * 4
    left_out_count = 0
    macros = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 7:
            fail(f"{path}: a row with {len(fields)} fields: {line}")
        cell, macro = fields[1], fields[2]
        values = [float(value) for value in fields[3:]]
        total = [a + b for a, b in zip(total, values)]
        if macro == "1":
            macros[cell] = macros.get(cell, 0) + 1
            if cell in excluded:
                left_out = [a + b for a, b in zip(left_out, values)]
                left_out_count += 1
    return total, left_out, left_out_count, macros


def read_annotation(path):
    counts = {}
    for line in path.read_text().splitlines():
        name, count = line.split()
        counts[name] = int(count)
    if counts.get("pins", 0) == 0:
        fail(f"{path}: no pins counted")
    return counts


def annotation_shares(run):
    counts = read_annotation(run / "annotation.txt")
    pins = counts.pop("pins")
    simulated = counts.get("vcd", 0) + counts.get("user", 0)
    clocked = counts.get("clock", 0)
    return pins, simulated, clocked, pins - simulated - clocked


def table(args):
    for name in ("report.txt", "instances.tsv", "annotation.txt", "power.log"):
        if not (args.run / name).is_file():
            fail(f"{args.run / name} is missing")

    # A VCD clock period that disagrees with the constraints means a wrong time unit.
    log = (args.run / "power.log").read_text()
    if "POWER DONE" not in log:
        fail(f"{args.run}/power.log: the power run did not finish")
    period_warnings = [line for line in log.splitlines() if "STA-1452" in line]
    if period_warnings:
        fail(f"{args.run}/power.log: {period_warnings[0]}")

    groups = read_report(args.run / "report.txt")
    if groups["Pad"][3] != 0.0:
        fail(f"{args.run}/report.txt: pad power where the block has no pads")
    total, left_out, left_out_count, macros = read_instances(args.run / "instances.tsv", set(args.exclude_cell))
    for cell in args.exclude_cell:
        if cell not in macros:
            fail(f"{args.run}: no macro of cell {cell} to leave out")

    # The instance sums must add up to the report's total.
    reported = groups["Total"][3]
    if reported <= 0.0:
        fail(f"{args.run}/report.txt: total power is zero")
    if abs(total[3] - reported) > 1e-4 * reported:
        fail(f"{args.run}: instances add up to {total[3]:.6e} W, the report says {reported:.6e} W")

    pins, simulated, clocked, other = annotation_shares(args.run)
    if simulated == 0:
        fail(f"{args.run}: no pin took its activity from the simulation")
    other_share = 100.0 * other / pins
    if other_share > args.unannotated_max:
        fail(f"{args.run}: {other} of {pins} pins ({other_share:.2f}%) have no simulated activity, "
             f"above {args.unannotated_max}%")

    # Own cells: every group, less the macros that are measured at their own level
    rows = {
        "clock": groups["Clock"],
        "sequential": groups["Sequential"],
        "combinational": groups["Combinational"],
        "macro": [a - b for a, b in zip(groups["Macro"], left_out)],
    }
    rows["total"] = [sum(row[i] for row in rows.values()) for i in range(4)]
    rows["non_macro"] = [a - b for a, b in zip(rows["total"], rows["macro"])]

    args.output.parent.mkdir(parents=True, exist_ok=True)
    with open(args.output, "w") as output:
        output.write("group\t" + "\t".join(f"{column}_mw" for column in COLUMNS) + "\n")
        for name, values in rows.items():
            output.write(name + "\t" + "\t".join(f"{value * 1e3:.4f}" for value in values) + "\n")
    print(f"{args.output}: {rows['total'][3] * 1e3:.4f} mW, non-macro {rows['non_macro'][3] * 1e3:.4f} mW, "
          f"macro {rows['macro'][3] * 1e3:.4f} mW ({left_out_count} macros left out)")


def read_table(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[0] != "group":
        fail(f"{path}: no header")
    rows = {}
    for line in lines[1:]:
        name, *values = line.split("\t")
        rows[name] = [float(value) for value in values]
    return rows


def summary(args):
    columns = ["level", "period_ns", "total_mw", "non_macro_mw", "macro_mw", "clock_mw", "sequential_mw",
               "combinational_mw", "internal_mw", "switching_mw", "leakage_mw", "pins", "simulated_pct",
               "clock_defined_pct", "other_pct"]
    lines = ["\t".join(columns)]
    for entry in args.entries:
        level, period, tsv, run = entry.split(":")
        rows = read_table(Path(tsv))
        pins, simulated, clocked, other = annotation_shares(Path(run))
        figures = [rows["total"][3], rows["non_macro"][3], rows["macro"][3], rows["clock"][3],
                   rows["sequential"][3], rows["combinational"][3], *rows["total"][:3]]
        lines.append("\t".join([level, period] + [f"{value:.4f}" for value in figures] +
                                [str(pins)] + [f"{100.0 * count / pins:.2f}" for count in (simulated, clocked, other)]))
    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def compare(args):
    rows = read_table(args.table)
    limits = tomllib.loads(args.limits.read_text())
    added_per_macro = limits.get("power", {}).get("macro_mw", {})

    # Sign-off adds a fixed power per SRAM (the limits' macro_mw) to what Liberty gives.
    lines = args.instances.read_text().splitlines()[1:]
    counts = {}
    for line in lines:
        fields = line.split("\t")
        if fields[2] == "1" and fields[1] in added_per_macro:
            counts[fields[1]] = counts.get(fields[1], 0) + 1
    added = sum(count * added_per_macro[cell] for cell, count in counts.items())
    excluded = any(fields.split("\t")[2] == "1" and fields.split("\t")[1] not in added_per_macro for fields in lines)

    estimate = {
        "non_macro": rows["non_macro"][3],
        "clock": rows["clock"][3],
        "sequential": rows["sequential"][3],
        "combinational": rows["combinational"][3],
    }
    if not excluded:
        estimate["power"] = rows["total"][3] + added
        estimate["macro_power"] = rows["macro"][3] + added
        estimate["internal_power"] = rows["total"][0]
        estimate["switching_power"] = rows["total"][1]
        estimate["leakage_power"] = rows["total"][2]
    print(f"{args.table}: {', '.join(f'{count} {cell} at {added_per_macro[cell]} mW' for cell, count in counts.items())}"
          f" added ({added:.4f} mW)")
    if not args.signoff:
        for name, value in estimate.items():
            print(f"{name}_mw\t{value:.4f}")
        return

    figures = json.loads(args.signoff.read_text())["checks"]["power"]["figures"]
    signoff = {name: figures[f"{name}_mw"]["value"] for name in
               ("power", "macro_power", "internal_power", "switching_power", "leakage_power", "clock_power",
                "sequential_power", "combinational_power")}
    signoff["non_macro"] = signoff["power"] - signoff["macro_power"]
    print("figure\testimate_mw\tsignoff_mw\tdifference_mw\tdifference_pct")
    for name, value in estimate.items():
        key = name if name in signoff else f"{name}_power"
        reference = signoff[key]
        print(f"{name}\t{value:.4f}\t{reference:.4f}\t{value - reference:+.4f}\t{100.0 * (value - reference) / reference:+.2f}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("table", help="one level at one period")
    one.add_argument("--run", required=True, type=Path, help="folder of the power run")
    one.add_argument("--exclude-cell", action="append", default=[], help="macro cell measured at its own level")
    one.add_argument("--unannotated-max", type=float, required=True, help="percent of pins")
    one.add_argument("--output", required=True, type=Path)
    every = commands.add_parser("summary", help="every level and period")
    every.add_argument("--output", required=True, type=Path)
    every.add_argument("entries", nargs="+", help="LEVEL:PERIOD:TABLE:RUN")
    against = commands.add_parser("compare", help="an estimate against sign-off's figures")
    against.add_argument("--table", required=True, type=Path)
    against.add_argument("--instances", required=True, type=Path)
    against.add_argument("--limits", required=True, type=Path, help="the configuration's limits, for macro_mw")
    against.add_argument("--signoff", type=Path, help="sign-off's report.json")
    args = parser.parse_args()
    if args.command == "table":
        table(args)
    elif args.command == "summary":
        summary(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
