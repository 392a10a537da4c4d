#!/usr/bin/env python3
"""Holds flat timing inside the slices against the slice's own sign-off.

Reads the flat hold slack of every end at FF (check-flat's FUNC_ff.ends.tsv
and shift_ff.ends.tsv) and sign-off's hold slack of the slice alone at FF in
both modes (SIGNOFF/timing/MODE/FF/sta.tsv). For each end inside a slice,
takes the least flat slack over the four copies and both modes, and prints
the spread of flat less alone over all ends and over the slice's 100 worst.
Fails where a file is missing or no end matches.
"""
import argparse
import os
import re
import sys


def read_flat(paths):
    slacks = {}
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2:
                    sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
                match = re.match(r"^u_slice\d+/(.+)$", fields[1])
                if match:
                    value = float(fields[0])
                    slacks[match.group(1)] = min(value, slacks.get(match.group(1), value))
    return slacks


def read_block(folder):
    slacks = {}
    for mode in ("func", "shift"):
        path = os.path.join(folder, "timing", mode, "FF", "sta.tsv")
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "slack" and fields[2] == "hold":
                    value = float(fields[4]) * 1000.0
                    slacks[fields[5]] = min(value, slacks.get(fields[5], value))
    return slacks


def spread(values):
    return f"{min(values):+.1f} to {max(values):+.1f} ps, mean {sum(values) / len(values):+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--flat", nargs="+", required=True, help="check-flat's *_ff.ends.tsv")
    parser.add_argument("--signoff", required=True, help="sign-off's folder of the slice")
    args = parser.parse_args()
    flat = read_flat(args.flat)
    block = read_block(args.signoff)
    common = [end for end in block if end in flat]
    if not common:
        sys.exit("no end of the slice found in the flat timing")
    differences = [flat[end] - block[end] for end in common]
    worst = sorted(common, key=lambda end: block[end])[:100]
    print(f"hold at FF inside the slices, flat less alone: {len(common)} ends, {spread(differences)}")
    print(f"  at the slice's 100 worst: {spread([flat[end] - block[end] for end in worst])}")
    least = min(common, key=lambda end: flat[end])
    print(f"  least flat slack inside a slice: {flat[least]:.1f} ps at {least} (alone {block[least]:.1f} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
