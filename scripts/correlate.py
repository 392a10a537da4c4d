#!/usr/bin/env python3
"""Holds the last repairing stage's timing against sign-off's, end by end.

For hold at FF and setup at SS, takes sign-off's worst ends (the least slack
over the modes func and shift; 100 by default) and the slack that the stage
read at the same end after its repair (BUILD/LEVEL/reports/eco_endpoints.tsv,
written by the flow's write_endpoint_slacks). Prints the difference, stage
less sign-off, for every end and the spread of each check.

A difference counts against the bound (3 ps by default) in both directions.
A named cause in the causes file may cover larger ones at the ends that it
names: up to worse_by_ps where the stage reads an end worse than sign-off,
and up to better_by_ps where it reads it better. A cause that lets hold read
better by more than the stage's hold margin (--hold-margin) is refused, and
so is any that lets setup read better. An end that the stage did not time, a
missing report or an unread line fails.
"""
import argparse
import fnmatch
import os
import sys
import tomllib

CHECKS = [("hold", "min", "ff", "FF", ("hold", "output hold")),
          ("setup", "max", "ss", "SS", ("setup", "output setup"))]


def read_signoff(folder, corner, kinds):
    slacks = {}
    for mode in ("func", "shift"):
        path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
        if not os.path.exists(path):
            sys.exit(f"{path} is missing: run sign-off's slack check first")
        found = 0
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[2] not in kinds:
                    continue
                if len(fields) != 7:
                    sys.exit(f"{path}: cannot read '{line.rstrip()}'")
                end = fields[5]
                value = float(fields[4]) * 1000.0
                slacks[end] = min(value, slacks.get(end, value))
                found += 1
        if found == 0:
            sys.exit(f"{path}: no {' or '.join(kinds)} slack")
    return slacks


def read_stage(path, delay, corner):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            if fields[0] == delay and fields[1] == corner:
                value = float(fields[2])
                slacks[fields[3]] = min(value, slacks.get(fields[3], value))
    if not slacks:
        sys.exit(f"{path}: no {delay} slack at {corner}")
    return slacks


def covers(cause, end, difference):
    """Whether a named cause covers this end's difference (stage less sign-off)"""
    pattern = cause["ends"]
    if pattern == "ports":
        named = "/" not in end
    else:
        named = fnmatch.fnmatchcase(end, pattern)
    if not named:
        return False
    if difference < 0:
        return -difference <= float(cause.get("worse_by_ps", 0.0))
    return difference <= float(cause.get("better_by_ps", 0.0))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--stage", required=True, help="the stage's end slacks (eco_endpoints.tsv)")
    parser.add_argument("--signoff", required=True, help="sign-off's folder of the same layout")
    parser.add_argument("--level", default="")
    parser.add_argument("--worst", type=int, default=100)
    parser.add_argument("--bound", type=float, default=3.0, help="ps")
    parser.add_argument("--causes", help="TOML file of named causes")
    parser.add_argument("--hold-margin", type=float, default=0.0, help="the stage's hold margin, ps")
    parser.add_argument("--quiet", action="store_true", help="print the spreads and faults only")
    args = parser.parse_args()

    causes = []
    if args.causes:
        with open(args.causes, "rb") as handle:
            for cause in tomllib.load(handle).get("cause", []):
                missing = {"level", "check", "ends", "reason"} - set(cause)
                if missing:
                    sys.exit(f"{args.causes}: a cause lacks {', '.join(sorted(missing))}")
                if cause["level"] not in ("*", args.level):
                    continue
                better = float(cause.get("better_by_ps", 0.0))
                limit = args.hold_margin if cause["check"] == "hold" else 0.0
                if better > limit:
                    sys.exit(f"{args.causes}: the cause '{cause['reason']}' lets {cause['check']} read {better:g} ps "
                             f"better, more than the stage's margin of {limit:g} ps covers")
                causes.append(cause)

    failed = 0
    for check, delay, stage_corner, signoff_corner, kinds in CHECKS:
        signoff = read_signoff(args.signoff, signoff_corner, kinds)
        stage = read_stage(args.stage, delay, stage_corner)
        worst = sorted(signoff, key=lambda end: (signoff[end], end))[:args.worst]
        differences = []
        faults = []
        covered = {}
        for end in worst:
            if end not in stage:
                faults.append(f"  {end}: sign-off {signoff[end]:.1f} ps, not timed by the stage")
                continue
            difference = stage[end] - signoff[end]
            differences.append(difference)
            note = ""
            if abs(difference) > args.bound:
                cause = next((c for c in causes if c["check"] == check and covers(c, end, difference)), None)
                if cause:
                    covered[cause["reason"]] = covered.get(cause["reason"], 0) + 1
                    note = f"  (named cause: {cause['reason']})"
                else:
                    note = f"  OVER {args.bound:g} ps"
                    faults.append(f"  {end}: stage {stage[end]:.1f} ps, sign-off {signoff[end]:.1f} ps, "
                                  f"difference {difference:+.1f} ps")
            if not args.quiet:
                print(f"{check}\t{end}\t{stage[end]:.1f}\t{signoff[end]:.1f}\t{difference:+.1f}{note}")
        spread = (f"{min(differences):+.1f} to {max(differences):+.1f} ps, mean {sum(differences) / len(differences):+.1f}"
                  if differences else "none compared")
        level = f"{args.level} " if args.level else ""
        print(f"{level}{check} at {signoff_corner}: {len(differences)} of sign-off's worst {len(worst)} ends, "
              f"stage less sign-off {spread}")
        for name, count in covered.items():
            print(f"  {count} ends over {args.bound:g} ps, covered by the named cause: {name}")
        if faults:
            failed += len(faults)
            print("\n".join(faults))
    verdict = "FAIL" if failed else "PASS"
    print(f"CORRELATION {verdict}{' ' + args.level if args.level else ''}: "
          f"{failed} ends outside {args.bound:g} ps or their named cause")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
