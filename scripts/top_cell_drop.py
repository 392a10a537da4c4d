#!/usr/bin/env python3
"""Worst static drop over the top's own standard cells, from sign-off's per-pin voltages."""
import argparse
import csv
import re
import sys
from pathlib import Path


def macro_instances(def_path):
    text = Path(def_path).read_text()
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        sys.exit(f"no COMPONENTS in {def_path}")
    names = set()
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", body.group(1), re.M):
        if not re.search(r"_ASAP7_75t_(L|R|SL)$", master):
            names.add(name.replace("\\", ""))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_dir", help="sign-off's ir folder, with NET.voltage.csv for each rail")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=1.2)
    args = parser.parse_args()

    macros = macro_instances(args.def_path)
    failed = False
    for rail, ground in (("VDD", False), ("VSS", True)):
        path = Path(args.ir_dir) / f"{rail}.voltage.csv"
        if not path.exists():
            sys.exit(f"TOP CELL DROP FAIL: {path} is missing")
        worst = None
        cells = 0
        with path.open() as handle:
            for row in csv.DictReader(handle):
                name = row["Instance"].replace("\\", "")
                if name in macros:
                    continue
                cells += 1
                voltage = float(row["Voltage"])
                drop = voltage if ground else args.supply - voltage
                if worst is None or drop > worst[0]:
                    worst = (drop, name, row["X location"], row["Y location"])
        if cells == 0:
            sys.exit(f"TOP CELL DROP FAIL: no standard cell in {path}")
        percent = 100 * worst[0] / args.supply
        verdict = "pass" if percent <= args.limit_pct else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{rail}: {cells} cell pins, worst {1000 * worst[0]:.2f} mV = {percent:.3f}% "
              f"at {worst[1]} ({worst[2]}, {worst[3]}), limit {args.limit_pct}%: {verdict}")
    print("TOP CELL DROP FAIL" if failed else "TOP CELL DROP PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
