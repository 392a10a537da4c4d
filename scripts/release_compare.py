#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

CONFIGS = ["plp_slice", "plp_slice_900", "plp_top", "plp_top_900", "plp_top_b", "plp_top_b_900"]
LAYOUTS = {"plp_slice": "plp_slice", "plp_top": "plp_top", "plp_top_b": "plp_top_b"}
FLAT = {"plp_top": "flat", "plp_top_900": "flat_900", "plp_top_b": "flat_b", "plp_top_b_900": "flat_b_900"}
SKIPPED_CELLS = ("FILLER", "TAPCELL", "DECAP")


def fail(message):
    sys.exit(f"release_compare: {message}")


def figures(build, config):
    path = build / "signoff" / config / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    found = json.loads(path.read_text()).get("figures")
    if not found:
        fail(f"{path} has no figures")
    return found


def figure(values, key, path):
    if key not in values:
        fail(f"{path} has no figure {key}")
    return float(values[key])


def flat_figures(build, folder, corner):
    path = build / "checks" / folder / f"func_{corner}.figures"
    if not path.is_file():
        fail(f"{path} is missing")
    values = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) != 2:
            fail(f"{path}: unparsed line {line!r}")
        values[parts[0]] = float(parts[1])
    return values


def netlist_counts(build, layout):
    path = build / layout / "final.v"
    if not path.is_file():
        fail(f"{path} is missing")
    cells = slvt = delay = 0
    for master in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", path.read_text(), re.M):
        if master.startswith(SKIPPED_CELLS):
            continue
        cells += 1
        slvt += master.endswith("_SL")
        delay += master.startswith("HB")
    if cells == 0:
        fail(f"{path} holds no standard cells")
    return cells, 100.0 * slvt / cells, delay


def spare_count(build, layout):
    path = build / "checks" / "spares" / f"{layout}.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "use" not in rows[0]:
        fail(f"{path} has no spare rows")
    return sum(1 for row in rows if row["use"] == "spare"), len(rows)


def idle_table(path):
    if path is None:
        return None
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    table = {}
    for row in rows:
        try:
            table[(row["level"], row["period_ns"])] = float(row["non_macro_mw"])
        except (KeyError, ValueError):
            fail(f"{path}: unparsed row {row}")
    return table


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def change(before, after):
    return f"{100.0 * (after - before) / before:+.1f}%" if before else "n/a"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", type=Path, help="build folder of the earlier release run")
    parser.add_argument("after", type=Path, help="build folder of the later release run")
    parser.add_argument("--idle-before", type=Path, help="idle summary of the earlier layouts")
    parser.add_argument("--idle-after", type=Path, help="idle summary of the later layouts")
    arguments = parser.parse_args()

    runs = {"before": arguments.before, "after": arguments.after}
    values = {(side, config): figures(build, config) for side, build in runs.items() for config in CONFIGS}

    print("Power at TT on the workload (mW)\n")
    rows = []
    for config in CONFIGS:
        path = f"signoff/{config}/report.json"
        for side in runs:
            value = values[(side, config)]
            total = figure(value, "power_mw", path)
            macro = figure(value, "macro_power_mw", path)
            rows.append([config, side, f"{total:.3f}", f"{total - macro:.3f}",
                         f"{figure(value, 'clock_power_mw', path):.3f}",
                         f"{figure(value, 'sequential_power_mw', path):.3f}",
                         f"{figure(value, 'combinational_power_mw', path):.3f}",
                         f"{figure(value, 'leakage_power_mw', path):.3f}", f"{macro:.3f}"])
        before = values[("before", config)]
        after = values[("after", config)]
        rows.append([config, "change", "", change(before["power_mw"] - before["macro_power_mw"],
                                                  after["power_mw"] - after["macro_power_mw"]), "", "", "", "", ""])
    print(table(["configuration", "run", "total", "non-macro", "clock", "sequential", "combinational", "leakage",
                 "macro"], rows))

    idle = {side: idle_table(path) for side, path in
            (("before", arguments.idle_before), ("after", arguments.idle_after))}
    if idle["before"] and idle["after"]:
        print("Idle non-macro power (mW)\n")
        rows = []
        for key in sorted(idle["after"]):
            if key not in idle["before"]:
                fail(f"no idle figure of {key} in the earlier summary")
            rows.append([key[0], key[1], f"{idle['before'][key]:.3f}", f"{idle['after'][key]:.3f}",
                         change(idle["before"][key], idle["after"][key])])
        print(table(["level", "period (ns)", "before", "after", "change"], rows))

    print("Timing by sign-off (ps)\n")
    rows = []
    for config in CONFIGS:
        path = f"signoff/{config}/report.json"
        for side in runs:
            value = values[(side, config)]
            rows.append([config, side, f"{1000 * figure(value, 'setup_slack_ns', path):+.1f}",
                         f"{1000 * figure(value, 'hold_slack_ns', path):+.1f}",
                         f"{1000 * figure(value, 'clock_skew_ns', path):.1f}",
                         f"{1000 * figure(value, 'port_skew_ns', path):.1f}"])
    print(table(["configuration", "run", "setup", "hold", "clock skew", "port skew"], rows))

    print("Flat timing, function mode (ps)\n")
    rows = []
    for config, folder in FLAT.items():
        for side, build in runs.items():
            slow = flat_figures(build, folder, "ss")
            fast = flat_figures(build, folder, "ff")
            rows.append([config, side, f"{slow['setup_wns_ps']:+.1f}", f"{fast['hold_wns_ps']:+.1f}",
                         f"{slow['port_skew_clk_ps']:.1f}", f"{fast['port_skew_clk_ps']:.1f}"])
    print(table(["configuration", "run", "setup at SS", "hold at FF", "port skew SS", "port skew FF"], rows))

    print("Layout\n")
    rows = []
    for config in ("plp_slice_900", "plp_top_900", "plp_top_b_900"):
        layout = LAYOUTS[config.replace("_900", "")]
        path = f"signoff/{config}/report.json"
        for side, build in runs.items():
            value = values[(side, config)]
            cells, slvt, delay = netlist_counts(build, layout)
            spares, listed = spare_count(build, layout)
            rows.append([layout, side, f"{cells:,}", f"{slvt:.1f}%", f"{delay:,}",
                         f"{figure(value, 'ir_drop_pct', path):.2f}%",
                         f"{figure(value, 'wire_length_um', path):,.0f}",
                         f"{figure(value, 'cell_area_um2', path):,.1f}", f"{spares} of {listed}"])
    print(table(["level", "run", "cells", "SLVT", "delay cells", "static drop", "wire (um)", "cell area (um2)",
                 "spares unused"], rows))

    print("Coverage and mutants\n")
    rows = []
    for config in CONFIGS:
        path = f"signoff/{config}/report.json"
        for side in runs:
            value = values[(side, config)]
            rows.append([config, side, f"{figure(value, 'lines_percent', path):.3f}",
                         f"{figure(value, 'branches_percent', path):.3f}",
                         f"{figure(value, 'mutants_percent', path):.1f}",
                         f"{figure(value, 'control_mutants_percent', path):.1f}"])
    print(table(["configuration", "run", "lines %", "branches %", "mutants %", "control mutants %"], rows))


if __name__ == "__main__":
    main()
