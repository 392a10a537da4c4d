#!/usr/bin/env python3
"""Tables a metal-only ECO's changes and its timing against the start layout's, for every
session, overall and through the pins of the touched nets."""

import argparse
import csv
import sys
from pathlib import Path


def read_summary(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = words[1]
    return figures


def read_paths(path):
    with path.open() as table:
        return {row["pin"]: row for row in csv.DictReader(table, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", type=Path, help="the ECO's reports folder")
    parser.add_argument("sessions", nargs="+", help="CORNER_MODE of each timing session")
    args = parser.parse_args()
    out = sys.stdout

    changes = [line for line in (args.reports / "eco_changes.txt").read_text().splitlines()
               if not line.startswith(("rerouted ", "fill_removed "))]
    rerouted = [line.split()[1:] for line in (args.reports / "eco_changes.txt").read_text().splitlines()
                if line.startswith("rerouted ")]
    out.write("\n".join(changes) + "\n")
    out.write("rerouted nets: " + " ".join(f"{name} ({why})" for name, why in rerouted) + "\n\n")

    # WHOLE LAYOUT
    head = ("session", "setup_wns_before", "setup_wns_after", "setup_tns_after", "hold_wns_before",
            "hold_wns_after", "hold_tns_after", "failing_after")
    out.write("".join(f"{word:>17}" for word in head) + "\n")
    for session in args.sessions:
        before = read_summary(args.reports / f"before_{session}_summary.txt")
        after = read_summary(args.reports / f"{session}_summary.txt")
        row = (session, before["setup_wns_ps"], after["setup_wns_ps"], after["setup_tns_ps"], before["hold_wns_ps"],
               after["hold_wns_ps"], after["hold_tns_ps"], after["setup_failing_endpoints"])
        out.write("".join(f"{word:>17}" for word in row) + "\n")

    # PINS OF THE TOUCHED NETS
    out.write("\nworst paths through the pins of the touched nets (ps)\n")
    head = ("session", "pin", "setup_before", "setup_after", "hold_before", "hold_after", "endpoint")
    out.write("\t".join(head) + "\n")
    for session in args.sessions:
        before = read_paths(args.reports / f"before_{session}_paths.tsv")
        after = read_paths(args.reports / f"{session}_paths.tsv")
        for pin, row in after.items():
            old = before.get(pin, {})
            out.write("\t".join((session, pin, old.get("setup_ps", "-"), row["setup_ps"], old.get("hold_ps", "-"),
                                 row["hold_ps"], row["setup_endpoint"])) + "\n")


if __name__ == "__main__":
    main()
